# The open extractor, with the kit's rules, gives the parasitics that the
# routed block is judged by. The technology LEF states no via resistance, so
# the cut layers take the generated values before extraction.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $env(RESULTS_DIR)/$env(STAGE).def

set channel [open $env(TECH_DIR)/rc.tcl]
foreach {all via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
}
close $channel

extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(RESULTS_DIR)/$env(STAGE).rcx.spef
