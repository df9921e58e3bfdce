source [file dirname [info script]]/common.tcl

load_stage 5_route
set ::clock_tree_built 1
source $env(TECH_DIR)/cells.tcl
source $env(TECH_DIR)/layers.tcl
set_dont_use [concat $tech_dont_use $tech_clock_only]
unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]
tool_hook repair
set block [ord::get_db_block]

# VIOLATIONS ON EXTRACTED WIRES
# The round repairs what the routed block still misses: setup between
# registers at the slow corner, hold at the fast corner, the slew, capacitance
# and fanout limits, and SRAMs whose lead over their flops lies outside the
# window less its margin and guard at the slow corner. It times the open
# extractor's view of the routed block, which sign-off shares, since the
# layout tool's own extraction places the clock arrivals a few ps apart from
# it. With nothing left, the routed database passes through unchanged.
foreach corner $env(CORNERS) { read_spef -corner $corner $env(RESULTS_DIR)/5_route.rcx.spef }
read_constraints
tee -file $env(REPORTS_DIR)/5_eco_limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all -line {VIOLATED} [read [set channel [open $env(REPORTS_DIR)/5_eco_limits.rpt]]]]
close $channel
set setup [register_slack slow]
set hold [corner_slack fast min]

lassign $env(SRAM_CLOCK_LEAD) lead_min lead_max
set lead_low [expr {$lead_min + $env(SRAM_CLOCK_MARGIN) + $env(SRAM_CLOCK_ECO_GUARD)}]
set lead_high [expr {$lead_max - $env(SRAM_CLOCK_MARGIN) - $env(SRAM_CLOCK_ECO_GUARD)}]
set lead_target [expr {($lead_min + $lead_max) / 2.0}]
set sram_master [[ord::get_db] findMaster $env(SRAM_MASTER)]
set off {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set flops [launching_flops $inst]
    set lead [sram_lead $inst $flops slow]
    puts [format "eco: %s leads by %.1f ps at slow, %.1f ps at fast" [$inst getName] $lead [sram_lead $inst $flops fast]]
    if {$lead < $lead_low || $lead > $lead_high} { lappend off [list $inst $flops $lead] }
}
puts [format "eco: setup between registers %.1f ps, hold %.1f ps, %d limit violations, %d SRAM leads outside %.0f to %.0f ps" \
    $setup $hold $limits [llength $off] $lead_low $lead_high]

if {$setup >= $env(ROUTE_SETUP_SLACK_MARGIN) && $hold >= 0 && $limits == 0 && ![llength $off]} {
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

# An SRAM whose lead lies outside the window less its margin and guard has
# its clock buffer and delay cell swapped for the pairing that brings the lead
# nearest the middle of the window. A swap keeps every net, so the extracted
# wires still hold for the timing of each pairing. A lead beyond what the
# sizes alone can take back gets a delay cell first, whose short new net is
# timed without wires.
foreach item $off {
    lassign $item sram flops lead
    set menu [sram_trim_menu $sram]
    set excess [expr {$lead - $lead_target}]
    set largest [tcl::mathfunc::max {*}[lmap entry $menu { lindex $entry 0 }]]
    if {[lindex [sram_clock_cells $sram] 1] eq "NULL" && $excess > $largest} {
        insert_sram_trim $sram {}
        set menu [sram_trim_menu $sram]
        set excess [expr {[sram_lead $sram $flops slow] - $lead_target}]
    }
    lassign [apply_sram_trim $sram $menu $excess] delay trim_cell buffer_cell
    puts [format "eco: %s gets %s and %s, lead %.1f ps, predicted %.1f ps" [$sram getName] $trim_cell $buffer_cell \
        $lead [sram_lead $sram $flops slow]]
}

if {$limits} { repair_design }
if {$setup < $env(ROUTE_SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $env(ROUTE_SETUP_SLACK_MARGIN)
}
# A changed SRAM clock moves hold into that SRAM, which is repaired again. On
# the sign-off extraction a small margin serves, where the full one would pad
# thousands of scan paths that already meet hold. Ends that meet the margin
# get no padding either: in release 1.0 this round found 7 ends under 5 ps
# and added 632 cells, nearly all on ends that met it.
set ::route_hold_options {}
tool_hook route_hold
if {$hold < 0 || [llength $off]} { repair_hold $env(ECO_HOLD_SLACK_MARGIN) {*}$::route_hold_options }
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
foreach item $off {
    lassign $item sram flops
    puts [format "eco: %s leads by %.1f ps on the layout tool's own extraction" [$sram getName] [sram_lead $sram $flops slow]]
}
