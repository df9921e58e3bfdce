# TARGETS
# These are the block's own targets, held apart from the flow's settings so
# that a changed setting shows here.
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.5
set aspect_tolerance 0.05
set target_chains {gclk 15 eclk 1}
set top_signal_layer 7
set supply_layers {M8 M9}
set planned_orientation {free {0 R0 1 R0 2 R0 3 R0 4 MY 5 MY 6 MY 7 MY} reference {0 R0 1 R0 2 MY 3 MY}}

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

# A section passes when it added no miss since the last one that passed.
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

foreach file [list [need RESULTS_DIR]/3_place.def [need RESULTS_DIR]/2_3_scan.def [need TECH_DIR]/layers.tcl] {
    if {![file readable $file]} {
        puts "MISS: $file cannot be read"
        exit 1
    }
}

read_lef [need TECH_LEF]
foreach lef [concat [need SC_LEF] [need ADDITIONAL_LEFS]] { read_lef $lef }
read_def $env(RESULTS_DIR)/3_place.def
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }

# UTILIZATION AND OUTLINE
# The target counts the scan netlist as it entered placement, so the cells are
# summed from the scan checkpoint. Taps and endcaps are left out.
set tap [need TAP_CELL_NAME]
set channel [open $env(RESULTS_DIR)/2_3_scan.def]
set area 0.0
set found 0
set count -1
set section 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} { set section 1; continue }
    if {!$section} continue
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*- (\S+) (\S+)} $line -> name master]} continue
    incr found
    if {$master eq $tap} continue
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { miss "2_3_scan.def names $master, which no LEF has"; continue }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
close $channel
if {$found == 0 || $found != $count} { miss "2_3_scan.def lists $found of its $count components" }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.2f%%, target %.0f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
}
pass [format "utilization %.2f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    miss [format "core height over width %.3f, target %.2f" $aspect $target_aspect]
}
if {abs([need CORE_UTILIZATION] - $target_utilization) > 0.01} {
    miss "the flow's CORE_UTILIZATION is $env(CORE_UTILIZATION), target $target_utilization"
}
pass [format "core height over width %.3f" $aspect]

# MACROS
proc bank_of {name} {
    if {[regexp -nocase -- [need FREE_BANK_REGEX] $name -> index]} { return [list free $index] }
    if {[regexp -nocase -- [need REFERENCE_BANK_REGEX] $name -> index]} { return [list reference $index] }
    return {}
}

set macros {}
set placed_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set bank [bank_of [$inst getName]]
    if {$bank eq ""} { miss "macro [$inst getName] is no known bank"; continue }
    dict set placed_banks {*}$bank $inst
    if {![dict exists $planned_orientation {*}$bank]} { miss "macro [$inst getName] is no planned bank"; continue }
    set planned [dict get $planned_orientation {*}$bank]
    if {[$inst getOrient] ne $planned} {
        miss "[lindex $bank 0] bank [lindex $bank 1] is [$inst getOrient], planned $planned"
    }
}
foreach role {free reference} {
    set expected [dict keys [dict get $planned_orientation $role]]
    set seen [expr {[dict exists $placed_banks $role] ? [lsort -dictionary [dict keys [dict get $placed_banks $role]]] : {}}]
    if {$seen ne $expected} { miss "$role banks placed: $seen, expected $expected" }
}
if {[dict exists $placed_banks free] && [dict size [dict get $placed_banks free]] == 8 &&
    [dict exists $placed_banks reference] && [dict size [dict get $placed_banks reference]] == 4} {
    set free [dict get $placed_banks free]
    set reference [dict get $placed_banks reference]
    for {set row 0} {$row < 4} {incr row} {
        set west [[dict get $free $row] getBBox]
        set middle [[dict get $reference $row] getBBox]
        set east [[dict get $free [expr {$row + 4}]] getBBox]
        if {!([$west xMax] <= [$middle xMin] && [$middle xMax] <= [$east xMin])} {
            miss "row $row is not free bank $row, reference bank $row, free bank [expr {$row + 4}] from west to east"
        }
        if {$row > 0} {
            foreach {role index} [list free $row free [expr {$row + 4}] reference $row] {
                set banks [dict get $placed_banks $role]
                if {[[[dict get $banks $index] getBBox] yMax] > [[[dict get $banks [expr {$index - 1}]] getBBox] yMin]} {
                    miss "$role bank $index is not south of $role bank [expr {$index - 1}]"
                }
            }
        }
    }
}
pass "macro columns and orientations"

# KEEP-OUTS
lassign [need MACRO_PLACE_HALO] halo_x halo_y
set keepouts {}
foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
        miss "macro [$inst getName] has no halo"
        continue
    }
    foreach side {xMin yMin xMax yMax} least [list $halo_x $halo_y $halo_x $halo_y] {
        if {[um [$halo $side]] + 1e-6 < $least} { miss "macro [$inst getName] halo $side is [um [$halo $side]] um, below $least" }
    }
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc overlaps {box keepout} {
    lassign $keepout name x0 y0 x1 y1
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set inside 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [$row getBBox] $keepout]} { incr inside; break }
    }
}
if {$inside} { miss "$inside rows reach into a macro keep-out" }
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach keepout $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} { incr inside; break }
    }
}
if {$inside} { miss "$inside cells stand in a macro keep-out" }
pass "[llength $keepouts] macro keep-outs are free of rows and cells"

# PORTS
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
        }
    }
    lsort -unique $edges
}

