source [file dirname [info script]]/common.tcl

load_checkpoint 2_3_scan
read_constraints
source $env(TECH_DIR)/cells.tcl
set_dont_use [concat $tech_dont_use $tech_clock_only]

# Synthesis may not pick scan flops, but repair may size the ones swapped in.
unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]

set block [ord::get_db_block]
set db [ord::get_db]

# GLOBAL PLACEMENT
# Repairs wait for the scan chains and the enable tree, so the placer leaves
# the netlist as it is.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $env(PLACE_DENSITY)

# SCAN CHAINS
# Flops are sorted by the clock port behind their clock pin, through clock
# gates and buffers. Each clock's flops are cut into vertical slabs of equal
# count, west to east, and each chain runs north up the west half of its slab
# and back south down the east half, so both ends lie near the south edge.
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Within each half the flops go band by band, and across each band alternately
# east and west, so that neighbours on the chain are neighbours on the die.
proc serpentine {keyed band direction} {
    set bands {}
    foreach item $keyed { dict lappend bands [expr {[lindex $item 2] / $band}] $item }
    set order {}
    set east 1
    foreach key [lsort -integer {*}$direction [dict keys $bands]] {
        lappend order {*}[lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 1 [dict get $bands $key]]
        set east [expr {!$east}]
    }
    return $order
}

proc order_slab {flops} {
    set band [dbu $::env(SCAN_BAND_HEIGHT)]
    set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
    set half [expr {[llength $keyed] / 2}]
    set up [serpentine [lrange $keyed 0 [expr {$half - 1}]] $band -increasing]
    set down [serpentine [lrange $keyed $half end] $band -decreasing]
    lmap item [concat $up $down] { lindex $item 0 }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stop "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. Each port moves onto the QN net
# of its chain's last flop, and the tie cells and buffers that drove it, left
# without loads, are removed.
proc sweep {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|TIE)} $master]} return
        set net [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
    }
}

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { stop "no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        sweep $old
    }
    $bterm connect $net
}

set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $master]} continue
    if {[string match SDFL* $master]} { stop "[$inst getName] is clocked on the falling edge" }
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock eq ""} { stop "no clock port found behind [$inst getName]" }
    dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
    if {![dict exists $env(SCAN_CHAINS) $clock]} { stop "flops on $clock have no scan chain" }
}

set chain_file [open $env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock count} $env(SCAN_CHAINS) {
    set flops [lsort -integer -index 1 [lmap flop [dict get $domains $clock] { list $flop {*}[centre $flop] }]]
    set flops [lmap item $flops { lindex $item 0 }]
    set ports [dict get $env(SCAN_CHAIN_PORTS) $clock]
    if {[llength $ports] != $count} { stop "$clock has $count chains but [llength $ports] scan ports" }
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [order_slab [lrange $flops $first $last]]

        # A chain that ends on a synchronizer's first stage would carry an
        # asynchronous capture to the scan output, so such flops move to the head.
        for {set turn 0} {$turn < [llength $order]} {incr turn} {
            if {![regexp -- $env(SYNC_FIRST_STAGE_REGEX) [[lindex $order end] getName]]} break
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        if {$turn == [llength $order]} { stop "chain $chain of $clock holds only synchronizer first stages" }

        set port [lindex $ports $chain]
        set net [port_net $env(SCAN_IN)\[$port\]]
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [net_of [$flop findITerm QN] "[$flop getName]_scan"]
            puts $chain_file "$port $clock [$flop getName]"
        }
        drive_port $env(SCAN_OUT)\[$port\] $net
        puts "scan chain $port on $clock: [llength $order] flops"
    }
}
close $chain_file

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Its loads are split in two
# across the longer side until each group fits one buffer, which stands at the
# group's centre, and the buffers are grouped the same way up to one root.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

set enable_net [port_net $env(SCAN_ENABLE)]
set buffer_master [$db findMaster $env(SCAN_ENABLE_BUFFER)]
set loads [lmap iterm [$enable_net getITerms] { list $iterm {*}[centre [$iterm getInst]] }]
set level 0
while {1} {
    set groups [split_groups $loads $env(SCAN_ENABLE_FANOUT)]
    set next {}
    set index 0
    foreach group $groups {
        set name $env(SCAN_ENABLE)_buffer_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $env(SCAN_ENABLE)_${level}_$index]
        [$buffer findITerm Y] connect $net
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        foreach item $group {
            set load [lindex $item 0]
            if {[$load getNet] ne "NULL"} { $load disconnect }
            $load connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable level $level: [llength $groups] buffers"
    incr level
    set loads $next
    if {[llength $loads] == 1} break
}
[lindex $loads 0 0] connect $enable_net
connect_supplies

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }

# CHECKS
check_constraints
connect_supplies
check_supplies
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 3_place def verilog
