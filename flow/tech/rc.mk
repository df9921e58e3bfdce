# PER-LAYER RC
# The fit reads a routed DEF of this block: the router's detailed wires are
# extracted, and the same placement is routed again globally for the estimate.
RC_DEF ?= $(RESULTS_DIR)/6_final.def
RC_SDC ?= constraints/pba_func.sdc
RC_RUN ?= $(TECH_DIR)/rc_run

# rc-fit writes the committed fit, which the next set-up takes, unless it is
# given another file. rc-check can try such a file over the set-up's values.
RC_FIT ?= flow/tech/rc_fit.tcl
RC_OVERRIDE ?=

# $(call rc_dump,NAME,OVERRIDE)
rc_dump = mkdir -p $(RC_RUN)/$(1) && TECH_DIR=$(TECH_DIR) RC_OUT=$(RC_RUN)/$(1) RC_DEF=$(RC_DEF) \
    RC_SDC=$(RC_SDC) RC_OVERRIDE=$(2) openroad -exit -no_splash -threads 4 flow/tech/rc_dump.tcl \
    > $(RC_RUN)/$(1).log 2>&1 || { tail -20 $(RC_RUN)/$(1).log; exit 1; }

.PHONY: rc-fit rc-check

rc-fit: $(TECH_DIR)/kit.mk $(RC_DEF)
	$(call rc_dump,fit,)
	python3 flow/tech/rc_fit.py fit $(RC_RUN)/fit/nets.csv $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    $(RC_FIT) $(RC_DEF)

# Holds the estimate after global routing to extraction: slack within 25 ps on
# 90% of the 1,000 worst setup endpoints, and total wire capacitance within 5%.
rc-check: $(TECH_DIR)/kit.mk $(RC_DEF)
	$(call rc_dump,check,$(RC_OVERRIDE))
	python3 flow/tech/rc_fit.py check $(RC_RUN)/check/nets.csv $(RC_RUN)/check/endpoints.csv
