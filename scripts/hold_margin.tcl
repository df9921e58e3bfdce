if {[llength $argv] != 4} {
    puts "usage: hold_margin.tcl TREE.tsv ROUTE.tsv FINAL.tsv SIGNOFF_FACTS.tsv"
    exit 1
}
lassign $argv tree_file route_file final_file signoff_file

set worst_count 200
set near 10.0
set quantile 0.99

proc stop {text} {
    puts "hold_margin: $text"
    exit 1
}

# The flow's tables hold endpoint, startpoint, kind and slack in ps.
proc read_flow {file} {
    if {![file readable $file]} { stop "$file cannot be read" }
    set channel [open $file]
    gets $channel header
    if {[lindex [split $header \t] 0] ne "endpoint"} { stop "$file has no header" }
    set slacks {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 3]]} { stop "$file: cannot read '$line'" }
        dict set slacks [lindex $fields 0] [lindex $fields 3]
    }
    close $channel
    if {![dict size $slacks]} { stop "$file lists no endpoint" }
    return $slacks
}

# Sign-off's facts give each hold endpoint's slack in ns.
proc read_signoff {file} {
    if {![file readable $file]} { stop "$file cannot be read" }
    set channel [open $file]
    set slacks {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min" || [lindex $fields 2] ne "hold"} continue
        if {![string is double -strict [lindex $fields 4]]} { stop "$file: cannot read '$line'" }
        set name [lindex $fields 5]
        set slack [expr {1000.0 * [lindex $fields 4]}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    close $channel
    if {![dict size $slacks]} { stop "$file holds no hold slack" }
    return $slacks
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * ([llength $sorted] - 1))))}]
}

proc describe {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%d endpoints, least %+.1f, 1%% %+.1f, median %+.1f, mean %+.1f, 99%% %+.1f, most %+.1f ps" \
        [llength $values] [tcl::mathfunc::min {*}$values] [percentile $values 0.01] [percentile $values 0.5] \
        $mean [percentile $values 0.99] [tcl::mathfunc::max {*}$values]
}

set tree [read_flow $tree_file]
set route [read_flow $route_file]
set final [read_flow $final_file]
set signoff [read_signoff $signoff_file]

# FLOW AGAINST SIGN-OFF
# On the final block, the endpoints that sign-off finds worst.
set ranked [lsort -real -stride 2 -index 1 $signoff]
set offsets {}
set missing 0
foreach {name slack} [lrange $ranked 0 [expr {2 * $worst_count - 1}]] {
    if {![dict exists $final $name]} { incr missing; continue }
    lappend offsets [expr {$slack - [dict get $final $name]}]
}
if {$missing} { stop "$missing of sign-off's $worst_count worst hold endpoints are not in $final_file" }
puts "sign-off less flow on the final block, sign-off's $worst_count worst hold endpoints:"
puts "    [describe $offsets]"
puts [format "    worst hold: flow %+.1f ps, sign-off %+.1f ps" \
    [tcl::mathfunc::min {*}[dict values $final]] [lindex $ranked 1]]

# TREE ESTIMATE AGAINST ROUTED EXTRACTION
# The endpoints that left the tree stage within the near band of its worst are
# the ones that the margin protects.
set tree_worst [tcl::mathfunc::min {*}[dict values $tree]]
set changes {}
set signoff_changes {}
dict for {name slack} $tree {
    if {$slack >= $tree_worst + $near} continue
    if {[dict exists $route $name]} { lappend changes [expr {[dict get $route $name] - $slack}] }
    if {[dict exists $signoff $name]} { lappend signoff_changes [expr {[dict get $signoff $name] - $slack}] }
}
if {![llength $changes] || ![llength $signoff_changes]} { stop "no endpoint within $near ps of the tree stage's worst hold is found again" }
puts [format "routed extraction less tree estimate, endpoints within %.0f ps of the tree stage's worst (%+.1f ps):" $near $tree_worst]
puts "    [describe $changes]"
puts "sign-off on the final block less tree estimate, same endpoints:"
puts "    [describe $signoff_changes]"

# MARGIN
# The margin covers the drop from estimate to routed extraction at the given
# quantile, less what sign-off reads above the flow at the least.
set drop [expr {-[percentile $changes [expr {1.0 - $quantile}]]}]
set credit [tcl::mathfunc::min {*}$offsets]
set margin [expr {max(0, int(ceil($drop - $credit)))}]
puts [format "margin: drop %.1f ps at the %.0f%% quantile, less sign-off's least credit %.1f ps, gives %d ps" \
    $drop [expr {100 * $quantile}] $credit $margin]
