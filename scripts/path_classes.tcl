source [file dirname [info script]]/../flow/common.tcl

# SETUP PATHS BY CLASS
# Every setup endpoint at the slow corner whose slack lies under the window is
# put to a class of path by the names of its start and end. For each class the
# table gives the worst slack, the count under the stage margin and under the
# window, and for the worst path its logic levels, its wire length (driver to
# load, Manhattan, from the placed pins), its largest fanout, its Vt mix and
# where it starts and ends on the floorplan. The read-modify-write loop of the
# reference banks is always measured, inside the window or not.
foreach name {PATH_STAGE PATH_MARGIN PATH_WINDOW REPORTS_DIR GCLK_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "setting $name is not given" }
}
set stage $env(PATH_STAGE)
set margin $env(PATH_MARGIN)
set window $env(PATH_WINDOW)
set out $env(REPORTS_DIR)/path_classes_${stage}_$env(GCLK_PERIOD)

# STAGE
# Timed as the flow times it there: ideal clocks and estimated wires at
# placement, the built tree after it, the open extraction once routed.
set ::env(SDC_FILE) constraints/pba_func.sdc
load_stage $stage
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    foreach corner $env(CORNERS) { read_spef -corner $corner $env(PATH_SPEF) }
} elseif {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
}
read_constraints
set scene slow
set block [ord::get_db_block]

# CLASSES
# The first rule that matches names the class. Start and end are instance or
# port names.
proc path_class {start end end_pin} {
    set rules {
        reset           {[string match {*rst_n} $start] || [string match {u_[ge]clk_reset.*} $start]}
        gate_enable     {[string match {*/ENA} $end_pin]}
        rmw_loop        {[regexp {^u_pool\.g_reference\[(\d)\]\.u_reference\.u_sram} $start -> a]
                         && [regexp {^u_pool\.g_reference\[(\d)\]\.u_reference\.(u_sram|result_)} $end -> b] && $a == $b}
        sram_addr_data  {[string match {*u_sram.u_ram} $end] || [string match {*u_sram.u_ram} $start]}
        low_water_sum   {[string match {u_low_water.sum*} $end]}
        command_stream  {[string match {cmd_*} $start] || [string match {cmd_*} $end]}
        core_port_in    {[regexp {^core\d_} $start]}
        core_port_out   {[regexp {^core\d_} $end]}
        steal           {[string match {*steal*} $start] || [string match {*steal*} $end]}
        refill_crossbar {[string match {u_crossbar.*} $start] || [string match {u_crossbar.*} $end]}
    }
    foreach {class rule} $rules {
        if $rule { return $class }
    }
    # The rest is put to the unit of its endpoint.
    set unit [lindex [split [regsub -all {\[[0-9]+\]} $end {}] .] end-1]
    return "other:$unit"
}

proc owner {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return $name }
    return [string map {\\ {}} [get_full_name [$pin instance]]]
}

proc location {pin} {
    global block
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# What the worst path of a class is made of: cells, wire from each driver to
# its load, the largest fanout and the Vt of each cell.
proc path_facts {end} {
    # The timer lists the path from its end back to the clock source; the
    # facts are taken from the startpoint on.
    set pins [lreverse [[$end path] pins]]
    set first [lsearch -exact $pins [get_property $end startpoint]]
    if {$first < 0} { stop "startpoint not on the path to [get_full_name [$end pin]]" }
    set pins [lrange $pins $first end]
    set levels 0
    set wire 0.0
    set fanout 0
    set vt {L 0 R 0 SL 0}
    set previous {}
    foreach pin $pins {
        set here [location $pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            set cell [get_property [$pin instance] ref_name]
            if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> kind]} {
                incr levels
                dict incr vt $kind
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                if {$loads > $fanout} { set fanout $loads }
            }
        } elseif {[llength $previous]} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) \
                + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    set first [location [lindex $pins 0]]
    set last [location [lindex $pins end]]
    return [list $levels [format %.0f $wire] $fanout \
        "[dict get $vt SL]/[dict get $vt L]/[dict get $vt R]" \
        [format "(%.0f,%.0f)" {*}$first] [format "(%.0f,%.0f)" {*}$last]]
}

# ENDPOINTS
set ends [find_timing_paths -path_delay max {*}[expr {$scene eq "" ? {} : [list -scenes $scene]}] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
set classes [dict create]
foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set start [owner [get_property $end startpoint]]
    set end_pin [get_full_name [$end pin]]
    set end_owner [owner [$end pin]]
    set class [path_class $start $end_owner [string map {\\ {}} $end_pin]]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create worst $slack count 0 under 0 end $end start $start finish $end_pin]
    }
    dict with classes $class {
        incr count
        if {$slack < $margin} { incr under }
        if {$slack < $worst} {
            set worst $slack
            set end $end
            set start $start
            set finish $end_pin
        }
    }
}

# THE READ-MODIFY-WRITE LOOP
# Its worst path is found on its own, whatever its slack.
set loop_worst {}
foreach bank {0 1 2 3} {
    set ram [get_cells "u_pool.g_reference\\\[$bank\\\].u_reference.u_sram.u_ram"]
    if {![llength $ram]} { stop "no SRAM in reference bank $bank" }
    set paths [find_timing_paths -path_delay max {*}[expr {$scene eq "" ? {} : [list -scenes $scene]}] \
        -from $ram -to [concat [get_pins -of_objects $ram -filter "direction == input"] \
        [get_cells "u_pool.g_reference\\\[$bank\\\].u_reference.result_*"]] -group_path_count 1]
    if {![llength $paths]} { stop "no read-modify-write path in reference bank $bank" }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {$loop_worst eq {} || $slack < [lindex $loop_worst 0]} {
        set loop_worst [list $slack $path $bank]
    }
}

# REPORT
set report [open $out.txt w]
puts $report "setup paths by class at the slow corner, $stage, gclk $env(GCLK_PERIOD) ps, margin $margin ps, window $window ps: [llength $ends] endpoints in the window"
puts $report [format "worst setup slack %.1f ps at the slow corner" [corner_slack slow max]]
puts $report [format "%-16s %7s %6s %6s %6s %7s %6s %-9s %-10s %-10s %s" class worst under window levels wire_um fanout SL/L/R from to "worst endpoint"]
foreach class [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[dict get $classes $a worst] < [dict get $classes $b worst] ? -1 : 1}
}}} [dict keys $classes]] {
    dict with classes $class {
        lassign [path_facts $end] levels wire fanout vt from to
        puts $report [format "%-16s %7.1f %6d %6d %6d %7s %6d %-9s %-10s %-10s %s" $class $worst $under $count \
            $levels $wire $fanout $vt $from $to $finish]
    }
}
lassign $loop_worst slack path bank
lassign [path_facts $path] levels wire fanout vt from to
puts $report [format "%-16s %7.1f %6s %6s %6d %7s %6d %-9s %-10s %-10s %s" "rmw_loop (any)" $slack - - \
    $levels $wire $fanout $vt $from $to [get_full_name [$path pin]]]
puts $report "rmw_loop worst path, reference bank $bank:"
close $report
report_checks -path_delay max {*}[expr {$scene eq "" ? {} : [list -scenes $scene]}] \
    -from [get_cells "u_pool.g_reference\\\[$bank\\\].u_reference.u_sram.u_ram"] \
    -to [get_pins [get_full_name [$path pin]]] -fields {fanout cap slew} -digits 1 >> $out.txt
puts [read [set channel [open $out.txt]]]
close $channel
