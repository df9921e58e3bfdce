# PLACE AND ROUTE
# Each stage script runs in one session of the layout tool, with a pinned
# thread count so that runs repeat.
PNR = laypnr -exit -no_splash -threads $(NUM_CORES)

# $(call pnr_stage,NAME,SCRIPT)
pnr_stage = $(PNR) -log $(LOG_DIR)/$(1).log $(2)
