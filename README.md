# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 at 850 MHz, with twelve 256x64 SRAMs (eight free-list
stacks and four reference-count banks) and about 70,000 standard cells.

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block of run signoff-04 (commit 7f54413), drawn by
`make doc/layout.png` (`flow/picture.tcl`) without signal wires and fill.
Free-list banks FL0 to FL7 stand in the outer macro columns with their pins
toward the cores, and reference banks RC0 to RC3 in the centre. The logic
cells (grey) fill the core strips along the west and east edges and the south
band. Port groups are labelled at their edges. The `gclk` tree is drawn in
yellow to the leaf buffers and in green from there, and `eclk` in magenta.
The branches behind the 476 clock gates are left out.

**Release 1.0 signs off.** It is commit 4757ae8, whose build inputs equal
those of commit 7f54413. Run signoff-04 built commit 7f54413 from a clean
checkout with `make signoff`, recorded the sign-off figures
(`SIGNOFF PASS`, 29 checks passed) and then judged the release against that
record with the sign-off command's `--release` flag (`SIGNOFF PASS`, 30
checks passed, the record's 55 figures among them). Every own check of
the project and every read-back of the hand-off views passed too. No item is
pending (`signoff/pending` is empty).

The RTL and the outline are frozen (commit 618f365). Since then no RTL file
has changed.

## Targets and results

All figures come from run signoff-04, a `make signoff` from a clean checkout
of commit 7f54413, unless the row names another run. Setup is at SS with 5%
OCV, hold at FF. "Flow" marks the flow's own timing, "sign-off" the sign-off
command's.

| Target | Specification | Measured |
|---|---|---|
| gclk setup after placement | 94 ps margin | +154.4 ps (flow) |
| gclk setup after the clock tree | 47 ps margin | +104.5 ps (flow) |
| gclk setup after routing | 0 ps | +149.5 ps (flow), +149.7 ps (sign-off, func) |
| hold | 0 ps at FF | +7.9 ps (flow), +7.9 ps (sign-off) |
| Shift mode, 100 MHz | met | +228.1 ps setup at SS, +7.9 ps hold at FF (sign-off) |
| gclk insertion delay | at most 350 ps to every flop and SRAM clock pin | 276.9 ps at SS, 178.2 ps at FF |
| gclk skew | at most 80 ps, SRAMs included | 60.0 ps at SS, 42.4 ps at FF |
| SRAM clock lead | 20 to 40 ps before their flops (plan), 3 ps inside (flow) | 25.3 to 31.0 ps at SS, 12.5 to 19.2 ps at FF |
| Port registers from the mean arrival | within 30 ps (plan) | -14.5 ps at SS, +10.8 ps at FF; port skew 14.5 ps (sign-off) |
| Core ports, command stream, event port | 500/530, 410, 1,000 ps outside | met, sign-off port budgets and slack |
| Global route overflow, router violations | none | 0 and 0 |
| DRC, LVS | clean | pass, 0 shorts, 0 of 80,358 nets open (sign-off; see below for what the deck does not judge) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.10% on VDD, 1.29% on VSS |
| Utilization | 52% | 51.99% at the floorplan, 55.0% routed |
| Outline | about 3:2 height to width, die at most 41,117.1 um2 (frozen) | core 163.728 x 245.700 um (1.501), die 165.888 x 247.860 um |
| Edges and layers | cores west and east, command and events south, signals M1 to M7 | met (floorplan check) |
| SLVT share | at most 28% of cells | 2.2% of 77,834 cells |
| Cells | about 50,000 planned, corrected to about 70,000 | 70,010 after synthesis (69,998 by the sign-off count), 77,834 routed, of them 1,695 hold cells (9,585 in signoff-03) |
| RC correlation after global routing | 90% of the 1,000 worst endpoints within 25 ps, wire C within 5% | 96.7%, -0.1%, judged at the flow's own global-route checkpoint |
| Flow against sign-off | stage margins judged on the flow's figures | final setup and hold equal to sign-off's (+149.5 against +149.7 ps setup, +7.9 against +7.9 ps hold) |
| Clock gating | throughout | 50.4% of 19,307 flops behind 476 gates (`make clock-gating`, `doc/plan.rst`) |
| Scan | 15 chains on gclk, 1 on eclk, full scan | 16 chains of 26 to 1,286 flops, stitched by clock leaf, shift 22,885 bits clean |
| Four-state reset | no control output unknown after reset | 28 outputs known to gclk edge 400 |
| Grant rate | 8.0 a cycle | 8.82 (bench workload) |
| Merge rate | 2.0 a cycle | 2.00 (bench workload) |
| Refill latency | 7 cycles | ALLOC streams answered at most 6 cycles apart at refill level 4 |
| Coverage, mutants | 90% of lines and branches, the command's bars | 99.79% of lines, 99.75% of branches; 30 of 30 and 20 of 20 mutants caught |

