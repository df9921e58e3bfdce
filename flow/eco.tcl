source [file dirname [info script]]/common.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints
source $env(TECH_DIR)/cells.tcl
source $env(TECH_DIR)/layers.tcl
set_dont_use [concat $tech_dont_use $tech_clock_only]
unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]
tool_hook repair
set block [ord::get_db_block]

# VIOLATIONS ON EXTRACTED WIRES
# The round repairs what the routed block still misses: setup between
# registers at the slow corner, hold at the fast corner, the slew, capacitance
# and fanout limits, and SRAMs whose lead over their flops left the window at
# the slow corner. It times the open extractor's view of the routed block,
# which sign-off shares, since the layout tool's own extraction places the
# clock arrivals a few ps apart from it. With nothing left, the routed
# database passes through unchanged.
foreach corner $env(CORNERS) { read_spef -corner $corner $env(RESULTS_DIR)/5_route.rcx.spef }
tee -file $env(REPORTS_DIR)/5_eco_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all -line {VIOLATED} [read [set channel [open $env(REPORTS_DIR)/5_eco_limits.rpt]]]]
close $channel
set setup [register_slack slow]
set hold [corner_slack fast min]

lassign $env(SRAM_CLOCK_LEAD) lead_min lead_max
set lead_target [expr {($lead_min + $lead_max) / 2.0}]
set sram_master [[ord::get_db] findMaster $env(SRAM_MASTER)]
set early {}
set late {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set centre [mean_arrival [launching_flops $inst] slow]
    set lead [expr {$centre - [clock_arrival [get_pins [$inst getName]/clk] slow]}]
    if {$lead > $lead_max - $env(SRAM_CLOCK_ECO_GUARD)} { lappend early [list $inst $centre $lead] }
    if {$lead < $lead_min} { lappend late [list $inst $centre $lead] }
}
puts [format "eco: setup between registers %.1f ps, hold %.1f ps, %d limit violations, %d SRAMs too early, %d too late" \
    $setup $hold $limits [llength $early] [llength $late]]

# An SRAM that leads by too little is only reported. A new tap can only be
# foretold, and on this block the foretold taps came out 8 to 20 ps later
# than the timer said, which made those leads worse.
foreach item $late {
    lassign $item sram centre lead
    puts [format "eco: %s leads by %.1f ps, under the window, and stays" [$sram getName] $lead]
}

if {$setup >= $env(ROUTE_SETUP_SLACK_MARGIN) && $hold >= 0 && $limits == 0 && ![llength $early]} {
    puts "eco: nothing to repair"
    foreach kind {odb def spef} {
        file copy -force $env(RESULTS_DIR)/5_route.$kind $env(RESULTS_DIR)/5_eco.$kind
    }
    exit 0
}

# INCREMENTAL REPAIR
# Every cell is noted before the repair. Nets on a new, moved or resized cell
# lose their wires, and only those are routed again.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set before [cell_state]
global_route -start_incremental

# An SRAM that leads by too much gets a delay cell in front of its own clock
# buffer, which slows its branch alone. Each cell of the list is tried in
# place, and the one whose own delay, as timed there, brings the lead nearest
# the middle stays. The SRAM's pin takes 25 fF, so the cell drives the buffer
# and never the pin.
foreach item $early {
    lassign $item sram centre lead
    set name [$sram getName]
    set buffer [$block findInst "${name}_clock_buffer"]
    if {$buffer eq "NULL"} { stop "$name has no clock buffer of its own" }
    set buffer_pin [iterm_pin [$buffer findITerm A]]
    lassign [lrange [[$buffer findITerm A] getAvgXY] 1 2] x y
    # New names keep to plain characters, since escaped brackets in them do
    # not survive a SPEF file.
    set plain [regsub -all {[^A-Za-z0-9]+} $name _]
    set trim [insert_buffer -buffer_cell [lindex $env(SRAM_CLOCK_TRIM_CELLS) 0] -load_pins [list $buffer_pin] \
        -buffer_name ${plain}_clock_trim -net_name ${plain}_clock_trim -location [list [microns $x] [microns $y]]]
    set best {}
    foreach cell $env(SRAM_CLOCK_TRIM_CELLS) {
        $trim swapMaster [[ord::get_db] findMaster $cell]
        set delay [expr {[clock_arrival $buffer_pin slow] - [clock_arrival [iterm_pin [$trim findITerm A]] slow]}]
        set predicted [expr {$lead - $delay}]
        if {$best eq "" || abs($predicted - $lead_target) < abs([lindex $best 1] - $lead_target)} {
            set best [list $cell $predicted]
        }
    }
    lassign $best cell predicted
    $trim swapMaster [[ord::get_db] findMaster $cell]
    puts [format "eco: %s gets %s, lead %.1f ps, predicted %.1f ps" $name $cell $lead $predicted]
}

if {$limits} { repair_design }
if {$setup < $env(ROUTE_SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $env(ROUTE_SETUP_SLACK_MARGIN)
}
# A changed SRAM clock moves hold into that SRAM, which is repaired again. On
# the sign-off extraction a small margin serves, where the full one would pad
# thousands of scan paths that already meet hold.
if {$hold < 0 || [llength $early]} { repair_hold $env(ECO_HOLD_SLACK_MARGIN) }
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $env(REPORTS_DIR)/5_eco_congestion.rpt

set drc_file $env(REPORTS_DIR)/5_eco_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -droute_end_iter $env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![file readable $drc_file]} { stop "the router wrote no violation report" }
set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $drc_file]]]]
close $channel
puts "eco: $violations violations left by the router"

tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }
connect_supplies
save_checkpoint 5_eco def
extract_routed 5_eco
report_stage 5_eco
foreach item $early {
    set sram [lindex $item 0]
    set lead [expr {[mean_arrival [launching_flops $sram] slow] - [clock_arrival [get_pins [$sram getName]/clk] slow]}]
    puts [format "eco: %s leads by %.1f ps on the layout tool's own extraction" [$sram getName] $lead]
}
