kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[power]
macro_mw = { fakeram_256x64 = 3.53 }  # each SRAM at full activity, 3 mW at 850 MHz times 1,176 / 1,000

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# CLOCKS
[[timing.clock]]
name = ["gclk"]
modes = ["func"]
period_ns = 1.0                    # 1 GHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["eclk"]
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to gclk, as in the 850 MHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
# The cores and the front end are sorted with the block, so their delays stay.
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.0]              # scan ports, and every port in shift
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SUSTAINED THROUGHPUT
[[goal]]
figure = "bench_grants_per_cycle"
min = 8.0

[[goal]]
figure = "bench_merges_per_cycle"
min = 2.0

# FROZEN OUTLINE
[[goal]]
figure = "die_area_um2"
max = 41117.1                      # die 165.888 x 247.860 um, as in the 850 MHz grade
