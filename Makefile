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

.PHONY: all tech synth floorplan pdn scan place report picture check-floorplan clean
.DELETE_ON_ERROR:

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
$(RESULTS_DIR)/3_place.odb: flow/place.tcl $(RESULTS_DIR)/2_3_scan.odb $(SDC_FILE)
	$(call stage,3_place,flow/place.tcl)

# REPORTS
# The open tool draws the picture and runs the floorplan check, from the DEF.
OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES)

report: $(REPORTS_DIR)/3_place_timing.rpt
$(REPORTS_DIR)/3_place_timing.rpt: flow/report_place.tcl $(RESULTS_DIR)/3_place.odb
	$(call stage,3_report,flow/report_place.tcl)

picture: $(REPORTS_DIR)/3_place.png
$(REPORTS_DIR)/3_place.png: flow/picture.tcl $(RESULTS_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1

# CHECKS
check-floorplan: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(ok|MISS|Error|check_floorplan)' $(LOG_DIR)/check_floorplan.log; exit $$status

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(RESULTS_DIR)
