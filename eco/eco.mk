# ECO 1: THE STALLED-CORE BOUND
# The frozen design (rtl/, tb/, constraints/, flow/) builds release 1.2 as
# before. ECO 1 patches a copy of rtl/ and tb/ in the build folder, which
# gives the ECO's reference netlist and its bench, and changes the routed
# release 1.2 layout in a stage of its own (flow/eco1.tcl).
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_PATCHES = eco/pba_core_port.patch $(wildcard eco/bench.patch)

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.txt tb/*/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@
