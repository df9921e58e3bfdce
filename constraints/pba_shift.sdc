# SPEED GRADE
# The crossings' bound below is one functional gclk period of the grade, from
# GCLK_PERIOD as in the functional constraints.
if {[info exists ::GCLK_PERIOD]} {
    set gclk_period $::GCLK_PERIOD
} elseif {[info exists ::env(GCLK_PERIOD)]} {
    set gclk_period $::env(GCLK_PERIOD)
} else {
    error "GCLK_PERIOD is not set: give the grade's gclk period in ps"
}
if {$gclk_period ni {1176 1000}} {
    error "GCLK_PERIOD is $gclk_period ps: the grades are 1176 and 1000 ps"
}

# CLOCKS
create_clock -name gclk -period 10000 [get_ports gclk]
create_clock -name eclk -period 10000 [get_ports eclk]
set_clock_uncertainty -setup 35 [get_clocks {gclk eclk}]
set_clock_uncertainty -hold 8 [get_clocks {gclk eclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {gclk eclk}]
}

# MODE
# Shift mode holds scan_en high, so every scan flop loads its SI input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its arcs carry twice the derate of the
# cells at every corner, and its setup and hold times grow by the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set eclk_outside [at_mean_arrival eclk]

# GCLK PORTS
# Chains 0 to 14 are clocked by gclk and chain 15 by eclk.
set gclk_inputs [get_ports {core*_req_valid core*_req_data* core*_rsp_ready core*_pr_ack
    cmd_in_valid cmd_in_data* cmd_out_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set gclk_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_pr_req
    cmd_in_ready cmd_out_valid cmd_out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$gclk_outside -max 2000 $gclk_inputs
set_input_delay {*}$gclk_outside -min 0 $gclk_inputs
set_output_delay {*}$gclk_outside -max 2000 $gclk_outputs
set_output_delay {*}$gclk_outside -min 0 $gclk_outputs

# ECLK PORTS
set eclk_inputs [get_ports {evt_ready scan_in[15]}]
set eclk_outputs [get_ports {evt_valid evt_data* scan_out[15]}]
set_input_delay {*}$eclk_outside -max 2000 $eclk_inputs
set_input_delay {*}$eclk_outside -min 0 $eclk_inputs
set_output_delay {*}$eclk_outside -max 2000 $eclk_outputs
set_output_delay {*}$eclk_outside -min 0 $eclk_outputs

# RESETS
set_input_delay {*}$gclk_outside -max 2000 [get_ports grst_n]
set_input_delay {*}$gclk_outside -min 0 [get_ports grst_n]
set_input_delay {*}$eclk_outside -max 2000 [get_ports erst_n]
set_input_delay {*}$eclk_outside -min 0 [get_ports erst_n]

# Both resets are asynchronous at the pins and meet a two-flop synchronizer in
# their own domain, and hold has no meaning there. The bound keeps the wire to
# the first stage within 300 ps of the pin. Like every port budget, the reset's
# input delay counts from the mean clock arrival once the tree is built, so the
# bound adds that arrival: the bound ignores the latency at the capturing flop,
# not the latency that the input delay carries. Before the tree the arrival is
# 0. A session that loads both corners takes the slow corner's arrival, the
# larger; a session of one corner takes its own.
proc reset_clock_arrival {clock} {
    if {[catch {mean_clock_arrival $clock} arrival]} {
        if {![string match "mean_clock_arrival: name one of the corners*" $arrival]} {
            error $arrival
        }
        set arrival [mean_clock_arrival $clock slow]
    }
    return $arrival
}
set_max_delay [expr {2300 + [reset_clock_arrival gclk]}] -ignore_clock_latency \
    -from [get_ports grst_n]
set_max_delay [expr {2300 + [reset_clock_arrival eclk]}] -ignore_clock_latency \
    -from [get_ports erst_n]
set_false_path -hold -from [get_ports {grst_n erst_n}]

# CLOCK CROSSINGS
# No chain mixes the clocks, so the only paths between them are the functional
# crossings, which stay asynchronous in shift as well. Each passes a two-flop
# synchronizer or is data held still by a synchronized handshake, so it needs
# only to arrive within one functional gclk period, and hold has no meaning.
set_max_delay $gclk_period -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks eclk]
set_max_delay $gclk_period -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks gclk]
set_false_path -hold -from [get_clocks gclk] -to [get_clocks eclk]
set_false_path -hold -from [get_clocks eclk] -to [get_clocks gclk]
