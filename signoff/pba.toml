include = "signoff/pba.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pba.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pba_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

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
