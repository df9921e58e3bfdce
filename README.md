# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 with twelve 256x64 SRAMs (eight free-list stacks and four
reference-count banks) and about 71,000 standard cells. One layout serves two
speed grades, sorted at test: 850 MHz (`pba`) and 1 GHz (`pba_1000`).

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block of run signoff-06 (release 1.2, built from
commit 0d392c4), drawn by `make doc/layout.png` (`flow/picture.tcl`) without
signal wires and fill. Free-list banks FL0 to FL7 stand in the outer macro
columns with their pins toward the cores, and reference banks RC0 to RC3 in
the centre. The logic cells (grey) fill the core strips along the west and
east edges and the south band. Port groups are labelled at their edges. The
`gclk` tree is drawn in yellow to the leaf buffers and in green from there,
and `eclk` in magenta. The branches behind the 850 clock gates are left out.

**Release 1.2 is signed off.** Run signoff-06 built commit 0d392c4 from a
clean checkout with `make signoff`. The sign-off command passed the 850 MHz
configuration (`SIGNOFF PASS pba: 29 passed`), and every own check and every
read-back of the hand-off views passed. The 1 GHz configuration's power check
failed in that run, because its workload ran the bench at the bench's
default of 1.176 ns. The run was stopped, commit 7e0ccc9 gives that workload
1.0 ns, and the configuration was run again with `--record` on the same
build (`SIGNOFF PASS pba_1000: 29 passed`). Commit e6d6485 holds the record
of both alone. The sign-off command with `--release -j 12` on that build at
that commit then passed both configurations (`SIGNOFF PASS pba_1000: 30
passed` and `SIGNOFF PASS pba: 30 passed`, the lock and all 55 record items
of each among them). Last, `make signoff SIGNOFF_FLAGS="--release -j 12"` on
a clean clone of commit 8282196, with an empty build folder, rebuilt
everything in 2 h 25 min and ended in `SIGNOFF PASS pba: 30 passed` and
`SIGNOFF PASS pba_1000: 30 passed`, each with the lock and all 55 record
items, and with all twelve own checks and the read-backs of all twelve
hand-off views passing (run signoff-06, section "Clean release build").

**Release 1.3 is not cut.** The bench of run bench-01 drives every case
where the interface note gives an outcome or a free order for requests that
meet, and its stall run fails on the release 1.2 RTL. With its response
channel stalled, a core that sends ALLOCs behind DELTAs, or DELTAs behind
ALLOCs, has up to 29 requests accepted and not answered, where the interface
note allows 26. The core port's `req_ready` looks only at its skid buffer,
and the four-place ALLOC queue fills behind the stalled output buffer. Run
bench-01 gives the cause and the smallest fix, which was tried on a copy of
the RTL only. rtl/ is unchanged, the failing check stays in and is listed in
`tb/pending`, and release 1.2 stands as signed off with its earlier bench.

## Targets and results

All release 1.2 figures come from run signoff-06, a `make signoff` from a
clean checkout of commit 0d392c4, unless the row names another run. The
layout is closed at 1,000 ps and both grades are timed on it. Setup is at SS
with 5% OCV, hold at FF. "Flow" marks the flow's own timing, "sign-off" the
sign-off command's. The last column is release 1.1 (run signoff-05, commit
5172d3b) at 850 MHz.

