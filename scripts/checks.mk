# STAGE MARGINS AND VT MIX
.PHONY: check-margins check-vt

# The placement figure comes from the placement report, and the clock tree
# and routed figures from the stage figures.
check-margins: $(REPORTS_DIR)/3_place_timing.rpt $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@tclsh scripts/check_margins.tcl > $(LOG_DIR)/check_margins.log 2>&1; status=$$?; \
	cat $(LOG_DIR)/check_margins.log; exit $$status

export VT_CHECK_DEF ?= $(RESULTS_DIR)/6_final.def

check-vt: $(VT_CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	@tclsh scripts/check_vt.tcl > $(LOG_DIR)/check_vt.log 2>&1; status=$$?; \
	cat $(LOG_DIR)/check_vt.log; exit $$status
