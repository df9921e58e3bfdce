# STAGE MARGINS OF BOTH GRADES
# The one layout is closed at the 1 GHz grade and must hold the same stage
# margins at the 850 MHz grade. The worst setup slack at SS of each checkpoint
# is read from the path class reports that make path-classes wrote at each
# grade's period, timed as the flow times that checkpoint, and compared with
# the stage margins of "Timing budgets" in the implementation plan.
set margins {3_place 94.0 4_cts 47.0 6_final 0.0}
set grades {1000 "1 GHz" 1176 "850 MHz"}

if {![info exists env(REPORTS_DIR)] || $env(REPORTS_DIR) eq ""} {
    puts "MISS: setting REPORTS_DIR is not given"
    exit 1
}
set misses 0
puts [format "%-10s %8s %10s %10s" checkpoint margin "1 GHz" "850 MHz"]
foreach {stage margin} $margins {
    set row [format "%-10s %8.1f" $stage $margin]
    set notes {}
    foreach {period grade} $grades {
        set path $env(REPORTS_DIR)/path_classes_${stage}_$period.txt
        set slack {}
        if {[file readable $path]} {
            set channel [open $path]
            set text [read $channel]
            close $channel
            regexp -line {^worst setup slack (-?[0-9.]+) ps at the slow corner$} $text -> slack
        }
        if {$slack eq ""} {
            append row [format " %10s" -]
            lappend notes "MISS: no worst slack for $stage at $grade in $path"
            continue
        }
        append row [format " %10.1f" $slack]
        if {$slack < $margin} { lappend notes "MISS: $stage at $grade: $slack ps under the $margin ps margin" }
    }
    puts $row
    foreach note $notes { puts $note; incr misses }
}
puts "grade_margins: $misses misses"
exit [expr {$misses ? 1 : 0}]
