# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 at 850 MHz, with twelve 256x64 SRAMs (eight free-list
stacks and four reference-count banks) and about 72,000 standard cells.

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block of run signoff-05 (release 1.1, built from
commit 2ed7b70), drawn by `make doc/layout.png` (`flow/picture.tcl`) without
signal wires and fill. Free-list banks FL0 to FL7 stand in the outer macro
columns with their pins toward the cores, and reference banks RC0 to RC3 in
the centre. The logic cells (grey) fill the core strips along the west and
east edges and the south band. Port groups are labelled at their edges. The
`gclk` tree is drawn in yellow to the leaf buffers and in green from there,
and `eclk` in magenta. The branches behind the 850 clock gates are left out.

**Release 1.1 signs off.** It is commit 5172d3b, whose build inputs
equal those of commit 2ed7b70. Run signoff-05 built commit 2ed7b70 from a
clean checkout with `make signoff`, which recorded the sign-off figures
(`SIGNOFF PASS`) in the record that commit 5172d3b holds alone, and then judged
the release against that record with the sign-off command's `--release` flag
(`SIGNOFF PASS`, 30 checks passed, the lock and all 55 record items among
them). The first release run was cut off when its machine stopped; the
recording build was made again on a new machine, gave a record equal byte for
byte to the committed one, and the release run on that build passed.
A clean `make signoff SIGNOFF_FLAGS="--release -j 12"` of commit 2331e22,
which adds only documents to 5172d3b, passed the same way.
Every own check of the project and every read-back of the hand-off
views passed too. Release 1.1 gates the clocks throughout: 79.2% of flops sit
behind a gate, against 50.4% in release 1.0, and the block takes 25% less
power outside the SRAMs on the workload and 45% less idle.

## Targets and results

All figures come from run signoff-05, a `make signoff` from a clean checkout
of commit 2ed7b70, unless the row names another run. Setup is at SS with 5%
OCV, hold at FF. "Flow" marks the flow's own timing, "sign-off" the sign-off
command's. The last column is release 1.0 (run signoff-04, commit 4757ae8).

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| gclk setup after placement | 94 ps margin | +135.3 ps (flow) | +154.4 ps |
| gclk setup after the clock tree | 47 ps margin | +75.4 ps (flow) | +104.5 ps |
| gclk setup after routing | 0 ps | +165.7 ps (flow), +165.8 ps (sign-off, func) | +149.7 ps (sign-off) |
| hold | 0 ps at FF | +4.6 ps (flow), +5.4 ps (sign-off) | +7.9 ps (sign-off) |
| Shift mode, 100 MHz | met | +221.9 ps setup at SS, +5.4 ps hold at FF (sign-off) | +228.1, +7.9 ps |
| gclk insertion delay | at most 350 ps to every flop and SRAM clock pin | 291.2 ps at SS, 186.2 ps at FF | 276.9, 178.2 ps |
| gclk skew | at most 80 ps, SRAMs included | 69.3 ps at SS, 49.2 ps at FF | 60.0, 42.4 ps |
| SRAM clock lead | 20 to 40 ps before their flops, 3 ps inside | 27.0 to 32.1 ps at SS, 13.3 to 21.7 ps at FF | 25.3 to 31.0 ps at SS |
| Port registers from the mean arrival | within 30 ps (plan) | -17.1 ps at SS, +11.8 ps at FF; port skew 17.1 ps (sign-off) | -14.5, +10.8 ps |
| Clock gate enables | the stage margins | +306.5, +170.5 and +225.1 ps after placement, tree and routing (`make gate-enables`) | not measured |
| Core ports, command stream, event port | 500/530, 410, 1,000 ps outside | met, sign-off port budgets and slack | met |
| Global route overflow, router violations | none | 0 and 0 | 0 and 0 |
| DRC, LVS | clean | pass, 0 shorts, 0 of 82,215 nets open (sign-off; see below for what the deck does not judge) | pass |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.03% on VDD, 1.30% on VSS | 1.10%, 1.29% |
| Utilization | 52% | 52.26% at the floorplan, 55.4% routed | 51.99%, 55.0% |
| Outline | about 3:2 height to width, die at most 41,117.1 um2 (frozen) | core 163.728 x 245.700 um (1.501), die 165.888 x 247.860 um, unchanged | same |
| Edges and layers | cores west and east, command and events south, signals M1 to M7 | met (floorplan check) | met |
| SLVT share | at most 28% of cells | 2.4% of 79,665 cells | 2.2% of 77,834 |
| Cells | about 50,000 planned, corrected to about 70,000 | 71,735 after synthesis (71,723 by the sign-off count), 79,665 routed, of them 1,397 hold cells | 70,010, 77,834, 1,695 hold cells |
| RC correlation after global routing | 90% of the 1,000 worst endpoints within 25 ps, wire C within 5% | 96.7%, -0.4% | 96.7%, -0.1% |
| Flow against sign-off | stage margins judged on the flow's figures | final setup +165.7 against +165.8 ps, hold +4.6 against +5.4 ps | +149.5 / +149.7, +7.9 / +7.9 |
| Clock gating | throughout; every group of four or more flops on one enable gated | 79.2% of 19,307 flops behind 850 gates (`make clock-gating`) | 50.4% behind 476 |
| Power, workload at TT | no target; outside the SRAMs must not rise | 82.8 mW: clock 6.5, sequential 7.5, combinational 3.6, SRAMs 65.2 mW | 88.7 mW: 7.7, 12.3, 3.6, 65.1 |
| Power, idle at TT (run power-01) | measured | 38.6 mW: clock 5.2, sequential 4.3, combinational 0.1, SRAM models 29.0 mW | 46.5 mW: 7.2, 10.3, 0.1, 29.0 |
| Scan | 15 chains on gclk, 1 on eclk, full scan | 16 chains of 26 to 1,286 flops, stitched by clock leaf, shift 22,885 bits clean | same |
| Four-state reset | no control output unknown after reset | 28 outputs known to gclk edge 400 | same |
| Grant rate | 8.0 a cycle | 8.82 (bench workload) | 8.82 |
| Merge rate | 2.0 a cycle | 2.00 (bench workload) | 2.00 |
| Refill latency | 7 cycles | ALLOC streams answered at most 6 cycles apart at refill level 4 | same |
| Coverage, mutants | 90% of lines and branches, the command's bars (85% and 70%) | 99.80% of lines, 94.61% of branches; 26 of 30 and 16 of 20 mutants caught | 99.79%, 99.75%; 30 of 30, 20 of 20 |

