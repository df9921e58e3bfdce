set tech $env(TECH_DIR)
set out $env(RC_OUT)
file mkdir $out

# KIT
set kit {}
set channel [open $tech/kit.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) = (.*)$} $line -> name value]} { dict set kit $name $value }
}
close $channel
foreach lib [dict get $kit LIB_SS] { read_liberty $lib }
read_lef [dict get $kit TECH_LEF]
foreach lef [concat [dict get $kit SC_LEFS] [dict get $kit SRAM_LEF]] { read_lef $lef }

# DESIGN
read_def $env(RC_DEF)

# A layout from before the clock tree is timed with ideal clocks.
set ::clock_tree_built [expr {![info exists env(RC_IDEAL_CLOCKS)]}]
read_sdc $env(RC_SDC)
source $tech/layers.tcl
source $tech/rc.tcl

# A fit that the set-up does not hold yet can be tried over its values.
if {[info exists env(RC_OVERRIDE)] && $env(RC_OVERRIDE) ne ""} {
    source $env(RC_OVERRIDE)
    puts "rc_dump: estimates take $env(RC_OVERRIDE) over $tech/rc.tcl"
}

# The technology LEF gives the cuts no resistance. The set-up's via values
# put it into the database, where the extractor reads it, as sign-off does.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[regexp {^V[1-7]$} [$layer getName]] && [$layer getResistance] <= 0} {
        error "rc_dump: [$layer getName] has no resistance for the extractor"
    }
}

proc wire_totals {} {
    set totals {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        dict set totals [get_full_name $net] [list [$db_net getSigType] [$db_net getName] \
            [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]]
    }
    return $totals
}

# The detailed route's vias of each net, by cut layer (V1 lies over M1), so
# that the fit can take their resistance out of the extracted total.
proc via_counts {db_net} {
    set counts {}
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { return $counts }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set code [$decoder next]
        if {$code == $::odb::dbWireDecoder_END_DECODE} break
        if {$code == $::odb::dbWireDecoder_TECH_VIA} {
            dict incr counts [string map {M V} [[[$decoder getTechVia] getBottomLayer] getName]]
        } elseif {$code == $::odb::dbWireDecoder_VIA} {
            dict incr counts [string map {M V} [[[$decoder getVia] getBottomLayer] getName]]
        }
    }
    rename $decoder ""
    return $counts
}

# EXTRACTION
extract_parasitics -ext_model_file [dict get $kit RCX_RULES]
write_spef $out/extracted.spef
read_spef $out/extracted.spef
set extracted [wire_totals]

# The worst setup endpoints under extraction, each with its slack. Every path
# group is searched, so ports and the bounds on asynchronous inputs take part.
set count [expr {[info exists env(RC_ENDPOINTS)] ? $env(RC_ENDPOINTS) : 1000}]
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $pin $slack]
    }
}
set endpoints [lrange [lsort -real -index 2 [lmap {name value} $worst { list $name {*}$value }]] 0 $count-1]

set vias {}
foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    dict set vias [$db_net getName] [via_counts $db_net]
}

# ESTIMATE AFTER GLOBAL ROUTING
# The router skips nets that already have wires, so the detailed routes go
# first. The estimate then comes from this session's own global routes, as the
# flow takes it after its global routing step.
foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
}
global_route -allow_congestion
estimate_parasitics -global_routing
set estimated [wire_totals]
set estimated_slack [lmap item $endpoints { get_property [lindex $item 1] slack_max }]
set lengths {}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} { lappend routing_layers [$layer getNumber] [$layer getName] }
}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set per_layer [grt::route_layer_lengths $db_net]
    dict set lengths [get_full_name $net] [lmap {number name} $routing_layers {
        ord::dbu_to_microns [lindex $per_layer $number]
    }]
}

# PLACEMENT ESTIMATE
# At one kohm and one fF a um, the placement estimate gives each net's Steiner
# length, over which the fit spreads the extracted totals for the wire values
# that placement and the clock tree use.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
set steiner {}
foreach net [get_nets *] {
    dict set steiner [get_full_name $net] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
}

# TABLES
set cut_columns [lmap name [lrange [dict values $routing_layers] 0 end-1] { string map {M V} $name }]
set channel [open $out/nets.csv w]
puts $channel "net,type,est_cap,rcx_res,rcx_cap,steiner,[join [dict values $routing_layers] ,],[join $cut_columns ,]"
dict for {name values} $extracted {
    if {![dict exists $estimated $name] || ![dict exists $lengths $name]} continue
    lassign $values type db_name rcx_res rcx_cap
    set est_cap [lindex [dict get $estimated $name] 3]
    set counts [expr {[dict exists $vias $db_name] ? [dict get $vias $db_name] : {}}]
    set via_row [lmap layer $cut_columns { expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0} }]
    puts $channel [join [concat [list $name [string tolower $type] $est_cap $rcx_res $rcx_cap [dict get $steiner $name]] \
        [dict get $lengths $name] $via_row] ,]
}
close $channel

set channel [open $out/endpoints.csv w]
puts $channel "endpoint,est_slack,rcx_slack"
foreach item $endpoints estimate $estimated_slack {
    lassign $item name pin slack
    puts $channel "$name,$estimate,$slack"
}
close $channel
puts "rc_dump: [dict size $extracted] nets, [llength $endpoints] endpoints"
