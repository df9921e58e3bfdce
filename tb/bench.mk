ifndef BENCH_MK
BENCH_MK := 1
BENCH_GOAL := $(.DEFAULT_GOAL)

# TESTBENCH IN VERILATOR
BENCH_DIR ?= build/tb
BENCH_PERIOD ?= 1.176
BENCH_RUNS = tb/runs.txt
BENCH_SOURCES = tb/pba_model.sv $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) tb/pba_tb.sv
BENCH_VERILATOR = $(BENCH_DIR)/verilator
BENCH_OBJ = $(BENCH_VERILATOR)/obj

BENCH_VERILATOR_FLAGS = --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --top-module pba_tb \
  --build-jobs 4 --threads 1

# LONG FUNCTIONS
# Verilator cannot split a coroutine, and the bench's initial block is one of about 160,000 lines.
# The compiler needs over ten minutes for it at the fast-path -Os and half a minute unoptimised.
# Every fast-path file over 4 MB is therefore built at the slow-path level and without the fast
# precompiled header, which the compiler rejects at another level. The settings are private to keep
# them off the header itself, and the list is read when the rule for pba_tb runs, after Verilator
# has written the files.
BENCH_LONG_OBJECTS = $(patsubst %.cpp,%.o,$(notdir $(shell find $(BENCH_OBJ) -maxdepth 1 -name 'Vpba_tb_*.cpp' \
  ! -name '*Slow.cpp' -size +4M)))
BENCH_LONG_FLAGS = $(if $(BENCH_LONG_OBJECTS),--eval='$(BENCH_LONG_OBJECTS): private OPT_FAST = $$(OPT_SLOW)' \
  --eval='$(BENCH_LONG_OBJECTS): private VK_PCH_I_FAST =')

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

$(BENCH_OBJ)/Vpba_tb.mk: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_VERILATOR)
	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_OBJ) -o ../pba_tb $(BENCH_SOURCES) > $(BENCH_VERILATOR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_VERILATOR)/build.log; exit 1; }

$(BENCH_VERILATOR)/pba_tb: $(BENCH_OBJ)/Vpba_tb.mk
	$(MAKE) -C $(BENCH_OBJ) -f Vpba_tb.mk -j 4 $(BENCH_LONG_FLAGS) >> $(BENCH_VERILATOR)/build.log 2>&1 \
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

# CUT CASES
# Each run prints one CASE line for every case it aims at. The target runs every run again once
# for each of its cases with +cut=NAME, which drops that case's stimulus, and passes only when
# every such run fails on that case.
BENCH_CUTS = $(BENCH_DIR)/cuts

.PHONY: bench-cuts

bench-cuts: $(BENCH_VERILATOR)/pba_tb
	@mkdir -p $(BENCH_CUTS)
	@while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  $(BENCH_VERILATOR)/pba_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_CUTS)/$$name.log 2>&1; \
	  grep '^CASE ' $(BENCH_CUTS)/$$name.log | awk -v args="$$args" '{print $$2, args}'; \
	done < $(BENCH_RUNS) > $(BENCH_CUTS)/cases.txt
	@[ -s $(BENCH_CUTS)/cases.txt ] || { echo "no CASE lines"; exit 1; }
	@xargs -P 4 -L 1 sh -c '$(BENCH_VERILATOR)/pba_tb "$$@" +cut=$$0 +period_ns=$(BENCH_PERIOD) > $(BENCH_CUTS)/$$0.log 2>&1; true' \
	  < $(BENCH_CUTS)/cases.txt
	@failed=0; total=0; \
	while read -r case args; do \
	  total=$$((total + 1)); \
	  if grep -q "case $$case was never reached" $(BENCH_CUTS)/$$case.log && grep -q 'BENCH FAIL' $(BENCH_CUTS)/$$case.log; then :; \
	  else echo "cut $$case: the run did not fail on it"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_CUTS)/cases.txt; \
	echo "$$total cases cut, $$((total - failed)) failed their run as they must"; \
	[ $$failed = 0 ]

# An including makefile keeps its own default goal.
.DEFAULT_GOAL := $(BENCH_GOAL)

endif
