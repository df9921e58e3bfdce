proc miss {text} {
    puts "MISS: $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { miss "setting $name is not given" }
    return $::env($name)
}

proc setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
    return $default
}

proc step {command} {
    if {[catch { uplevel #0 $command } message]} { miss "[lindex $command 0]: $message" }
}

proc readable {file} {
    if {![file isfile $file] || ![file readable $file]} { miss "$file cannot be read" }
    if {[file size $file] == 0} { miss "$file is empty" }
    return $file
}

# INPUTS
# The activity is a SAIF or VCD file of the simulator under POWER_SCOPE, or a
# Tcl file that sets the activity of each pin itself (POWER_ANNOTATION).
set libs [need POWER_LIBS]
set lefs [need POWER_LEFS]
set def [need POWER_DEF]
set spef [need POWER_SPEF]
set sdc_files [need POWER_SDC]
set annotation [setting POWER_ANNOTATION ""]
set activity [setting POWER_ACTIVITY ""]
set scope [setting POWER_SCOPE ""]
set least_share [setting POWER_LEAST_SHARE 95]
set macro_mw [setting POWER_MACRO_MW 0]

foreach file [concat $libs $lefs [list $def $spef] $sdc_files] { readable $file }
if {($annotation eq "") == ($activity eq "")} { miss "give either POWER_ACTIVITY or POWER_ANNOTATION" }
if {$activity ne ""} {
    readable $activity
    if {$scope eq ""} { miss "setting POWER_SCOPE is not given" }
    if {![regexp {\.(saif|vcd)$} $activity -> activity_format]} { miss "$activity is neither .saif nor .vcd" }
} else {
    readable $annotation
}

# DESIGN
suppress_message STA 1212
foreach lib $libs { step [list read_liberty $lib] }
foreach lef $lefs { step [list read_lef $lef] }
step [list read_def $def]

# The path divider of the parasitics is taken from their header and set back afterwards.
if {![regexp -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $spef] -> divider]} { miss "no DIVIDER in $spef" }
sta::set_path_divider $divider
step [list read_spef $spef]
sta::set_path_divider /

# CONSTRAINTS
# The layout holds its clock tree, so the mode's clocks are propagated. With
# ideal clocks the tree is timed with ideal slews, which put the clock group
# 0.18 mW under the figure of run signoff-04 on its own workload activity.
set ::clock_tree_built 1

# POWER_SDC_UNITS gives the units of a file written in other units than the
# Liberty's, such as "-time ns -capacitance pF".
set sdc_units [setting POWER_SDC_UNITS ""]
if {$sdc_units ne ""} { set_cmd_units {*}$sdc_units }
foreach file $sdc_files { step [list source $file] }

# ACTIVITY
set start [clock seconds]
if {$annotation ne ""} {
    # The sign-off's annotation script keeps its table in the namespace ::so.
    namespace eval ::so {}
    step [list source $annotation]
} else {
    step [list read_$activity_format -scope $scope $activity]
}
puts "activity read in [expr {[clock seconds] - $start}] s"
set start [clock seconds]

# ANNOTATED SHARE
# Every signal pin of a cell with a Liberty view counts, and it is annotated
# when its activity came from the file: origin saif or vcd, or user for an
# annotation script. A pin that a defined clock reaches before any clock gate
# takes the clock's rate instead (origin clock), which an ungated branch shows
# in the simulation too. It is counted apart, like every other origin.
set pins 0
array set origins {}
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin ni {user saif vcd} && [llength $unannotated] < 20} { lappend unannotated "[get_full_name $pin] ($origin)" }
    }
}
if {$pins == 0} { miss "no cell pins in $def" }
set annotated 0
foreach origin {user saif vcd} { if {[info exists origins($origin)]} { incr annotated $origins($origin) } }
set share [expr {100.0 * $annotated / $pins}]
foreach origin [lsort [array names origins]] { puts [format "pins of origin %-10s %8d" $origin $origins($origin)] }
foreach pin $unannotated { puts "not annotated: $pin" }
puts [format "annotated: %.2f %% of %d pins (%d), counted in %d s" $share $pins $annotated [expr {[clock seconds] - $start}]]
if {$share < $least_share} { miss [format "the activity annotates %.2f %% of pins, under %s %%" $share $least_share] }

# POWER
set start [clock seconds]
step { sta::with_output_to_variable ::report { report_power -digits 6 } }
puts "report_power took [expr {[clock seconds] - $start}] s"
puts $report
set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $report \
            -> internal switching leakage total]} {
        miss "report_power has no readable $group line"
    }
    set figure($group) [expr {$total * 1e3}]
    set figure($group,leakage) [expr {$leakage * 1e3}]
    set figure($group,internal) [expr {$internal * 1e3}]
    set figure($group,switching) [expr {$switching * 1e3}]
}
set parts [expr {$figure(Sequential) + $figure(Combinational) + $figure(Clock) + $figure(Macro) + $figure(Pad)}]
if {abs($parts - $figure(Total)) > 1e-3 * max(1.0, $figure(Total))} {
    miss [format "the groups add up to %.4f mW and the total reads %.4f mW" $parts $figure(Total)]
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
foreach group {Total Clock Sequential Combinational Macro} {
    puts [format "POWER %-13s %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" $group $figure($group) \
        $figure($group,internal) $figure($group,switching) $figure($group,leakage)]
}
puts [format "POWER %-13s %9.4f mW" Leakage $figure(Total,leakage)]
if {$macro_mw != 0} {
    set allowance [expr {$macros * $macro_mw}]
    puts [format "POWER %-13s %9.4f mW (%d macros at %.3f mW added to the Liberty figure)" "Macro+extra" \
        [expr {$figure(Macro) + $allowance}] $macros $macro_mw]
    puts [format "POWER %-13s %9.4f mW" "Total+extra" [expr {$figure(Total) + $allowance}]]
}

puts [format "IDLE POWER DONE: %.4f mW, %.2f %% of pins annotated" $figure(Total) $share]
