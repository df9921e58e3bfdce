read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] { read_lef $lef }

# The layout tool's database cannot be read here, so the picture is drawn from
# the stage's DEF.
read_def $env(RESULTS_DIR)/$env(STAGE).def

# The supply wires would hide the cells.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
set resolution 0.15
if {[info exists env(PICTURE_RESOLUTION)]} { set resolution $env(PICTURE_RESOLUTION) }
set picture $env(REPORTS_DIR)/$env(STAGE).png
if {[info exists env(PICTURE)]} { set picture $env(PICTURE) }
save_image -resolution $resolution {*}$hidden $picture