The idle figures are the project's own (`make idle-power`): the final netlist
runs idle for 2,000 cycles after init with both clocks running, and its
activity is read at TT with the sign-off run's extraction. They leave out the
3 mW for each SRAM that sign-off adds on the workload (`runs/power-01.rst`).

## Releases

| Release | Commit | Built from | Run | What it holds |
|---|---|---|---|---|
| 1.1 | 5172d3b | 2ed7b70 | signoff-05 | clock gating throughout (79.2% of flops), the output buffers loaded only when a word is sent, the ECO's hold round limited to ends that miss, 1,397 hold cells, 82.8 mW on the workload |
| 1.0 | 4757ae8 | 7f54413 | signoff-04 | the first signed-off block: 50.4% of flops gated, 1,695 hold cells, 88.7 mW on the workload |

Between the two releases the RTL changed once (commit 1f35579): every
register group of four or more flops that holds its value on one enable now
sits behind a clock gate, with a reset group gated on its load condition or
its reset, and the output buffers load only when a word is offered. The
ports act as in release 1.0 in every cycle, and only the data pins while
their valid is low may differ, which the interface note leaves free
(`make equiv-base` proves this against the release 1.0 RTL). The ECO's hold
round now mends only ends that miss its margin (run hold-02). The outline,
pins, constraints and views are unchanged; the committed abstract is equal.

The sign-off command does not write its record in a release run, since a
release compares its figures with `runs/signoff.csv`. Each release was
therefore made in three steps: `make signoff` from a clean checkout of the
build commit (synthesis, layout, hand-off views, the sign-off command with
`--record`, and every own check), a commit of the record alone, and the
sign-off command with `--release` on the same build. To repeat a release from
a clean checkout of its commit:

    make signoff SIGNOFF_FLAGS="--release -j 12"

Release 1.0 is rebuilt the same way from a checkout of commit 4757ae8.

Signed off: the RTL and its bench, the synthesized and routed netlists, the
routed and filled GDS, the constraints of both modes, and every check of the
sign-off command at SS, TT and FF. The project's own checks cover the
floorplan, the clock tree and SRAM leads, scan shift through all 16 chains,
the four-state reset, the stage margins, the SLVT share, the RC correlation
at the global-route checkpoint, clock gating and its enables' timing, the
equivalence of the final netlist with the RTL, and the equivalence of the
synthesized netlist with the release 1.0 RTL.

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
  (`u_low_water.sum[10]` to `sum[12]` and 9 more). The equivalence checker
  proves the final netlist equal to the RTL at every output and SRAM pin
  after reset (`make equiv-final`), with registers not paired one to one,
  so those registers are proved through what they drive and not as points.
