source [file dirname [info script]]/common.tcl

# DESIGN
read_physical
read_libraries
read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)
read_constraints
check_constraints
set block [ord::get_db_block]

# MACROS BY ROLE
# The bank index is the first number after the role's keyword in the instance
# name, so the netlist's hierarchy names can change without touching this file.
set macro_master [[ord::get_db] findMaster $env(SRAM_MASTER)]
set free_banks {}
set reference_banks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro_master} continue
    set name [$inst getName]
    if {[regexp -nocase -- $env(FREE_BANK_REGEX) $name -> index]} {
        dict set free_banks $index $inst
    } elseif {[regexp -nocase -- $env(REFERENCE_BANK_REGEX) $name -> index]} {
        dict set reference_banks $index $inst
    } else {
        stop "SRAM $name is neither a free-list bank nor a reference bank"
    }
}
if {[lsort -dictionary [dict keys $free_banks]] ne {0 1 2 3 4 5 6 7}} {
    stop "free-list banks found: [dict keys $free_banks], expected 0 to 7"
}
if {[lsort -dictionary [dict keys $reference_banks]] ne {0 1 2 3}} {
    stop "reference banks found: [dict keys $reference_banks], expected 0 to 3"
}

# CORE SIZE
# Utilization counts the scan netlist, so each plain flop is sized as its twin.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The outline was frozen with the RTL, from the synthesized scan netlist at
# the target utilization and aspect ratio. Without a frozen size it is sized
# again from the netlist.
set core_area [expr {($cell_area + $macro_area) / ($env(CORE_UTILIZATION) / 100.0)}]
set sites [expr {round(sqrt($core_area / $env(CORE_ASPECT_RATIO)) / $site_width)}]
set rows [expr {round(sqrt($core_area * $env(CORE_ASPECT_RATIO)) / $row_height)}]
if {[info exists env(CORE_SITES)] && $env(CORE_SITES) ne ""} {
    set sites $env(CORE_SITES)
    set rows $env(CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $env(CORE_MARGIN)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

initialize_floorplan -site $env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(MAKE_TRACKS)
source $env(TECH_DIR)/layers.tcl

# MACRO PLACEMENT
# Free-list banks 0 to 3 stand in a west column with their pins towards cores
# 0 to 3, banks 4 to 7 mirror them in an east column, and the reference banks
# stand in the centre column between the two merge channels. Each column hangs
# from the north edge in core order, with the macros' halos touching, so that
# no sliver of rows is left between two macros.
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set channel $env(MERGE_CHANNEL_WIDTH)
set strip [expr {($core_width - 3 * $macro_width - 2 * $channel) / 2}]
if {$strip < $env(MIN_STRIP_WIDTH)} {
    stop [format "core strips of %.1f um are below %.1f um" $strip $env(MIN_STRIP_WIDTH)]
}

# Macro origins sit on the M4 track grid, so their pins line up with the tracks.
set snap_x [expr {$site_width * 8}]
set snap_y 0.048
proc snap {value step} { expr {round($value / $step) * $step} }

set west_x [snap [expr {$x0 + $strip}] $snap_x]
set centre_x [snap [expr {($x0 + $x1 - $macro_width) / 2}] $snap_x]
set east_x [snap [expr {$x1 - $strip - $macro_width}] $snap_x]
lassign $env(MACRO_PLACE_HALO) halo_x halo_y
proc row_y {row} {
    global y1 macro_height halo_y snap_y
    expr {floor(($y1 - ($row + 1) * $macro_height - $row * 2 * $halo_y) / $snap_y) * $snap_y}
}
set band [expr {[row_y 3] - $halo_y - $y0}]
if {$band < $env(SOUTH_BAND_HEIGHT)} {
    stop [format "the south band of %.1f um is below %.1f um" $band $env(SOUTH_BAND_HEIGHT)]
}

set plan {}
foreach bank {0 1 2 3} {
    lappend plan [dict get $free_banks $bank] $west_x [row_y $bank] R0
    lappend plan [dict get $free_banks [expr {$bank + 4}]] $east_x [row_y $bank] MY
    lappend plan [dict get $reference_banks $bank] $centre_x [row_y $bank] [expr {$bank < 2 ? "R0" : "MY"}]
}

# place_macro refuses a macro that overlaps another or leaves the core, which
# stops the stage.
foreach {inst x y orientation} $plan {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-48s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# KEEP-OUTS
# Each macro gets a halo, and tapcell cuts the rows inside it, so that no cell
# stands against a macro and the 137 M4 pins on its pin side stay reachable.
foreach {inst x y orientation} $plan {
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

# PINS
# Every port has its place: cores 0 to 3 on the west edge and 4 to 7 on the
# east, each core a quarter of the edge from north to south, and the command
# stream, event port, clocks, resets and scan on the south. gclk stands at the
# middle of the south edge. The north edge abuts the L2 and carries no pin.
proc core_ports {core} {
    set names [list core${core}_req_valid core${core}_req_ready]
    for {set bit 0} {$bit < 64} {incr bit} { lappend names core${core}_req_data\[$bit\] }
    lappend names core${core}_rsp_valid core${core}_rsp_ready
    for {set bit 0} {$bit < 64} {incr bit} { lappend names core${core}_rsp_data\[$bit\] }
    lappend names core${core}_pr_req core${core}_pr_ack
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names $name\[$bit\] }
    return $names
}

proc scan_pair {chain} {
    list scan_in\[$chain\] scan_out\[$chain\]
}

proc place_edge {names layer edge from to} {
    global x1 margin
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list [expr {$x1 + $margin}] $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

suppress_message PPL 70
set quarter [expr {$core_height / 4}]
foreach core {0 1 2 3} {
    set top [expr {$y1 - $core * $quarter}]
    place_edge [core_ports $core] $env(IO_PLACER_H) west [expr {$top - $quarter}] $top
    place_edge [core_ports [expr {$core + 4}]] $env(IO_PLACER_H) east [expr {$top - $quarter}] $top
}

# Scan chains 0 to 14 follow their slabs from west to east across the south
# edge. Chain 15 runs on eclk and stands beside the event port.
set south_west {}
foreach chain {0 1 2 3 4 5 6 7} { lappend south_west {*}[scan_pair $chain] }
lappend south_west cmd_in_valid cmd_in_ready {*}[bus cmd_in_data 64] scan_en grst_n
set south_east [list eclk erst_n {*}[scan_pair 15] evt_valid evt_ready {*}[bus evt_data 16] \
    cmd_out_valid cmd_out_ready {*}[bus cmd_out_data 64]]
foreach chain {8 9 10 11 12 13 14} { lappend south_east {*}[scan_pair $chain] }
set middle [expr {($x0 + $x1) / 2}]
set gap $env(CLOCK_PIN_GAP)
place_pin -pin_name gclk -layer $env(IO_PLACER_V) -location [list $middle 0] -force_to_die_boundary
place_edge $south_west $env(IO_PLACER_V) south $x0 [expr {$middle - $gap}]
place_edge $south_east $env(IO_PLACER_V) south [expr {$middle + $gap}] $x1

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    stop "ports without a place: [lrange $unplaced 0 9]"
}

# TAPS
tapcell -distance $env(TAPCELL_DISTANCE) \
    -tapcell_master $env(TAP_CELL_NAME) -endcap_master $env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
connect_supplies

report_design_area
save_checkpoint 2_1_floorplan