| Target | Specification | 1 GHz, release 1.2 | 850 MHz, release 1.2 | Release 1.1, 850 MHz |
|---|---|---|---|---|
| gclk period, uncertainty, OCV | 1,000 or 1,176 ps; 35 ps setup, 8 ps hold; 5% | met (sdc check) | met | met |
| gclk setup after placement | 94 ps margin | +136.8 ps (flow) | +236.6 ps (flow) | +135.3 ps |
| gclk setup after the clock tree | 47 ps margin | +69.4 ps (flow) | +216.0 ps (flow) | +75.4 ps |
| gclk setup after routing | 0 ps | +75.4 ps (flow), +81.9 ps (sign-off, func) | +217.4 ps (flow), +218.3 ps (sign-off, func) | +165.7, +165.8 ps |
| hold | 0 ps at FF | +5.2 ps (flow), +5.2 ps (sign-off) | +5.2 ps (sign-off) | +4.6, +5.4 ps |
| Shift mode, 100 MHz | met | +218.3 ps setup at SS, +5.2 ps hold at FF (sign-off) | +218.3 ps setup at SS, +5.2 ps hold at FF (sign-off) | +221.9, +5.4 ps |
| gclk insertion delay | at most 350 ps to every flop and SRAM clock pin | 286.0 ps at SS, 183.8 ps at FF (one tree for both grades) | same | 291.2, 186.2 ps |
| gclk skew | at most 80 ps, SRAMs included | 62.5 ps at SS, 43.7 ps at FF | same | 69.3, 49.2 ps |
| SRAM clock lead | 20 to 40 ps before their flops, 3 ps inside | 25.5 to 33.7 ps at SS, 14.2 to 20.8 ps at FF | same | 27.0 to 32.1 ps at SS |
| Port registers from the mean arrival | within 30 ps (plan) | -20.7 ps at SS, -15.2 ps at FF; port skew 20.7 ps of 50 (sign-off) | port skew 20.7 ps of 58.8 (sign-off) | -17.1, +11.8 ps |
| Clock gate enables | the stage margins | +204.0, +95.3 and +154.4 ps after placement, tree and routing (`make gate-enables`) | 176 ps more on every enable, the period's difference | +306.5, +170.5, +225.1 ps |
| Core ports, command stream, event port | 500/530, 410, 1,000 ps outside | met, worst output setup +221.1 ps at SS (sign-off) | met, worst output setup +397.1 ps at SS | met |
| Global route overflow, router violations | none | 0 and 0 | same layout | 0 and 0 |
| DRC, LVS | clean | pass, 0 shorts, 0 of 81,030 nets open (sign-off; see below for what the deck does not judge) | same layout, pass | pass |
| Static IR drop | 2% per rail; 3.53 mW per SRAM at 1 GHz, 3 mW at 850 MHz | 1.24% on VDD, 1.57% on VSS | 1.06% on VDD, 1.34% on VSS | 1.03%, 1.30% |
| Utilization | 52% | 51.65% at the floorplan, 54.9% routed | same layout | 52.26%, 55.4% |
| Outline | about 3:2 height to width, die at most 41,117.1 um2 (frozen) | core 163.728 x 245.700 um (1.501), die 165.888 x 247.860 um, unchanged; the built abstract equals `views/pba.lef` | same layout | same |
| Edges and layers | cores west and east, command and events south, signals M1 to M7 | met (floorplan check) | same layout | met |
| SLVT share | at most 28% of cells | 2.4% of 78,628 cells (3.1% after synthesis, 2.9% at placement) | same layout | 2.4% of 79,665 |
| Cells | about 50,000 planned, corrected to about 70,000 | 70,669 after synthesis (70,622 by the sign-off count), 78,628 routed, of them 1,168 hold cells | same layout | 71,735, 79,665, 1,397 hold cells |
| RC correlation after global routing | 90% of the 1,000 worst endpoints within 25 ps, wire C within 5% | 97.9%, +0.4% at 1,000 ps (no refit) | not taken at 1,176 ps | 96.7%, -0.4% |
| Clock gating | throughout; every group of four or more flops on one enable gated | 79.2% of 19,307 flops behind 850 gates; 1,504 gated flops keep a hold mux, against 4,579 | same | 79.2% behind 850 |
| Power, workload at TT | no target; outside the SRAMs must not rise | 96.4 mW: clock 7.5, sequential 8.8, combinational 3.8, SRAMs 76.3 mW | 82.3 mW: clock 6.4, sequential 7.5, combinational 3.2, SRAMs 65.1 mW | 82.8 mW: 6.5, 7.5, 3.6, 65.2 |
| Power, idle at TT (`make idle-power`) | measured | 45.0 mW: clock 6.0, sequential 5.1, combinational 0.1, SRAM models 33.9 mW | 38.5 mW: 5.1, 4.3, 0.1, 29.0 | 38.6 mW: 5.2, 4.3, 0.1, 29.0 |
| Scan | 15 chains on gclk, 1 on eclk, full scan | 16 chains of 26 to 1,286 flops, stitched by clock leaf, shift 22,885 bits clean | same | same |
| Four-state reset | no control output unknown after reset | 28 outputs known to gclk edge 400 | same | same |
| Grant rate | 8.0 a cycle | 8.82 (bench workload) | 8.82 | 8.82 |
| Merge rate | 2.0 a cycle | 2.00 (bench workload) | 2.00 | 2.00 |
| Refill latency | 7 cycles | ALLOC streams answered at most 6 cycles apart at refill level 4 | same | same |
| Coverage, mutants | 90% of lines and branches, the command's bars (85% and 70%) | 99.79% of lines, 99.74% of branches; 27 of 30 and 17 of 20 mutants caught | same RTL | 99.80%, 94.61%; 26 of 30, 16 of 20 |

With the bench of run bench-01, coverage is unchanged (99.79% of lines,
99.74% of branches) and the default draw catches 29 of 30 and 18 of 20
mutants. Both were measured on a copy of that bench in which the failing
stall check prints its line instead of failing, since the sign-off command
measures neither while a run fails.

The idle figures are the project's own (`make idle-power`): the final netlist
runs idle for 2,000 cycles after init with both clocks running at the grade's
period, and its activity is read at TT with the sign-off run's extraction.
They leave out the power for each SRAM that sign-off adds on the workload
(`runs/power-01.rst`).