- The hand-off SDC holds one corner for each bound (SS for setup, FF for
  hold), and the timing views have an ideal clock edge at the clock ports.

## Status

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables
  (`doc/design_review.rst`, with the clock-gating review), the correlation
  note (`doc/correlation.rst`) and the integration note (`doc/integration.rst`);
- the full RTL with its reference model and the twelve-run self-checking
  bench (locked), in Verilator and in the four-state simulator;
- the flow from synthesis to GDS: floorplan, power grid, scan, placement,
  clock tree with the chains stitched again by clock leaf, routing, ECO,
  fill, final report on the open extraction, and GDS, each a script and a
  checkpoint;
- the closure work of release 1.0, each with its run record (hold-01,
  timer-01, rc-01, sram-01, route-03), and release 1.0 (signoff-04);
- release 1.1: clock gating throughout (gating-01), the hold cells sorted by
  kind and the ECO's padding stopped (hold-02), the power on the workload and
  idle before and after (power-01), and the release itself (signoff-05).

Open, none of them a target miss:
- Eight mutants of the new draw survive (26 of 30 and 16 of 20 caught, over
  the bars of 85% and 70%). Four change nothing that a port can show: a gate
  term stuck high, a load condition stuck high behind a gate that opens only
  on it, the reset of registers read only with their own valid, and a reset
  value replaced by itself. The other four were not traced. The bench is
  locked, and each mutant is listed with its place in `signoff/pending`.
- Branch coverage fell from 99.75% to 94.61%. 22 of the 23 branches missed
  are the else arms of load conditions kept inside gated registers, whose
  gate opens only on that condition or the reset, so in functional mode the
  arm is never taken (`coverage/uncovered.txt` of the sign-off run).

Weaknesses that no target catches:
- Hold repair adds 1,397 cells. 436 of the tree stage's 1,388 sit on input
  ports, whose 0 ps minimum input delay from the mean clock arrival needs
  them, and 691 on scan chain links, twice release 1.0's 367, because the
  gates make the clock leaves smaller and more links cross from one leaf to
  the next (`runs/hold-02.rst`). Ordering a chain's leaves by clock arrival
  was not tried.
- The tree stage's hold repair still pads ends that meet its margin narrowly;
  how many cells that costs was not measured.
- The power estimate of the plan read the clock-tree saving about twice too
  high, since a gate takes its flops' place as a sink of the tree
  (`runs/power-01.rst`).
- The flow's timer takes a gate's inputs on one net as switching together,
  so it can read a path up to about 6 ps below sign-off where such a gate
  lies (`doc/correlation.rst`).
- The RC estimate reads clock nets about 13% high and nets under 1 um about
  10% high, which the layer values cannot remove (`doc/correlation.rst`).
- At the tree stage an SRAM's first tap once measured 14 ps above what the
  same tap gave later in the same session (run route-03). The cause is not
  known. The tree stage now tries the taps again on the finished tree, and
  the clock check judges the final leads.
- The floorplan check traces the chains of the first stitch. The final
  chains, stitched again after the tree, are traced by the scan check.
- The scan and four-state checks run without delays, and rely on the
  simulator's ordering of clock events (`tools/README.rst`).
- The idle power is the project's own measurement from one random start,
  without glitches, and the SRAMs' idle power is their model's alone.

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
| `make signoff` | everything again from a clean tree, the hand-off views, then the sign-off command (recorded in `runs/signoff.csv`) and the project's eleven own checks |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist (at least 70%), by unit, and a written reason for every ungated group that holds its value |
| `make gate-enables` | setup into every clock gate's enable after placement, after the tree and on the final extraction, against the stage margins |
| `make equiv-place`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |
| `make equiv-base` | equivalence of the synthesized netlist with the RTL of release 1.0, each data output read as zero while its valid is low |
| `make idle-power` | the final netlist idle for 2,000 cycles after init in the simulator, and its power at TT from that activity (`IDLE_SPEF` names the extraction) |

The design is one flat level, so the sign-off command's setup and hold
analysis is its flat timing. `build/` holds every result and is never
committed. Runs are recorded in `runs/`.
