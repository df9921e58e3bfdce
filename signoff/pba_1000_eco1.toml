include = "signoff/pba_1000_eco1.limits.toml"
design = "build/eco/src/design.json"

[vars]
synth = "build/eco/synth"
flow = "build/eco/flow"

[files]
synth = "$synth/pba.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# MODES
# The 1 GHz grade: gclk at 1,000 ps, on the same netlists, layout and views as
# the 850 MHz grade (signoff/pba.toml). Only the period differs.
[[mode]]
name = "func"
sdc = ["constraints/pba_func.sdc"]
vars = { GCLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/pba_shift.sdc"]
vars = { GCLK_PERIOD = "1000" }

# POWER
# The bench runs gclk at 1.176 ns unless told another period, and power is
# read at the grade's own.
[power]
workload = "test=workload +period_ns=1.0"

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement, and stitched again by clock leaf after the clock tree"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["grst_n", "erst_n"]
reason = "asynchronous pin resets, each sampled by two flops in its own domain and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_queue.event_request", "u_event_port.event_acknowledge"]
reason = "four-phase request and acknowledge of the event crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_event_queue.event_data"]
reason = "event word held stable while the request is high, and loaded on the eclk side only after the synchronized request"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["core*_req_data[13]", "core*_req_data[14]", "core*_req_data[15]", "core*_req_data[29]", "core*_req_data[30]", "core*_req_data[31]", "core*_req_data[40]", "core*_req_data[41]", "core*_req_data[42]", "core*_req_data[43]", "core*_req_data[44]", "core*_req_data[45]", "core*_req_data[46]", "core*_req_data[47]", "core*_req_data[48]", "core*_req_data[49]", "core*_req_data[50]", "core*_req_data[51]", "core*_req_data[52]", "core*_req_data[53]", "core*_req_data[54]", "core*_req_data[55]", "core*_req_data[56]", "core*_req_data[57]", "core*_req_data[58]", "core*_req_data[59]", "core*_req_data[60]", "core*_req_data[61]", "core*_req_data[62]", "core*_req_data[63]"]
reason = "request bits 15:13, 31:29 and 63:40 carry no field, and the interface note says they are ignored"

# HAND-OFF
[[rebuilt]]
committed = "views/pba.lef"
built = "build/eco/handoff/pba.lef"

# ECO 1
# The ECO's layout starts from the routed release 1.2 block, which the frozen
# flow rebuilds.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The clock tree gains the 40 new flops (the five bits of deltas_held in each
# core port) on the leaf of their port's ready register. Placement loses the
# gates of the eight old ready-register cones that drive nothing once each
# ready register loads from its new cone.
except = [
    "core[*].u_port.deltas_held[*]$_SDFF_PP0_",
    "_074839_", "_077860_", "_080906_", "_081326_", "_088479_", "_088988_", "_089198_",
    "_089199_", "_091056_", "_091866_", "_094104_", "_096497_", "_096606_", "_104485_",
    "_105389_", "_105730_", "_105743_", "_105744_", "_105851_", "_106652_", "_111053_",
    "_111060_", "_112998_", "_112999_", "_116647_", "_121938_", "_121939_",
]
reason = "ECO 1 adds each core port's count of deltas held as new scan flops on the ungated leaf of the port's ready register, and replaces the ready register's input cone; the cells of the old cones that no longer drive anything are removed"

# Bounds from the trial run of the ECO stage: 607 cells added, 27 removed,
# none moved or resized, 1,050 nets routed again.
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 27

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

# FAULTS
# The ECO patch's delta limit one too high lets a stalled core hold a delta
# that cannot enter the delta buffer, so a low-water round waits on the core's
# response channel. Its ALLOC limit one too high lets a core with ALLOCs alone
# reach 7 open requests. The stall run must catch both.
[[fault]]
patch = "eco/faults/delta_limit_off_by_one.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "eco/faults/alloc_limit_off_by_one.patch"
build = "make eco-source"
fails = "bench"