## Releases

| Release | Commit | Built from | Run | What it holds |
|---|---|---|---|---|
| 1.2 | e6d6485 (record); clean release build of 8282196 passed | 0d392c4 | signoff-06 | the 1 GHz grade on the same layout (`pba_1000`), no hold mux behind a gate that opens only on the load (1,504 gated flops keep one, against 4,579), the low-water sum in carry-save rows, 1,168 hold cells, 82.3 mW at 850 MHz and 96.4 mW at 1 GHz on the workload |
| 1.1 | 5172d3b | 2ed7b70 | signoff-05 | clock gating throughout (79.2% of flops), the output buffers loaded only when a word is sent, the ECO's hold round limited to ends that miss, 1,397 hold cells, 82.8 mW on the workload |
| 1.0 | 4757ae8 | 7f54413 | signoff-04 | the first signed-off block: 50.4% of flops gated, 1,695 hold cells, 88.7 mW on the workload |

Between releases 1.1 and 1.2 the RTL changed once (commit 29a7c42). 32
gated register groups whose load condition inside the gated block equals
the gate's enable, or which pick between two sources whose conditions make
up the enable, now load or pick without a hold, and the low-water sum adds
the eight bank counts through four rows of carry-save adders and a
Kogge-Stone adder. No register moved and every port acts as in release 1.1
in every cycle: `make equiv-previous` proves each changed unit equal to its
release 1.1 version for every parameter value that the block places. The
constraints take gclk's period from `GCLK_PERIOD`, and the flow closes the
layout at 1,000 ps. The outline, pins, floorplan, clock structure and
abstract are unchanged, and the 850 MHz grade keeps every target (run
speed-02, run signoff-06).

Between releases 1.0 and 1.1 the RTL changed once (commit 1f35579): every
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

Releases 1.1 and 1.0 are rebuilt the same way from a checkout of commits
5172d3b and 4757ae8; for release 1.2 that target runs both configurations,
`pba` and `pba_1000`, one after the other.

Signed off, for each grade: the RTL and its bench, the synthesized and
routed netlists, the routed and filled GDS, the constraints of both modes,
and every check of the sign-off command at SS, TT and FF. The project's own
checks cover the floorplan, the clock tree and SRAM leads, scan shift through
all 16 chains, the four-state reset, the stage margins of both grades, the
SLVT share, the RC correlation at the global-route checkpoint, clock gating
and its enables' timing, the equivalence of the final netlist with the RTL,
and the equivalence of the changed units with release 1.1.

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
| `pba_func.sdc`, `pba_shift.sdc` | the constraints of each mode of the 850 MHz grade in plain numbers |
| `pba_func1000.sdc`, `pba_shift1000.sdc` | the same for the 1 GHz grade |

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
- The bench runs gclk at 1.176 ns in both configurations, the period of the
  design's description. It is cycle based, so none of its results depends on
  it. The 1 GHz power check runs its workload at 1.0 ns.
- The greset run starts from a random power-up state of its own seed, so its
  gate-level runs all start from that one state.
- The hand-off SDC holds one corner for each bound (SS for setup, FF for
  hold), and the timing views have an ideal clock edge at the clock ports.

## Status

Closed:
- the specification (`doc/plan.rst`, with the 1 GHz grade's section, and
  `doc/interface.rst`), the review tables (`doc/design_review.rst`, with the
  clock-gating and 1 GHz grade reviews), the correlation note
  (`doc/correlation.rst`) and the integration note (`doc/integration.rst`,
  with the table of both grades);
- the full RTL with its reference model and the twelve-run self-checking
  bench, in Verilator and in the four-state simulator (its stall run fails,
  see Open);
- the bench of run bench-01: every case where the interface note gives an
  outcome or a free order for requests that meet is driven, counted at the
  ports and tabled in the plan's Verification section, a count at zero fails
  its run, and `make bench-cuts` shows every count failing once with its
  stimulus cut;
- the flow from synthesis to GDS: floorplan, power grid, scan, placement,
  clock tree with the chains stitched again by clock leaf, routing, ECO,
  fill, final report on the open extraction, and GDS, each a script and a
  checkpoint;
- the closure work of release 1.0, each with its run record (hold-01,
  timer-01, rc-01, sram-01, route-03), and release 1.0 (signoff-04);
- release 1.1: clock gating throughout (gating-01), the hold cells sorted by
  kind and the ECO's padding stopped (hold-02), the power on the workload and
  idle before and after (power-01), and the release itself (signoff-05);
- the 1 GHz grade: the paths of release 1.1 at 1,000 ps by class (speed-01),
  the RTL changes and their equivalence with release 1.1 (speed-02), and the
  sign-off of both grades on one build with its record, its release runs
  and a clean release build of commit 8282196 (signoff-06).

