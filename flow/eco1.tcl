source [file dirname [info script]]/common.tcl

# START
# The routed release 1.2 block, as the frozen flow left it, with its fill. Its
# stage figures begin the ECO's own.
read_corner_libraries
read_db $env(ECO_START)
file mkdir $env(REPORTS_DIR)
file copy -force $env(ECO_START_REPORTS)/figures.txt $env(REPORTS_DIR)/figures.txt
set ::clock_tree_built 1
source $env(TECH_DIR)/cells.tcl
source $env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name in the start database" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "[$inst getName]/$pin is on no net" }
    $iterm getNet
}

proc distance {iterm x y} {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

remove_fillers
set start [cell_state]
set start_net_names [lmap net [$block getNets] { if {[$net isSpecial]} continue; $net getName }]
set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# PORT REGISTERS
# Each core port's ready register is found by name. The new registers hang on
# its clock leaf, which no gate drives, and its location anchors the new logic.
set anchors {}
foreach item $eco_changed_registers {
    lassign $item name core root
    set inst [find_inst $name]
    set clock [pin_net $inst CLK]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        stop "the clock leaf [$clock getName] of $name is not driven by a tree buffer"
    }
    dict set anchors $core [list $inst {*}[$inst getLocation] $clock]
    puts "eco1: core $core: [$inst getName] on [$clock getName] at [lmap v [$inst getLocation] {microns $v}]"
}

# BOUNDARY NETS
# A net of the reference that an old register or an input port drives is
# found in the layout as the net of the same polarity in that driver's own
# buffer tree nearest the new logic. Ports keep their own net to their buffer.
proc tree_nets {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![llength [$net getBTerms]]} { lappend found [list $net $parity] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            set out [[$iterm getInst] findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend queue [$out getNet] [expr {[string match INV* $master] ? !$parity : $parity}]
        }
    }
    return $found
}

