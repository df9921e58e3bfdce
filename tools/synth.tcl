lassign $argv out file_list
set parameters [lrange $argv 2 end]
set tech build/tech

# LIBRARIES
# The first library sets the units (ps, fF). LVT comes first, and the flops and
# clock cells of the other Vts are barred, so registers and gates are LVT.
source $tech/cells.tcl
read_liberty $tech/lib/asap7sc7p5t_LVT_SS.lib
read_liberty $tech/lib/asap7sc7p5t_RVT_SS.lib
read_liberty $tech/lib/asap7sc7p5t_SLVT_SS.lib
read_liberty $tech/lib/fakeram_256x64.lib
set_dont_use [concat $tech_dont_use $tech_clock_only]
unset_dont_use [lsearch -all -inline $tech_clock_only ICG*]

# LAYOUT ESTIMATE
set kit {}
set channel [open $tech/kit.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) = (.*)$} $line -> name value]} { dict set kit $name $value }
}
close $channel
read_lef [dict get $kit TECH_LEF]
read_lef {*}[dict get $kit SC_LEFS] [dict get $kit SRAM_LEF]
flow_source $tech/rc.tcl

# DESIGN
set channel [open $file_list]
set files [split [string trim [read $channel]] \n]
close $channel
set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top pba {*}$options {*}$files

# Registers keep their names and values, so the rtl check of sign-off can pair
# every register of the RTL with a flop, and none holds its complement.
set_reset_inputs {grst_n erst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pba_func.sdc

# Synthesis aims at twice the late cell derate of sign-off, so that placement
# and repair start with some room. On this block it cost no area.
set_timing_derate -late -cell_delay 1.10

# The RTL places its clock gates and SRAMs. A gate that is always enabled would
# otherwise be swept, and the clock tree is planned around every one of them.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_ram}]

# SYNTHESIS
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/setup_ends.txt
report_checks -path_count 10 > $out/setup_paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/pba.v

# VT AND AREA
# Buffers and ties are counted apart, because the limit on the cell count
# leaves them out. Every flop has only QN, so inverters are counted too.
set count {}
set area {}
foreach name {LVT RVT SLVT macro all flops buffers inverters ties} {
    dict set count $name 0
    dict set area $name 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    set kinds all
    if {[get_property $cell is_macro] || $master eq "fakeram_256x64"} {
        lappend kinds macro
    } else {
        foreach {vt suffix} $tech_vt_suffix {
            if {[string match *$suffix $master]} { lappend kinds $vt }
        }
    }
    if {[string match DFF* $master]} { lappend kinds flops }
    if {[get_property $cell is_buffer]} { lappend kinds buffers }
    if {[get_property $cell is_inverter]} { lappend kinds inverters }
    if {[string match TIE* $master]} { lappend kinds ties }
    foreach kind $kinds {
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
}
set cells [dict get $count all]
set slvt_share [expr {double([dict get $count SLVT]) / $cells}]
set logic [expr {$cells - [dict get $count buffers] - [dict get $count ties]}]

set channel [open $out/summary.txt w]
puts $channel "parameters      [expr {[llength $parameters] ? $parameters : {as written}}]"
puts $channel "cells           $cells"
puts $channel "logic cells     $logic (buffers and ties aside)"
puts $channel "flops           [dict get $count flops]"
puts $channel "inverters       [dict get $count inverters]"
puts $channel "area um2        [format %.1f [dict get $area all]]"
puts $channel "std cell um2    [format %.1f [expr {[dict get $area all] - [dict get $area macro]}]]"
puts $channel "macro um2       [format %.1f [dict get $area macro]] ([dict get $count macro] SRAMs)"
foreach vt {LVT RVT SLVT} {
    puts $channel [format "%-15s %6d cells %5.1f%% %9.1f um2" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt]]
}
puts $channel "setup wns ps    [format %.1f [worst_slack -max]] (ideal clocks, wires by fan-out)"
puts $channel "setup tns ps    [format %.1f [total_negative_slack -max]]"
close $channel

if {$slvt_share > $tech_slvt_cap} {
    puts stderr "SLVT holds [format %.1f [expr {100 * $slvt_share}]]% of the cells, over the cap of [expr {100 * $tech_slvt_cap}]%"
    exit 1
}
