ifndef BENCH_MK
BENCH_MK := 1
BENCH_GOAL := $(.DEFAULT_GOAL)

# TESTBENCH IN VERILATOR
BENCH_DIR ?= build/tb
BENCH_PERIOD ?= 1.176
BENCH_RUNS = tb/runs.txt
BENCH_SOURCES = tb/pba_model.sv $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) tb/pba_tb.sv
BENCH_VERILATOR = $(BENCH_DIR)/verilator

BENCH_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pba_tb \
  --build-jobs 4 --threads 1

# Runs one line of the run list. A run passes when its last line of its own output is BENCH PASS
# and it printed no BENCH FAIL or error. Lines that start with "- " come from the simulator.
define bench_check
	status=0; \
	tail=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ "$$tail" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '^Error' -e 'exit [1-9]' $(1); then status=1; fi; \
	printf '%-16s %s  %s s  %s\n' "$$name" "$$( [ $$status = 0 ] && echo PASS || echo FAIL )" "$$seconds" \
	  "$$(grep '^FIGURE' $(1) | grep -v -e ' cycles ' -e init_cycles | cut -d' ' -f2- | tr '\n' ' ')"; \
	[ $$status = 0 ]
endef

.PHONY: bench bench-build

bench-build: $(BENCH_VERILATOR)/pba_tb

$(BENCH_VERILATOR)/pba_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_VERILATOR)
	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_VERILATOR)/obj -o ../pba_tb $(BENCH_SOURCES) > $(BENCH_VERILATOR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_VERILATOR)/build.log; exit 1; }

bench: $(BENCH_VERILATOR)/pba_tb
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_VERILATOR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR)/pba_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  { $(call bench_check,$$log); } || failed=$$((failed + 1)); \
	done < $(BENCH_RUNS); \
	echo "all runs $$(echo "$$(date +%s.%N) - $$total_start" | bc | xargs printf '%.1f') s, $$failed failed"; \
	[ $$failed = 0 ]

# An including makefile keeps its own default goal.
.DEFAULT_GOAL := $(BENCH_GOAL)

endif
