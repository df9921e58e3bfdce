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
# that launch into it. All the buffers are placed before any tap is chosen.
set buffer_master [$db findMaster [lindex $env(CTS_BUF_LIST) 0]]
lassign $env(MACRO_PLACE_HALO) halo_x halo_y

set tree [tree_nets $env(CLOCK_PORT)]
puts "cts: [llength $tree] ungated upright nets on the $env(CLOCK_PORT) tree"

set taps {}
foreach sram $srams {
    set flops [launching_flops $sram]
    if {![llength $flops]} { stop "no flop launches into [$sram getName]" }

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

    set near {}
    foreach net $tree {
        set tap [tap_arrival $net $x $pin_y $env(SRAM_CLOCK_REACH)]
        if {$tap ne ""} { lappend near [list $net {*}$tap] }
    }
    if {![llength $near]} { stop "no tree net within $env(SRAM_CLOCK_REACH) um of [$sram getName]" }
    dict set taps $sram [list $flops $near]
}

# A tap can give any lead from the aim to the aim plus the trim span, which
# the SRAM's own clock cells then take back to the aim. Before its trial a tap
# is scored by how far its predicted lead lies from that band, and after it by
# how far the trimmed lead lies from the aim, each plus a risk for the length
# of its wire. In signoff-03 the estimate of a tap wire of 70 to 120 um missed
# the routed one by up to 10 ps, where the leads of taps within 30 um moved by
# 1 ps at most. Nets are tried in the order of their predicted score, and a
# trial is kept once its score lies within the tolerance.
set refresh {estimate_parasitics -placement}
set default_buffer [lindex $env(CTS_BUF_LIST) 0]

proc untrim_sram {sram} {
    global refresh default_buffer
    remove_sram_trim $sram $refresh
    lassign [sram_clock_cells $sram] buffer
    $buffer swapMaster [[ord::get_db] findMaster $default_buffer]
    uplevel #0 $refresh
}

# A delay cell goes in when the lead lies beyond what the buffer's sizes can
# take back. The timed steps of each SRAM are kept, since they hardly depend
# on the tap.
proc trim_sram {sram flops} {
    global env refresh menus
    if {![dict exists $menus $sram none]} { dict set menus $sram none [sram_trim_menu $sram] }
    set kind none
    set excess [expr {[sram_lead $sram $flops slow] - $env(SRAM_CLOCK_AIM)}]
    set largest [tcl::mathfunc::max {*}[lmap item [dict get $menus $sram none] { lindex $item 0 }]]
    if {$excess > $largest + $env(SRAM_CLOCK_TOLERANCE)} {
        set kind trim
        insert_sram_trim $sram $refresh
        if {![dict exists $menus $sram trim]} { dict set menus $sram trim [sram_trim_menu $sram] }
        set excess [expr {[sram_lead $sram $flops slow] - $env(SRAM_CLOCK_AIM)}]
    }
    set pairing [apply_sram_trim $sram [dict get $menus $sram $kind] $excess]
    uplevel #0 $refresh
    lrange $pairing 1 2
}

proc choose_tap {sram flops near} {
    global env own_delay
    set aim $env(SRAM_CLOCK_AIM)
    untrim_sram $sram
    lassign [sram_clock_cells $sram] buffer
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    estimate_parasitics -placement

    set centre [mean_arrival $flops slow]
    set ranked {}
    foreach candidate $near {
        lassign $candidate net arrival distance
        set lead [expr {$centre - $arrival - $own_delay}]
        set miss [expr {max($aim - $lead, $lead - $aim - $env(SRAM_CLOCK_TRIM_SPAN), 0)}]
        lappend ranked [list [expr {$miss + $env(SRAM_CLOCK_WIRE_RISK) * $distance}] $net $distance $lead]
    }
    set ranked [lsort -real -index 0 $ranked]

    set best {}
    set trials 0
    foreach item [lrange $ranked 0 [expr {$env(SRAM_CLOCK_TRIALS) - 1}]] {
        lassign $item score net distance predicted
        $input connect $net
        estimate_parasitics -placement
        incr trials
        set untrimmed [sram_lead $sram $flops slow]
        set own_delay [expr {[clock_arrival [get_pins [$sram getName]/clk] slow] - [clock_arrival [iterm_pin $input] slow]}]
        set cells [trim_sram $sram $flops]
        set lead [dict create slow [sram_lead $sram $flops slow] fast [sram_lead $sram $flops fast]]
        set score [expr {abs([dict get $lead slow] - $aim) + $env(SRAM_CLOCK_WIRE_RISK) * $distance}]
        puts [format "cts: %s on %s, %.1f um, predicted %.1f ps, untrimmed %.1f ps, with %s lead %.1f ps" \
            [$sram getName] [$net getName] $distance $predicted $untrimmed [join $cells " and "] [dict get $lead slow]]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $distance $lead $cells] }
        if {$score <= $env(SRAM_CLOCK_TOLERANCE)} break
        untrim_sram $sram
        $input disconnect
    }
    lassign $best score net distance lead cells
    if {[$input getNet] eq "NULL"} {
        $input connect $net
        estimate_parasitics -placement
        set cells [trim_sram $sram $flops]
        set lead [dict create slow [sram_lead $sram $flops slow] fast [sram_lead $sram $flops fast]]
    }
    list $net $distance $trials $lead $cells
}