Power on the bench workload is 88.7 mW at TT, 65.1 mW of it in the SRAMs.

## Release 1.0

Release 1.0 is commit 4757ae8. The sign-off command does not
write its record in a release run, since a release compares its figures with
`runs/signoff.csv`. Run signoff-04 therefore ran `make signoff` from a clean
checkout of commit 7f54413 (synthesis, layout, hand-off views and own checks
in 32 minutes), then the sign-off command with `--record` on that build (62
minutes), and, after commit 4757ae8 had committed the record, with
`--release` on the same build. Commit 4757ae8 changed nothing but `runs/`.
To repeat the release from a clean checkout:

    make signoff SIGNOFF_FLAGS="--release -j 12"

Signed off: the RTL and its bench, the synthesized and routed netlists, the
routed and filled GDS, the constraints of both modes, and every check of the
sign-off command at SS, TT and FF. The project's own checks cover the
floorplan, the clock tree and SRAM leads, scan shift through all 16 chains,
the four-state reset, the stage margins, the SLVT share, the RC correlation
at the global-route checkpoint, clock gating and the equivalence of the final
netlist with the RTL.

The hand-off views are written by `make handoff` into `build/handoff/`, and
`make signoff` writes them too. Each is read back by an open tool before the
target passes.

| File | Holds |
|---|---|
| `pba.gds` | the routed and filled block |
| `pba.lef` | the abstract: outline, pins on their edges and layers, M9 supply straps, obstructions over M1 to M8 |
| `pba.v`, `pba_pg.v` | the final netlist without fill and taps, and the same with supply pins for LVS at the top |
| `pba.spef` | the extracted wires of the final routing, for the max and min RC corners (the kit has one set of rules) |
| `pba_SS.lib`, `pba_TT.lib`, `pba_FF.lib` | timing views of the ports in func mode, one corner a session |
| `pba_func.sdc`, `pba_shift.sdc` | the constraints of each mode in plain numbers |

The abstract is also committed (`views/pba.lef`, written by
`flow/handoff.tcl`) and the sign-off command compares it with the one just
built. The integration note (`doc/integration.rst`) tells the top how to
place, supply, clock, reset and test the block, and what each view holds.

Not judged in full:
- DRC ran the flow's KLayout deck on 85 of the die's 425 windows, and 13
  rules that stock ASAP7 blocks also break are counted but not judged. The
  kit has no LVS deck, so LVS traces metal to pins and cells to their
  layouts without extracting devices, and it has no antenna rules.
- The SRAM has a typical view only, so every path into and out of the SRAMs,
  and the SRAM power, are estimates with a 10% derate.
- The sign-off command's comparison of the RTL with the final netlist rests
  on 20,000 random cycles for 12 of 59,440 compare points
  (`u_low_water.sum[10]` to `sum[12]` and 9 more). In run signoff-04 the
  equivalence checker proved the final netlist equal to the RTL at every
  output and SRAM pin after reset (`make equiv-final`), with registers not
  paired one to one, so those registers are proved through what they drive
  and not as points.