Open:
- The stalled-core bound: the stall run fails on the release 1.2 RTL with 29
  requests open where the interface note allows 26 (above, and run
  bench-01). Coverage and mutants are therefore listed as open for the
  sign-off command too, which judges neither while a run fails.
- Surviving mutants of the default draw with the bench of bench-01: 21 and
  106 change nothing that a port can show, and 99 changes only an order that
  the note leaves free. Each stands in `tb/pending` with its reason. The
  survivors of seeds 1 to 3 are answered in run bench-01: 11 change nothing
  that a port can show, and 3 change only a timing or an order that the note
  leaves free, so no check written from it can fail on them.
- The comparison with the release 1.0 RTL (`make equiv-base`) found no
  answer on this RTL in ten minutes and was taken out of the own checks.
  Release 1.1 was proven equal to 1.0 that way, and `make equiv-previous`
  proves this RTL equal to release 1.1 unit by unit.

Weaknesses that no target catches:
- Hold repair adds 1,168 cells (1,397 in release 1.1). 398 of the tree
  stage's 1,159 sit on input ports, whose 0 ps minimum input delay from the
  mean clock arrival needs them, and 542 on scan chain links, against 367 in
  release 1.0, because the gates make the clock leaves smaller and more links
  cross from one leaf to the next (`runs/hold-02.rst`, run speed-02).
  Ordering a chain's leaves by clock arrival was not tried.
- The equivalence with release 1.1 is proven unit by unit. That equal units
  make an equal block rests on their running from one reset together, and
  no single proof of the whole block has an answer (run speed-02).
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
- `make bench` builds the bench of run bench-01 in about 25 minutes, since
  the compiler takes that long over one very long generated function at its
  size optimisation. The sign-off command builds the same bench in about two.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, Python 3 with numpy, GNU make,
the installed `signoff` command (the project's sign-off), and the team's
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: specification lock, design, bench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off runs of both grades, the floorplan check, and the scan and four-state checks of the placed netlist |
| `make bench` | every bench run in Verilator |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-cuts` | every bench run once for each of its counted cases with that case's stimulus cut; each must fail on it |
| `make synth` | synthesis into `build/synth` |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan, placement |
| `make gds` | clock tree, routing, ECO stage, fill, the GDS and the final report on the open extraction |
| `make check-floorplan` | utilization, outline, macros, keep-outs, port edges, layers and scan chains |
| `make check-clock` | insertion delay, skew, SRAM lead and port-register spread |
| `make check-scan` | traces the 16 scan chains in the final netlist and shifts a pseudo-random sequence through all of them in the simulator |
| `make check-xprop` | a four-state run of the final netlist from unknown registers through reset and init, in which every control output must stay known |
| `make check-gate-faults` | both checks again on faulted copies of the final netlist, each of which must fail |
| `make check-margins` | the setup margin of the placement, clock-tree and routed checkpoints at the flow's period (1,000 ps) |
| `make grade-margins` | the same three checkpoints at both grades' periods, from the path class reports |
| `make path-classes` | setup endpoints of one checkpoint (`PATH_STAGE`) sorted by path class at the grade's period, with the facts of each class's worst path and the read-modify-write loop |
| `make check-vt` | the SLVT share of the final cells |
| `make rc-fit`, `make rc-check` | the per-layer RC fit from the flow's own estimator, and the correlation of its global-route estimate with the extraction of the detailed route |
| `make hold-paths`, `make hold-margin` | hold at FF sorted by path kind before and after the tree stage's repair, and the hold margin's measurement from the tree estimate to sign-off |
| `make handoff` | the hand-off views in `build/handoff/`, each read back by an open tool |
| `make handoff-faults` | the read-backs again on damaged views, each of which must fail |
| `make signoff` | everything again from a clean tree, the hand-off views, then the sign-off command for `pba` and for `pba_1000` (recorded in `runs/signoff.csv`) and the project's twelve own checks |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist (at least 70%), by unit, and a written reason for every ungated group that holds its value |
| `make gate-enables` | setup into every clock gate's enable after placement, after the tree and on the final extraction, against the stage margins |
| `make equiv-place`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |
| `make equiv-previous` | equivalence of each unit that differs from release 1.1 with its release 1.1 version, for every parameter value that the block places |
| `make equiv-base` | equivalence of the synthesized netlist with the RTL of release 1.0, each data output read as zero while its valid is low (no answer on this RTL, not among the own checks) |
| `make idle-power` | the final netlist idle for 2,000 cycles after init in the simulator, and its power at TT from that activity, at the 1 GHz grade or with `GCLK_PERIOD=1176` at the 850 MHz one (`IDLE_SPEF` names the extraction) |

The design is one flat level, so the sign-off command's setup and hold
analysis is its flat timing. `build/` holds every result and is never
committed. Runs are recorded in `runs/`.
