source [file dirname [info script]]/common.tcl

load_checkpoint 2_2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findBTerm $env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} { stop "no port $env(SCAN_ENABLE)" }
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $env(SCAN_ENABLE)]
    $scan_enable connect $enable_net
}

# FLOP SWAP
# The twin has two more pins, so the database cannot swap the master in place.
# A new instance takes the old one's name and nets, and the old one is removed.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_plain_flop $master]} continue
    set twin [scan_twin $master]
    if {$twin eq "" || [set twin_master [$db findMaster $twin]] eq "NULL"} {
        stop "flop [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_replace: $swapped flops swapped"

connect_supplies
save_checkpoint 2_3_scan def