set span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges [edge_of $bterm]
    if {[regexp {^core(\d)_} $name -> core]} {
        set want [expr {$core < 4 ? "west" : "east"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend span $core [$box yMin] [$box yMax]
            }
        }
    } elseif {[regexp {^(cmd_|evt_|scan_|gclk$|eclk$|grst_n$|erst_n$)} $name]} {
        set want south
    } else {
        miss "port $name belongs to no planned group"
        continue
    }
    if {$edges ne $want} { miss "port $name is on [expr {$edges eq "" ? "no edge" : $edges}], planned $want" }
}
foreach {upper lower} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {![dict exists $span $upper] || ![dict exists $span $lower]} { miss "core $upper or $lower has no ports"; continue }
    if {[tcl::mathfunc::min {*}[dict get $span $upper]] < [tcl::mathfunc::max {*}[dict get $span $lower]]} {
        miss "core $upper ports are not all north of core $lower ports"
    }
}
pass "every port on its planned edge, cores in order, none on the north"

# LAYERS
set settings [read [set channel [open $env(TECH_DIR)/layers.tcl]]]
close $channel
set ranges [regexp -all -inline {set_routing_layers[^\n]*} $settings]
if {![llength $ranges]} { miss "layers.tcl sets no routing layers" }
foreach {all low high} [regexp -all -inline {M(\d+)-M(\d+)} [join $ranges]] {
    if {$high > $top_signal_layer} { miss "routing layers reach M$high: $ranges" }
}
proc layer_number {layer} { string range [$layer getName] 1 end }
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [$box getTechLayer]] > $top_signal_layer} { incr high }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
        if {[string range $layer 1 end] > $top_signal_layer} { incr high }
    }
}
if {$high} { miss "$high signal pins or wires above M$top_signal_layer" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in $supply_layers && [$net getSigType] ni {POWER GROUND}} {
                miss "signal net [$net getName] uses $layer"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {[lsort -unique $layers] ne [lindex $supply_layers end]} {
        miss "$supply pins are on [expr {[llength $layers] ? [lsort -unique $layers] : "no layer"}], planned [lindex $supply_layers end]"
    }
}
pass "signals on M$top_signal_layer and below, supply pins on [lindex $supply_layers end]"

# SCAN
# Chains are traced from each scan input, through buffers and inverter pairs
# that repair may have added, to a flop's SI, from its QN to the next SI, and
# so on to a scan output.
proc through_buffers {net} {
    set ends {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet] [expr {$inverted ^ [string match INV* $master]}]
                }
            } elseif {[[$iterm getMTerm] getName] in {SI SE}} {
                lappend ends [list [[$iterm getMTerm] getName] $inst $inverted]
            }
        }
    }
    return $ends
}

proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr scan_flops }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { miss "flop [$inst getName] is no scan flop" }
}
set on_chains 0
set chains {}
set sync_regex [need SYNC_FIRST_STAGE_REGEX]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { miss "scan_in\[$index\] is not connected"; continue }
    set clocks {}
    set length 0
    set last ""
    set ends [lsearch -all -inline -index 0 -not [through_buffers $net] SE]
    while {1} {
        if {[llength $ends] != 1} { miss "chain $index forks or stops after $length flops: $ends"; break }
        lassign [lindex $ends 0] kind object inverted
        if {$inverted} { miss "chain $index passes an odd number of inverters before $object" }
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} { miss "chain $index ends at $object" }
            break
        }
        incr length
        if {$length > $scan_flops} { miss "chain $index loops"; break }
        lappend clocks [clock_of [$object findITerm CLK]]
        set last $object
        set qn [$object findITerm QN]
        if {[$qn getNet] eq "NULL"} { miss "chain $index stops at [$object getName]"; break }
        set ends [lsearch -all -inline -index 0 -not [through_buffers [$qn getNet]] SE]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        miss "chain $index mixes or lacks clocks: $clocks"
    } else {
        dict incr chains [lindex $clocks 0]
    }
    if {$last ne "" && [regexp -- $sync_regex [$last getName]]} {
        miss "chain $index ends on the synchronizer stage [$last getName]"
    }
    incr on_chains $length
}
foreach clock [lsort -unique [concat [dict keys $chains] [dict keys $target_chains]]] {
    set have [expr {[dict exists $chains $clock] ? [dict get $chains $clock] : 0}]
    set want [expr {[dict exists $target_chains $clock] ? [dict get $target_chains $clock] : 0}]
    if {$have != $want} { miss "$have scan chains on $clock, target $want" }
}
if {$on_chains != $scan_flops} { miss "$on_chains of $scan_flops scan flops are on the chains" }
if {$env(SCAN_CHAINS) ne $target_chains} { miss "the flow's SCAN_CHAINS are $env(SCAN_CHAINS), target $target_chains" }

set enable [$block findBTerm [need SCAN_ENABLE]]
set reached 0
set direct 0
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    miss "no scan enable net"
} else {
    set direct [llength [[$enable getNet] getITerms]]
    foreach end [through_buffers [$enable getNet]] {
        lassign $end kind object inverted
        if {$kind ne "SE"} continue
        incr reached
        if {$inverted} { miss "the scan enable reaches [$object getName] inverted" }
    }
}
set scan_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL"} { incr scan_pins }
}
if {$reached != $scan_pins} { miss "the scan enable reaches $reached of $scan_pins SE pins" }
if {$direct != 1} { miss "the scan enable port drives $direct pins, not one root buffer" }
pass "chains $chains over $on_chains flops, scan enable on a buffer tree to $reached pins"

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
