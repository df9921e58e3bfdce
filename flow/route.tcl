source [file dirname [info script]]/common.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
source $env(TECH_DIR)/cells.tcl
source $env(TECH_DIR)/layers.tcl
set_dont_use [concat $tech_dont_use $tech_clock_only]
unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]
tool_hook repair
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on M1 to M7 and clock trunks on M5 to M7. The router stops on
# any overflow that its congestion rounds leave. The constraints are read
# again on each new estimate, because port delays and the reset bound take
# the clock arrivals of the moment they are read.
global_route -congestion_report_file $env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_stage 5_1_global_route

# REPAIR ON GLOBAL ROUTES
# Only what the routes break is repaired, against the routed margin of 0 ps.
# Ends that still meet hold get no padding here, where the tool's hook knows
# how to say so.
set ::route_hold_options {}
tool_hook route_hold
if {[register_slack slow] < $env(ROUTE_SETUP_SLACK_MARGIN) || [corner_slack fast min] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $env(ROUTE_SETUP_SLACK_MARGIN)
    repair_hold $env(ROUTE_HOLD_SLACK_MARGIN) {*}$::route_hold_options
    detailed_placement
    global_route -end_incremental -congestion_report_file $env(REPORTS_DIR)/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    read_constraints
    report_stage 5_1_global_route_repair
}
save_checkpoint 5_1_global_route

# DETAILED ROUTE
# Detailed routing starts only when timing between registers is within reach
# of the routed margin. The router's iterations are bounded, so a route that
# does not converge ends with its violations counted.
set start [register_slack slow]
if {$start < $env(ROUTE_SETUP_SLACK_MARGIN) - $env(ROUTE_START_SLACK)} {
    stop [format "setup between registers is %.1f ps after global routing, more than %.0f ps short" $start $env(ROUTE_START_SLACK)]
}
set drc_file $env(REPORTS_DIR)/5_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -droute_end_iter $env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![file readable $drc_file]} { stop "the router wrote no violation report" }
set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $drc_file]]]]
close $channel
puts "route: $violations violations left by the router"

# ROUTED TIMING
save_checkpoint 5_route def
extract_routed 5_route
report_stage 5_route
