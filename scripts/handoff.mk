# HAND-OFF VIEWS
# Everything that chip integration takes from the routed block is written to
# one folder, and each view is read back before the target passes.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
# The 850 MHz grade's modes keep release 1.1's names, and the 1 GHz grade's
# end in 1000. Both are written from the same project SDC at their period.
HANDOFF_MODES = func shift func1000 shift1000
HANDOFF_TIMING_SDC = $(HANDOFF_WORK)/pba_func_timing.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,pba.gds pba.lef pba.v pba_pg.v pba.spef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pba_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pba_$(mode).sdc)
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef.ok $(HANDOFF_WORK)/lef_pg.ok \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).ok) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).ok)

HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/sdc_$(mode)_$(corner)_project.txt) $(foreach corner,SS FF,$(HANDOFF_WORK)/sdc_$(mode)_$(corner)_handoff.txt))

# The read-backs are single-threaded timer sessions of up to six minutes, 20
# of them for the four modes, so make signoff runs them eight at a time with
# one thread each.
HANDOFF_JOBS = 8

export HANDOFF_DIR HANDOFF_TIMING_SDC
.SECONDARY: $(HANDOFF_ARRIVALS) $(HANDOFF_SESSIONS)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), all read back"

# The SPEF is the open extractor's, as sign-off extracts. The kit's rules
# hold one model, so the one file serves both the slow and the fast corner.
$(HANDOFF_DIR)/pba.spef: $(RESULTS_DIR)/6_final.rcx.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pba.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pba.lef $(HANDOFF_DIR)/pba.v $(HANDOFF_DIR)/pba_pg.v &: flow/handoff.tcl $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,handoff,flow/handoff.tcl)

# The timing views are written from a copy of the functional SDC without its
# driving cells, which the model would otherwise count into every arc.
$(HANDOFF_TIMING_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "$< sets no driving cell"; exit 1; }
	@! grep -q '^[[:space:]]*set_driving_cell.*\\$$' $< || { echo "a set_driving_cell of $< runs on"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/pba_%.lib: export HANDOFF_CORNER = $*
$(HANDOFF_DIR)/pba_%.lib: export HANDOFF_LIBS = $(LIB_$*)
$(HANDOFF_DIR)/pba_%.lib: export HANDOFF_SPEF = $(HANDOFF_DIR)/pba.spef
$(HANDOFF_DIR)/pba_%.lib: flow/handoff_liberty.tcl $(RESULTS_DIR)/6_final.odb $(HANDOFF_DIR)/pba.spef \
    $(HANDOFF_TIMING_SDC)
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,handoff_liberty_$*,flow/handoff_liberty.tcl)

# Each mode's SDC takes the arrival at the register that its port budgets
# count from, which the read-back's session with the project's SDC gives at
# each corner.
$(HANDOFF_DIR)/pba_%.sdc: export HANDOFF_MODE = $*
$(HANDOFF_DIR)/pba_%.sdc: flow/handoff_sdc.tcl $(SDC_FILE) constraints/pba_shift.sdc $(RESULTS_DIR)/6_final.odb \
    $(HANDOFF_WORK)/arrival_%_SS.txt $(HANDOFF_WORK)/arrival_%_TT.txt $(HANDOFF_WORK)/arrival_%_FF.txt
	$(call stage,handoff_sdc_$*,flow/handoff_sdc.tcl)

# READ-BACKS
# Each check leaves its log, and a stamp only when it passes.
HANDOFF_LEF_CHECK = HANDOFF_LEF=$(HANDOFF_DIR)/pba.lef HANDOFF_DEF=$(RESULTS_DIR)/6_final.def

$(HANDOFF_WORK)/lef.ok: scripts/check_handoff_lef.tcl $(HANDOFF_DIR)/pba.lef $(HANDOFF_DIR)/pba.v
	@$(HANDOFF_LEF_CHECK) HANDOFF_NETLIST=$(HANDOFF_DIR)/pba.v HANDOFF_SUPPLIES=no \
	    $(OPENROAD) scripts/check_handoff_lef.tcl > $(LOG_DIR)/handoff_lef.log 2>&1; status=$$?; \
	grep -E '^(ok|MISS|Error|check_handoff)' $(LOG_DIR)/handoff_lef.log; \
	[ $$status = 0 ] && touch $@

