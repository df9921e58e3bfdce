# SCAN CHAINS
# Flops are sorted by the clock port behind their clock pin, through clock
# gates and buffers. Each clock's flops are cut into vertical slabs of equal
# count, west to east, and each chain runs north up the west half of its slab
# and back south down the east half, so both ends lie near the south edge.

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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Within each half the flops go band by band, and across each band alternately
# east and west, so that neighbours on the chain are neighbours on the die.
proc serpentine {keyed band direction} {
    set bands {}
    foreach item $keyed { dict lappend bands [expr {[lindex $item 2] / $band}] $item }
    set order {}
    set east 1
    foreach key [lsort -integer {*}$direction [dict keys $bands]] {
        lappend order {*}[lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 1 [dict get $bands $key]]
        set east [expr {!$east}]
    }
    return $order
}

proc order_slab {flops} {
    set band [dbu $::env(SCAN_BAND_HEIGHT)]
    set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
    set half [expr {[llength $keyed] / 2}]
    set up [serpentine [lrange $keyed 0 [expr {$half - 1}]] $band -increasing]
    set down [serpentine [lrange $keyed $half end] $band -decreasing]
    lmap item [concat $up $down] { lindex $item 0 }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stop "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. Each port moves onto the QN net
# of its chain's last flop, and the tie cells and buffers that drove it, left
# without loads, are removed.
proc sweep {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|TIE)} $master]} return
        set net [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
    }
}

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { stop "no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        sweep $old
    }
    $bterm connect $net
}

proc scan_domains {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_scan_flop $master]} continue
        if {[string match SDFL* $master]} { stop "[$inst getName] is clocked on the falling edge" }
        set clock [clock_of [$inst findITerm CLK]]
        if {$clock eq ""} { stop "no clock port found behind [$inst getName]" }
        dict lappend domains $clock $inst
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $::env(SCAN_CHAINS) $clock]} { stop "flops on $clock have no scan chain" }
    }
    return $domains
}

# A chain that ends on a synchronizer's first stage would carry an
# asynchronous capture to the scan output, so such flops move to the head.
proc away_from_tail {order name} {
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        if {![regexp -- $::env(SYNC_FIRST_STAGE_REGEX) [[lindex $order end] getName]]} { return $order }
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    stop "chain $name holds only synchronizer first stages"
}

# Links the flops from the head net on, each QN to the next SI, and gives back
# the last flop's QN net.
proc link_chain {net order} {
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN] "[$flop getName]_scan"]
    }
    return $net
}

# RE-STITCH BY CLOCK LEAF
# Once the tree stands, neighbours on a chain should share the net that drives
# their clock pins, since a link between leaves sees their skew and a link
# within one sees almost none. Each clock's flops are sorted by the centre of
# their leaf, west to east, and cut into slabs of equal count as before. In a
# slab the leaves run north up the west half and south down the east half,
# and the flops of each leaf follow the same serpentine.
proc leaf_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc leaf_centres {flops} {
    set sums {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set leaf [leaf_of $flop]
        if {[dict exists $sums $leaf]} {
            lassign [dict get $sums $leaf] count sum_x sum_y
        } else {
            lassign {0 0 0} count sum_x sum_y
        }
        dict set sums $leaf [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set centres {}
    dict for {leaf sum} $sums {
        lassign $sum count sum_x sum_y
        dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centres
}

# A clock's flops, leaf by leaf from west to east.
proc by_leaf {flops} {
    set centres [leaf_centres $flops]
    set groups {}
    foreach flop $flops { dict lappend groups [leaf_of $flop] $flop }
    set order {}
    foreach leaf [lsort -command [list compare_centres $centres 0] [dict keys $groups]] {
        lappend order {*}[dict get $groups $leaf]
    }
    return $order
}

proc compare_centres {centres index a b} {
    set first [lindex [dict get $centres $a] $index]
    set second [lindex [dict get $centres $b] $index]
    expr {$first < $second ? -1 : ($first > $second ? 1 : [string compare $a $b])}
}

proc order_by_leaf {flops} {
    set band [dbu $::env(SCAN_BAND_HEIGHT)]
    set centres [leaf_centres $flops]
    set groups {}
    foreach flop $flops { dict lappend groups [leaf_of $flop] $flop }
    set leaves [lsort -command [list compare_centres $centres 0] [dict keys $groups]]

    # The halves take whole leaves, split where half the flops are reached.
    set west {}
    set east {}
    set count 0
    foreach leaf $leaves {
        if {$count < [llength $flops] / 2} { lappend west $leaf } else { lappend east $leaf }
        incr count [llength [dict get $groups $leaf]]
    }
    set order {}
    foreach half [list $west $east] direction {-increasing -decreasing} {
        foreach leaf [lsort {*}$direction -command [list compare_centres $centres 1] $half] {
            set keyed [lmap flop [dict get $groups $leaf] { list $flop {*}[centre $flop] }]
            lappend order {*}[lmap item [serpentine $keyed $band $direction] { lindex $item 0 }]
        }
    }
    return $order
}

# The net that the first flop of a chain reads, behind the scan input and any
# port buffers, and the pin or port that the last flop's QN drives ahead of
# the scan output and its buffers. Both stay when the chain is stitched again.
proc chain_head {port} {
    set net [port_net $::env(SCAN_IN)\[$port\]]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    stop "no scan flop found behind $::env(SCAN_IN)\[$port\]"
}

proc chain_tail {port} {
    set bterm [[ord::get_db_block] findBTerm $::env(SCAN_OUT)\[$port\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "$::env(SCAN_OUT)\[$port\] is not connected" }
    set load $bterm
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $master]} { return $load }
        if {![regexp {^(BUF|HB)} $master]} break
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    stop "no scan flop found ahead of $::env(SCAN_OUT)\[$port\]"
}

# Every SI pin and every chain tail leaves its net. Nets left without loads
# go, with the buffers that drove only them, but the heads stay.
proc unstitch {flops heads tails} {
    set block [ord::get_db_block]
    set keep [lmap net $heads { $net getName }]
    set old {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] eq "NULL"} continue
        dict set old [[$si getNet] getName] 1
        $si disconnect
    }
    foreach load $tails {
        dict set old [[$load getNet] getName] 1
        $load disconnect
    }
    set swept 0
    foreach name [dict keys $old] {
        if {$name in $keep} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        sweep $net
        incr swept
    }
    return $swept
}
