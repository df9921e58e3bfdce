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
source [file dirname [info script]]/scan.tcl
set domains [scan_domains]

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
        set order [away_from_tail [order_slab [lrange $flops $first $last]] "$chain of $clock"]
        set port [lindex $ports $chain]
        set net [link_chain [port_net $env(SCAN_IN)\[$port\]] $order]
        foreach flop $order { puts $chain_file "$port $clock [$flop getName]" }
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
