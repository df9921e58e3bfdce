# TARGETS
# Named ports across the interfaces: core requests and responses, the command
# stream and the event port. The model may be optimistic against the flat
# figure by at most the larger of 2 ps and 0.5%, which covers its table
# interpolation at the 5 fF load. It may be pessimistic by up to 10 ps or 2%,
# since the model follows the layout tool's timer, which put one input path
# 6.9 ps tighter than OpenSTA at SS, and pessimism only costs the top margin.
set inputs {core0_req_valid core5_req_data[12] core3_rsp_ready core6_pr_ack cmd_in_valid cmd_in_data[40]
    cmd_out_ready evt_ready}
set outputs {core0_rsp_valid core2_rsp_data[17] core7_req_ready core4_pr_req cmd_in_ready cmd_out_valid
    cmd_out_data[63] evt_valid evt_data[3]}
set optimistic_ps 2.0
set optimistic_pct 0.5
set pessimistic_ps 10.0
set pessimistic_pct 2.0

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS: setting $name is not given"
        exit 1
    }
    return $::env($name)
}

set role [need HANDOFF_ROLE]
set corner [need HANDOFF_CORNER]
set dir [need HANDOFF_DIR]
set figures_file $dir/work/timing_flat_$corner.txt
set files [list $dir/pba.v $dir/pba.spef [need HANDOFF_TIMING_SDC] {*}[need HANDOFF_LIBS]]
if {$role eq "model"} { lappend files $dir/pba_$corner.lib $figures_file }
foreach file $files {
    if {![file readable $file]} {
        puts "MISS: $file cannot be read"
        exit 1
    }
}

# PORT FIGURES
# Times count from the clock edge at the clock port. An output gives its
# latest and earliest arrival. An input gives the latest and the earliest
# time at which data may arrive there: its arrival at the port plus the setup
# slack, and less the hold slack.
proc path_figure {port side} {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable text [list report_checks $direction $port -path_delay $side -digits 3]
    if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        miss "no $side path at $port: [string trim $text]"
        return ""
    }
    if {$direction eq "-to"} {
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
            miss "no arrival at $port"
            return ""
        }
        return $arrival
    }
    if {![regexp -line "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+) \[v^\] [string map {[ \\[ ] \\]} $port] \\(in\\)" $text -> at_port]} {
        miss "no arrival at $port"
        return ""
    }
    expr {$side eq "max" ? $at_port + $slack : $at_port - $slack}
}

proc port_figures {ports} {
    set found {}
    foreach port $ports {
        foreach side {max min} {
            set value [path_figure $port $side]
            if {$value ne ""} { dict set found [list $port $side] $value }
        }
    }
    return $found
}

# FLAT TIMING
# The routed netlist with the hand-off SPEF and the same copy of the SDC that
# the model was written from. Every driven net must carry parasitics.
if {$role eq "flat"} {
    set start [clock seconds]
    foreach lib [need HANDOFF_LIBS] { read_liberty $lib }
    read_verilog $dir/pba.v
    link_design pba
    read_spef $dir/pba.spef
    set ::clock_tree_built 1
    read_sdc [need HANDOFF_TIMING_SDC]

    # A driver whose net has no load has no wire either, so the extraction
    # leaves it out: the unread request bits, the SRAMs' unread data bits and
    # unused second outputs. Every other driver must be annotated.
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count listing partial]} {
        miss "the annotation report cannot be read: [string trim $text]"
    } else {
        set idle 0
        set loaded {}
        foreach name [split [string trim $listing] \n] {
            set name [string trim $name]
            if {$name eq ""} continue
            # A port's net carries the port's own name.
            if {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } elseif {[get_pins -quiet $name] ne ""} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            } else {
                miss "unannotated driver $name cannot be found"
                continue
            }
            set loads 0
            if {$net ni {"" NULL}} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
            if {$loads} { lappend loaded $name } else { incr idle }
        }
        if {$idle + [llength $loaded] != $count} { miss "$count unannotated drivers reported, [expr {$idle + [llength $loaded]}] read" }
        if {[llength $loaded]} { miss "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]" }
        if {$partial} { miss "$partial drivers are partly without parasitics" }
        if {!$partial && ![llength $loaded] && $idle == $count} {
            puts "ok: every loaded net of [file tail $dir/pba.v] carries parasitics from pba.spef, $idle drivers without load have none"
        }
    }

    set found [port_figures [concat $inputs $outputs]]
    set channel [open $figures_file w]
    dict for {key value} $found { puts $channel "$key $value" }
    close $channel
    puts "check_handoff_timing: flat $corner, [dict size $found] figures, $misses misses ([expr {[clock seconds] - $start}] s)"
    exit [expr {$misses ? 1 : 0}]
}

