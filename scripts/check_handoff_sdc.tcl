# TARGETS
# The hand-off SDC must time the routed block as the project's SDC does: setup
# at SS and hold at FF, the corners at which its -max and -min port delays
# were resolved, to within the rounding of its two decimals.
set slack_ps 0.5
set checks {SS setup FF hold}

set misses 0
proc miss {text} {
    global misses
    incr misses
    if {$misses <= 40} { puts "MISS: $text" }
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS: setting $name is not given"
        exit 1
    }
    return $::env($name)
}

set role [need HANDOFF_ROLE]
set dir [need HANDOFF_DIR]
set mode [need HANDOFF_MODE]
set handoff_sdc [need HANDOFF_SDC]
# A mode of the 1 GHz grade ends in 1000 (func1000, shift1000) and reads the
# same project SDC with gclk at 1,000 ps; the others are the 850 MHz grade's.
if {![regexp {^(func|shift)(1000)?$} $mode -> base grade]} {
    puts "MISS: mode $mode is none of func, shift, func1000 and shift1000"
    exit 1
}
set ::env(GCLK_PERIOD) [expr {$grade eq "" ? 1176 : 1000}]
set project_sdc constraints/pba_$base.sdc

# FIGURES
# One session of the open timer for each SDC and corner, set up as sign-off
# sets it up: the routed netlist with the SPEF, the clock tree built, clocks
# propagated, on-chip variation, and the SPEF read again after the SDC.
if {$role eq "figures"} {
    set corner [need HANDOFF_CORNER]
    set side [need HANDOFF_SIDE]
    set sdc [expr {$side eq "project" ? $project_sdc : $handoff_sdc}]
    foreach file [list $dir/pba.v $dir/pba.spef $sdc {*}[need HANDOFF_LIBS]] {
        if {![file readable $file]} {
            puts "MISS: $file cannot be read"
            exit 1
        }
    }
    set start [clock seconds]
    foreach lib [need HANDOFF_LIBS] { read_liberty $lib }
    read_verilog $dir/pba.v
    link_design pba
    read_spef $dir/pba.spef

    set ::clock_tree_built 1
    sta::with_output_to_variable log [list read_sdc $sdc]
    foreach clock [all_clocks] { set_propagated_clock $clock }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $dir/pba.spef

    # REFERENCE REGISTERS
    # The project's port budgets count from the register that the helper
    # picks nearest the mean clock arrival. Its early and late arrival here,
    # and the mean, are what the hand-off SDC writes in its place. The layout
    # tool's own timer passes the clock through a gate held open, so in shift
    # mode its mean arrival at SS is 1.6 ps later than this one, and these are
    # taken from the open timer instead.
    if {$side eq "project"} {
        set channel [open $dir/work/arrival_${mode}_$corner.txt w]
        foreach clock {gclk eclk} {
            set words [set ::${clock}_outside]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                puts "MISS: $project_sdc gives $clock no reference register at $corner: $words"
                exit 1
            }
            set reference [lindex $words 3]
            sta::with_output_to_variable text [list report_arrival -digits 3 $reference]
            if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                puts "MISS: no rising arrival at [get_full_name $reference]: $text"
                exit 1
            }
            puts $channel [format "%s %.3f %s %s %s" $clock [mean_clock_arrival $clock] $early $late [get_full_name $reference]]
        }
        close $channel
    }
    set out [open $dir/work/sdc_${mode}_${corner}_$side.txt w]
    if {$corner ni [dict keys $checks]} {
        puts $out [list seconds [expr {[clock seconds] - $start}]]
        close $out
        puts "check_handoff_sdc: $side $mode arrivals at $corner, [expr {[clock seconds] - $start}] s"
        exit 0
    }
    foreach line [split $log \n] {
        if {[regexp {Warning|Error} $line]} { puts $out [list read $line] }
    }

    foreach clock [all_clocks] {
        set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
        set waveform [lmap time [$clock waveform] { format %.3f [sta::time_sta_ui $time] }]
        puts $out [list clock [get_name $clock] [get_property $clock period] $waveform $sources \
            [get_property $clock is_propagated]]
    }

    # The constraints as the timer holds them, without the port delays, which
    # differ in form, and with each path delay bound kept apart as a number.
    write_sdc -digits 3 $dir/work/sdc_${mode}_${corner}_$side.sdc
    set channel [open $dir/work/sdc_${mode}_${corner}_$side.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match "#*" $line] || [regexp {^(set_input_delay|set_output_delay|current_design) } $line]} continue
        if {[regexp {^(set_(?:max|min)_delay .*) (-?[0-9.]+)$} $line -> command bound]} {
            puts $out [list bound $command $bound]
        } else {
            puts $out [list constraint $line]
        }
    }

    # Worst slack of each path group, at the side that this corner judges.
    set check [dict get $checks $corner]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    sta::with_output_to_variable report [list report_checks -path_delay $delay -group_path_count 1 -format end -digits 3]
    set group ""
    foreach line [split $report \n] {
        if {[regexp {^\S+_delay/\S+ group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> slack]} {
            puts $out [list slack $check $group $slack]
            set group ""
        }
    }

    # Every endpoint of a port path, so that a port delay that sets no
    # group's worst slack is compared too.
    foreach {kind option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
        foreach end [sta::find_timing_paths -path_delay $delay $option $ports -group_path_count 1000000 \
            -endpoint_path_count 1] {
            puts $out [list endpoint $kind [get_full_name [$end pin]] [format %.3f [sta::time_sta_ui [$end slack]]]]
        }
    }

    # UNCONSTRAINED ENDPOINTS
    # With scan_en held high, the open timer passes no clock through a clock
    # gate whose SE is held at 1. A register behind such a gate then captures
    # nothing, and one that it launches into, an ungated scan flop's SI or a
    # scan output, sees no arrival. Each endpoint is traced to one of those
    # two causes, or to an input that drives nothing.
    proc clock_source {pin} {
        for {set level 0} {$level < 40} {incr level} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { return "" }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} { return "" }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|INV|CKINV)} $master]} { return $master }
            set pin [get_pins -quiet [get_full_name $cell]/A]
            if {$pin eq ""} { return $master }
        }
        return ""
    }

    proc behind_gate {cell} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        expr {$clock_pin ne "" && [string match ICG* [clock_source $clock_pin]]}
    }

    proc cause {name} {
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
            return [expr {[llength $loads] ? "unexplained" : "idle_input"}]
        }
        if {$port eq ""} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { return unexplained }
            if {[behind_gate [get_cells -of_objects $pin]]} { return gated_capture }
        }
        set cells [lsort -unique [lmap start [get_fanin -to $name -flat -startpoints_only] {
            if {[get_ports -quiet [get_full_name $start]] ne ""} { return unexplained }
            get_full_name [get_cells -of_objects $start]
        }]]
        if {![llength $cells]} { return unexplained }
        foreach cell $cells {
            if {![behind_gate [get_cells $cell]]} { return unexplained }
        }
        return gated_launch
    }

    if {$corner eq "SS"} {
        sta::with_output_to_variable report { check_setup -verbose }
        set heading ""
        foreach line [split $report \n] {
            if {[regexp {^\S.*} $line heading]} {
                regsub -all {\d+} $heading N heading
                continue
            }
            if {[regexp {^\s+(\S+)$} $line -> name]} {
                if {[string match "*unconstrained endpoints*" $heading]} {
                    puts $out [list unconstrained $name [cause $name]]
                } else {
                    puts $out [list setup_check $heading $name]
                }
            } elseif {[regexp {\S} $line]} {
                puts $out [list setup_check $heading [string trim $line]]
            }
        }
    }
    puts $out [list seconds [expr {[clock seconds] - $start}]]
    close $out
    puts "check_handoff_sdc: $side $mode at $corner, [expr {[clock seconds] - $start}] s"
    exit 0
}