proc nearest_net {candidates x y} {
    set best ""
    foreach net $candidates {
        foreach iterm [$net getITerms] {
            set d [distance $iterm $x $y]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
    }
    lindex $best 1
}

proc reaches_port {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set out [[$iterm getInst] findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
    }
    return 0
}

set inverters_added {}
set port_taps_added {}
proc boundary_net {bound x y} {
    global block db inverters_added port_taps_added
    switch [lindex $bound 0] {
        reg {
            lassign $bound kind name pin parity
            set source [pin_net [find_inst $name] $pin]
        }
        port {
            lassign $bound kind name parity
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { stop "no port $name" }
            set source [$bterm getNet]
        }
        default { stop "boundary $bound is not a register or a port" }
    }
    # A register that drives an output port keeps the load of its own nets: the
    # new logic takes the signal from a buffer or an inverter of its own, beside
    # it, so the port's path gains one pin.
    if {[reaches_port $source]} {
        set master [expr {$parity ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set name eco1_port_tap_[llength $port_taps_added]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_y]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend port_taps_added $inst
        return $net
    }

    set same {}
    set other {}
    foreach item [tree_nets $source] {
        lassign $item net net_parity
        if {$net_parity == $parity} { lappend same $net } else { lappend other $net }
    }
    if {[llength $same]} { return [nearest_net $same $x $y] }

    # No net of that polarity: one inverter from the nearest of the other.
    set from [nearest_net $other $x $y]
    if {$from eq ""} { stop "no net of $bound in the layout" }
    set name eco1_inv_[llength $inverters_added]
    set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend inverters_added $inst
    return $net
}

# NEW LOGIC
# Registers keep the reference's names and become scan flops of the same
# drive. Gates and nets inside a cone take new names from the reference's.
proc eco_net {ref_net} {
    global block
    set name eco1_[string trim $ref_net _]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

set resolved {}
proc connect_pin {inst pin ref_net core} {
    global eco_bounds anchors resolved
    if {$pin in {VDD VSS}} return
    lassign [dict get $anchors $core] anchor x y
    if {[dict exists $eco_bounds $ref_net]} {
        set key $core/$ref_net
        if {![dict exists $resolved $key]} { dict set resolved $key [boundary_net [dict get $eco_bounds $ref_net] $x $y] }
        set net [dict get $resolved $key]
    } else {
        set net [eco_net $ref_net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "[[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
}

set added {}
foreach item $eco_new_registers {
    lassign $item name master core pins
    set twin [scan_twin $master]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} { stop "$master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lassign [dict get $anchors $core] anchor x y clock
    dict for {pin ref_net} $pins {
        if {$pin eq "CLK"} { [$inst findITerm CLK] connect $clock; continue }
        connect_pin $inst $pin $ref_net $core
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}

foreach item $eco_gates {
    lassign $item ref_name master core pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_[string trim $ref_name _]]
    if {$inst eq "NULL"} { stop "could not add $ref_name ($master)" }
    dict for {pin ref_net} $pins { connect_pin $inst $pin $ref_net $core }
    lassign [dict get $anchors $core] anchor x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}

# Each ready register now loads from its new cone.
set old_inputs {}
set lost_loads {}
foreach item $eco_changed_registers {
    lassign $item name core root
    set iterm [[find_inst $name] findITerm D]
    lappend old_inputs [[$iterm getNet] getName]
    lappend lost_loads [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $root]
}

# DEAD LOGIC
# Gates of the old cones that now drive nothing are removed, down to the
# first gate that still has another load.
set removed {}
set queue $old_inputs
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_scan_flop [$master getName]] || [string match ICG* [$master getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
            lappend lost_loads [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "eco1: [llength $added] cells added, [llength $inverters_added] inverters for polarity, [llength $port_taps_added] taps of port registers, [llength $removed] cells removed"

# SCAN
# The new flops follow their port's ready register in its chain, so the chain
# stays on one clock leaf. Scan enable comes from the nearest enable net with
# room for them.
proc chain_link {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && [chain_link $out] ne ""} { return $iterm }
    }
    return ""
}

set enable_nets {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set enable_nets [$net getName] $net }
}

set by_core {}
foreach inst $added {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        regexp {^core\\\[(\d+)\\\]} [$inst getName] -> core
        dict lappend by_core $core $inst
    }
}
set enable_loads {}
dict for {name net} $enable_nets {
    dict set enable_loads $name [llength [lsearch -all -inline [lmap i [$net getITerms] {$i isInputSignal}] 1]]
}
dict for {core flops} $by_core {
    lassign [dict get $anchors $core] anchor x y
    foreach flop $flops {
        set best ""
        dict for {name net} $enable_nets {
            if {[dict get $enable_loads $name] >= $env(SCAN_ENABLE_FANOUT)} continue
            foreach iterm [$net getITerms] {
                set d [distance $iterm $x $y]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $name] }
            }
        }
        if {$best eq ""} { stop "no scan enable net has room for [$flop getName]" }
        set name [lindex $best 1]
        [$flop findITerm SE] connect [dict get $enable_nets $name]
        dict incr enable_loads $name
    }

    set out [pin_net $anchor QN]
    set link [chain_link $out]
    if {$link eq ""} { stop "[$anchor getName] leads to no chain link" }
    foreach flop $flops {
        [$flop findITerm SI] connect $out
        set out [pin_net $flop QN]
    }
    lappend lost_loads [[$link getNet] getName]
    $link disconnect
    $link connect $out
    puts "eco1: core $core: [llength $flops] flops after [$anchor getName], scan enable from [lsort -unique [lmap f $flops {[[$f findITerm SE] getNet] getName}]]"
}

# The chain list of the start gets the new flops after their ready register.
set channel [open $env(ECO_START_REPORTS)/scan_chains.txt]
set order [split [string trimright [read $channel]] \n]
close $channel
set followers {}
dict for {core flops} $by_core {
    dict set followers [[lindex [dict get $anchors $core] 0] getName] [lmap flop $flops {$flop getName}]
}
set channel [open $env(REPORTS_DIR)/scan_chains.txt w]
foreach line $order {
    puts $channel $line
    lassign [split $line " "] chain clock name
    if {[dict exists $followers $name]} {
        foreach flop [dict get $followers $name] { puts $channel "$chain $clock $flop" }
        dict unset followers $name
    }
}
close $channel
if {[dict size $followers]} { stop "[dict keys $followers] are missing from the chain list" }

# PLACEMENT
# Every start cell is locked, so only the new cells find legal sites.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus [dict get $start_status [$inst getName]] }
}
tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }
connect_supplies
save_checkpoint eco1_1_edit def

# ROUTING
# Nets on a new, moved or removed cell lose their wires, and only those are
# routed again.
proc touched_nets {before lost_loads} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach name $lost_loads {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    return $touched
}

proc route_again {touched name} {
    dict for {net_name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco1: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
    set drc_file $::env(REPORTS_DIR)/${name}_drc.rpt
    file delete $drc_file
    detailed_route -output_drc $drc_file -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![file readable $drc_file]} { stop "the router wrote no violation report" }
    set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $drc_file]]]]
    close $channel
    puts "eco1: $violations violations left by the router"
    if {$violations} { stop "$violations routing violations after $name" }
}

route_again [touched_nets $start $lost_loads] eco1_2_route
connect_supplies
save_checkpoint eco1_2_route def

