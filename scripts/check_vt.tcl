# VT MIX
# The SLVT share of the standard cells in the final DEF, against the cap that
# the technology set-up carries. Clock tree, hold and tie cells count like any
# other cell. Well taps and fillers are left out, as in the stage figures,
# because they hold no logic, and the fillers take the Vt of their neighbours
# whatever the logic uses. Macros are not standard cells.
set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS: setting $name is not given"
        exit 1
    }
    return $::env($name)
}

proc open_file {path} {
    if {[catch {open $path} channel]} {
        puts "MISS: $path cannot be read"
        exit 1
    }
    return $channel
}

set def [need VT_CHECK_DEF]
source [need TECH_DIR]/cells.tcl
foreach name {tech_vt_suffix tech_slvt_cap tech_clock_only} {
    if {![info exists $name]} {
        puts "MISS: the technology set-up gives no $name"
        exit 1
    }
}
set physical [concat [need TAP_CELL_NAME] [need FILL_CELLS]]

# MASTERS
set blocks {}
set known {}
foreach lef [concat [need SC_LEF] [need ADDITIONAL_LEFS]] {
    set channel [open_file $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} { dict set known $macro 1 }
        if {$macro ne "" && [regexp {^\s+CLASS BLOCK\y} $line]} { dict set blocks $macro 1 }
        if {[regexp {^END (\S+)} $line -> name] && $name eq $macro} { set macro "" }
    }
    close $channel
}

# COMPONENTS
set channel [open_file $def]
set declared ""
set listed 0
set inside 0
set per_master {}
while {[gets $channel line] >= 0} {
    if {!$inside} {
        if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} { set inside 1 }
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {[regexp {^\s*- (\S+) (\S+)} $line -> instance master]} {
        incr listed
        dict incr per_master $master
    }
}
close $channel
if {$declared eq "" || $listed != $declared} {
    puts "MISS: [file tail $def] declares [expr {$declared eq "" ? "no" : $declared}] components and lists $listed"
    exit 1
}

# COUNT
set counts {}
foreach {vt suffix} $tech_vt_suffix { dict set counts $vt 0 }
set cells 0
set left_out 0
set macros 0
set clock_tree 0
dict for {master count} $per_master {
    if {![dict exists $known $master]} {
        miss "$master is in no LEF that the flow reads"
        continue
    }
    if {[dict exists $blocks $master]} {
        incr macros $count
        continue
    }
    if {$master in $physical} {
        incr left_out $count
        continue
    }
    set vt ""
    foreach {name suffix} $tech_vt_suffix {
        if {[string match *$suffix $master]} { set vt $name }
    }
    if {$vt eq ""} {
        miss "$master has no Vt suffix of the kit"
        continue
    }
    dict incr counts $vt $count
    incr cells $count
    if {$master in $tech_clock_only} { incr clock_tree $count }
}
if {$cells == 0} { miss "no standard cell in [file tail $def]" }
if {$misses} {
    puts "check_vt: $misses misses"
    exit 1
}

puts [format "check_vt: %s, %d standard cells, %d of them clock-only cells; %d taps and fillers and %d macros left out" \
    [file tail $def] $cells $clock_tree $left_out $macros]
dict for {vt count} $counts {
    puts [format "%s %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
set text [format "SLVT share %.2f%% of cells, cap %.0f%%" [expr {100 * $share}] [expr {100 * $tech_slvt_cap}]]
if {$share > $tech_slvt_cap} {
    miss $text
} else {
    puts "ok: $text"
}
puts "check_vt: $misses misses"
exit [expr {$misses ? 1 : 0}]