# The buffer's own delay is a guess until the first trial measures it.
set own_delay 15.0
set menus {}
set chosen {}
foreach sram $srams {
    dict set chosen $sram [choose_tap $sram {*}[dict get $taps $sram]]
}

# A tap loads its net, which other SRAMs and their flops can share, so every
# lead is measured again once all the SRAMs hang on the tree, and one that has
# left the tolerance is trimmed again.
for {set pass 1} {$pass <= $env(SRAM_CLOCK_PASSES)} {incr pass} {
    set moved 0
    foreach sram $srams {
        set flops [lindex [dict get $taps $sram] 0]
        if {abs([sram_lead $sram $flops slow] - $env(SRAM_CLOCK_AIM)) <= $env(SRAM_CLOCK_TOLERANCE)} continue
        untrim_sram $sram
        dict set chosen $sram [lreplace [dict get $chosen $sram] 4 4 [trim_sram $sram $flops]]

        # The tap loads the tree above the SRAM's own flops, so a lead that the
        # trims cannot bring back means the tap was wrong, and the taps are
        # tried again on the tree as it now stands.
        if {abs([sram_lead $sram $flops slow] - $env(SRAM_CLOCK_AIM)) > $env(SRAM_CLOCK_TOLERANCE)} {
            dict set chosen $sram [choose_tap $sram {*}[dict get $taps $sram]]
        }
        incr moved
    }
    puts "cts: pass $pass, $moved SRAMs trimmed again"
    if {!$moved} break
}

set channel [open $env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
puts $channel [format "%-50s %5s %-22s %5s %6s %-20s %-20s %8s %8s" SRAM flops "tree net" um trials \
    "delay cell" buffer "lead ss" "lead ff"]
foreach sram $srams {
    set flops [lindex [dict get $taps $sram] 0]
    lassign [dict get $chosen $sram] net distance trials lead cells
    puts $channel [format "%-50s %5d %-22s %5.1f %6d %-20s %-20s %8.1f %8.1f" [$sram getName] [llength $flops] \
        [$net getName] $distance $trials {*}$cells [sram_lead $sram $flops slow] [sram_lead $sram $flops fast]]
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

# SCAN CHAINS AGAIN
# The chains of placement are taken apart and stitched again by clock leaf,
# with the same scan ports and the same count of chains on each clock. The
# port buffers stay, and the list of chains is written anew.
source [file dirname [info script]]/scan.tcl
set domains [scan_domains]
set heads {}
set tails {}
dict for {clock ports} $env(SCAN_CHAIN_PORTS) {
    foreach port $ports {
        dict set heads $port [chain_head $port]
        dict set tails $port [chain_tail $port]
    }
}
set swept [unstitch [concat {*}[dict values $domains]] [dict values $heads] [dict values $tails]]
puts "cts: chains taken apart, $swept nets swept"

set chain_file [open $env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock count} $env(SCAN_CHAINS) {
    set flops [by_leaf [dict get $domains $clock]]
    set ports [dict get $env(SCAN_CHAIN_PORTS) $clock]
    if {[llength $ports] != $count} { stop "$clock has $count chains but [llength $ports] scan ports" }
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [away_from_tail [order_by_leaf [lrange $flops $first $last]] "$chain of $clock"]
        set port [lindex $ports $chain]
        set net [link_chain [dict get $heads $port] $order]
        [dict get $tails $port] connect $net
        foreach flop $order { puts $chain_file "$port $clock [$flop getName]" }
        set leaves [llength [lsort -unique [lmap flop $order { leaf_of $flop }]]]
        puts "cts: scan chain $port on $clock: [llength $order] flops on $leaves clock leaves"
    }
}
close $chain_file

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
# The state that hold repair meets is kept, so that its repairs can be sorted
# by path (make hold-paths).
save_checkpoint 4_cts_tree def
repair_hold $env(HOLD_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }

check_constraints
connect_supplies
report_clock_latency
report_stage 4_cts

# SRAM LEADS AFTER REPAIR
set channel [open $env(REPORTS_DIR)/4_cts_sram_clock.rpt a]
puts $channel "\nAfter repair and legalization"
foreach sram $srams {
    set flops [lindex [dict get $taps $sram] 0]
    puts $channel [format "%-50s %8.1f %8.1f" [$sram getName] [sram_lead $sram $flops slow] [sram_lead $sram $flops fast]]
}
close $channel

save_checkpoint 4_cts def
