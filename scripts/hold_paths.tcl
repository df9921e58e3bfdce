source [file dirname [info script]]/../flow/common.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "setting $name is not given" }
    return $::env($name)
}

set stage [need HOLD_STAGE]
set mode [need HOLD_MODE]
set margin [need HOLD_SLACK_MARGIN]
set out [need REPORTS_DIR]/hold_${stage}_$mode

# MODE
# Each mode reads its own constraints. Sign-off holds scan_en by case
# analysis in both, and so does this script.
set sdc [dict get {func constraints/pba_func.sdc shift constraints/pba_shift.sdc} $mode]
set ::env(SDC_FILE) $sdc
load_stage $stage
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed stage reads its extraction when one is named, and a placed one is
# estimated as the tree stage estimates it.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    foreach corner $env(CORNERS) { read_spef -corner $corner $env(HOLD_SPEF) }
} else {
    set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
}
read_constraints

# A register whose clock pin sees no clock is timed by nothing, so the run
# stops on it rather than report a hold check it never made.
tee -variable text {check_setup -no_clock}
if {[regexp {\S} $text]} { stop "register clock pins without a clock in $mode mode: $text" }

# PATH KINDS
proc master_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
}

proc pin_name {pin} {
    lindex [split [get_full_name $pin] /] end
}

proc path_kind {start end} {
    if {[$start is_top_level_port]} { return "input port" }
    if {[$end is_top_level_port]} { return "output port" }
    set start_master [master_of $start]
    set end_master [master_of $end]
    if {$end_master eq $::env(SRAM_MASTER)} { return "into SRAM" }
    if {$start_master eq $::env(SRAM_MASTER)} { return "out of SRAM" }
    if {[pin_name $end] eq "SI"} { return "chain link" }
    if {[string match ICG* $end_master]} { return "clock gate enable" }
    return "register to register"
}

set kinds {"chain link" "register to register" "clock gate enable" "input port" "output port" "into SRAM" "out of SRAM"}

proc ps {value} { format %.1f [sta::time_sta_ui $value] }

# ENDPOINTS
# Every hold endpoint at the fast corner, with its worst path's start, kind,
# slack, and the launch and capture clock latencies.
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1]
set table [open $out.tsv w]
puts $table [join {endpoint startpoint kind slack launch capture crpr} \t]
set records {}
foreach end $ends {
    set start [get_property $end startpoint]
    set pin [$end pin]
    set kind [path_kind $start $pin]
    # The timer's clock skew term also holds the uncertainty and the credit
    # for the shared tree, which are taken out again.
    set uncertainty [expr {[$end required] - [$end target_clk_arrival] - [$end crpr] - [$end margin]}]
    set skew [expr {-[$end clk_skew] - [$end crpr] - $uncertainty}]
    set capture [$end target_clk_delay]
    set record [list [get_full_name $pin] [get_full_name $start] $kind [ps [$end slack]] \
        [ps [expr {$capture - $skew}]] [ps $capture] [ps [$end crpr]]]
    puts $table [join $record \t]
    lappend records $record
}
close $table

# SUMMARY
# Skew is the capture latency less the launch latency as timed, with the
# early and late derates, and the credit for the shared part of the tree added
# back.
proc histogram {values edges} {
    set counts [lrepeat [expr {[llength $edges] + 1}] 0]
    foreach value $values {
        set bin 0
        while {$bin < [llength $edges] && $value >= [lindex $edges $bin]} { incr bin }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set labels [list "< [lindex $edges 0]"]
    for {set bin 1} {$bin < [llength $edges]} {incr bin} {
        lappend labels "[lindex $edges [expr {$bin - 1}]] to [lindex $edges $bin]"
    }
    lappend labels ">= [lindex $edges end]"
    join [lmap label $labels count $counts { format "    %-14s %6d" $label $count }] \n
}

set report [open $out.txt w]
puts $report "hold at the fast corner, $stage, $mode mode, margin $margin ps"
puts $report [format "%-22s %8s %8s %8s %9s %11s" kind endpoints "under 0" "< margin" "worst" "sum < margin"]
foreach kind $kinds {
    set all [lsearch -all -inline -index 2 -exact $records $kind]
    set short [lmap record $all { if {[lindex $record 3] < $margin} { set record } else continue }]
    set worst [expr {[llength $all] ? [tcl::mathfunc::min {*}[lmap record $all { lindex $record 3 }]] : 0}]
    set sum 0.0
    foreach record $short { set sum [expr {$sum + $margin - [lindex $record 3]}] }
    set negative [llength [lmap record $all { if {[lindex $record 3] < 0} { set record } else continue }]]
    puts $report [format "%-22s %8d %8d %8d %9.1f %11.0f" $kind [llength $all] $negative [llength $short] $worst $sum]
}

set links [lsearch -all -inline -index 2 -exact $records "chain link"]
set short [lmap record $links { if {[lindex $record 3] < $margin} { set record } else continue }]
set edges {-40 -20 -10 -5 0 5 10 20 40 60}
foreach {title group} [list "all chain links" $links "chain links under the margin" $short] {
    puts $report "\n$title ([llength $group]), skew in ps:"
    puts $report [histogram [lmap record $group { expr {[lindex $record 5] - [lindex $record 4] + [lindex $record 6]} }] $edges]
    puts $report "$title, hold slack in ps:"
    puts $report [histogram [lmap record $group { lindex $record 3 }] {-30 -20 -10 0 5 10 15 20 30}]
}
close $report
puts [read [set channel [open $out.txt]]]
close $channel

# REPAIRS
# With the tree stage's own list of cells given, every cell that the stage
# added after it is put to the kind of the worst hold path through it.
if {[info exists ::env(HOLD_BEFORE_DEF)] && $::env(HOLD_BEFORE_DEF) ne ""} {
    set channel [open $env(HOLD_BEFORE_DEF)]
    set before {}
    set listing 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} { set listing 1; continue }
        if {!$listing} continue
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*- (\S+) } $line -> name]} { dict set before $name 1 }
    }
    close $channel
    if {![dict size $before]} { stop "no components in $env(HOLD_BEFORE_DEF)" }
    set counts {}
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} continue
        incr added
        set output [get_pins -quiet [string map {\\ {}} [$inst getName]]/Y]
        set kind "no path"
        if {[llength $output]} {
            set paths [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                set kind [path_kind [get_property $path startpoint] [$path pin]]
            }
        }
        dict incr counts $kind
    }
    set report [open $out.txt a]
    puts $report "\ncells added after $env(HOLD_BEFORE_DEF): $added"
    dict for {kind count} $counts { puts $report [format "    %-22s %6d" $kind $count] }
    close $report
    puts "cells added: $added $counts"
}
