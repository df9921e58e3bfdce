# TARGETS
# The block's own clock targets. Arrivals are taken midway between the early
# and late times, so the 5% derates cancel.
set insertion_limit 350.0
set skew_limit 80.0
set port_window 30.0
set sram_lead {20.0 40.0}
set sram_lead_corner slow
# The flow keeps each lead this far inside the window.
set sram_lead_margin 3.0
set corners {slow fast}
set main_clock gclk
set port_groups {gclk {core* cmd_*} eclk {evt_*}}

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

# LAYOUT
# A routed DEF is extracted with the kit's rules, and the cut layers take the
# generated via resistance, which the technology LEF lacks. The timer reads the
# extraction back from a SPEF file for each corner, as sign-off does: taken
# straight from the extractor, it left the clock arrivals some 90 ps short. A
# DEF without signal wires, such as the clock tree's checkpoint, gets
# estimates from the generated layer values, with clock wires on the tree's
# own layer.
set def [need CLOCK_CHECK_DEF]
foreach file [list $def [need SDC_FILE] [need TECH_DIR]/rc.tcl [need RCX_RULES]] {
    if {![file readable $file]} {
        puts "MISS: $file cannot be read"
        exit 1
    }
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [need [string toupper $corner]_LIB_FILES] { read_liberty -corner $corner $lib }
}
read_lef [need TECH_LEF]
foreach lef [concat [need SC_LEF] [need ADDITIONAL_LEFS]] { read_lef $lef }
read_def $def
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}

# Parasitics come first, so that the constraints' mean arrivals and every
# arrival below share one timing update.
source $env(TECH_DIR)/rc.tcl
if {$routed} {
    set channel [open $env(TECH_DIR)/rc.tcl]
    foreach {all via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    }
    close $channel
    extract_parasitics -ext_model_file $env(RCX_RULES)
    set spef_path [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] check_clock_[pid].spef]
    write_spef $spef_path
    foreach corner $corners { read_spef -corner $corner $spef_path }
    file delete $spef_path
    set source "extracted wires"
} else {
    set_wire_rc -clock -layer [need CTS_WIRE_LAYER]
    estimate_parasitics -placement
    set source "estimated wires"
}
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
puts "check_clock: [file tail $def], $source"

# ARRIVALS
proc arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    get_name [lindex $clocks 0]
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend block_masters [$master getName] }
    }
}

set sinks {}
set macro_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
        dict set macro_pins [get_full_name $pin] 1
    }
    set clock [clock_of $pin]
    if {$clock eq ""} { lappend unclocked [get_full_name $pin]; continue }
    foreach corner $corners {
        set time [arrival $pin $corner]
        if {$time eq ""} { lappend unclocked [get_full_name $pin]; break }
        dict set sinks $clock [get_full_name $pin] $corner $time
    }
}
if {[llength $unclocked]} {
    miss "[llength $unclocked] register clock pins have no single rising clock arrival, such as [lrange [lsort -unique $unclocked] 0 4]"
}
if {![dict exists $sinks $main_clock]} {
    puts "MISS: no register is clocked by $main_clock"
    exit 1
}

proc is_macro {name} {
    dict exists $::macro_pins $name
}

# INSERTION AND SKEW
# Every flop and macro clock pin of the main clock counts.
foreach corner $corners {
    set times {}
    set latest ""
    dict for {name at} [dict get $sinks $main_clock] {
        set time [dict get $at $corner]
        lappend times $time
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $name] }
    }
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    puts [format "%s %s: insertion %.1f ps (%s), skew %.1f ps, mean %.1f ps over %d pins" \
        $main_clock $corner $insertion [lindex $latest 1] $skew [mean $times] [llength $times]]
    if {$insertion > $insertion_limit} { miss [format "%s insertion %.1f ps at %s, limit %.0f" $main_clock $insertion $corner $insertion_limit] }
    if {$skew > $skew_limit} { miss [format "%s skew %.1f ps at %s, limit %.0f" $main_clock $skew $corner $skew_limit] }
}

