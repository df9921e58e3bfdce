read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] { read_lef $lef }

# The layout tool's database cannot be read here, so the picture is drawn from
# the stage's DEF.
read_def $env(RESULTS_DIR)/$env(STAGE).def

set resolution 0.15
if {[info exists env(PICTURE_RESOLUTION)]} { set resolution $env(PICTURE_RESOLUTION) }
set picture $env(REPORTS_DIR)/$env(STAGE).png
if {[info exists env(PICTURE)]} { set picture $env(PICTURE) }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# STAGE PICTURE
# The supply wires would hide the cells.
if {![gui::enabled]} {
    set hidden {}
    foreach control {Nets/Power Nets/Ground} {
        lappend hidden -display_option [list $control false]
    }
    save_image -resolution $resolution {*}$hidden $picture
    exit
}

# FLOORPLAN PICTURE
# Wires and fill are left out, so the logic cells mark the strips and the
# band. Only the clock nets are drawn, as highlights.
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    "Shape Types/Routing/Segments" false
    "Shape Types/Routing/Vias" false
    "Instances/Physical/Fill cell" false
    Misc/Instances/Names false
    "Misc/Scale bar" true
} {
    gui::set_display_controls $control visible $value
}

# Macros by bank, with a mark on their pin edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    if {![regexp {g_(free_list|reference)\\?\[(\d+)} [$inst getName] -> kind index]} {
        error "macro [$inst getName] belongs to no bank"
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [expr {$kind eq "free_list" ? "FL$index" : "RC$index"}]
    add_label -position [list [expr {($left + $right) / 2}] $middle] -anchor center -color black -size 16 $name
    set west 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} { continue }
        set pin [$iterm getBBox]
        incr west [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? 1 : -1}]
    }
    if {$west > 0} {
        add_label -position [list [expr {$left + 0.4}] [expr {$middle - 6}]] -anchor "left center" -color black -size 10 "< pins"
    } else {
        add_label -position [list [expr {$right - 0.4}] [expr {$middle - 6}]] -anchor "right center" -color black -size 10 "pins >"
    }
}

# Port groups at the middle of their pins
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    } elseif {[regexp {^(core\d)_} $name -> group]} {
    } elseif {[regexp {^(gclk|eclk|grst_n|erst_n|scan_en|scan_in|scan_out)} $name]} {
        set group "clocks, resets, scan"
    } elseif {[regexp {^(cmd|evt)_} $name -> group]} {
    } else {
        error "port $name belongs to no group"
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        dict lappend ports $group [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
}
set width [lindex $area 2]
set south 0
dict for {group points} $ports {
    set x 0.0
    set y 0.0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set anchor center
    if {$x < 0.1 * $width} {
        set anchor "left center"
        set x 1.5
    } elseif {$x > 0.9 * $width} {
        set anchor "right center"
        set x [expr {$width - 1.5}]
    } else {
        set y [expr {3.0 + 5.0 * [incr south]}]
    }
    add_label -position [list $x $y] -anchor $anchor -color cyan -size 12 "$group ($count)"
}

# Clock tree: trunk and leaves of gclk, and eclk
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set name [$net getName]
    if {[string match clknet_leaf_*gclk $name]} {
        gui::highlight_net $name 5
    } elseif {[string match *gclk $name]} {
        gui::highlight_net $name 1
    } elseif {[string match *eclk $name]} {
        gui::highlight_net $name 3
    }
}

save_image -area $area -resolution $resolution $picture