$(HANDOFF_WORK)/lef_pg.ok: scripts/check_handoff_lef.tcl $(HANDOFF_DIR)/pba.lef $(HANDOFF_DIR)/pba_pg.v
	@$(HANDOFF_LEF_CHECK) HANDOFF_NETLIST=$(HANDOFF_DIR)/pba_pg.v HANDOFF_SUPPLIES=yes \
	    $(OPENROAD) scripts/check_handoff_lef.tcl > $(LOG_DIR)/handoff_lef_pg.log 2>&1; status=$$?; \
	grep -E '^(ok|MISS|Error|check_handoff)' $(LOG_DIR)/handoff_lef_pg.log; \
	[ $$status = 0 ] && touch $@

# The SDC read-back times the routed block once with the project's SDC and
# once with the hand-off SDC in each session below, one open timer a session.
# $(call handoff_session,SIDE) for the stem MODE_CORNER
handoff_session = HANDOFF_ROLE=figures HANDOFF_SIDE=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	    HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$(HANDOFF_DIR)/pba_$(word 1,$(subst _, ,$*)).sdc \
	    HANDOFF_LIBS="$(LIB_$(word 2,$(subst _, ,$*)))" \
	    sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc_$*_$(1).log 2>&1; status=$$?; \
	grep -E '^(MISS|Error|check_handoff)' $(LOG_DIR)/handoff_sdc_$*_$(1).log; \
	[ $$status = 0 ] && [ -s $@ ] || { rm -f $@; exit 1; }

$(HANDOFF_WORK)/sdc_%_handoff.txt: scripts/check_handoff_sdc.tcl $(HANDOFF_DIR)/pba.v $(HANDOFF_DIR)/pba.spef
	@$(call handoff_session,handoff)

$(HANDOFF_WORK)/sdc_%_project.txt $(HANDOFF_WORK)/arrival_%.txt: scripts/check_handoff_sdc.tcl \
    $(HANDOFF_DIR)/pba.v $(HANDOFF_DIR)/pba.spef
	@mkdir -p $(@D)
	@$(call handoff_session,project)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(eval \
    $(HANDOFF_WORK)/sdc_$(mode)_$(corner)_project.txt: constraints/pba_$(mode:%1000=%).sdc)$(eval \
    $(HANDOFF_WORK)/sdc_$(mode)_$(corner)_handoff.txt: $(HANDOFF_DIR)/pba_$(mode).sdc)))

$(HANDOFF_WORK)/sdc_%.ok: export HANDOFF_ROLE = compare
$(HANDOFF_WORK)/sdc_%.ok: export HANDOFF_MODE = $*
$(HANDOFF_WORK)/sdc_%.ok: export HANDOFF_SDC = $(HANDOFF_DIR)/pba_$*.sdc
$(HANDOFF_WORK)/sdc_%.ok: scripts/check_handoff_sdc.tcl $(HANDOFF_DIR)/pba_%.sdc \
    $(HANDOFF_WORK)/sdc_%_SS_project.txt $(HANDOFF_WORK)/sdc_%_SS_handoff.txt \
    $(HANDOFF_WORK)/sdc_%_FF_project.txt $(HANDOFF_WORK)/sdc_%_FF_handoff.txt
	@sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc_$*_check.log 2>&1; status=$$?; \
	grep -E '^(ok|note|MISS|Error|check_handoff)' $(LOG_DIR)/handoff_sdc_$*_check.log; \
	[ $$status = 0 ] && touch $@

$(HANDOFF_WORK)/timing_%.ok: export HANDOFF_CORNER = $*
$(HANDOFF_WORK)/timing_%.ok: export HANDOFF_LIBS = $(LIB_$*)
$(HANDOFF_WORK)/timing_%.ok: scripts/check_handoff_timing.tcl $(HANDOFF_DIR)/pba_%.lib $(HANDOFF_DIR)/pba.v \
    $(HANDOFF_DIR)/pba.spef $(HANDOFF_TIMING_SDC)
	@HANDOFF_ROLE=flat sta -no_splash -exit scripts/check_handoff_timing.tcl > $(LOG_DIR)/handoff_timing_$*.log 2>&1 \
	    && HANDOFF_ROLE=model sta -no_splash -exit scripts/check_handoff_timing.tcl >> $(LOG_DIR)/handoff_timing_$*.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|Error|check_handoff)' $(LOG_DIR)/handoff_timing_$*.log; \
	[ $$status = 0 ] && touch $@

# BAD VIEWS
# Each read-back must fail on a damaged copy of a view, for the reason that
# scripts/handoff_faults.py gives.
.PHONY: handoff-faults
handoff-faults: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/timing_SS.ok $(HANDOFF_WORK)/sdc_func.ok
	python3 scripts/handoff_faults.py --handoff $(HANDOFF_DIR) --openroad "$(OPENROAD)" --libs "$(LIB_SS)" \
	    --def $(RESULTS_DIR)/6_final.def
