# Lengths are in um and times in ps. Make keeps the blanks before a trailing
# comment in a value, so comments stand on lines of their own.

# DESIGN
export DESIGN_NAME = pba
export NUM_CORES = 8
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SRAM_MASTER = fakeram_256x64
export TECH_LEF
export RCX_RULES
export SC_LEF = $(SC_LEFS)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export LIB_FILES = $(LIB_SS)

# FLOORPLAN
# The strip and band figures are the least that the floorplan accepts. The
# core margin is four rows.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
# Frozen outline: a core of 3,032 sites by 910 rows (163.728 x 245.700 um).
export CORE_SITES = 3032
export CORE_ROWS = 910
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export FREE_BANK_REGEX = free[^0-9]*([0-9]+)
export REFERENCE_BANK_REGEX = ref(?:erence)?[^0-9]*([0-9]+)
export MERGE_CHANNEL_WIDTH = 10
export MIN_STRIP_WIDTH = 30
export SOUTH_BAND_HEIGHT = 35
export MACRO_PLACE_HALO = 2.16 2.16
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export CLOCK_PIN_GAP = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# POWER GRID
# Strap widths are taken from the kit's width tables for each layer.
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8
export PDN_MESH_WIDTH = 1.6
export PDN_MESH_PITCH = 21.6

# SCAN
export SCAN_CHAINS = gclk 15 eclk 1
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAIN_PORTS = gclk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} eclk {15}
export SYNC_FIRST_STAGE_REGEX = (^|[.])stage1([$$]|_reg|$$)
export SCAN_BAND_HEIGHT = 1.08
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# PLACEMENT
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 94

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one, in the same session.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_SS)
export FAST_LIB_FILES = $(LIB_FF)

# CLOCK TREE
export CLOCK_PORT = gclk
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CTS_MAX_SLEW = 60
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export SRAM_CLOCK_LEAD = 20 40
# The tree aims above the middle of the window. Routing moved the leads by -10
# to +15 ps from their estimates, and the ECO trims a lead that came out high
# with a delay that it measures, where a new tap for a low one is foretold.
export SRAM_CLOCK_AIM = 35
export SRAM_CLOCK_TRIALS = 10
export SRAM_CLOCK_REACH = 80
export SRAM_CLOCK_TOLERANCE = 5
export SRAM_CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export CLOCK_NDR = CLOCK_2S
export CLOCK_NDR_LAYERS = M5:M7
export CTS_SETUP_SLACK_MARGIN = 47
export HOLD_SLACK_MARGIN = 15

# ROUTING
export ROUTE_SETUP_SLACK_MARGIN = 0
export ROUTE_START_SLACK = 20
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
export ECO_HOLD_SLACK_MARGIN = 5
# The ECO measures the SRAM leads before its own hold repair and reroute, and
# the final extraction put one of them 0.5 ps above the window after the ECO
# had passed it, so a lead within this guard of the top is trimmed too.
export SRAM_CLOCK_ECO_GUARD = 3

# FINISH
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY = fakeram_256x64