- The hand-off SDC holds one corner for each bound (SS for setup, FF for
  hold), and the timing views have an ideal clock edge at the clock ports.

Open items: none. `signoff/pending` is empty, and the weaknesses below miss no target.

## Status

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`), the correlation note (`doc/correlation.rst`)
  and the integration note (`doc/integration.rst`);
- the full RTL, frozen, with its reference model and the twelve-run
  self-checking bench, in Verilator and in the four-state simulator;
- the flow from synthesis to GDS: floorplan, power grid, scan, placement,
  clock tree with the chains stitched again by clock leaf, routing, ECO,
  fill, final report on the open extraction, and GDS, each a script and a
  checkpoint;
- the closure work, each with its run record: hold repair cut from 9,585 to
  1,695 cells by stitching the chains again by clock leaf and deriving the
  hold margin (hold-01), the flow's timer equal to sign-off's on the same
  block (timer-01, route-03), the RC check at the flow's own global-route
  checkpoint (rc-01), and every SRAM lead 3 ps inside its window (sram-01);
- the hand-off views with their read-backs, and release 1.0 (signoff-04).

Weaknesses that no target catches:
- Hold repair still adds 1,695 cells. In run hold-01, 448 of the tree
  stage's 798 sat on input ports, whose 0 ps minimum input delay from the
  mean clock arrival needs them (`runs/hold-01.rst`). The ECO's 632 include
  ends that the layout tool pads although they meet its 5 ps margin; the
  release's cells were not sorted by path kind.
- The flow's timer takes a gate's inputs on one net as switching together,
  so it can read a path up to about 6 ps below sign-off where such a gate
  lies (`doc/correlation.rst`).
- The RC estimate reads clock nets about 12% high and nets under 1 um about
  10% high, which the layer values cannot remove (`doc/correlation.rst`).
- At the tree stage an SRAM's first tap once measured 14 ps above what the
  same tap gave later in the same session (run route-03). The cause is not
  known. The tree stage now tries the taps again on the finished tree, and
  the clock check judges the final leads.
- The floorplan check traces the chains of the first stitch. The final
  chains, stitched again after the tree, are traced by the scan check.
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
| `make gds` | clock tree, routing, ECO stage, fill, the GDS and the final report on the open extraction |
| `make check-floorplan` | utilization, outline, macros, keep-outs, port edges, layers and scan chains |
| `make check-clock` | insertion delay, skew, SRAM lead and port-register spread |
| `make check-scan` | traces the 16 scan chains in the final netlist and shifts a pseudo-random sequence through all of them in the simulator |
| `make check-xprop` | a four-state run of the final netlist from unknown registers through reset and init, in which every control output must stay known |
| `make check-gate-faults` | both checks again on faulted copies of the final netlist, each of which must fail |
| `make check-margins` | the setup margin of the placement, clock-tree and routed checkpoints |
| `make check-vt` | the SLVT share of the final cells |
| `make rc-fit`, `make rc-check` | the per-layer RC fit from the flow's own estimator, and the correlation of its global-route estimate with the extraction of the detailed route |
| `make hold-paths`, `make hold-margin` | hold at FF sorted by path kind before and after the tree stage's repair, and the hold margin's measurement from the tree estimate to sign-off |
| `make handoff` | the hand-off views in `build/handoff/`, each read back by an open tool |
| `make handoff-faults` | the read-backs again on damaged views, each of which must fail |
| `make signoff` | everything again from a clean tree, the hand-off views, then the sign-off command (recorded in `runs/signoff.csv`) and the project's own checks |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist, and a written reason for every ungated group that holds its value |
| `make equiv-place`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |

The design is one flat level, so the sign-off command's setup and hold
analysis is its flat timing. `build/` holds every result and is never
committed. Runs are recorded in `runs/`.
