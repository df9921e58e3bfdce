# ECO 1: THE STALLED-CORE BOUND
# The frozen design (rtl/, tb/, constraints/, flow/) builds release 1.2 as
# before. ECO 1 patches a copy of rtl/ and tb/ in the build folder, which
# gives the ECO's reference netlist and its bench, and changes the routed
# release 1.2 layout in a stage of its own (flow/eco1.tcl).
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_PATCHES = eco/pba_core_port.patch $(wildcard eco/bench.patch)

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.txt tb/*/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# THE ECO'S LOGIC
# The new registers and the changed ready registers, with their cones, taken
# from the reference netlist (tools/eco.mk builds it).
ECO_CHANGED = 'core*.u_port.ready_q$$*'

$(ECO_DIR)/cones.tcl: scripts/eco_cones.py $(ECO_DIR)/synth/pba.v $(NETLIST)
	python3 scripts/eco_cones.py --reference $(ECO_DIR)/synth/pba.v --frozen $(NETLIST) --lef $(SC_LEFS) \
	    --changed $(ECO_CHANGED) --out $@

# THE ECO STAGE
# It starts from the routed release 1.2 block and writes its checkpoints, the
# last as 5_eco, into a flow folder of its own. The frozen flow's fill and
# final stages then finish it there.
ECO_RESULTS = $(ECO_DIR)/flow
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports LOG_DIR=$(ECO_RESULTS)/logs

# The new gates are sized up to the routed margin that the frozen block kept at
# 1 GHz (about 70 ps), so that the ECO does not set the block's worst path.
ECO_SETUP_SLACK_MARGIN = 70

define eco_stage
	@mkdir -p $(ECO_RESULTS)/reports $(ECO_RESULTS)/logs
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) $(PNR) -log $(ECO_RESULTS)/logs/$(1).log $(3) > /dev/null; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_RESULTS)/logs/times.txt; \
	tail -n 3 $(ECO_RESULTS)/logs/$(1).log; exit $$status
endef

# The frozen flow's own rules serve when make runs again on the ECO's folder.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))
.PHONY: eco1
eco1: eco-views

$(ECO_RESULTS)/5_eco.odb: flow/eco1.tcl $(STAGE_INPUTS) $(ECO_DIR)/cones.tcl $(RESULTS_DIR)/6_final.odb $(SDC_FILE) \
    $(REPORTS_DIR)/scan_chains.txt $(REPORTS_DIR)/6_final_timing.rpt
	$(call eco_stage,5_eco,ECO_START=$(RESULTS_DIR)/6_final.odb ECO_CONES=$(ECO_DIR)/cones.tcl ECO_SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) \
	    ECO_START_REPORTS=$(REPORTS_DIR),flow/eco1.tcl)

$(ECO_RESULTS)/6_final.odb: flow/finish.tcl $(ECO_RESULTS)/5_eco.odb
	$(call eco_stage,6_final,,flow/finish.tcl)
endif

# FINISH, VIEWS AND OWN CHECKS OF THE ECO
# The frozen flow's rules run again on the ECO's folder. The ECO changes
# nothing before routing, so the frozen checkpoints up to routing are copied
# there with their dates, which some checks read and which make then takes as
# up to date, with the frozen netlist as the floorplan's input. A stage rule
# must never run on that folder: make would place and route the ECO's netlist
# afresh there, so such a rule stops instead.
ECO_VARS = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports LOG_DIR=$(ECO_RESULTS)/logs \
    HANDOFF_DIR=$(ECO_DIR)/handoff SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$(NETLIST) DESIGN_JSON=$(ECO_DESIGN) \
    EQUIV_NAME=eco_6_final GATE_DIR=$(ECO_DIR)/gate IDLE_DIR='$(ECO_DIR)/idle/$$(GCLK_PERIOD)' \
    CLOCK_GATING_REASONS=$(ECO_DIR)/clock_gating_reasons.txt \
    CLOCK_CHECK_DEF=$(ECO_RESULTS)/6_final.def VT_CHECK_DEF=$(ECO_RESULTS)/6_final.def
ECO_STAGES = 2_1_floorplan.odb 2_2_pdn.odb 2_3_scan.odb 3_place.odb 4_cts.odb 5_route.odb 5_route.rcx.spef
ECO_COPIED = $(ECO_STAGES) 2_3_scan.def 3_place.def 3_place.v 4_cts.def 4_cts_tree.def 4_cts_tree.odb \
    reports/3_place_timing.rpt
ECO_MAKE = $(MAKE) $(ECO_VARS) -o $(ECO_RESULTS)/5_eco.odb -o $(ECO_DIR)/synth/pba.v
ECO_OWN_CHECKS = check-floorplan check-clock check-scan check-xprop check-margins grade-margins check-vt \
    clock-gating gate-enables equiv-final idle-power

ifeq ($(RESULTS_DIR),$(ECO_RESULTS))
$(addprefix $(ECO_RESULTS)/,$(ECO_STAGES) 5_eco.odb):
	@echo "$@ is out of date: the ECO's folder takes it from the frozen flow or the ECO stage, make eco1 remakes it"; exit 1
endif

.PHONY: eco-copies eco-views eco-checks
eco-copies: $(addprefix $(RESULTS_DIR)/,$(ECO_COPIED))
	@mkdir -p $(ECO_RESULTS)/reports
	@for file in $(ECO_COPIED); do rm -f $(ECO_RESULTS)/$$file; cp -p $(RESULTS_DIR)/$$file $(ECO_RESULTS)/$$file; done

eco-views: $(ECO_RESULTS)/6_final.odb eco-copies
	$(ECO_MAKE) gds final-report
	$(ECO_MAKE) -j $(HANDOFF_JOBS) handoff NUM_CORES=1

# The count is ungated by design, so the ECO adds its reason to the frozen list.
$(ECO_DIR)/clock_gating_reasons.txt: scripts/clock_gating_reasons.txt eco/clock_gating_reasons.txt
	@mkdir -p $(@D)
	cat $^ > $@

# Idle power is measured at both grades.
eco-checks: eco-views $(ECO_DIR)/clock_gating_reasons.txt
	@status=0; for check in $(ECO_OWN_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	$(ECO_MAKE) idle-power GCLK_PERIOD=1176 || status=1; exit $$status
