power-01: power of the gated block, on the workload and idle
=============================================================

The workload figures are the sign-off command's power check (TT, the bench's
``workload`` run on the final netlist, extracted wires, 3 mW added for each
SRAM) of run signoff-04 (release 1.0) and of the sign-off run on the build of
run gating-01, whose layout the release run of 1.1 rebuilds exactly. The
idle figures come from ``make idle-power`` on the same two builds, with each
run's own TT extraction.

Workload
--------

========================= ========== ========== ========== ==========
mW                        1.0        1.1        Saved      Estimated
========================= ========== ========== ========== ==========
clock network             7.66       6.49       1.17       2.5
sequential                12.30      7.47       4.84       4.8
combinational             3.58       3.64       -0.06      0
outside the SRAMs         23.55      17.60      5.95       7.3
SRAMs                     65.12      65.15      -0.04      0
total                     88.66      82.76      5.91
========================= ========== ========== ========== ==========

The part outside the SRAMs falls by a quarter, and no part of it rises but the
combinational one, by 0.06 mW for the enables of 374 new gates. The energy of
the workload run fell from 129.8 to 121.1 nJ.

Idle
----

``make idle-power`` runs the final netlist in the simulator from reset
through init, then holds every port idle with both clocks running for 2,000
``gclk`` cycles and writes the activity of that window. A power script reads
it with OpenSTA at TT on the final layout and the sign-off run's TT
extraction. It leaves out the 3 mW for each SRAM that sign-off adds, so the
SRAM figure is the model's alone, and glitches, since the simulation has no
delays. Registers without a reset start from random values (one seed). Run
on the activity annotation of signoff-04's own power check, the same script
gave that run's clock and sequential power to the last digit and its total
within 0.06 mW.

========================= ========== ========== ========== ==========
mW                        1.0        1.1        Saved      Estimated
========================= ========== ========== ========== ==========
clock network             7.18       5.20       1.98       3.1
sequential                10.26      4.34       5.92       5.9
combinational             0.06       0.06       0.00       0
outside the SRAMs         17.50      9.60       7.90       9.0
SRAMs (model only)        29.04      29.04      0.00       0
total                     46.53      38.64      7.90
========================= ========== ========== ========== ==========

In release 1.0 the idle window clocked 9,579 flops in every cycle and none of
the 476 gates opened. In release 1.1 every gate stays shut, so 4,016 flops
are clocked (the activity shows no edge at any of the 850 gate outputs). 97.8% of pins had activity (96.2% in 1.0, limit 95%).

Estimate against measurement
----------------------------

The estimate in the plan's clock-gating section was made from run
signoff-04's instance power before any layout. Its sequential part came out
within 0.1 mW both on the workload and idle. Its tree part was high: 2.5 mW
estimated against 1.17 mW measured on the workload, 3.1 against 1.98 idle.
The estimate took 0.6 uW per sink as saved where a gate stays shut, the mean
of the leaf buffers over every sink clocked in every cycle. But a gate takes
the place of its flops as a sink of the tree, so the tree above it keeps
switching, and the wire of the tree grew: clock and signal wire capacitance
rose from 93.6 to 102.8 pF, and M5 and M6 wire by 32 mm. Over the whole
block outside the SRAMs the estimate was 23% above the measurement on the
workload and 14% idle, both under a quarter.

Not measured
------------

Glitch power, power at SS or FF, the SRAMs' own idle power beyond their
model, and a second random start of the idle run.
