# STAGE MARGINS AND VT MIX
.PHONY: check-margins check-vt

# The placement figure comes from the placement report, and the clock tree
# and routed figures from the stage figures.
check-margins: $(REPORTS_DIR)/3_place_timing.rpt $(REPORTS_DIR)/6_final_timing.rpt
	@mkdir -p $(LOG_DIR)
	@tclsh scripts/check_margins.tcl > $(LOG_DIR)/check_margins.log 2>&1; status=$$?; \
	cat $(LOG_DIR)/check_margins.log; exit $$status

export VT_CHECK_DEF ?= $(RESULTS_DIR)/6_final.def

check-vt: $(VT_CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	@tclsh scripts/check_vt.tcl > $(LOG_DIR)/check_vt.log 2>&1; status=$$?; \
	cat $(LOG_DIR)/check_vt.log; exit $$status

# CLOCK GATING
# The share of flops behind a gate in the final netlist, and a reason for each
# ungated group that holds its value.
.PHONY: clock-gating
CLOCK_GATING_MIN_SHARE = 70
CLOCK_GATING_NETLIST ?= $(RESULTS_DIR)/6_final.v
CLOCK_GATING_REASONS ?= scripts/clock_gating_reasons.txt
CLOCK_GATING_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
    $(sort $(wildcard tb/models/*.v))

clock-gating: $(CLOCK_GATING_NETLIST) scripts/clock_gating.py $(CLOCK_GATING_REASONS)
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@python3 scripts/clock_gating.py $(CLOCK_GATING_NETLIST) --models $(CLOCK_GATING_MODELS) \
	    --reset-flops '^u_[ge]clk_reset[.]stage2' --reasons $(CLOCK_GATING_REASONS) --min-share $(CLOCK_GATING_MIN_SHARE) \
	    --report $(REPORTS_DIR)/clock_gating.txt > $(LOG_DIR)/clock_gating.log 2>&1; status=$$?; \
	sed -n '3,7p' $(LOG_DIR)/clock_gating.log; grep -E 'ungated flops|^MISS|^clock_gating' $(LOG_DIR)/clock_gating.log; \
	exit $$status

# CLOCK GATE ENABLES
# Setup into every gate's enable at the placement, tree and final checkpoints,
# worst first by the group that the gate serves.
.PHONY: gate-enables
gate-enables: $(RESULTS_DIR)/6_final.rcx.spef
	@mkdir -p $(LOG_DIR)
	@status=0; \
	GATE_STAGE=3_place GATE_MARGIN=$(SETUP_SLACK_MARGIN) $(call pnr_stage,gate_enables_place,scripts/gate_enables.tcl) > /dev/null || status=1; \
	GATE_STAGE=4_cts GATE_MARGIN=$(CTS_SETUP_SLACK_MARGIN) $(call pnr_stage,gate_enables_cts,scripts/gate_enables.tcl) > /dev/null || status=1; \
	GATE_STAGE=6_final GATE_MARGIN=$(ROUTE_SETUP_SLACK_MARGIN) GATE_SPEF=$(RESULTS_DIR)/6_final.rcx.spef \
	    $(call pnr_stage,gate_enables_final,scripts/gate_enables.tcl) > /dev/null || status=1; \
	for stage in 3_place 4_cts 6_final; do head -n 4 $(REPORTS_DIR)/gate_enables_$$stage.txt || status=1; done; \
	grep -h '^MISS' $(REPORTS_DIR)/gate_enables_*.txt; \
	echo "gate-enables: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# HOLD PATHS
# Hold at the fast corner is sorted by path kind on the tree stage's state
# before hold repair, in both modes, and the cells that the repair added are
# put to the kind of their worst path.
.PHONY: hold-paths hold-margin

hold-paths: $(RESULTS_DIR)/4_cts.odb
	@mkdir -p $(LOG_DIR)
	HOLD_STAGE=4_cts_tree HOLD_MODE=func $(call pnr_stage,hold_paths_func,scripts/hold_paths.tcl) > /dev/null
	HOLD_STAGE=4_cts_tree HOLD_MODE=shift $(call pnr_stage,hold_paths_shift,scripts/hold_paths.tcl) > /dev/null
	HOLD_STAGE=4_cts HOLD_MODE=func HOLD_BEFORE_DEF=$(RESULTS_DIR)/4_cts_tree.def \
	    $(call pnr_stage,hold_paths_repaired,scripts/hold_paths.tcl) > /dev/null
	@cat $(REPORTS_DIR)/hold_4_cts_tree_func.txt $(REPORTS_DIR)/hold_4_cts_tree_shift.txt
	@sed -n '/^cells added/,$$p' $(REPORTS_DIR)/hold_4_cts_func.txt

# HOLD MARGIN
# The flow's hold at the fast corner in func mode is read on the tree stage's
# estimate, on the routed extraction and on the final block, and compared
# endpoint by endpoint with sign-off's own figures on the same final block.
SIGNOFF_HOLD_FACTS ?= build/signoff/hold-timing/timing/func/FF/sta.tsv

hold-margin: $(RESULTS_DIR)/6_final.rcx.spef $(RESULTS_DIR)/5_route.rcx.spef
	@mkdir -p $(LOG_DIR)
	HOLD_STAGE=4_cts HOLD_MODE=func $(call pnr_stage,hold_margin_tree,scripts/hold_paths.tcl) > /dev/null
	HOLD_STAGE=5_route HOLD_MODE=func HOLD_SPEF=$(RESULTS_DIR)/5_route.rcx.spef \
	    $(call pnr_stage,hold_margin_route,scripts/hold_paths.tcl) > /dev/null
	HOLD_STAGE=6_final HOLD_MODE=func HOLD_SPEF=$(RESULTS_DIR)/6_final.rcx.spef \
	    $(call pnr_stage,hold_margin_final,scripts/hold_paths.tcl) > /dev/null
	@tclsh scripts/hold_margin.tcl $(REPORTS_DIR)/hold_4_cts_func.tsv $(REPORTS_DIR)/hold_5_route_func.tsv \
	    $(REPORTS_DIR)/hold_6_final_func.tsv $(SIGNOFF_HOLD_FACTS) > $(REPORTS_DIR)/hold_margin.txt; status=$$?; \
	cat $(REPORTS_DIR)/hold_margin.txt; exit $$status

# SETUP PATHS BY CLASS
# Endpoints under the window at the slow corner sorted by path class, at the
# grade's period, with the facts of each class's worst path and the
# read-modify-write loop measured whatever its slack. Not a check: it reads
# the picture that decides where a fix goes.
.PHONY: path-classes
PATH_STAGE ?= 3_place
PATH_WINDOW ?= 200
PATH_MARGIN = $(if $(filter 3_place,$(PATH_STAGE)),$(SETUP_SLACK_MARGIN),$(if $(filter 4_cts%,$(PATH_STAGE)),$(CTS_SETUP_SLACK_MARGIN),$(ROUTE_SETUP_SLACK_MARGIN)))
path-classes: $(RESULTS_DIR)/$(PATH_STAGE).odb scripts/path_classes.tcl
	@mkdir -p $(LOG_DIR)
	PATH_STAGE=$(PATH_STAGE) PATH_MARGIN=$(PATH_MARGIN) PATH_WINDOW=$(PATH_WINDOW) \
	    $(call pnr_stage,path_classes_$(PATH_STAGE),scripts/path_classes.tcl) > /dev/null
	@cat $(REPORTS_DIR)/path_classes_$(PATH_STAGE)_$(GCLK_PERIOD).txt | sed -n '1,16p'

# STAGE MARGINS OF BOTH GRADES
# The worst setup slack of each checkpoint at both grades' periods, from the
# path class reports, against the stage margins.
.PHONY: grade-margins
GRADE_STAGES = 3_place 4_cts 6_final
GRADE_PERIODS = 1000 1176
grade-margins: $(RESULTS_DIR)/6_final.rcx.spef
	@mkdir -p $(LOG_DIR)
	@status=0; \
	for period in $(GRADE_PERIODS); do for stage in $(GRADE_STAGES); do \
	    spef=$$( [ $$stage = 6_final ] && echo $(RESULTS_DIR)/6_final.rcx.spef ); \
	    $(MAKE) --no-print-directory path-classes PATH_STAGE=$$stage GCLK_PERIOD=$$period PATH_SPEF=$$spef \
	        > $(LOG_DIR)/grade_margins_$${stage}_$$period.log 2>&1 || { tail -3 $(LOG_DIR)/grade_margins_$${stage}_$$period.log; status=1; }; \
	done; done; \
	tclsh scripts/grade_margins.tcl || status=1; exit $$status