# SRAM LEAD
# An SRAM's neighbours are the flops that launch into its inputs. Their mean
# arrival less the SRAM's own is its lead.
set srams {}
dict for {name at} [dict get $sinks $main_clock] {
    if {[is_macro $name]} { lappend srams $name }
}
lassign $sram_lead lead_min lead_max
set judged {}
foreach name [lsort $srams] {
    set instance [file dirname $name]
    set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    set flops {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set pin_name [get_full_name $pin]
        if {[dict exists $sinks $main_clock $pin_name] && ![is_macro $pin_name]} { lappend flops $pin_name }
    }
    if {![llength $flops]} { miss "no flop launches into $instance"; continue }
    set line [format "SRAM %-50s %4d flops" $instance [llength $flops]]
    foreach corner $corners {
        set lead [expr {[mean [lmap flop $flops { dict get $sinks $main_clock $flop $corner }]] - [dict get $sinks $main_clock $name $corner]}]
        append line [format ", lead %.1f ps at %s" $lead $corner]
        if {$corner ne $sram_lead_corner} continue
        lappend judged $lead
        if {$lead < $lead_min || $lead > $lead_max} {
            miss [format "SRAM %s leads its flops by %.1f ps at %s, target %.0f to %.0f" $instance $lead $corner $lead_min $lead_max]
        } elseif {$lead < $lead_min + $sram_lead_margin || $lead > $lead_max - $sram_lead_margin} {
            miss [format "SRAM %s leads its flops by %.1f ps at %s, within the %.0f ps margin inside %.0f to %.0f" \
                $instance $lead $corner $sram_lead_margin $lead_min $lead_max]
        }
    }
    puts $line
}
if {[llength $judged]} {
    set low [tcl::mathfunc::min {*}$judged]
    set high [tcl::mathfunc::max {*}$judged]
    puts [format "SRAM leads %.1f to %.1f ps at %s, %.1f ps inside the window at the nearer edge" $low $high \
        $sram_lead_corner [expr {min($low - $lead_min, $lead_max - $high)}]]
}

# PORT REGISTERS
# Port registers end a path from an input or start a path to an output of
# their group. Each is held to the mean arrival of its clock's flops at every
# corner.
dict for {clock patterns} $port_groups {
    if {![dict exists $sinks $clock]} { miss "no register is clocked by $clock"; continue }
    set ports [get_ports $patterns]
    set inputs [lsearch -all -inline -not -exact [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : ""} }] ""]
    set outputs [lsearch -all -inline -not -exact [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : ""} }] ""]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        foreach cell_pin [get_pins -of_objects $cell] { lappend registers [get_full_name $cell_pin] }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] { lappend registers [get_full_name $pin] }
    set registers [lsort -unique [lmap name $registers { expr {[dict exists $sinks $clock $name] ? $name : ""} }]]
    set registers [lsearch -all -inline -not -exact $registers ""]
    if {![llength $registers]} { miss "no port register found on $clock"; continue }
    set flops [lmap name [dict keys [dict get $sinks $clock]] { expr {[is_macro $name] ? "" : $name} }]
    set flops [lsearch -all -inline -not -exact $flops ""]
    foreach corner $corners {
        set centre [mean [lmap name $flops { dict get $sinks $clock $name $corner }]]
        set worst {0 ""}
        set over 0
        foreach name $registers {
            set offset [expr {[dict get $sinks $clock $name $corner] - $centre}]
            if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset $name] }
            if {abs($offset) > $port_window} { incr over }
        }
        lassign $worst offset name
        puts [format "%s %s: %d port registers, worst %+.1f ps from the mean of %.1f ps (%s)" \
            $clock $corner [llength $registers] $offset $centre $name]
        if {$over} {
            miss [format "%d of %d %s port registers lie over %.0f ps from the mean at %s, worst %+.1f ps at %s" \
                $over [llength $registers] $clock $port_window $corner $offset $name]
        }
    }
}

puts "check_clock: $misses misses"
exit [expr {$misses ? 1 : 0}]
