set_thread_count $env(NUM_CORES)

proc stop {text} {
    puts "STOP: $text"
    exit 1
}

# TOOL HOOKS
# A stage sources the hook of the given name, if the tool set has one. Hooks
# hold what only one layout tool understands, and stand apart from the flow.
proc tool_hook {name} {
    if {![info exists ::env(PNR_HOOKS)]} return
    set file [file join $::env(PNR_HOOKS) $name.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# LIBRARIES
proc read_libraries {} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
}

proc load_checkpoint {name} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
}

proc save_checkpoint {name args} {
    write_db $::env(RESULTS_DIR)/$name.odb
    if {"def" in $args} { write_def $::env(RESULTS_DIR)/$name.def }
    if {"verilog" in $args} { write_verilog $::env(RESULTS_DIR)/$name.v }
}

# CONSTRAINTS
# A constraint that names nothing only warns in the timer, so the stage stops on
# those warnings here. The same goes for every gap that check_setup counts.
proc read_constraints {} {
    tee -variable text [list read_sdc $::env(SDC_FILE)]
    set misses [regexp -all -inline -line {^.*(?:not found|does nothing|nothing is named|matches nothing).*$} $text]
    if {[llength $misses]} {
        stop "constraints name objects that do not exist:\n[join $misses \n]"
    }
    source $::env(TECH_DIR)/rc.tcl
}

# Once port delays count from a reference pin, the layout tool's timer also
# lists an input that drives nothing as an unconstrained endpoint. The sign-off
# timer does not, so such ports are counted and passed.
proc check_constraints {} {
    tee -variable text {check_setup -verbose}
    set block [ord::get_db_block]
    set idle 0
    set rest {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {There are \d+ unconstrained endpoints} $line]} { set listing 1; continue }
        if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
                incr idle
            } else {
                lappend rest "Warning: unconstrained endpoint $name"
            }
            continue
        }
        set listing 0
        if {[regexp {\S} $line]} { lappend rest $line }
    }
    if {$idle} { puts "check_constraints: $idle inputs drive nothing" }
    if {[regexp {Warning} [join $rest \n]]} {
        stop "check_setup found gaps in the constraints"
    }
}

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        stop "[llength $open] supply pins are on no net, such as [lrange $open 0 4]"
    }
}

proc check_supplies {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args -error_file $::env(REPORTS_DIR)/grid_$net.rpt} result]} {
            stop "the $net grid is not connected: $result"
        }
    }
}

# SCAN
# Each plain flop has a scan twin of the same drive, Vt and output polarity.
# The x4 flops with Q have none, so they are refused.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QN(x\d)(_.*)$} $master -> edge drive suffix]} { return SDF$edge$drive$suffix }
    return ""
}

proc is_plain_flop {master} {
    regexp {^DFF} $master
}

proc is_scan_flop {master} {
    regexp {^SDF[HL]x} $master
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# CORNERS
# From the clock tree on, each session loads every corner of CORNERS, each with
# its own Liberty files. The SRAM has only a typical view, which both corners
# share.
proc read_corner_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
    }
}

proc load_stage {name} {
    read_corner_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
}

proc corner_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc corner_tns {corner side} {
    sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

# The worst setup slack between registers, over the clocks' own path groups,
# which leaves out the bounds on asynchronous inputs and crossings.
proc register_slack {corner} {
    set worst ""
    foreach clock [all_clocks] {
        foreach end [find_timing_paths -path_group [get_name $clock] -scenes $corner -path_delay max -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Routed wires are extracted with the kit's rules, and every corner reads the
# one extraction. Extraction drops the router's patches from the database, so
# a stage writes its checkpoint first.
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_routed $name
}

# The SDC asks the timer for the mean clock arrival at the registers while it
# is read. Port delays count from the register nearest that mean and the reset
# bound adds it, so the SDC is read again each time the parasitics change.
# Read before the routed wires, it took arrivals without wire delay.
proc read_routed {name} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
    read_constraints
}

# The arrival of a rising clock edge at a pin, midway between its early and
# late times, at one corner.
proc clock_arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        stop "no rising arrival at [get_full_name $pin] at $corner: $text"
    }
    expr {($early + $late) / 2.0}
}

