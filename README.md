# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 at 850 MHz, with twelve 256x64 SRAMs (eight free-list
stacks and four reference-count banks) and about 70,000 standard cells.

![Placed layout](doc/layout.png)

The picture is the placed block of run place-03 (commit 618f365), drawn by
`make doc/layout.png` (`flow/picture.tcl`): free-list banks in the outer
macro columns, reference banks in the centre, the core strips along the west
and east edges, and the command, event and clock entry along the south edge.

**The block is not signed off.** The one whole sign-off run (signoff-01) read
the database of the first route, made before the grant cache depth moved to
16, and did not pass. The RTL and the outline are frozen (commit 618f365).
The open items are in `signoff/pending` and below.

## Targets and results

Placement and bench figures are for the frozen RTL. Figures of the clock tree
and routing come from the first routed run, on the RTL before the grant cache
depth moved from 32 to 16, and are marked so.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| gclk setup, after placement | 94 ps margin at SS with OCV | +180.9 ps, TNS 0 | place-03, 618f365 |
| gclk setup, after the clock tree | 47 ps margin | +60.0 ps between registers | route-01, before the depth change |
| gclk setup, after routing | 0 ps | +25.1 ps between registers, -9.9 ps on the reset input bound | route-01, before the depth change |
| hold at FF | 0 ps | +8.0 ps after routing | route-01, before the depth change |
| gclk insertion delay | at most 350 ps | 287.7 ps at SS | route-01, before the depth change |
| gclk skew | at most 80 ps | 72.0 ps at SS | route-01, before the depth change |
| Port registers from the mean | within 30 ps (plan) | -12.4 ps at SS, +10.3 ps at FF | route-01, before the depth change |
| Router violations, overflow | none | 0 and 0 | route-01, before the depth change |
| Grant rate | 8.0 a cycle | 8.82 (bench workload) | bench, 618f365 |
| Merge rate | 2.0 a cycle | 2.00 (bench workload) | bench, 618f365 |
| Refill latency | 7 cycles | ALLOC(4) stream answered every 6 cycles at refill level 4 | bench latency run, 618f365 |
| ALLOC hit latency | t+3 (interface) | 3 cycles | bench latency run, 618f365 |
| Utilization | 52% | 51.98% at the floorplan, 54% after placement and repair | place-03, 618f365 |
| Outline | about 3:2 height to width | core 163.728 x 245.700 um (1.50) | place-03, 618f365 |
| SLVT share | at most 28% of cells | 1.5% after placement | place-02, 1da30fc |
| Cells | about 50,000 planned, corrected to about 70,000 | 70,118 after synthesis at depth 16 | synthesis, 618f365 |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass | sign-off `--only`, 618f365 |
| DRC, LVS, routing | clean | sign-off pass on all three | signoff-01, route-01 database |
| Grid, electrical, crossings, equivalence | pass | sign-off pass | signoff-01, route-01 database |
| Sign-off setup slack | 0 ps at SS | -18.7 ps on the reset input bound alone, hold met | signoff-01, route-01 database |
| Static IR drop | 2% per rail | not judged yet (power and ir had not ended when signoff-01 was recorded) | |

## Status

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the cases of both reviews;
- the full RTL with its reference model and the twelve-run self-checking
  bench, passing in Verilator and in the four-state simulator, with coverage
  and mutants at the sign-off bars;
- the flow through placement on a designed floorplan, within the placement
  margin, with equivalence of the placed netlist, the early sign-off run and
  the floorplan check in CI;
- RTL freeze and the frozen outline.

Open, each in `signoff/pending`:
- no `make signoff` from a clean checkout yet, and no run of the frozen RTL
  past placement;
- the clock tree stage fails its hold repair on the frozen outline, and four
  SRAMs lead their flops by less than 20 ps or more than 40 ps;
- the reset input bound is missed by 18.7 ps in sign-off (signoff-01);
- the gate-level runs of signoff-01 compared an older netlist with the
  current bench;
- the scan shift simulation and the four-state netlist simulation are not
  written;
- the RC correlation on the flow's own routed block is not measured.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, Python 3, GNU make, the
installed `signoff` command (the project's sign-off), and the team's
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: specification lock, design, bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make bench` | every bench run in Verilator |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth` |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan, placement |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make gds` | clock tree, routing, ECO stage, fill and the GDS |
| `make check-clock` | insertion delay, skew, SRAM lead and port-register spread |
| `make signoff` | everything again from a clean tree, then the sign-off command and the project's own checks |
| `make equiv-place` | equivalence of the placed netlist with the RTL |

`build/` holds every result and is never committed. Runs are recorded in
`runs/`.
