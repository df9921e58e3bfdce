source [file dirname [info script]]/../common.tcl

set out $env(RC_OUT)
set side $env(RC_SIDE)
if {$side ni {extracted estimated probes}} { stop "no side $side" }
file mkdir $out

# DESIGN
# Both sides are timed at the slow corner alone, with the clock tree built.
# The constraints take the clock arrivals of the moment they are read, so each
# side reads them again once its parasitics are in.
load_checkpoint $env(RC_STAGE)
set ::clock_tree_built 1
read_sdc $env(RC_SDC)
source $env(TECH_DIR)/rc.tcl

# A fit that the set-up does not hold yet can be tried over its values.
if {[info exists env(RC_OVERRIDE)] && $env(RC_OVERRIDE) ne ""} {
    source $env(RC_OVERRIDE)
    puts "rc_checkpoint: estimates take $env(RC_OVERRIDE) over $env(TECH_DIR)/rc.tcl"
}

proc wire_nets {} {
    set nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {SIGNAL CLOCK}} { lappend nets [list $net [string tolower [$db_net getSigType]]] }
    }
    return $nets
}

proc write_nets {path} {
    set channel [open $path w]
    puts $channel "net,type,cap,res"
    foreach item [wire_nets] {
        lassign $item net type
        puts $channel [join [list [get_full_name $net] $type [$net wire_capacitance [sta::cmd_scene] max] \
            [rsz::sum_parasitic_network_resist $net]] ,]
    }
    close $channel
}

# The two sides must hold one netlist and placement. Each writes a checksum of
# its cells and the count of drivers that have no parasitics.
proc write_summary {path} {
    set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {
        list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
    tee -quiet -variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        stop "no count of unannotated drivers in: $text"
    }
    set channel [open $path w]
    puts $channel "cells [llength $cells]"
    puts $channel "checksum [zlib crc32 [join $cells \n]]"
    puts $channel "unannotated $unannotated"
    close $channel
}

proc write_endpoints {path pins} {
    set channel [open $path w]
    puts $channel "endpoint,slack"
    foreach pin $pins {
        puts $channel "[get_full_name $pin],[get_property $pin slack_max]"
    }
    close $channel
}

# EXTRACTED SIDE
# The detailed route's extraction is read over the routed checkpoint, and its
# worst setup endpoints are the ones that both sides are compared on. Every
# path group is searched, so ports and the bounds on asynchronous inputs take
# part.
if {$side eq "extracted"} {
    read_spef $env(RC_SPEF)
    read_sdc $env(RC_SDC)
    set count $env(RC_ENDPOINTS)
    set worst {}
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set pin [$end pin]
        set slack [sta::time_sta_ui [$end slack]]
        set name [get_full_name $pin]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
            dict set worst $name [list $pin $slack]
        }
    }
    set ranked [lsort -real -index 1 [dict values $worst]]
    write_endpoints $out/endpoints.csv [lmap item [lrange $ranked 0 $count-1] { lindex $item 0 }]
    write_nets $out/nets.csv
    write_summary $out/summary.txt
}

# ESTIMATED SIDE
# The estimate is made as the flow makes it after global routing, and the
# endpoints are those of the extracted side, found by their full names.
if {$side eq "estimated"} {
    estimate_parasitics -global_routing -spef_file $out/estimated.spef
    read_sdc $env(RC_SDC)
    set pins {}
    set channel [open $env(RC_EXTRACTED)/endpoints.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line ,] 0]
        set pin [sta::find_pin $name]
        if {$pin in {NULL ""}} { stop "no endpoint $name in $env(RC_STAGE)" }
        lappend pins $pin
    }
    close $channel
    write_endpoints $out/endpoints.csv $pins
    write_nets $out/nets.csv
    write_summary $out/summary.txt
}

# PROBES FOR THE FIT
# The estimate is linear in the layer values. With one kohm and one fF a um on
# one layer and nothing elsewhere, it gives each net's length on that layer as
# the estimate counts it, and with the layers at zero the resistance of its
# own vias. Placement estimates at one kohm and one fF a um give the Steiner
# length.
if {$side eq "probes"} {
    # The layer list is read, not sourced, so the routing layers stay as the
    # checkpoint saved them.
    set channel [open $env(TECH_DIR)/layers.tcl]
    if {![regexp -line {^set tech_signal_layers \{(.*)\}$} [read $channel] -> layers]} {
        stop "no signal layers in $env(TECH_DIR)/layers.tcl"
    }
    close $channel
    set vias {}
    set channel [open $env(TECH_DIR)/rc.tcl]
    foreach {all via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
        dict set vias $via $kohms
    }
    close $channel
    proc clear_layers {} {
        foreach layer $::layers { set_layer_rc -layer $layer -resistance 0 -capacitance 0 }
    }
    set nets [wire_nets]
    set columns {}
    set table {}
    proc record {column kind} {
        lappend ::columns $column
        foreach item $::nets {
            set net [lindex $item 0]
            set value [expr {$kind eq "cap" ? [$net wire_capacitance [sta::cmd_scene] max] * 1e15
                                            : [rsz::sum_parasitic_network_resist $net] * 1e-3}]
            dict lappend ::table [get_full_name $net] [format %.5g $value]
        }
    }

    foreach via [dict keys $vias] { set_layer_rc -via $via -resistance 0 }
    foreach layer $layers {
        clear_layers
        set_layer_rc -layer $layer -resistance 1 -capacitance 1
        estimate_parasitics -global_routing
        record cap_$layer cap
        record res_$layer res
    }

    clear_layers
    dict for {via kohms} $vias { set_layer_rc -via $via -resistance $kohms }
    estimate_parasitics -global_routing
    record via_res res

    set_wire_rc -signal -resistance 1 -capacitance 1
    set_wire_rc -clock -resistance 1 -capacitance 1
    estimate_parasitics -placement
    record steiner cap

    set channel [open $out/probes.csv w]
    puts $channel [join [concat net type $columns] ,]
    foreach item $nets {
        set name [get_full_name [lindex $item 0]]
        puts $channel [join [concat [list $name [lindex $item 1]] [dict get $table $name]] ,]
    }
    close $channel
    write_summary $out/summary.txt
}
puts "rc_checkpoint: $side side of $env(RC_STAGE) written to $out"
