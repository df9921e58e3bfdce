ifndef TOOLS_MK
TOOLS_MK := 1

TECH_DIR ?= build/tech
TOP := pba
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SS_LIBS = $(addprefix $(TECH_DIR)/lib/,asap7sc7p5t_LVT_SS.lib asap7sc7p5t_RVT_SS.lib asap7sc7p5t_SLVT_SS.lib fakeram_256x64.lib)

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_INPUTS = $(TECH_DIR)/kit.mk tools/synth.tcl constraints/pba_func.sdc $(DESIGN_JSON) $(RTL_FILES)

.PHONY: synth synth-depths
synth: $(SYNTH_DIR)/pba.v

# A run that stops after writing the netlist leaves none behind, so make never
# takes a failed build for a finished one.
$(SYNTH_DIR)/pba.v: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# Other accepted grant cache depths, built apart in the scratch folder.
DEPTHS := 16 32 48
synth-depths: $(foreach depth,$(DEPTHS),build/syn/depth$(depth)/pba.v)
	for depth in $(DEPTHS); do \
	    printf 'depth %s: ' $$depth; grep '^cells' build/syn/depth$$depth/summary.txt; \
	done

build/syn/depth%/pba.v: $(SYNTH_INPUTS)
	rm -rf build/syn/depth$*
	mkdir -p build/syn/depth$*
	printf '%s\n' $(RTL_FILES) > build/syn/depth$*/rtl.f
	gatesyn tools/synth.tcl build/syn/depth$* build/syn/depth$*/rtl.f GRANT_CACHE_DEPTH=$* \
	    > build/syn/depth$*/synth.log 2>&1 || { rm -f $@; tail -20 build/syn/depth$*/synth.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. scan_out is tied low
# in the RTL and carries the chains in layout, so both sides lose it.
EQUIV_NETLIST ?= $(SYNTH_DIR)/pba.v
EQUIV_NAME ?= $(notdir $(basename $(EQUIV_NETLIST)))
EQUIV_WALL_S ?= 3600
EQUIV_DIR = $(realpath build)/equiv/$(EQUIV_NAME)
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SS_LIBS),'$(realpath $(lib))'))

.PHONY: equiv equiv-place equiv-final
equiv-place:
	$(MAKE) equiv EQUIV_NETLIST=$(or $(RESULTS_DIR),build/flow)/3_place.v

