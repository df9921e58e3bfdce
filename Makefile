FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD = build
export TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
export RESULTS_DIR = $(BUILD)/flow
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export NETLIST = $(SYNTH_DIR)/pba.v
export SDC_FILE = constraints/pba_func.sdc

ifeq ($(filter clean,$(MAKECMDGOALS)),)
include $(TECH_DIR)/kit.mk
endif
include flow/settings.mk
include $(wildcard tools/*.mk)
include flow/tech/rc.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: all tech synth floorplan pdn scan place report picture check-floorplan clean \
    cts route eco finish final-report gds check-clock signoff
.DELETE_ON_ERROR:

# The included rules would otherwise make their first target the default.
.DEFAULT_GOAL := all

all: place report picture check-floorplan

# STAGES
# Each stage reads the checkpoint before it and saves its own. The time of each
# run is added to the log folder.
define stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	$(call pnr_stage,$(1),$(2)) > /dev/null; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOG_DIR)/times.txt; \
	tail -n 3 $(LOG_DIR)/$(1).log; exit $$status
endef

STAGE_INPUTS = flow/common.tcl flow/settings.mk $(TECH_DIR)/kit.mk

tech: $(TECH_DIR)/kit.mk

$(TECH_DIR)/kit.mk: flow/tech/make_tech.tcl $(wildcard flow/tech/rc_fit.tcl)
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)

synth: $(NETLIST)

floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
$(RESULTS_DIR)/2_1_floorplan.odb: flow/floorplan.tcl $(STAGE_INPUTS) $(NETLIST) $(SDC_FILE)
	$(call stage,2_1_floorplan,flow/floorplan.tcl)

pdn: $(RESULTS_DIR)/2_2_pdn.odb
$(RESULTS_DIR)/2_2_pdn.odb: flow/pdn.tcl $(RESULTS_DIR)/2_1_floorplan.odb
	$(call stage,2_2_pdn,flow/pdn.tcl)

scan: $(RESULTS_DIR)/2_3_scan.odb
$(RESULTS_DIR)/2_3_scan.odb: flow/scan_replace.tcl $(RESULTS_DIR)/2_2_pdn.odb
	$(call stage,2_3_scan,flow/scan_replace.tcl)

place: $(RESULTS_DIR)/3_place.odb
$(RESULTS_DIR)/3_place.odb: flow/place.tcl flow/scan.tcl $(RESULTS_DIR)/2_3_scan.odb $(SDC_FILE)
	$(call stage,3_place,flow/place.tcl)

cts: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/4_cts.odb: flow/cts.tcl flow/scan.tcl $(RESULTS_DIR)/3_place.odb $(SDC_FILE)
	$(call stage,4_cts,flow/cts.tcl)

route: $(RESULTS_DIR)/5_route.odb
$(RESULTS_DIR)/5_route.odb: flow/route.tcl $(RESULTS_DIR)/4_cts.odb
	$(call stage,5_route,flow/route.tcl)

# The open extractor gives the ECO the parasitics that sign-off reads.
$(RESULTS_DIR)/5_route.rcx.spef: flow/extract.tcl $(RESULTS_DIR)/5_route.odb
	STAGE=5_route $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/5_extract.log 2>&1

eco: $(RESULTS_DIR)/5_eco.odb
$(RESULTS_DIR)/5_eco.odb: flow/eco.tcl $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.rcx.spef
	$(call stage,5_eco,flow/eco.tcl)

finish: $(RESULTS_DIR)/6_final.odb
$(RESULTS_DIR)/6_final.odb: flow/finish.tcl $(RESULTS_DIR)/5_eco.odb
	$(call stage,6_final,flow/finish.tcl)

# The final block is timed on the open extractor's parasitics, which sign-off
# extracts too. The layout tool's own extractor reads about 9% more wire
# capacitance on the same routing.
$(RESULTS_DIR)/6_final.rcx.spef: flow/extract.tcl $(RESULTS_DIR)/6_final.odb
	STAGE=6_final $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/6_extract.log 2>&1

final-report: $(REPORTS_DIR)/6_final_timing.rpt
$(REPORTS_DIR)/6_final_timing.rpt: flow/report_final.tcl $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.rcx.spef
	$(call stage,6_report,flow/report_final.tcl)

# The GDS is streamed from the final DEF by KLayout, with the cells' own
# layouts. The SRAM has no layout in the kit and stays an empty box.
PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(RESULTS_DIR)/6_final.gds $(REPORTS_DIR)/6_final_timing.rpt
$(RESULTS_DIR)/6_final.gds: flow/merge_gds.py $(RESULTS_DIR)/6_final.odb
	@start=$$(date +%s); \
	$(PYTHON) flow/merge_gds.py --def $(RESULTS_DIR)/6_final.def --tech $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) --top $(DESIGN_NAME) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/6_gds.log 2>&1; status=$$?; \
	echo "6_gds $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOG_DIR)/times.txt; \
	tail -n 3 $(LOG_DIR)/6_gds.log; exit $$status

# REPORTS
# The open tool draws the picture and runs the floorplan check, from the DEF.
OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES)

report: $(REPORTS_DIR)/3_place_timing.rpt
$(REPORTS_DIR)/3_place_timing.rpt: flow/report_place.tcl $(RESULTS_DIR)/3_place.odb
	$(call stage,3_report,flow/report_place.tcl)

picture: $(REPORTS_DIR)/3_place.png $(REPORTS_DIR)/6_final.png
$(REPORTS_DIR)/3_place.png: flow/picture.tcl $(RESULTS_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1

$(REPORTS_DIR)/6_final.png: flow/picture.tcl $(RESULTS_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/6_picture.log 2>&1

# The small picture of the README, the floorplan of the routed block. Labels
# and highlights need the open tool's GUI, which draws offscreen here.
doc/layout.png: flow/picture.tcl $(RESULTS_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen STAGE=6_final PICTURE_RESOLUTION=0.25 PICTURE=$@ \
	    $(OPENROAD) -gui flow/picture.tcl > $(LOG_DIR)/readme_picture.log 2>&1

# CHECKS
check-floorplan: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(ok|MISS|Error|check_floorplan)' $(LOG_DIR)/check_floorplan.log; exit $$status

# The clock check reads the final DEF unless told another, such as the tree's
# own checkpoint.
export CLOCK_CHECK_DEF ?= $(RESULTS_DIR)/6_final.def

check-clock: $(CLOCK_CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) scripts/check_clock.tcl > $(LOG_DIR)/check_clock.log 2>&1; status=$$?; \
	grep -E '^(gclk|eclk|SRAM|MISS|Error|check_clock)' $(LOG_DIR)/check_clock.log; exit $$status

# FROZEN DESIGN
# Release 1.2's synthesized and final netlists, DEF and GDS are rebuilt from
# the frozen design and compared with the digests of the release build. The
# GDS is compared with its dates zeroed, since the writer stamps each run's
# time into it.
FROZEN_DIGESTS = runs/frozen-1.2.sha256
FROZEN_FILES = $(NETLIST) $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def

.PHONY: digests check-frozen
digests: $(FROZEN_FILES) $(RESULTS_DIR)/6_final.gds
	@echo "# generated by make digests (sha256sum and scripts/gds_digest.py)"
	@sha256sum $(FROZEN_FILES)
	@python3 scripts/gds_digest.py $(RESULTS_DIR)/6_final.gds

check-frozen: $(FROZEN_FILES) $(RESULTS_DIR)/6_final.gds scripts/gds_digest.py
	@$(MAKE) -s digests | grep -v '^#' > $(LOG_DIR)/digests.txt
	@grep -v '^#' $(FROZEN_DIGESTS) | diff - $(LOG_DIR)/digests.txt \
	    && echo "check-frozen: PASS, the netlists, DEF and GDS equal release 1.2's" \
	    || { echo "check-frozen: FAIL, the build differs from release 1.2"; exit 1; }

# SIGN-OFF
# Everything is built again from a clean tree. The frozen release 1.2 design
# is built and judged first: pba at 850 MHz and pba_1000 at 1 GHz, on the one
# build, with the present bench. Its stall run fails on the stalled-core bound,
# which ECO 1 repairs, so both end open on the rows of tb/pending. ECO 1 is
# then applied to the routed block, and pba_eco1 and pba_1000_eco1 judge the
# ECO's layout with the patched bench, which must pass. One whole sign-off run
# at a time. The block's own checks run on both layouts.
# The comparison with release 1.0 (make equiv-base) found no answer on this
# RTL within eight minutes, where release 1.1's took one. Release 1.1 was
# proven equal to 1.0 that way, and equiv-previous proves the frozen RTL equal
# to release 1.1, so the two stand in for it here.
OWN_CHECKS = check-frozen check-floorplan check-clock check-scan check-xprop check-margins grade-margins check-vt \
    rc-check clock-gating gate-enables equiv-final equiv-previous
SIGNOFF_CONFIGS = pba pba_1000
ECO_SIGNOFF_CONFIGS = pba_eco1 pba_1000_eco1
# The frozen configurations are recorded with the ECO's in a recording run, and
# compared with that record otherwise, since they cannot pass a release run.
FROZEN_SIGNOFF_FLAGS ?= $(filter --record,$(SIGNOFF_FLAGS)) -j 12
SIGNOFF_FLAGS ?= --record -j 12

signoff:
	$(MAKE) clean
	$(MAKE) gds
	status=0; \
	$(MAKE) -j $(HANDOFF_JOBS) handoff NUM_CORES=1 || status=1; \
	for config in $(SIGNOFF_CONFIGS); do signoff run $(FROZEN_SIGNOFF_FLAGS) signoff/$$config.toml || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-checks || status=1; \
	for config in $(ECO_SIGNOFF_CONFIGS); do signoff run $(SIGNOFF_FLAGS) signoff/$$config.toml || status=1; done; \
	exit $$status

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(RESULTS_DIR) $(HANDOFF_DIR) $(ECO_DIR)

# ECO 1 comes last, so that its guard on the ECO's folder overrides the stage
# rules above.
include eco/eco.mk
