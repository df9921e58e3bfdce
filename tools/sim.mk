ifndef SIM_MK
SIM_MK := 1
SIM_GOAL := $(.DEFAULT_GOAL)

include tb/bench.mk

# TESTBENCH IN POPPY
# Four-state runs of the same list. Each run compiles from the shared cache and then simulates.
BENCH_POPPY = $(BENCH_DIR)/poppy
POPPY_SEED ?= 1
POPPY_FLAGS = --top pba_tb --seed $(POPPY_SEED) --threads 4 --build-threads 4 --cache $(BENCH_POPPY)/cache

.PHONY: bench-poppy bench-four-state

# The name that the rest of the project uses.
bench-four-state: bench-poppy

$(BENCH_POPPY)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_POPPY)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_POPPY)/files.f
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_POPPY)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_POPPY)/files.f $(POPPY_FLAGS) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    || echo "poppy exit $$?" >> $$log; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  { $(call bench_check,$$log); } || failed=$$((failed + 1)); \
	done < $(BENCH_RUNS); \
	echo "all runs $$(echo "$$(date +%s.%N) - $$total_start" | bc | xargs printf '%.1f') s, $$failed failed"; \
	[ $$failed = 0 ]

# An including makefile keeps its own default goal.
.DEFAULT_GOAL := $(SIM_GOAL)

endif