# The routed netlist took 49 s on four threads.
equiv-final:
	$(MAKE) equiv EQUIV_NETLIST=$(or $(RESULTS_DIR),build/flow)/6_final.v

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/pba.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --threads 4 --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/prepare_netlist.py $(TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out \
	    --drop-cells='TAPCELL_*,FILLER*,DECAP*'
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep 'Verdict' $(EQUIV_DIR)/eqcheck.out || tail -20 $(EQUIV_DIR)/eqcheck.out; exit $$status

# EQUIVALENCE WITH RELEASE 1.0
# The synthesized netlist is compared with the RTL of release 1.0. Registers
# are not paired one to one, so the checker follows each clock gate as the
# cell it is, and it refuses clock_gates: as_enables as a key that changes
# nothing in such a job. The output buffers now load
# only when a word is offered, so a data output may differ while its valid is
# low: both sides sit in a wrapper that shows each data output as zero then.
# The netlist equals the current RTL by the comparison above, so a pass here
# says that the current RTL acts as release 1.0 at every port.
EQUIV_BASE ?= 4757ae8
EQUIV_BASE_NETLIST ?= $(SYNTH_DIR)/pba.v
EQUIV_BASE_DIR = $(realpath build)/equiv/base
EQUIV_AND_CELL = AND2x2_ASAP7_75t_R

.PHONY: equiv-base
equiv-base: $(EQUIV_BASE_NETLIST) scripts/equiv_wrapper.py tools/eqcheck/job_base.yaml
	rm -rf $(EQUIV_BASE_DIR)
	mkdir -p $(EQUIV_BASE_DIR)/in $(EQUIV_BASE_DIR)/base
	git archive $(EQUIV_BASE) rtl design.json | tar -x -C $(EQUIV_BASE_DIR)/base
	python3 scripts/equiv_wrapper.py $(EQUIV_BASE_DIR)/base/rtl/pba.v $(TOP) $(TOP)_shown --drop scan_out \
	    --and-cell $(EQUIV_AND_CELL) --out $(EQUIV_BASE_DIR)/in/shown.v
	cd $(EQUIV_BASE_DIR)/base && gatesyn ref --top $(TOP)_shown $(addprefix --lib ,$(realpath $(SS_LIBS))) --threads 4 \
	    --findings $(EQUIV_BASE_DIR)/in/ref.findings -o $(EQUIV_BASE_DIR)/in/ref.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(EQUIV_BASE_DIR)/in/shown.v \
	    > $(EQUIV_BASE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_BASE_DIR)/ref.log; exit 1; }
	cat $(EQUIV_BASE_NETLIST) $(EQUIV_BASE_DIR)/in/shown.v > $(EQUIV_BASE_DIR)/in/net.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@TOP@|$(TOP)_shown|' \
	    tools/eqcheck/job_base.yaml > $(EQUIV_BASE_DIR)/job.yaml
	cd $(EQUIV_BASE_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep 'Verdict' $(EQUIV_BASE_DIR)/eqcheck.out || tail -20 $(EQUIV_BASE_DIR)/eqcheck.out; \
	    echo "equiv-base: release 1.0 RTL ($(EQUIV_BASE)) against $(EQUIV_BASE_NETLIST), exit $$status"; exit $$status


# EQUIVALENCE WITH RELEASE 1.1
# Each unit whose RTL differs from release 1.1 is compared on its own with the
# same unit of release 1.1, at its ports and cycle for cycle, with no output
# masked, once for every parameter value that the block uses. Every other
# file must be the same byte for byte. The units share the block's reset and
# run from it together, so equal units make an equal block. One job over the
# whole block gave up without an answer after 41 minutes on four threads, and
# each unit takes seconds. Only exit 0 passes; an undecided unit ends with another code.
EQUIV_PREVIOUS ?= 5172d3b
EQUIV_PREVIOUS_DIR = $(realpath build)/equiv/previous
EQUIV_UNIT_WALL_S ?= 900
# unit:parameter:values, for the units placed with more than one value
EQUIV_PREVIOUS_SETS = pba_core_port:CORE:0,1,2,3,4,5,6,7 pba_grant_cache:CORE:0,1,2,3,4,5,6,7 \
    pba_free_list_bank:BANK:0,1,2,3,4,5,6,7

.PHONY: equiv-previous
equiv-previous: tools/eqcheck/job_unit.yaml $(RTL_FILES)
	rm -rf $(EQUIV_PREVIOUS_DIR)
	mkdir -p $(EQUIV_PREVIOUS_DIR)/base
	git archive $(EQUIV_PREVIOUS) rtl design.json | tar -x -C $(EQUIV_PREVIOUS_DIR)/base
	@cmp -s design.json $(EQUIV_PREVIOUS_DIR)/base/design.json || { echo "equiv-previous: the file list differs from release 1.1"; exit 1; }
	@status=0; units=0; changed=""; \
	for file in $(RTL_FILES); do cmp -s $$file $(EQUIV_PREVIOUS_DIR)/base/$$file || changed="$$changed $$file"; done; \
	[ -n "$$changed" ] || { echo "equiv-previous: no unit differs from release 1.1"; exit 1; }; \
	for file in $$changed; do \
	    unit=$$(basename $$file .v); \
	    grep -q "^module $$unit\b" $$file || { echo "equiv-previous: $$file holds no module $$unit"; status=1; continue; }; \
	    set=$$(printf '%s\n' $(EQUIV_PREVIOUS_SETS) | grep "^$$unit:" || true); \
	    if [ -n "$$set" ]; then name=$${set#*:}; name=$${name%%:*}; values=$$(echo $${set##*:} | tr , ' '); \
	    else name=""; values=default; fi; \
	    for value in $$values; do \
	        job=$(EQUIV_PREVIOUS_DIR)/$$unit$${name:+_$$name$$value}; \
	        parameter=$${name:+-G $$name=$$value}; \
	        mkdir -p $$job/in; \
	        ( cd $(EQUIV_PREVIOUS_DIR)/base && gatesyn ref --top $$unit $$parameter $(addprefix --lib ,$(realpath $(SS_LIBS))) \
	            --threads 4 -o $$job/in/ref.v $(RTL_FILES) ) > $$job/ref.log 2>&1 \
	            || { echo "equiv-previous: $$unit $$parameter: reference failed"; tail -5 $$job/ref.log; status=1; continue; }; \
	        gatesyn --top $$unit $$parameter $(addprefix --lib ,$(SS_LIBS)) --threads 4 --same-polarity \
	            -o $$job/in/net.v $(RTL_FILES) > $$job/synth.log 2>&1 \
	            || { echo "equiv-previous: $$unit $$parameter: synthesis failed"; tail -5 $$job/synth.log; status=1; continue; }; \
	        sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@WALL@|$(EQUIV_UNIT_WALL_S)|' -e "s|@TOP@|$$unit|" \
	            tools/eqcheck/job_unit.yaml > $$job/job.yaml; \
	        ( cd $$job && eqcheck --config job.yaml > eqcheck.out 2>&1 ); result=$$?; \
	        units=$$((units + 1)); \
	        verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $$job/eqcheck.out || echo "no verdict"); \
	        echo "equiv-previous: $$unit $${name:+$$name=$$value }$$verdict"; \
	        [ $$result = 0 ] || status=1; \
	    done; \
	done; \
	echo "equiv-previous: $$units jobs against release 1.1 ($(EQUIV_PREVIOUS)), exit $$status"; exit $$status

endif
