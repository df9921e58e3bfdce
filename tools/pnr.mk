# PLACE AND ROUTE
# Each stage script runs in one session of the layout tool, with a pinned
# thread count so that runs repeat.
PNR = laypnr -exit -no_splash -threads $(NUM_CORES)

# $(call pnr_stage,NAME,SCRIPT)
pnr_stage = $(PNR) -log $(LOG_DIR)/$(1).log $(2)

# Commands that only this tool has are kept as hooks, which the stages source
# by name.
export PNR_HOOKS = tools/pnr_hooks