# SRAM CLOCKS
# The nets of the main clock's tree that an SRAM may hang on: ungated, and
# not inverted.
proc tree_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {!$inverted} { lappend found $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|CKINV|INV)} $master]} continue
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] eq "NULL"} continue
            lappend queue [$out getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]
        }
    }
    return $found
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [get_ports [[lindex [$net getBTerms] 0] getName]] }
    get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# An SRAM's neighbours are the flops that launch into its inputs.
proc launching_flops {sram} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set flops {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        if {![string match SDF* [get_property $cell ref_name]]} continue
        lappend flops [get_full_name $pin]
    }
    lsort -unique $flops
}

proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The arrival that a new load at x, y would see on a tree net, at the slow
# corner, with the distance to the net's load nearest that point: the arrival
# at that load, and 0.1 ps for each um beyond it, about what a clock wire on
# the lower layers adds there. A net with no load within reach gives nothing.
proc tap_arrival {net x y reach} {
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
        set distance [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm] }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $reach} { return "" }
    lassign $nearest distance iterm
    list [expr {[clock_arrival [iterm_pin $iterm] slow] + 0.1 * $distance}] $distance
}

proc mean_arrival {pins corner} {
    set times [lmap pin $pins { clock_arrival [get_pins $pin] $corner }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc sram_lead {sram flops corner} {
    expr {[mean_arrival $flops $corner] - [clock_arrival [get_pins [$sram getName]/clk] $corner]}
}

# The SRAM's own clock buffer, and the delay cell that drives it or NULL.
proc sram_clock_cells {sram} {
    set buffer [[ord::get_db_block] findInst "[$sram getName]_clock_buffer"]
    if {$buffer eq "NULL"} { stop "[$sram getName] has no clock buffer of its own" }
    set net [[$buffer findITerm A] getNet]
    set trim NULL
    if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        if {[[[$driver getInst] getMaster] getName] in $::env(SRAM_CLOCK_TRIM_CELLS)} { set trim [$driver getInst] }
    }
    list $buffer $trim
}

# The delay cell stands at the buffer's input. New names keep to plain
# characters, since escaped brackets in them do not survive a SPEF file.
proc insert_sram_trim {sram refresh} {
    lassign [sram_clock_cells $sram] buffer
    lassign [lrange [[$buffer findITerm A] getAvgXY] 1 2] x y
    set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]_clock_trim
    insert_buffer -buffer_cell [lindex $::env(SRAM_CLOCK_TRIM_CELLS) 0] \
        -load_pins [list [iterm_pin [$buffer findITerm A]]] -buffer_name $name -net_name $name \
        -location [list [microns $x] [microns $y]]
    uplevel #0 $refresh
}

