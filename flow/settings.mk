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

# SPEED GRADE
# gclk's period in ps, read by the functional and shift constraints. The flow
# closes the one layout at the 1 GHz grade; the 850 MHz grade (1176) is timed
# on the same layout.
export GCLK_PERIOD = 1000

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
# Every lead is held this far inside the window at the slow corner, for the
# ECO's reroute and the final extraction.
export SRAM_CLOCK_MARGIN = 3
export SRAM_CLOCK_AIM = 30
export SRAM_CLOCK_TOLERANCE = 3
export SRAM_CLOCK_TRIALS = 12
export SRAM_CLOCK_PASSES = 3
export SRAM_CLOCK_REACH = 80
# Risk in ps for each um of tap wire, the most that the estimate missed by on
# the long taps of signoff-03.
export SRAM_CLOCK_WIRE_RISK = 0.1
# Delay cells ahead of an SRAM's buffer, of 19 to 45 ps at the slow corner,
# and sizes of the buffer itself. A size whose slew at the SRAM passes
# CTS_MAX_SLEW is not taken.
export SRAM_CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R \
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
# A tap whose lead lies up to this far above the aim can be trimmed back.
export SRAM_CLOCK_TRIM_SPAN = 40
export CLOCK_NDR = CLOCK_2S
export CLOCK_NDR_LAYERS = M5:M7
export CTS_SETUP_SLACK_MARGIN = 47
# The hold margin comes from make hold-margin on run signoff-03. Of the
# endpoints within 10 ps of the tree stage's worst hold, 99% lost at most
# 5.2 ps from the estimate to the routed extraction (10.7 ps at the worst), and
# on sign-off's 200 worst hold endpoints sign-off read up to 1.5 ps less than
# the flow. The margin is their sum, rounded up, and the ECO mends the few
# ends beyond it.
export HOLD_SLACK_MARGIN = 7

# ROUTING
export ROUTE_SETUP_SLACK_MARGIN = 0
# Global routes only mend the ends that they break. At the tree stage's margin
# they took a thousand more buffers for two input ports 1 to 3 ps short, and
# the ECO repairs hold on the extracted wires after routing.
export ROUTE_HOLD_SLACK_MARGIN = 0
export ROUTE_START_SLACK = 20
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
export ECO_HOLD_SLACK_MARGIN = 5
# The ECO measures the SRAM leads before its own hold repair and reroute, which
# moved one of them by 3.7 ps before the final extraction in signoff-03, so it
# trims a lead that lies within this guard of the margin too.
export SRAM_CLOCK_ECO_GUARD = 3

# FINISH
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY = fakeram_256x64
