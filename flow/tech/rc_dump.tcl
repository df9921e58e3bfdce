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

proc worst_endpoints {count} {
    tee -quiet -variable text [list report_checks -path_delay max -format end \
        -group_path_count $count -endpoint_path_count 1]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required actual slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
        }
    }
    return $slacks
}

proc wire_totals {} {
    set totals {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        dict set totals [get_full_name $net] [list [$db_net getSigType] \
            [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]]
    }
    return $totals
}

# EXTRACTION
extract_parasitics -ext_model_file [dict get $kit RCX_RULES]
write_spef $out/extracted.spef
read_spef $out/extracted.spef
set extracted [wire_totals]
set extracted_slack [worst_endpoints 3000]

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
set estimated_slack [worst_endpoints 3000]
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

# TABLES
set channel [open $out/nets.csv w]
puts $channel "net,type,est_res,est_cap,rcx_res,rcx_cap,[join [dict values $routing_layers] ,]"
dict for {name values} $extracted {
    if {![dict exists $estimated $name] || ![dict exists $lengths $name]} continue
    lassign $values type rcx_res rcx_cap
    lassign [dict get $estimated $name] type est_res est_cap
    puts $channel [join [concat [list $name [string tolower $type] $est_res $est_cap $rcx_res $rcx_cap] \
        [dict get $lengths $name]] ,]
}
close $channel

set channel [open $out/endpoints.csv w]
puts $channel "endpoint,est_slack,rcx_slack"
dict for {pin slack} $extracted_slack {
    if {[dict exists $estimated_slack $pin]} {
        puts $channel "$pin,[dict get $estimated_slack $pin],$slack"
    }
}
close $channel
puts "rc_dump: [dict size $extracted] nets, [dict size $extracted_slack] endpoints"
