source [file dirname [info script]]/common.tcl

load_checkpoint 3_place
read_constraints
source $env(TECH_DIR)/cells.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $env(REPORTS_DIR)

# TIMING
# The constraints carry the OCV derates, and only the slow corner is loaded.
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 >> $reports/3_place_timing.rpt
report_wns -digits 1 >> $reports/3_place_timing.rpt
report_tns -digits 1 >> $reports/3_place_timing.rpt

tee -variable text {report_worst_slack -max -digits 1}
if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> worst]} { stop "no worst slack in: $text" }
set verdict [expr {$worst >= $env(SETUP_SLACK_MARGIN) ? "met" : "missed"}]
set line "setup margin $verdict: worst slack $worst ps against $env(SETUP_SLACK_MARGIN) ps"
puts $line
set channel [open $reports/3_place_timing.rpt a]
puts $channel $line
close $channel

# AREA AND VT MIX
# Taps and endcaps are physical only and count neither as cells nor for the
# Vt share.
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $env(TAP_CELL_NAME)} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set die [$block getDieArea]

set channel [open $reports/3_place_area.rpt w]
puts $channel [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
set core [$block getCoreArea]
puts $channel [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $channel [format "standard cells %d, %.1f um2" $cells $area]
puts $channel [format "SLVT %d of %d cells, %.1f%% (cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $tech_slvt_cap}]]
close $channel
report_design_area >> $reports/3_place_area.rpt

# CONGESTION
# A trial global route gives the overflow that placement leaves. It is not saved.
tee -file $reports/3_place_route.rpt {global_route -verbose -allow_congestion}
