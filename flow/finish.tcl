source [file dirname [info script]]/common.tcl

load_stage 5_eco
set block [ord::get_db_block]

# FILL
# Plain fillers of every Vt close every gap in the rows, each matching its
# neighbours' implant. Decap cells are left out, since their metal can come
# too close to the routed wires.
filler_placement $env(FILL_CELLS)
connect_supplies
tee -variable text {check_placement -verbose}
if {![regexp {^\s*$} $text]} { stop "placement is not legal:\n$text" }

# Every site of every row must now hold a cell. Rows never reach under a
# macro, so the cells' area equals the rows' once the rows are full.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {abs($row_area - $cell_area) > 1e-3} {
    stop [format "rows hold %.3f um2 of cells in %.3f um2 of sites" $cell_area $row_area]
}
puts [format "finish: rows full, %.1f um2" $row_area]
check_supplies

# FINAL VIEWS
# The netlist leaves out the cells that have no logic.
save_checkpoint 6_final def
write_verilog -remove_cells [list $env(TAP_CELL_NAME) {*}$env(FILL_CELLS)] $env(RESULTS_DIR)/6_final.v