# TIMING MODEL
# The model stands alone in a wrapper with the same clocks, uncertainty and
# loads, ideal clock and input edges, and zero port delays. Its setup and hold
# checks already carry the block's derates, while its delay arcs take them
# from the top, so the wrapper sets the 5% cell derates and no other.
set channel [open $dir/pba.v]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations $direction $range $name
    } elseif {[llength $declarations] && [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
        break
    }
}
close $channel
set wrapper $dir/work/pba_wrapper.v
set channel [open $wrapper w]
puts $channel "module pba_wrapper ([join [lmap {direction range name} $declarations { set name }] {, }]);"
foreach {direction range name} $declarations { puts $channel "  $direction $range$name;" }
puts $channel "  pba u_block ([join [lmap {direction range name} $declarations { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $dir/pba_$corner.lib
read_verilog $wrapper
link_design pba_wrapper
# The model side takes the period of the flat side's SDC, which the flow's
# grade sets.
create_clock -name gclk -period [need GCLK_PERIOD] [get_ports gclk]
create_clock -name eclk -period 2500 [get_ports eclk]
set_clock_uncertainty -setup 35 [get_clocks {gclk eclk}]
set_clock_uncertainty -hold 8 [get_clocks {gclk eclk}]
set_propagated_clock [get_clocks {gclk eclk}]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
foreach port [concat $inputs $outputs] {
    set clock [expr {[string match evt_* $port] ? "eclk" : "gclk"}]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
set model [port_figures [concat $inputs $outputs]]

# AGREEMENT
set flat {}
set channel [open $figures_file]
foreach line [split [string trim [read $channel]] \n] {
    dict set flat [lrange $line 0 1] [lindex $line 2]
}
close $channel
set worst 0.0
set compared 0
foreach port [concat $inputs $outputs] {
    foreach side {max min} {
        set key [list $port $side]
        if {![dict exists $flat $key] || ![dict exists $model $key]} {
            miss "$port $side has no figure in [expr {[dict exists $flat $key] ? "the model" : "the flat timing"}]"
            continue
        }
        set want [dict get $flat $key]
        set have [dict get $model $key]
        set difference [expr {$have - $want}]
        # A later input bound or an earlier output arrival is optimistic on
        # the max side, and the reverse on the min side.
        set input [expr {$port in $inputs}]
        set optimism [expr {($input == ($side eq "max")) ? $difference : -$difference}]
        if {$optimism > 0} {
            set bound [expr {max($optimistic_ps, abs($want) * $optimistic_pct / 100.0)}]
            set kind optimistic
        } else {
            set bound [expr {max($pessimistic_ps, abs($want) * $pessimistic_pct / 100.0)}]
            set kind pessimistic
        }
        incr compared
        if {abs($difference) > abs($worst)} { set worst $difference }
        set line [format "%-20s %s  flat %8.1f  model %8.1f  difference %6.1f ps" $port $side $want $have $difference]
        if {abs($optimism) > $bound} {
            miss [format "%s, %s beyond %.1f ps" $line $kind $bound]
        } else {
            puts "ok: $line"
        }
    }
}
puts [format "check_handoff_timing: %s model against flat timing, %d figures, worst difference %.1f ps, %d misses" \
    $corner $compared $worst $misses]
exit [expr {$misses ? 1 : 0}]
