source [file dirname [info script]]/../flow/common.tcl

foreach name {GATE_STAGE GATE_MARGIN REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "setting $name is not given" }
}
set stage $env(GATE_STAGE)
set margin $env(GATE_MARGIN)
set out $env(REPORTS_DIR)/gate_enables_$stage

# STAGE
# Each stage is timed as the flow times it there: ideal clocks and estimated
# wires at placement, the built tree after it, the open extraction once routed.
set ::env(SDC_FILE) constraints/pba_func.sdc
load_stage $stage
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    foreach corner $env(CORNERS) { read_spef -corner $corner $env(GATE_SPEF) }
} elseif {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
}
read_constraints

# ENABLES
# Setup at the slow corner into the enable pin of every clock gate, with the
# group that the gate serves taken from its instance name.
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
if {![llength $pins]} { stop "no clock gate enable pins found" }
set records {}
foreach pin $pins {
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
    if {![llength $paths]} { stop "no setup path to [get_full_name $pin]" }
    set path [lindex $paths 0]
    set gate [string map {\\ {}} [get_full_name [$pin instance]]]
    regsub -all {\[[0-9]+\]} $gate {[]} group
    lappend records [list $group [format %.1f [sta::time_sta_ui [$path slack]]] \
        [get_full_name [get_property $path startpoint]]]
}

set table [open $out.tsv w]
puts $table [join {gate_group slack startpoint} \t]
foreach record [lsort -real -index 1 $records] { puts $table [join $record \t] }
close $table

set worst {}
foreach record $records {
    lassign $record group slack start
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $start]
    }
}
set report [open $out.txt w]
puts $report "clock gate enables, setup at the slow corner, $stage, margin $margin ps: [llength $records] gates in [dict size $worst] groups"
puts $report [format "%-60s %8s  %s" "gate group" "worst" "start of the worst path"]
foreach group [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
    lassign [dict get $worst $group] slack start
    puts $report [format "%-60s %8.1f  %s" $group $slack $start]
}
set short [lmap record $records { if {[lindex $record 1] < $margin} { set record } else continue }]
foreach record $short { puts $report "MISS: [lindex $record 0] enable from [lindex $record 2] at [lindex $record 1] ps" }
close $report
puts [read [set channel [open $out.txt]]]
close $channel
if {[llength $short]} { stop "[llength $short] clock gate enables under the $margin ps margin at $stage" }