# PLAIN NUMBERS
# The hand-off SDC stands alone: it sources nothing, defines no procedure and
# counts no port delay from a pin inside the block.
if {![file readable $handoff_sdc]} {
    puts "MISS: $handoff_sdc cannot be read"
    exit 1
}
set channel [open $handoff_sdc]
set text [read $channel]
close $channel
set plain 1
foreach pattern {{^\s*source\s.*$} {^.*-reference_pin.*$} {^.*/opt/signoff.*$} {^\s*proc\s.*$}} {
    if {[regexp -line -- $pattern $text line]} {
        miss "[file tail $handoff_sdc] holds '[string trim $line]'"
        set plain 0
    }
}
if {![regexp {#\s+gclk: SS [0-9.]+ ps, TT [0-9.]+ ps, FF [0-9.]+ ps} $text]} {
    miss "[file tail $handoff_sdc] states no clock arrival of gclk"
    set plain 0
}
if {$plain} { puts "ok: [file tail $handoff_sdc] sources nothing and names no reference pin, arrivals stated" }

# AGREEMENT
proc figures {corner side} {
    global dir mode
    set file $dir/work/sdc_${mode}_${corner}_$side.txt
    if {![file readable $file]} {
        miss "$file cannot be read"
        return {}
    }
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] { dict lappend found [lindex $line 0] [lrange $line 1 end] }
    close $channel
    if {![dict exists $found seconds]} { miss "$file is cut short" }
    return $found
}

proc compare_sets {what corner project handoff} {
    set before $::misses
    foreach item $project {
        if {$item ni $handoff} { miss "$what at $corner only with the project's SDC: $item" }
    }
    foreach item $handoff {
        if {$item ni $project} { miss "$what at $corner only with the hand-off SDC: $item" }
    }
    expr {$::misses == $before}
}

foreach {corner check} $checks {
    set project [figures $corner project]
    set handoff [figures $corner handoff]
    if {![dict size $project] || ![dict size $handoff]} continue

    foreach side {project handoff} {
        set read [expr {[dict exists [set $side] read] ? [dict get [set $side] read] : {}}]
        foreach line $read { miss "reading the $side SDC at $corner: [lindex $line 0]" }
        if {![llength $read]} { puts "ok: the $side SDC reads at $corner without a warning" }
    }

    if {[compare_sets clock $corner [dict get $project clock] [dict get $handoff clock]]} {
        puts "ok: $corner clocks agree: [join [lmap clock [dict get $handoff clock] { lrange $clock 0 2 }] {, }]"
    }
    set cases [lsearch -all -inline -index 0 -glob [dict get $project constraint] {set_case_analysis *}]
    if {![llength $cases]} { miss "the project's SDC holds no case analysis at $corner" }
    if {[compare_sets "case analysis" $corner $cases \
        [lsearch -all -inline -index 0 -glob [dict get $handoff constraint] {set_case_analysis *}]]} {
        puts "ok: $corner case analysis agrees: [join [lmap item $cases { lindex $item 0 }] {, }]"
    }
    if {$check eq "setup"} {
        set others [lsearch -all -inline -not -index 0 -glob [dict get $project constraint] {set_case_analysis *}]
        set own [lsearch -all -inline -not -index 0 -glob [dict get $handoff constraint] {set_case_analysis *}]
        if {[compare_sets constraint $corner $others $own]} {
            puts "ok: $corner loads, drivers, derates and exceptions agree, [llength $own] commands"
        }
        set bounds_project [expr {[dict exists $project bound] ? [dict get $project bound] : {}}]
        set bounds_handoff [expr {[dict exists $handoff bound] ? [dict get $handoff bound] : {}}]
        if {[llength $bounds_project] != [llength $bounds_handoff]} {
            miss "$corner has [llength $bounds_project] path delay bounds with the project's SDC, [llength $bounds_handoff] with the hand-off SDC"
        } else {
            foreach a [lsort -index 0 $bounds_project] b [lsort -index 0 $bounds_handoff] {
                lassign $a command value
                if {[lindex $b 0] ne $command || abs([lindex $b 1] - $value) > $slack_ps} {
                    miss "$corner bound '$command $value' reads '[join $b]' in the hand-off SDC"
                } else {
                    puts [format "ok: %s bound %.2f ps against %.2f: %s" $corner [lindex $b 1] $value $command]
                }
            }
        }
    }

    set groups_project [lmap item [dict get $project slack] { lindex $item 1 }]
    set groups_handoff [lmap item [dict get $handoff slack] { lindex $item 1 }]
    if {[lsort $groups_project] ne [lsort $groups_handoff]} {
        miss "$corner $check path groups are {$groups_project} with the project's SDC, {$groups_handoff} with the hand-off SDC"
    }
    foreach item [dict get $project slack] {
        lassign $item - group want
        set at [lsearch -exact -index 1 [dict get $handoff slack] $group]
        if {$at < 0} continue
        set have [lindex [dict get $handoff slack] $at 2]
        set line [format "%s %s %-12s project %9.3f  hand-off %9.3f ps" $corner $check "'$group'" $want $have]
        if {abs($have - $want) > $slack_ps} { miss "$line, beyond $slack_ps ps" } else { puts "ok: $line" }
    }
    foreach kind {input output} {
        set ends {}
        foreach side {project handoff} {
            foreach item [expr {[dict exists [set $side] endpoint] ? [dict get [set $side] endpoint] : {}}] {
                lassign $item found name slack
                if {$found eq $kind} { dict set ends $name $side $slack }
            }
        }
        set worst 0.0
        set apart 0
        dict for {name slacks} $ends {
            if {[dict size $slacks] != 2} {
                miss "$corner $check endpoint $name of $kind port paths is timed only with the [dict keys $slacks] SDC"
                continue
            }
            set difference [expr {[dict get $slacks handoff] - [dict get $slacks project]}]
            if {abs($difference) > abs($worst)} { set worst $difference }
            if {abs($difference) > $slack_ps} {
                incr apart
                miss [format "%s %s at %s on %s port paths: project %.3f, hand-off %.3f ps" $corner $check \
                    $name $kind [dict get $slacks project] [dict get $slacks handoff]]
            }
        }
        set line [format "%s %s at %d endpoints of %s port paths, worst difference %.3f ps" \
            $corner $check [dict size $ends] $kind $worst]
        if {![dict size $ends]} {
            miss "$corner $check has no endpoint of $kind port paths"
        } elseif {$apart} {
            puts "check_handoff_sdc: $line, $apart beyond $slack_ps ps"
        } else {
            puts "ok: $line"
        }
    }

    if {$corner eq "SS"} {
        foreach side {project handoff} {
            set ${side}_ends [expr {[dict exists [set $side] unconstrained] ? [dict get [set $side] unconstrained] : {}}]
            set ${side}_other [expr {[dict exists [set $side] setup_check] ? [dict get [set $side] setup_check] : {}}]
        }
        foreach item [concat $project_other $handoff_other] { miss "check_setup at $corner: [join $item]" }
        if {[compare_sets "unconstrained endpoint" $corner [lmap item $project_ends { lindex $item 0 }] \
            [lmap item $handoff_ends { lindex $item 0 }]]} {
            puts "ok: the same [llength $handoff_ends] unconstrained endpoints with both SDCs"
        }
        set causes {}
        foreach item $handoff_ends {
            lassign $item name cause
            dict incr causes $cause
            if {$cause eq "unexplained"} { miss "unconstrained endpoint $name is not behind a clock gate held open" }
        }
        set words {gated_capture "registers clocked through a gate held open"
            gated_launch "SI pins and scan outputs launched only by such registers" idle_input "inputs that drive nothing"}
        set counts [join [lmap cause {gated_capture gated_launch idle_input unexplained} {
            if {![dict exists $causes $cause]} continue
            format "%d %s" [dict get $causes $cause] [expr {[dict exists $words $cause] ? [dict get $words $cause] : $cause}]
        }] {, }]
        puts "check_handoff_sdc: $mode unconstrained endpoints: [expr {[llength $handoff_ends] ? $counts : "none"}]"
    }
}

puts "check_handoff_sdc: [file tail $handoff_sdc] against $project_sdc, $misses misses"
exit [expr {$misses ? 1 : 0}]
