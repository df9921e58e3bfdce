# TARGETS
# Signal pins lie on M4 at the sides and M5 at top and bottom, and the supply
# pins are the M9 straps. M1 to M7 carry signals and M8 the mesh.
set side_layer M4
set end_layer M5
set supply_layer M9
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set mesh_layers {M8}

set misses 0
proc miss {text} {
    global misses
    incr misses
    if {$misses <= 20} { puts "MISS: $text" }
}

set passed 0
proc pass {text} {
    global misses passed
    if {$misses == $passed} { puts "ok: $text" }
    set passed $misses
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS: setting $name is not given"
        exit 1
    }
    return $::env($name)
}

set lef [need HANDOFF_LEF]
set netlist [need HANDOFF_NETLIST]
set def [need HANDOFF_DEF]
set supplies [expr {[need HANDOFF_SUPPLIES] eq "yes"}]
foreach file [list $lef $netlist $def] {
    if {![file readable $file]} {
        puts "MISS: $file cannot be read"
        exit 1
    }
}

# ROUTED LAYOUT
# The pins, the die and the cells are taken from the routed DEF's text, since
# one session holds one design.
set channel [open $def]
set section ""
set def_pins {}
set def_cells 0
set physical 0
set die {}
set def_units 0
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    } elseif {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line -> name]} {
        set section ""
        if {$name eq "PINS"} break
    } elseif {$section eq "COMPONENTS" && [regexp {^\s+- \S+ (\S+) } $line -> master]} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { incr physical } else { incr def_cells }
    } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
        dict set def_pins $pin {}
    } elseif {$section eq "PINS" && [regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
        dict lappend def_pins $pin [list $layer $a $b $c $d]
    } elseif {$section eq "PINS" && [regexp {^\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} { miss "pin $pin is placed $orient, which this check does not turn" }
        dict set def_pins $pin [lmap shape [dict get $def_pins $pin] {
            lassign $shape layer a b c d
            list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]
        }]
    }
}
close $channel
if {![llength $die] || ![dict size $def_pins]} {
    puts "MISS: no die area or no pins in $def"
    exit 1
}

# LINK
read_lef [need TECH_LEF]
foreach file [concat [need SC_LEF] [need ADDITIONAL_LEFS]] { read_lef $file }
read_verilog $netlist
link_design pba
read_lef $lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$tech getDbUnitsPerMicron] != $def_units} {
    puts "MISS: the layout counts $def_units units a micron, the technology [$tech getDbUnitsPerMicron]"
    exit 1
}

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster pba]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    puts "MISS: $lef defines no macro pba"
    exit 1
}
if {[$master getType] ne "BLOCK"} { miss "the abstract is of class [$master getType], not BLOCK" }
lassign $die x0 y0 x1 y1
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
    miss "the abstract is [$master getWidth] by [$master getHeight], the die [expr {$x1 - $x0}] by [expr {$y1 - $y0}]"
}

set cells 0
set open_supplies 0
foreach inst [$block getInsts] {
    incr cells
    if {!$supplies} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} { incr open_supplies }
    }
}
if {$cells != $def_cells} { miss "the netlist has $cells cells, the routed layout $def_cells besides $physical taps and fillers" }
if {$open_supplies} { miss "$open_supplies supply pins of cells are not on VDD or VSS" }
pass "[file tail $netlist] links with $cells cells, the layout's own besides $physical taps and fillers"

# PINS AGAINST PORTS
set lef_pins {}
foreach mterm [$master getMTerms] { dict set lef_pins [$mterm getName] $mterm }
set ports {}
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] $bterm }
foreach name [dict keys $lef_pins] {
    set mterm [dict get $lef_pins $name]
    set type [$mterm getSigType]
    if {![dict exists $ports $name]} {
        if {$supplies || $type ni {POWER GROUND}} { miss "pin $name of the abstract is no port of the netlist" }
        continue
    }
    set bterm [dict get $ports $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        miss "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the netlist"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $lef_pins $name]} { miss "port $name of the netlist has no pin in the abstract" }
}
foreach name {VDD VSS} type {POWER GROUND} {
    if {![dict exists $lef_pins $name] || [[dict get $lef_pins $name] getSigType] ne $type} {
        miss "the abstract has no $type pin $name"
    }
}
pass "[dict size $lef_pins] pins of the abstract and [dict size $ports] ports of the netlist agree"

# PIN SHAPES
# Every pin must be drawn exactly as the routed layout has it: signal pins on
# the die's edge, on the horizontal pin layer at the sides and the vertical
# one at top and bottom, and the supply straps on their own layer.
foreach name [dict keys $lef_pins] {
    set mterm [dict get $lef_pins $name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $def_pins $name]} {
        miss "pin $name of the abstract is no pin of the routed layout"
        continue
    }
    if {[lsort $shapes] ne [lsort [dict get $def_pins $name]]} {
        miss "pin $name is drawn as {$shapes} in the abstract and {[dict get $def_pins $name]} in the layout"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            if {[lindex $shape 0] ne $supply_layer} { miss "supply pin $name has a shape on [lindex $shape 0]" }
        }
        continue
    }
    if {[llength $shapes] != 1} {
        miss "pin $name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer a b c d
    set edge [expr {$a == $x0 || $c == $x1 ? "side" : ($b == $y0 || $d == $y1 ? "end" : "")}]
    if {$edge eq ""} {
        miss "pin $name does not touch the die's edge"
    } elseif {$layer ne [expr {$edge eq "side" ? $side_layer : $end_layer}]} {
        miss "pin $name lies on $layer at the die's $edge"
    }
}
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} { miss "pin $name of the routed layout is missing from the abstract" }
}
pass "every pin is drawn as in the routed layout, signals on the die's edge on $side_layer or $end_layer, supplies on $supply_layer"

# OBSTRUCTIONS
# Each signal layer is closed over the whole die. A supply layer below the
# pins is closed only where its mesh runs, and the pins' own layer is free.
set closed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend closed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $signal_layers {
    if {![dict exists $closed $layer] || [list $x0 $y0 $x1 $y1] ni [dict get $closed $layer]} {
        miss "$layer is not closed over the whole die"
    }
}
foreach layer $mesh_layers {
    if {![dict exists $closed $layer]} { miss "$layer, which carries the mesh, is not closed" }
}
if {[dict exists $closed $supply_layer]} { miss "the supply pins' layer $supply_layer is closed" }
pass "obstructions on [lsort [dict keys $closed]]"

puts "check_handoff_lef: [file tail $lef] with [file tail $netlist], $misses misses"
exit [expr {$misses ? 1 : 0}]