proc remove_sram_trim {sram refresh} {
    lassign [sram_clock_cells $sram] buffer trim
    if {$trim eq "NULL"} return
    set tap [[$trim findITerm A] getNet]
    set inner [[$trim findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $inner
    [$buffer findITerm A] connect $tap
    uplevel #0 $refresh
}

# SRAM CLOCK TRIM
# A lead is trimmed by the size of the SRAM's own clock buffer, by 0 to 16 ps,
# and by the delay cell ahead of it, if it has one, by 19 to 45 ps at the slow
# corner. The pin takes 25 fF, so a delay cell drives the buffer and never the
# pin. Each size and each delay cell is timed in place against the present
# pairing, sizes whose slew at the SRAM passes the tree's limit are dropped,
# and the two steps are added for each pairing.
proc sram_trim_menu {sram} {
    global env
    set db [ord::get_db]
    set pin [get_pins [$sram getName]/clk]
    lassign [sram_clock_cells $sram] buffer trim
    set base [clock_arrival $pin slow]
    set sizes {}
    set present [[$buffer getMaster] getName]
    foreach cell $env(SRAM_CLOCK_BUFFER_CELLS) {
        $buffer swapMaster [$db findMaster $cell]
        if {[get_property $pin slew_max] > $env(CTS_MAX_SLEW)} continue
        dict set sizes $cell [expr {[clock_arrival $pin slow] - $base}]
    }
    $buffer swapMaster [$db findMaster $present]
    set trims [dict create none 0.0]
    if {$trim ne "NULL"} {
        set trims {}
        set present [[$trim getMaster] getName]
        foreach cell $env(SRAM_CLOCK_TRIM_CELLS) {
            $trim swapMaster [$db findMaster $cell]
            dict set trims $cell [expr {[clock_arrival $pin slow] - $base}]
        }
        $trim swapMaster [$db findMaster $present]
    }
    if {![dict size $sizes]} { stop "no clock buffer of [$sram getName] keeps its slew within $env(CTS_MAX_SLEW) ps" }
    set menu {}
    dict for {trim_cell trim_delay} $trims {
        dict for {buffer_cell buffer_delay} $sizes {
            lappend menu [list [expr {$trim_delay + $buffer_delay}] $trim_cell $buffer_cell]
        }
    }
    return $menu
}

# The pairing whose added delay lies nearest the excess is put in.
proc apply_sram_trim {sram menu excess} {
    set best {}
    foreach item $menu {
        if {$best eq "" || abs([lindex $item 0] - $excess) < abs([lindex $best 0] - $excess)} { set best $item }
    }
    lassign $best delay trim_cell buffer_cell
    lassign [sram_clock_cells $sram] buffer trim
    $buffer swapMaster [[ord::get_db] findMaster $buffer_cell]
    if {$trim ne "NULL"} { $trim swapMaster [[ord::get_db] findMaster $trim_cell] }
    return $best
}

# HOLD REPAIR
# The read-modify-write loop of each reference bank, from the SRAM's read data
# back to its write data, takes no hold buffer. Its nets are held while hold
# is repaired, so the buffers land on the flop-launched branches, and the
# stage stops if a new cell still lands on a loop.
proc read_modify_write_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
        set name [$inst getName]
        set write_cone {}
        foreach cell [get_fanin -to [get_pins $name/wd_in*] -flat -only_cells] { dict set write_cone [get_full_name $cell] 1 }
        foreach cell [get_fanout -from [get_pins $name/rd_out*] -flat -only_cells] {
            if {[dict exists $write_cone [get_full_name $cell]]} { dict set cells [get_full_name $cell] $cell }
        }
    }
    return $cells
}

proc repair_hold {margin args} {
    set nets {}
    dict for {name cell} [read_modify_write_cells] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            # An unused second output (an adder's carry, say) has no net.
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} { dict set nets [get_full_name $net] $net }
        }
    }
    set held [dict values $nets]
    puts "hold: [llength $held] read-modify-write nets held"
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }

    if {[llength $held]} { set_dont_touch $held }
    unset_dont_use $::tech_hold_fix
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::tech_hold_fix
    if {[llength $held]} { unset_dont_touch $held }

    # Names in the database escape their brackets, and the timer's do not.
    set added 0
    set on_loop {}
    set loop [read_modify_write_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        if {[dict exists $loop [string map {\\ {}} [$inst getName]]]} { lappend on_loop [$inst getName] }
    }
    puts "hold: $added cells added, [dict size $loop] cells on the read-modify-write loops"
    if {[llength $on_loop]} { stop "hold repair put [llength $on_loop] cells on a read-modify-write loop: [lrange $on_loop 0 4]" }
}

# STAGE FIGURES
# Setup is judged at the slow corner and hold at the fast one. Taps, endcaps
# and fillers count neither as cells nor in the cell area.
proc physical_only {master} {
    expr {[$master getName] eq $::env(TAP_CELL_NAME) || [string match FILLER* [$master getName]]}
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set fixed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [physical_only $master]} {
            if {![string match FILLER* [$master getName]]} { set fixed [expr {$fixed + $size}] }
            continue
        }
        incr cells
        set area [expr {$area + $size}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * ($area + $fixed) / ([microns [$core dx]] * [microns [$core dy]])}]
    set line [format "%s: setup WNS %.1f TNS %.1f ps, between registers %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast), %d cells, %.1f um2, utilization %.1f%%" \
        $name [corner_slack slow max] [corner_tns slow max] [register_slack slow] \
        [corner_slack fast min] [corner_tns fast min] $cells $area $utilization]
    puts $line
    set channel [open $::env(REPORTS_DIR)/figures.txt a]
    puts $channel $line
    close $channel

    set file $::env(REPORTS_DIR)/${name}_timing.rpt
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $file
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1 >> $file
}
