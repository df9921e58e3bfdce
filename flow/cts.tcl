source [file dirname [info script]]/common.tcl

load_stage 3_place
read_constraints
source $env(TECH_DIR)/cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform prices clock wires at a mix of layers. The tree is routed on M5
# and above, so its estimate takes M5.
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would be balanced with the flops instead of
# arriving ahead of them. Their clock pins leave the clock net here and are
# hung on the register tree once it stands.
set sram_master [$db findMaster $env(SRAM_MASTER)]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne $env(CLOCK_PORT)} {
        stop "SRAM [$inst getName] is not clocked straight from $env(CLOCK_PORT)"
    }
    $pin disconnect
    lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off $env(CLOCK_PORT)"

# TREE
# Skew is bounded, so the builder spends none of it on data paths.
set_dont_use $tech_dont_use
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUF) -buf_list $env(CTS_BUF_LIST) \
    -max_skew $env(CTS_MAX_SKEW) -max_slew $env(CTS_MAX_SLEW) \
    -sink_clustering_size $env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, whose input hangs on
# the ungated, upright tree net that gives the SRAM its lead over the flops
# that launch into it. The nets are tried in the order of their predicted
# lead, and a trial is taken once it lies near the aim.
set lead_target $env(SRAM_CLOCK_AIM)
set buffer_master [$db findMaster [lindex $env(CTS_BUF_LIST) 0]]
lassign $env(MACRO_PLACE_HALO) halo_x halo_y

set tree [tree_nets $env(CLOCK_PORT)]
puts "cts: [llength $tree] ungated upright nets on the $env(CLOCK_PORT) tree"

set channel [open $env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
puts $channel [format "%-50s %5s %-26s %6s %8s %8s" SRAM flops "tree net" trials "lead ss" "lead ff"]
foreach sram $srams {
    set flops [launching_flops $sram]
    if {![llength $flops]} { stop "no flop launches into [$sram getName]" }
    foreach corner {slow fast} { dict set mean $corner [mean_arrival $flops $corner] }

    # The buffer stands outside the halo, on the side of the clock pin.
    set pin [$sram findITerm clk]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set box [$sram getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {$pin_x + $side * [dbu [expr {$halo_x + 1.0}]]}]
    set buffer [odb::dbInst_create $block $buffer_master "[$sram getName]_clock_buffer"]
    $buffer setLocation [expr {$side < 0 ? $x - [$buffer_master getWidth] : $x}] $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "[$sram getName]_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set input [$buffer findITerm A]

    set near {}
    foreach net $tree {
        set arrival [tap_arrival $net $x $pin_y $env(SRAM_CLOCK_REACH)]
        if {$arrival ne ""} { lappend near [list $net $arrival] }
    }
    if {![llength $near]} { stop "no tree net within $env(SRAM_CLOCK_REACH) um of [$sram getName]" }

    # The buffer's own delay is a guess until the first trial measures it.
    set own_delay 15.0
    set best {}
    set tried {}
    for {set trial 0} {$trial < $env(SRAM_CLOCK_TRIALS)} {incr trial} {
        set ranked {}
        foreach candidate $near {
            lassign $candidate net arrival
            if {$net in $tried} continue
            set lead [expr {[dict get $mean slow] - $arrival - $own_delay}]
            lappend ranked [list [expr {abs($lead - $lead_target)}] $net]
        }
        if {![llength $ranked]} break
        set net [lindex [lsort -real -index 0 $ranked] 0 1]
        lappend tried $net
        $input connect $net
        estimate_parasitics -placement
        set sram_pin [get_pins [$sram getName]/clk]
        set lead {}
        foreach corner {slow fast} {
            dict set lead $corner [expr {[dict get $mean $corner] - [clock_arrival $sram_pin $corner]}]
        }
        if {$trial == 0} {
            set own_delay [expr {[dict get $mean slow] - [dict get $lead slow] - [clock_arrival [iterm_pin $input] slow]}]
        }
        set error [expr {abs([dict get $lead slow] - $lead_target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $lead] }
        if {$error <= $env(SRAM_CLOCK_TOLERANCE)} break
        $input disconnect
    }
    lassign $best error net lead
    if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
    }
    puts $channel [format "%-50s %5d %-26s %6d %8.1f %8.1f" [$sram getName] [llength $flops] [$net getName] \
        [llength $tried] [dict get $lead slow] [dict get $lead fast]]
}
close $channel
puts [read [set channel [open $env(REPORTS_DIR)/4_cts_sram_clock.rpt]]]
close $channel

# CLOCK ROUTING RULE
# Trunk nets, which reach no register or macro, are routed on the clock layers
# at double spacing. Double width is not taken: the kit's vias cannot match
# it on M5 to M7, so the router would draw those wires at the least width and
# drop the spacing with it.
create_ndr -name $env(CLOCK_NDR) -spacing [list $env(CLOCK_NDR_LAYERS) *2]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} { set trunk 0; break }
    }
    if {!$trunk} continue
    assign_ndr -ndr $env(CLOCK_NDR) -net [$net getName]
    incr trunks
}
puts "cts: $trunks trunk nets on rule $env(CLOCK_NDR)"

# TIMING WITH THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival. Reading them also resets the clock wires.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_latency
report_stage 4_cts_tree
tool_hook repair

set_dont_use [concat $tech_dont_use $tech_clock_only]
unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]
repair_design
repair_timing -setup -setup_margin $env(CTS_SETUP_SLACK_MARGIN)

# HOLD
repair_hold $env(HOLD_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }

check_constraints
connect_supplies
report_clock_latency
report_stage 4_cts
save_checkpoint 4_cts def
