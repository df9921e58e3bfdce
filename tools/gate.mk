ifndef GATE_MK
GATE_MK := 1
GATE_GOAL := $(.DEFAULT_GOAL)

# GATE-LEVEL CHECKS IN POPPY
# The layout's netlist runs with the kit's cell models, read where they lie,
# and the project's SRAM and clock-gate models. The netlist carries no delays,
# so the models' paths and timing checks are switched off. A run that takes
# longer than GATE_TIMEOUT seconds ends with exit 124 and fails.
NETLIST_FINAL ?= $(RESULTS_DIR)/6_final.v
SCAN_ORDER ?= $(REPORTS_DIR)/scan_chains.txt
GATE_DIR ?= build/gate/$(notdir $(basename $(NETLIST_FINAL)))
GATE_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
GATE_MODELS = $(GATE_CELL_MODELS) $(sort $(wildcard tb/models/*.v))
GATE_NETLIST = python3 scripts/gate_netlist.py $(NETLIST_FINAL) --models $(GATE_MODELS)
GATE_TIMEOUT ?= 600
GATE_POPPY = timeout $(GATE_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
  --cache $(GATE_DIR)/cache +incdir+tb/gate

# Prints the last lines of a log and a failed summary, then stops the recipe.
# $(call gate_fail,CHECK,LOG,PATTERN,TEXT)
gate_fail = { grep -E '$(3)' $(2) | head -n 12; \
  echo "$(1): FAIL, $(4) ($$(( $$(date +%s) - start )) s, $(NETLIST_FINAL))"; exit 1; }

.PHONY: check-scan check-xprop check-gate-faults

# SCAN SHIFT
# The chains are traced in the netlist and compared with the stitcher's list,
# unless SCAN_ORDER is set empty. Every chain then shifts a pseudo-random
# sequence at once. Lengths, parities and clocks go to the bench as an include.
check-scan:
	@start=$$(date +%s); dir=$(GATE_DIR)/scan; rm -rf $$dir; mkdir -p $$dir; \
	[ -n "$(GATE_CELL_MODELS)" ] || { echo "no cell models" > $$dir/netlist.log; \
	    $(call gate_fail,check-scan,$$dir/netlist.log,.,no cell models under $(FLOW_HOME)); }; \
	$(GATE_NETLIST) --aliases $$dir/cells.v --chains $$dir/chains.svh --report $$dir/chains.txt \
	    --chain-ports '$(SCAN_CHAIN_PORTS)' --sync-regex '$(SYNC_FIRST_STAGE_REGEX)' \
	    $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) > $$dir/netlist.log 2>&1 \
	    || $(call gate_fail,check-scan,$$dir/netlist.log,^(MISS|gate_netlist),chains not traced); \
	printf '%s\n' $(GATE_MODELS) $$dir/cells.v $(NETLIST_FINAL) tb/gate/scan_tb.sv > $$dir/files.f; \
	$(GATE_POPPY) -f $$dir/files.f --top scan_tb +incdir+$$dir > $$dir/sim.log 2>&1; status=$$?; \
	grep '^chain ' $$dir/sim.log > $$dir/report.txt; \
	if [ $$status != 0 ] || ! tail -n 1 $$dir/sim.log | grep -q '^SCAN PASS'; then \
	    $(call gate_fail,check-scan,$$dir/sim.log,MISMATCH|TIMEOUT|ERROR|error|FAIL,simulator exit $$status); fi; \
	awk -v seconds=$$(( $$(date +%s) - start )) -v netlist=$(NETLIST_FINAL) -v order="$$(sed -n 's/^order //p' $$dir/netlist.log)" \
	    '{ chains++; clocks[$$3]++; compared += $$8; mismatches += $$10; \
	       if (!shortest || $$5 < shortest) shortest = $$5; if ($$5 > longest) longest = $$5 } \
	     END { printf "check-scan: PASS, %d chains (%d gclk, %d eclk) of %d to %d flops, %d bits compared, %d mismatches, order %s (%d s, %s)\n", \
	           chains, clocks["gclk"], clocks["eclk"], shortest, longest, compared, mismatches, order, seconds, netlist }' $$dir/report.txt

# FOUR-STATE RESET
# Every register starts unknown. Both resets are held and released, and the
# control outputs are sampled in every cycle until well after init.
check-xprop:
	@start=$$(date +%s); dir=$(GATE_DIR)/xprop; rm -rf $$dir; mkdir -p $$dir; \
	[ -n "$(GATE_CELL_MODELS)" ] || { echo "no cell models" > $$dir/netlist.log; \
	    $(call gate_fail,check-xprop,$$dir/netlist.log,.,no cell models under $(FLOW_HOME)); }; \
	$(GATE_NETLIST) --aliases $$dir/cells.v > $$dir/netlist.log 2>&1 \
	    || $(call gate_fail,check-xprop,$$dir/netlist.log,^(MISS|gate_netlist),netlist not read); \
	printf '%s\n' $(GATE_MODELS) $$dir/cells.v $(NETLIST_FINAL) tb/gate/xprop_tb.sv > $$dir/files.f; \
	$(GATE_POPPY) -f $$dir/files.f --top xprop_tb > $$dir/sim.log 2>&1; status=$$?; \
	if [ $$status != 0 ] || ! tail -n 1 $$dir/sim.log | grep -q '^XPROP PASS'; then \
	    $(call gate_fail,check-xprop,$$dir/sim.log,UNKNOWN|READY|START|ERROR|error|FAIL,simulator exit $$status); fi; \
	echo "check-xprop: PASS, $$(sed -n 's/^XPROP PASS: //p' $$dir/sim.log)," \
	    "readies rose at gclk edge $$(sed -n 's/^ready outputs rose together at gclk edge \([0-9]*\).*/\1/p' $$dir/sim.log)," \
	    "$$(grep -c '^data ' $$dir/sim.log) data outputs partly unknown at the end ($$(( $$(date +%s) - start )) s, $(NETLIST_FINAL))"

# BAD NETLISTS
# Each fault of tests/cases/gate_faults.py is put into a copy of the netlist,
# and the check must fail on it for the expected reason. A swap of two flops
# keeps every chain whole, so only the stitch list finds it.
GATE_FAULTS = scan-cut:check-scan:chain.5.stops \
  scan-enable:check-scan:MISMATCH.chain.3 \
  scan-cross:check-scan:mixes.clocks \
  $(if $(SCAN_ORDER),scan-swap:check-scan:chain.7.differs) \
  xprop-hold:check-xprop:UNKNOWN.core3_rsp_valid \
  xprop-open:check-xprop:UNKNOWN.cmd_in_ready

check-gate-faults:
	@mkdir -p $(GATE_DIR)/faults; caught=0; missed=0; \
	for entry in $(GATE_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; reason=$${rest#*:}; \
	  copy=$(GATE_DIR)/faults/$$fault.v; \
	  python3 tests/cases/gate_faults.py $$fault $(NETLIST_FINAL) $$copy --models $(GATE_MODELS) > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory $$check NETLIST_FINAL=$$copy GATE_DIR=$(GATE_DIR)/faults/$$fault \
	      > $(GATE_DIR)/faults/$$fault.log 2>&1; status=$$?; \
	  if [ $$status != 0 ] && grep -q "$$reason" $(GATE_DIR)/faults/$$fault.log; then \
	    caught=$$((caught + 1)); echo "$$fault: caught by $$check: $$(grep -m 1 "$$reason" $(GATE_DIR)/faults/$$fault.log)"; \
	  else \
	    missed=$$((missed + 1)); echo "$$fault: MISSED by $$check (exit $$status)"; fi; \
	done; \
	$(if $(SCAN_ORDER),,echo "scan-swap: not run, no stitch list given";) \
	echo "check-gate-faults: $$caught caught, $$missed missed"; [ $$missed = 0 ]

# IDLE POWER
# After reset and init the bench holds every port idle for 2,000 gclk cycles,
# and the simulator writes the activity of that window alone as SAIF. The power
# is then read at the typical corner on the final layout and its parasitics.
# The cell models are wrapped in a copy under IDLE_DIR, because the simulator
# writes no activity for the pins of a module built of primitives alone. The
# registers that no reset reaches start from a random value (seed 1), not
# unknown, and the nets still unknown in the window are counted in the summary.
# The simulator escapes every special character of an instance name in the
# SAIF, and OpenROAD finds an instance only when the brackets alone are
# escaped, so the other escapes are taken out.
IDLE_DEF ?= $(RESULTS_DIR)/6_final.def
IDLE_SPEF ?= $(RESULTS_DIR)/6_final.rcx.spef
IDLE_SDC ?= constraints/pba_func.sdc
IDLE_DIR ?= build/idle/$(GCLK_PERIOD)
# The bench's gclk follows the grade, as the constraints do.
IDLE_GCLK_PERIOD = $(if $(filter 1000,$(GCLK_PERIOD)),1.0,1.176)
IDLE_FROM_PS = 500000
IDLE_POWER_TIMEOUT ?= 1800
IDLE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))) \
  $(filter %/$(SRAM_MASTER).lib,$(LIB_TT))
IDLE_POPPY = timeout $(GATE_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
  --cache $(IDLE_DIR)/cache +incdir+tb/gate -initreg random:1

.PHONY: idle-power

idle-power:
	@start=$$(date +%s); dir=$(IDLE_DIR); rm -rf $$dir; mkdir -p $$dir; \
	[ -n "$(GATE_CELL_MODELS)" ] || { echo "no cell models" > $$dir/netlist.log; \
	    $(call gate_fail,idle-power,$$dir/netlist.log,.,no cell models under $(FLOW_HOME)); }; \
	[ $(words $(IDLE_LIBS)) = 16 ] || { echo "Liberty: $(IDLE_LIBS)" > $$dir/netlist.log; \
	    $(call gate_fail,idle-power,$$dir/netlist.log,.,$(words $(IDLE_LIBS)) of 16 TT Liberty files found); }; \
	$(GATE_NETLIST) --aliases $$dir/cells.v > $$dir/netlist.log 2>&1 \
	    || $(call gate_fail,idle-power,$$dir/netlist.log,^(MISS|gate_netlist),netlist not read); \
	python3 scripts/activity_models.py $(GATE_CELL_MODELS) --out $$dir/models >> $$dir/netlist.log 2>&1 \
	    || $(call gate_fail,idle-power,$$dir/netlist.log,^(MISS|activity_models),cell models not wrapped); \
	printf '%s\n' $$dir/models/*.v $(sort $(wildcard tb/models/*.v)) $$dir/cells.v $(NETLIST_FINAL) tb/gate/idle_tb.sv \
	    > $$dir/files.f; \
	$(IDLE_POPPY) -f $$dir/files.f --top idle_tb +define+IDLE_FROM_PS=$(IDLE_FROM_PS) +define+IDLE_GCLK_PERIOD=$(IDLE_GCLK_PERIOD) \
	    --activity $$dir/sim.saif --activity-scope idle_tb.dut --activity-from $(IDLE_FROM_PS) > $$dir/sim.log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] || ! tail -n 1 $$dir/sim.log | grep -q '^IDLE PASS'; then \
	    $(call gate_fail,idle-power,$$dir/sim.log,INIT|BUSY|ERROR|error|FAIL,simulator exit $$status); fi; \
	sed -E '/^\(INSTANCE /s/\\([^][])/\1/g' $$dir/sim.saif > $$dir/idle.saif; \
	unknown=$$(grep -c '(TX [1-9]' $$dir/idle.saif); \
	POWER_LIBS="$(IDLE_LIBS)" POWER_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" POWER_DEF=$(IDLE_DEF) \
	POWER_SPEF=$(IDLE_SPEF) POWER_SDC="$(IDLE_SDC)" POWER_ACTIVITY=$$dir/idle.saif POWER_SCOPE=idle_tb/dut \
	    timeout $(IDLE_POWER_TIMEOUT) openroad -no_splash -exit -threads 1 scripts/idle_power.tcl > $$dir/power.log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] || ! grep -q '^IDLE POWER DONE' $$dir/power.log; then \
	    $(call gate_fail,idle-power,$$dir/power.log,MISS|ERROR|Error,power script exit $$status); fi; \
	grep '^POWER\|^annotated' $$dir/power.log; \
	echo "idle-power: PASS, $$(sed -n 's/^IDLE POWER DONE: //p' $$dir/power.log), $$unknown nets partly unknown in the window" \
	    "($$(( $$(date +%s) - start )) s, $(NETLIST_FINAL), $(IDLE_SPEF))"

# An including makefile keeps its own default goal.
.DEFAULT_GOAL := $(GATE_GOAL)

endif
