source [file dirname [info script]]/common.tcl

# ONE CORNER
# Each view is written in a session of its own. With several corners loaded,
# a fast view takes the slow corner's clock-to-output.
set corner $env(HANDOFF_CORNER)
define_corners $corner
foreach lib $env(HANDOFF_LIBS) { read_liberty -corner $corner $lib }
read_db $env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $env(HANDOFF_SPEF)

# The copy of the functional SDC has no set_driving_cell, which the model
# would otherwise count into every arc from the clock port.
set ::clock_tree_built 1
tee -variable text [list read_sdc $env(HANDOFF_TIMING_SDC)]
if {[regexp -line {^.*(?:not found|does nothing|nothing is named|matches nothing).*$} $text miss]} {
    stop "constraints name objects that do not exist: $miss"
}

write_timing_model -corner $corner -library_name pba_$corner -cell_name pba $env(HANDOFF_DIR)/pba_$corner.lib

