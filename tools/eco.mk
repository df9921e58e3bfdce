ifndef TOOLS_ECO_MK
TOOLS_ECO_MK := 1

# ECO 1: SYNTHESIS OF THE PATCHED COPY
# The patched copy of the RTL (eco/eco.mk) is synthesized with the release's
# script and settings. The netlist is the ECO's reference: sign-off compares
# the ECO's final netlist with it, and the ECO stage takes the new registers'
# names and their logic from it.
ECO_SYNTH_DIR = build/eco/synth
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/eco/src/design.json 2>/dev/null)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/pba.v

# Checks of the ECO's layout run make again with SYNTH_DIR on this folder,
# where the rule of tools.mk serves.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/pba.v: build/eco/src/design.json $(TECH_DIR)/kit.mk tools/synth.tcl constraints/pba_func.sdc
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' build/eco/src/design.json \
	    > $(ECO_SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SYNTH_DIR)/rtl.f > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt
endif

endif
