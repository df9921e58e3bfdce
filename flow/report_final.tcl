source [file dirname [info script]]/common.tcl

load_stage 6_final
set ::clock_tree_built 1
foreach corner $env(CORNERS) { read_spef -corner $corner $env(RESULTS_DIR)/6_final.rcx.spef }
read_constraints
report_stage 6_final