# TIMING AT BOTH GRADES
# The router may have moved wires of nets near the new cells too, so every
# path is timed again on the extraction of the routed ECO, at each grade's
# period. The 1 GHz grade's period is the flow's own.
proc grade_figures {period label} {
    set ::env(GCLK_PERIOD) $period
    read_constraints
    set figures [list [corner_slack slow max] [corner_slack fast min]]
    tee -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    lappend figures [regexp -all -line {VIOLATED} $text]
    puts [format "eco1: %s at %d ps: setup %.1f ps, hold %.1f ps, %d limit violations" $label $period {*}$figures]
    return $figures
}

proc time_grades {name} {
    set slow_grade [grade_figures 1176 $name]
    set fast_grade [grade_figures $::env(FLOW_GCLK_PERIOD) $name]
    list {*}$fast_grade [lindex $slow_grade 0] [lindex $slow_grade 1]
}

set env(FLOW_GCLK_PERIOD) $env(GCLK_PERIOD)
extract_routed eco1_2_route
lassign [time_grades eco1_2_route] setup hold limits setup_850 hold_850
report_stage eco1_2_route

# REPAIR
# Setup and hold are repaired wherever they miss at either grade, with every
# start cell locked in place and kept at its size, and the touched nets are
# routed again. The new gates come at the sizes that synthesis gave them, so
# setup is repaired up to the ECO's margin, on the new cells and nets alone.
set before [cell_state]
set repaired 0
if {$setup < $env(ECO_SETUP_SLACK_MARGIN) || $hold < 0 || $setup_850 < 0 || $hold_850 < 0 || $limits} {
    global_route -start_incremental
    set start_cells [lmap name [dict keys $start] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus LOCKED
        get_cells [string map {\\ {}} $name]
    }]
    set_dont_touch $start_cells
    set_dont_use [concat $tech_dont_use $tech_clock_only]
    unset_dont_use [lsearch -all -inline $tech_scan_flops SDFH*]
    if {$limits} { repair_design }
    if {$setup < $env(ECO_SETUP_SLACK_MARGIN)} {
        set kept_nets {}
        foreach name $start_net_names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
        repair_timing -setup -setup_margin $env(ECO_SETUP_SLACK_MARGIN)
        foreach net $kept_nets { $net setDoNotTouch 0 }
    }
    set ::route_hold_options {}
    tool_hook route_hold
    if {$hold < 0 || $hold_850 < 0} { repair_hold $env(ECO_HOLD_SLACK_MARGIN) {*}$::route_hold_options }
    detailed_placement
    unset_dont_touch $start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus [dict get $start_status [$inst getName]] }
    }
    tee -variable text {check_placement -verbose}
    if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }
    route_again [touched_nets $before {}] eco1_3_repair
    connect_supplies
    save_checkpoint eco1_3_repair def
    extract_routed eco1_3_repair
    lassign [time_grades eco1_3_repair] setup hold limits setup_850 hold_850
    report_stage eco1_3_repair
    set repaired 1
}

# RECORD
# Cells are counted by kind against the start: added, removed, and moved or
# resized start cells, which must be none.
set final [cell_state]
set kinds {}
set moved {}
dict for {name state} $final {
    if {[dict exists $start $name]} {
        if {[dict get $start $name] ne $state} { lappend moved $name }
        continue
    }
    set master [lindex $state 0]
    set kind [expr {[is_scan_flop $master] ? "scan flops" : [regexp {^(HB|BUF)} $master] ? "buffers" : "gates"}]
    dict incr kinds $kind
}
set channel [open $env(REPORTS_DIR)/eco1_cells.txt w]
dict for {kind count} $kinds { puts $channel [format "added %-12s %d" $kind $count] }
puts $channel [format "removed      %d" [llength $removed]]
foreach item $removed { puts $channel "  removed [lindex $item 0] ([lindex $item 1])" }
puts $channel [format "start cells moved or resized %d" [llength $moved]]
foreach name $moved { puts $channel "  changed $name: [dict get $start $name] -> [dict get $final $name]" }
close $channel
puts "eco1: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] added, [llength $removed] removed, [llength $moved] start cells changed"
if {[llength $moved]} { stop "[llength $moved] start cells moved or changed size" }
if {$setup < 0 || $hold < 0 || $setup_850 < 0 || $hold_850 < 0} {
    puts "eco1: WARNING timing still misses after repair"
} elseif {$setup < $env(ECO_SETUP_SLACK_MARGIN)} {
    puts "eco1: setup [format %.1f $setup] ps after repair, short of the ECO's margin"
}
save_checkpoint 5_eco def
report_stage 5_eco
