set_thread_count $env(NUM_CORES)

proc stop {text} {
    puts "STOP: $text"
    exit 1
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

proc check_constraints {} {
    tee -variable text {check_setup -verbose}
    if {[regexp {Warning} $text]} {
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
