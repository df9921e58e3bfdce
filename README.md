# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 at 850 MHz, with twelve 256x64 SRAMs (eight free-list
stacks and four reference-count banks) and about 70,000 standard cells.

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block of run signoff-03 (commit 0647878), drawn by
`make doc/layout.png` (`flow/picture.tcl`) without signal wires and fill.
Free-list banks FL0 to FL7 stand in the outer macro columns with their pins
toward the cores, and reference banks RC0 to RC3 in the centre. The logic
cells (grey) fill the core strips along the west and east edges and the south
band. Port groups are labelled at their edges. The `gclk` tree is drawn in
yellow to the leaf buffers and in green from there, and `eclk` in magenta.
The branches behind the 476 clock gates are left out.

**The block signs off.** Run signoff-03, a `make signoff` from a clean
checkout of commit 0647878, ended with `SIGNOFF PASS` from the sign-off
command and with every own check of the project passing. No item is pending
(`signoff/pending` is empty).

The RTL and the outline are frozen (commit 618f365). Since then no RTL file
has changed. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

All figures come from run signoff-03, a `make signoff` from a clean checkout
of commit 0647878, unless the row names another run. Setup is at SS with 5%
OCV, hold at FF. "Flow" marks the flow's own timing, "sign-off" the sign-off
command's.

| Target | Specification | Measured |
|---|---|---|
| gclk setup after placement | 94 ps margin | +159.2 ps (flow) |
| gclk setup after the clock tree | 47 ps margin | +130.0 ps (flow) |
| gclk setup after routing | 0 ps | +137.9 ps (flow), +174.9 ps (sign-off, func) |
| hold | 0 ps at FF | +8.1 ps (flow), +11.8 ps (sign-off) |
| Shift mode, 100 MHz | met | +220.3 ps setup at SS, +11.8 ps hold at FF (sign-off) |
| gclk insertion delay | at most 350 ps to every flop and SRAM clock pin | 276.4 ps at SS, 175.5 ps at FF |
| gclk skew | at most 80 ps, SRAMs included | 65.2 ps at SS, 43.7 ps at FF |
| SRAM clock lead | 20 to 40 ps before their flops (plan) | 20.0 to 38.6 ps at SS |
| Port registers from the mean arrival | within 30 ps (plan) | -14.4 ps at SS, +11.4 ps at FF |
| Core ports, command stream, event port | 500/530, 410, 1,000 ps outside | met, sign-off port budgets and slack |
| Global route overflow, router violations | none | 0 and 0 |
| DRC, LVS | clean | pass (sign-off; see the run record for what the deck does not judge) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.03% on VDD, 1.36% on VSS |
| Utilization | 52% | 51.98% at the floorplan, 56.1% routed |
| Outline | about 3:2 height to width | core 163.728 x 245.700 um (1.501), die 165.888 x 247.860 um |
| Edges and layers | cores west and east, command and events south, signals M1 to M7 | met (floorplan check) |
| SLVT share | at most 28% of cells | 1.82% of 85,758 cells |
| Cells | about 50,000 planned, corrected to about 70,000 | 70,167 after synthesis (70,155 by the sign-off count), 85,758 routed |
| RC correlation after global routing | 90% of the 1,000 worst endpoints within 25 ps, wire C within 5% | 91.7%, -0.4% |
| Clock gating | throughout | 50.4% of 19,307 flops behind 476 gates (`make clock-gating`, `doc/plan.rst`) |
| Scan | 15 chains on gclk, 1 on eclk, full scan | 16 chains of 26 to 1,286 flops shift 22,885 bits clean |
| Four-state reset | no control output unknown after reset | 28 outputs known to gclk edge 400 |
| Grant rate | 8.0 a cycle | 8.82 (bench workload) |
| Merge rate | 2.0 a cycle | 2.00 (bench workload) |
| Refill latency | 7 cycles | ALLOC streams answered at most 6 cycles apart at refill level 4 |
| Coverage, mutants | 90% of lines and branches, the command's bars | 99.79% of lines, 99.75% of branches; 30 of 30 and 20 of 20 mutants caught |

Power on the bench workload is 88.6 mW at TT, most of it in the SRAMs.

## Status

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the correlation note (`doc/correlation.rst`);
- the full RTL, frozen, with its reference model and the twelve-run
  self-checking bench, in Verilator and in the four-state simulator;
- the flow from synthesis to GDS: floorplan, power grid, scan, placement,
  clock tree, routing, ECO, fill and GDS, each a script and a checkpoint;
- the per-layer RC fit from this block's extraction;
- the project's own checks, each seen to fail on a bad input: floorplan,
  clock tree, scan shift, four-state reset, stage margins, SLVT share and RC
  correlation;
- `make signoff` from a clean checkout, recorded as run signoff-03.

Open: nothing in the first full pass. The sign-off command's notes on what
it does not judge (a sampled DRC deck, no LVS deck for the kit, typical-only
SRAM timing) are listed in `runs/signoff-03.rst`. Its comparison of the RTL
with the final netlist rests on 20,000 random cycles for 12 of 59,440 compare
points (`u_low_water.sum[10]` to `sum[12]` and 9 more). The equivalence
checker proves the final netlist of run signoff-03 equal to the RTL at all 619
outputs and 900 SRAM pins after reset (`make equiv-final`, 49 s), but with
registers not paired one to one, so it does not prove those 12 points as
points.

Weaknesses that no target catches:
- Hold repair after the clock tree adds about 10,000 cells, most of them on
  the scan paths from one flop to the next. Stitching the chains by clock
  leaf after the tree would save most of them.
- One SRAM lead (free-list bank 2) lands at 20.0 ps, on the window's edge.
- The flow's routed slack reads 12 to 16 ps below the sign-off timer's on
  the same database; the cause is not yet known (`doc/correlation.rst`).
- The scan and four-state checks run without delays, and rely on the
  simulator's ordering of clock events (`tools/README.rst`).
- Half of the flops are clock gated. Another 2,072 flops (10.7%) load whole
  words on one enable but were not gated in the RTL, among them the core
  ports' skid, delta-response and delta-push registers (`doc/plan.rst`,
  Clock gating).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, Python 3 with numpy, GNU make,
the installed `signoff` command (the project's sign-off), and the team's
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: specification lock, design, bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off run, the floorplan check, and the scan and four-state checks of the placed netlist |
| `make bench` | every bench run in Verilator |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth` |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO stage, fill and the GDS |
| `make check-floorplan` | utilization, outline, macros, keep-outs, port edges, layers and scan chains |
| `make check-clock` | insertion delay, skew, SRAM lead and port-register spread |
| `make check-scan` | traces the 16 scan chains in the final netlist and shifts a pseudo-random sequence through all of them in the simulator |
| `make check-xprop` | a four-state run of the final netlist from unknown registers through reset and init, in which every control output must stay known |
| `make check-gate-faults` | both checks again on faulted copies of the final netlist, each of which must fail |
| `make check-margins` | the setup margin of the placement, clock-tree and routed checkpoints |
| `make check-vt` | the SLVT share of the final cells |
| `make rc-fit`, `make rc-check` | the per-layer RC fit and the correlation of estimate and extraction |
| `make signoff` | everything again from a clean tree, then the sign-off command (recorded in `runs/signoff.csv`) and the project's own checks |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist, and a written reason for every ungated group that holds its value |
| `make equiv-place`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |

The design is one flat level, so the sign-off command's setup and hold
analysis is its flat timing. `build/` holds every result and is never
committed. Runs are recorded in `runs/`.
