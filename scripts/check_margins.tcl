# STAGE MARGINS
# Worst setup slack at SS over every endpoint that the stage times, against
# the stage margins in "Timing budgets" of the implementation plan. Port paths
# and the bounds on asynchronous inputs count as well as paths between
# registers. Only the functional mode is judged, because it is the only mode
# that the flow times.
set margins {
    placement  3_place  94.0
    clock-tree 4_cts    47.0
    routed     6_final  0.0
}

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

foreach name {RESULTS_DIR REPORTS_DIR} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS: setting $name is not given"
        exit 1
    }
}
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

# A report written before its checkpoint was saved belongs to an older run.
proc stale {report checkpoint} {
    if {![file exists $report] || ![file exists $checkpoint]} { return 0 }
    expr {[file mtime $report] < [file mtime $checkpoint]}
}
foreach {report checkpoint} [list $reports/3_place_timing.rpt $results/3_place.odb \
        $reports/figures.txt $results/6_final.odb] {
    if {[stale $report $checkpoint]} { miss "[file tail $report] is older than [file tail $checkpoint]" }
}

proc read_file {path} {
    if {![file readable $path]} { return "" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# PLACEMENT
# The placement report times the placed checkpoint at SS and ends with its
# worst slack.
set slack {}
set text [read_file $reports/3_place_timing.rpt]
set found [regexp -all -inline -line {^setup margin \S+: worst slack (\S+) ps against \S+ ps$} $text]
if {[llength $found]} { dict set slack 3_place [lindex $found end] }

# CLOCK TREE AND ROUTING
# Stage figures are appended on every run, so the last line of a stage is the
# one of its checkpoint.
set between {}
set text [read_file $reports/figures.txt]
foreach line [split $text \n] {
    if {![regexp {\S} $line]} continue
    if {![regexp {^(\S+): setup WNS (\S+) TNS \S+ ps, between registers (\S+) ps \(slow\)} $line -> stage worst registers]} {
        miss "figures.txt: unparsed line: $line"
        continue
    }
    dict set slack $stage $worst
    dict set between $stage $registers
}

foreach {checkpoint stage margin} $margins {
    if {![dict exists $slack $stage]} {
        miss "$checkpoint: no setup figure for $stage in $reports"
        continue
    }
    set worst [dict get $slack $stage]
    if {![string is double -strict $worst] || [string match -nocase *inf* $worst] || [string match -nocase *nan* $worst]} {
        miss "$checkpoint: the setup figure of $stage cannot be read: $worst"
        continue
    }
    set note ""
    if {[dict exists $between $stage]} { set note ", [dict get $between $stage] ps between registers" }
    set text [format "%s (%s): worst setup slack %.1f ps at SS%s, margin %.0f ps" $checkpoint $stage $worst $note $margin]
    if {$worst < $margin} {
        miss $text
    } else {
        puts "ok: $text"
    }
}

puts "check_margins: $misses misses"
exit [expr {$misses ? 1 : 0}]
