# PER-LAYER RC
# The estimate at the global-route checkpoint is compared with the open
# extractor's parasitics of the detailed route of the same netlist, which is
# the extraction that sign-off makes too.
RC_ESTIMATE_STAGE ?= 5_1_global_route
RC_ROUTED_STAGE ?= 5_route
RC_SPEF ?= $(RESULTS_DIR)/$(RC_ROUTED_STAGE).rcx.spef
RC_SDC ?= constraints/pba_func.sdc
RC_ENDPOINTS ?= 1000
RC_RUN ?= $(TECH_DIR)/rc_run

# rc-fit writes the committed fit, which the next set-up takes, unless it is
# given another file, and RC_SOURCE names the run in its first line. rc-check
# can try such a file over the set-up's values.
RC_FIT ?= flow/tech/rc_fit.tcl
RC_OVERRIDE ?=
RC_SOURCE ?= the checkpoints $(RC_ESTIMATE_STAGE) and $(RC_ROUTED_STAGE) in $(RESULTS_DIR)

# $(call rc_side,SIDE,STAGE,OVERRIDE)
rc_side = mkdir -p $(LOG_DIR) $(RC_RUN)/$(1) && RC_SIDE=$(1) RC_STAGE=$(2) RC_OVERRIDE=$(3) \
    RC_OUT=$(RC_RUN)/$(1) RC_EXTRACTED=$(RC_RUN)/extracted RC_SPEF=$(RC_SPEF) RC_SDC=$(RC_SDC) \
    RC_ENDPOINTS=$(RC_ENDPOINTS) $(call pnr_stage,rc_$(1),flow/tech/rc_checkpoint.tcl) > /dev/null \
    || { tail -20 $(LOG_DIR)/rc_$(1).log; exit 1; }

RC_INPUTS = $(TECH_DIR)/kit.mk $(RESULTS_DIR)/$(RC_ROUTED_STAGE).odb $(RC_SPEF)

.PHONY: rc-fit rc-check

rc-fit: $(RC_INPUTS)
	rm -rf $(RC_RUN)/extracted $(RC_RUN)/estimated $(RC_RUN)/probes
	$(call rc_side,extracted,$(RC_ROUTED_STAGE),)
	$(call rc_side,estimated,$(RC_ESTIMATE_STAGE),)
	$(call rc_side,probes,$(RC_ESTIMATE_STAGE),)
	python3 flow/tech/rc_fit.py fit $(RC_RUN)/estimated $(RC_RUN)/extracted $(RC_RUN)/probes \
	    $(TECH_DIR)/rc.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $(RC_FIT) '$(RC_SOURCE)'

# Slack within 25 ps on 90% of the 1,000 worst setup endpoints, and total wire
# capacitance within 5%.
rc-check: $(RC_INPUTS)
	rm -rf $(RC_RUN)/extracted $(RC_RUN)/estimated
	$(call rc_side,extracted,$(RC_ROUTED_STAGE),)
	$(call rc_side,estimated,$(RC_ESTIMATE_STAGE),$(RC_OVERRIDE))
	python3 flow/tech/rc_fit.py check $(RC_RUN)/estimated $(RC_RUN)/extracted $(RC_ENDPOINTS)
