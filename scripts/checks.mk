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
CLOCK_GATING_NETLIST ?= $(RESULTS_DIR)/6_final.v
CLOCK_GATING_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
    $(sort $(wildcard tb/models/*.v))

clock-gating: $(CLOCK_GATING_NETLIST) scripts/clock_gating.py scripts/clock_gating_reasons.txt
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@python3 scripts/clock_gating.py $(CLOCK_GATING_NETLIST) --models $(CLOCK_GATING_MODELS) \
	    --reset-flops '^u_[ge]clk_reset[.]stage2' --reasons scripts/clock_gating_reasons.txt \
	    --report $(REPORTS_DIR)/clock_gating.txt > $(LOG_DIR)/clock_gating.log 2>&1; status=$$?; \
	sed -n '3,7p' $(LOG_DIR)/clock_gating.log; grep -E 'ungated flops|^MISS|^clock_gating' $(LOG_DIR)/clock_gating.log; \
	exit $$status
