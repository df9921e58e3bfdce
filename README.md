# Koklass-PBA

`pba` is the parameter-buffer page allocator of the GPU tiler. It hands 4 KB
pages of the parameter buffer to the eight binning cores, up to eight pages a
cycle, and takes them back by reference counting, two deltas a cycle. It is one
flat block on ASAP7 with twelve 256x64 SRAMs (eight free-list stacks and four
reference-count banks) and about 71,000 standard cells. One layout serves two
speed grades, sorted at test: 850 MHz and 1 GHz.

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block after ECO 1 (run eco-02), drawn by
`flow/picture.tcl` from the ECO's database without signal wires and fill; the
607 cells that the ECO added are too small to show. Free-list banks FL0 to
FL7 stand in the outer macro columns with their pins toward the cores, and
reference banks RC0 to RC3 in the centre. The logic cells (grey) fill the
core strips along the west and east edges and the south band. Port groups
are labelled at their edges. The `gclk` tree is drawn in yellow to the leaf
buffers and in green from there, and `eclk` in magenta. The branches behind
the 850 clock gates are left out.

## Status

**Release 1.2 is signed off** (run signoff-06) and is now frozen: `rtl/`,
`constraints/` and the flow's stage scripts are those of release 1.2, and
`make check-frozen` finds that a build of them gives the synthesized and
final netlists, DEF and GDS of a clean build of the release commit, digest
for digest (the GDS with its dates zeroed).

**Release 1.2 has a fault, which ECO 1 repairs.** The bench of run bench-01
found that a core whose response channel is stalled can have 29 requests
accepted and not answered, where the interface note allows 26. The core
port's `req_ready` looked only at its skid buffer, and the ALLOC queue filled
behind the stalled output buffer. ECO 1 as first built (run eco-01) counted
the open requests, but a stalled core could still hold a delta that the
delta buffer could not take, and a low-water round then waited for it until
the core took a response. ECO 1 now lowers each core port's `req_ready`
before the port could hold more than 16 RELEASEs and DELTAs in its delta path
or 4 ALLOCs short of its output buffer, so every accepted delta enters the
delta buffer and a stalled core has at most 26 open. It is applied as a
functional ECO on the routed release 1.2 layout: the change is a patch in
`eco/`, applied to a copy of the RTL in the build folder, and
`flow/eco1.tcl` adds 40 flops, 559 gates and 8 buffers to the routed database
and removes 27, with no start cell moved (plan, section "ECO 1: the
stalled-core bound"; run eco-02).

**Release 1.3 is not yet released.** Every sign-off check passes on the ECO's
layout, but the release steps have not been run (see Open). The verdicts of
the four configurations, the ECO's on the build of run eco-02 and the frozen
ones on that of run eco-01 (the frozen design is equal by digest):

| Configuration | Judges | Verdict |
|---|---|---|
| `pba_eco1` | the ECO's layout at 850 MHz, with the patched bench | `SIGNOFF PASS pba_eco1: 31 passed` (with `--record`, run eco-02) |
| `pba_1000_eco1` | the ECO's layout at 1 GHz, with the patched bench | `SIGNOFF PASS pba_1000_eco1: 31 passed` (with `--record`, run eco-02) |
| `pba` | the frozen release 1.2 layout at 850 MHz, with the present bench | `SIGNOFF OPEN pba (not signed off): 25 passed; open: bench, coverage, mutants, gatesim`, the rows of `tb/pending` only |
| `pba_1000` | the frozen release 1.2 layout at 1 GHz, with the present bench | `SIGNOFF OPEN pba_1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim`, the rows of `tb/pending` only |

`pba` and `pba_1000` stay open for good on the rows of `tb/pending`: the
stall run fails on the frozen design in the bench and in the gate-level runs,
and the sign-off command measures coverage and mutants only when every run
passes. The failing test is kept in the bench. Moving it into the ECO's patch
would let the frozen configurations pass on a design that has the fault.

## Targets and results

The ECO's figures come from run eco-02 (the build of commit 3a2aadf), and
those of release 1.2 from run signoff-06, unless a row names another run.
The layout is closed at 1,000 ps and both grades are timed on it. Setup is
at SS with 5% OCV, hold at FF. "Flow" marks the flow's own timing,
"sign-off" the sign-off command's.

| Target | Specification | 1 GHz, ECO 1 | 850 MHz, ECO 1 | 1 GHz, release 1.2 | 850 MHz, release 1.2 |
|---|---|---|---|---|---|
| Stalled core | at most 26 requests accepted and not answered; a round never waits on a stalled core | 22 with deltas alone, 6 with ALLOCs alone, 25 at most in the mixes; every round behind a stalled core closes 17 cycles after the last acknowledgement | same RTL | 29; a round can wait on a stalled core | same |
| gclk period, uncertainty, OCV | 1,000 or 1,176 ps; 35 ps setup, 8 ps hold; 5% | met (sdc check) | met | met | met |
| gclk setup after placement and the tree | 94 and 47 ps margins | +136.8, +69.4 ps (flow; the ECO keeps them) | +236.6, +216.0 ps | same | same |
| gclk setup after routing | 0 ps | +75.1 ps (flow), +81.1 ps (sign-off) | +217.4 ps (flow), +217.4 ps (sign-off) | +75.4, +81.9 ps | +217.4, +218.3 ps |
| hold | 0 ps at FF | +5.2 ps (flow), +5.2 ps (sign-off) | +5.2 ps (sign-off) | +5.2 ps | +5.2 ps |
| Worst core-port input and output, setup | 500 and 530 ps outside | +197.6 and +179.9 ps (flow) | +373.6 and +355.9 ps (flow) | +197.6, +185.1 ps | +373.6, +361.1 ps |
| gclk insertion delay | at most 350 ps to every flop and SRAM clock pin | 286.1 ps at SS, 183.9 ps at FF over 19,333 pins | same tree | 286.0, 183.8 ps | same |
| gclk skew | at most 80 ps, SRAMs included | 62.6 ps at SS, 43.7 ps at FF | same | 62.5, 43.7 ps | same |
| SRAM clock lead | 20 to 40 ps before their flops, 3 ps inside | 25.6 to 33.7 ps at SS | same | 25.5 to 33.7 ps | same |
| Port registers from the mean arrival | within 30 ps (plan) | 964 within -20.7 ps at SS, -15.2 ps at FF | port skew 20.7 ps of 58.8 (sign-off) | 964 within -20.7, -15.2 ps | same |
| Clock gate enables | the stage margins | met at every checkpoint (`make gate-enables`) | met | +204.0, +95.3, +154.4 ps | met |
| Global route overflow, router violations | none | 0 and 0 | same layout | 0 and 0 | same |
| DRC, LVS | clean | pass, 0 shorts, 0 of 81,702 nets open (sign-off; see below for what the deck does not judge) | pass, 0 shorts, 0 of 81,702 nets open (sign-off) | pass | pass |
| Static IR drop | 2% per rail; 3.53 mW per SRAM at 1 GHz, 3 mW at 850 MHz | 1.24% on VDD, 1.57% on VSS | 1.06% on VDD, 1.34% on VSS | 1.24%, 1.57% | 1.06%, 1.34% |
| Utilization, outline | 52%; die at most 41,117.1 um2 (frozen) | 55.0% routed; outline, pins and abstract unchanged (frozen check; the built abstract equals `views/pba.lef`) | same layout | 54.9% | same |
| SLVT share | at most 28% of cells | 2.42% of 79,208 cells | same layout | 2.40% of 78,628 | same |
| Cells | about 70,000 (corrected plan) | 71,017 after synthesis of the patched RTL, 79,208 routed, of them 1,168 hold cells | same layout | 70,669, 78,628, 1,168 | same |
| ECO size | frozen goals | 607 cells added (40 scan flops, 559 gates, 8 buffers), 27 removed, 0 moved or resized, 1,050 nets routed again | same | - | - |
| Clock gating | throughout; every group of four or more flops on one enable gated | 79.1% of gclk flops behind 849 gates; `deltas_held` is ungated by design, with its reason | same | 79.2% of all flops behind 850 | same |
| Power, workload at TT | no target; outside the SRAMs must not rise | 96.59 mW: clock 7.54, sequential 8.86, combinational 3.86, SRAMs 76.33 mW | 82.38 mW: clock 6.42, sequential 7.55, combinational 3.30, SRAMs 65.12 mW | 96.4 mW | 82.3 mW |
| Power, idle at TT (`make idle-power`) | measured | 45.06 mW | 38.57 mW | 45.0 mW | 38.5 mW |
| Scan | 15 chains on gclk, 1 on eclk, full scan | 16 chains of 26 to 1,300 flops, shift 23,293 bits clean | same | 26 to 1,286, 22,885 bits | same |
| Four-state reset | no control output unknown after reset | 28 outputs known to gclk edge 400 | same | same | same |
| Grant and merge rate | 8.0 and 2.0 a cycle | 8.82 and 2.00; at most 15 open requests on a core whose `rsp_ready` is high | same RTL | 8.82, 2.00 | same |
| Coverage, mutants | 90% of lines and branches, the command's bars (85% and 70%) | 99.59% of lines, 99.74% of branches; 29 of 30 and 17 of 20 caught | same RTL | not measured by the command (a run fails); 99.79%, 99.74%, 29 and 18 on a review copy (run bench-01) | same |
| Equivalence | final netlist equal to the RTL | proven against the patched RTL (`make equiv-final` and sign-off's equiv and rtl) | same | proven | same |

The idle figures are the project's own (`make idle-power`): the final netlist
runs idle for 2,000 cycles after init with both clocks running at the grade's
period, and its activity is read at TT with the extraction of the final
layout. They leave out the power for each SRAM that sign-off adds on the
workload (`runs/power-01.rst`).

## Releases

| Release | Commit | Built from | Run | What it holds |
|---|---|---|---|---|
| 1.3 (ECO 1) | not yet released: the recording `make signoff`, the release runs and the clean release build are open | 3a2aadf (build of run eco-02, record fa5fa64) | eco-02 | the stalled-core bound repaired by a functional ECO on the routed release 1.2 layout: limits on the deltas and ALLOCs that each core port holds, so no delta waits outside the delta buffer; 607 cells added and 27 removed, 1,168 hold cells, 82.38 mW at 850 MHz on the workload |
| 1.2 | e6d6485 (record); clean release build of 8282196 passed | 0d392c4 | signoff-06 | the 1 GHz grade on the same layout (`pba_1000`), no hold mux behind a gate that opens only on the load (1,504 gated flops keep one, against 4,579), the low-water sum in carry-save rows, 1,168 hold cells, 82.3 mW at 850 MHz and 96.4 mW at 1 GHz on the workload |
| 1.1 | 5172d3b | 2ed7b70 | signoff-05 | clock gating throughout (79.2% of flops), the output buffers loaded only when a word is sent, the ECO's hold round limited to ends that miss, 1,397 hold cells, 82.8 mW on the workload |
| 1.0 | 4757ae8 | 7f54413 | signoff-04 | the first signed-off block: 50.4% of flops gated, 1,695 hold cells, 88.7 mW on the workload |

Release 1.3 is release 1.2 with ECO 1 applied. The frozen design builds
release 1.2 unchanged, `eco/pba_core_port.patch` and `eco/bench.patch`
change a copy of the RTL and bench in `build/eco/src`, synthesis of that copy
gives the ECO's reference netlist, and `flow/eco1.tcl` copies the new and
changed registers' cones from it into the routed release 1.2 database. The
ECO configurations `pba_eco1` and `pba_1000_eco1` judge the result, with a
frozen table whose start is the routed release 1.2 layout. Only
`core[*].u_port` changes: `deltas_held` is new, and `ready_q` loads from a
new cone. The outline, pins, abstract and clock tree (but for the 40 new
sinks) are unchanged, and so is every other register.
`make signoff` builds the frozen design, judges `pba` and `pba_1000`, applies
ECO 1, runs the own checks on both layouts, and judges the ECO
configurations. For release 1.3 it is run as

    make signoff                                   # records all four configurations
    make signoff SIGNOFF_FLAGS="--release -j 12"   # the release, after the record's commit

and passes when the ECO configurations end in SIGNOFF PASS and the frozen ones
are open on the rows of `tb/pending` only.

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
those of the ECO's layout, which release 1.3 hands off, by `make eco1` into
`build/eco/handoff/`. `make signoff` writes both. Each is read back by an open tool before the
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

## Closed and open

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
  and a clean release build of commit 8282196 (signoff-06);
- ECO 1 (runs eco-01 and eco-02): the frozen design rebuilt equal to release
  1.2 by digest, the RTL change and the bench change as patches, the ECO
  stage on the routed release 1.2 database, every own check on the ECO's
  layout, and `pba_eco1` and `pba_1000_eco1` passing every sign-off check on
  the build of run eco-02, with their record committed (fa5fa64);
- no low-water round waits on a stalled core: each core port limits the
  deltas and ALLOCs that it holds, and five stall cases that failed on the
  first ECO 1 now close every round 17 cycles after the last acknowledgement
  with the core still stalled, on every core (run eco-02);
- `make bench` builds the bench in under a minute, where it took about 25.
  The bench's one long generated function is compiled without optimisation,
  as the sign-off command does, since the size optimisation took over ten
  minutes on it.

Open:
- The release of 1.3: `make signoff` from a clean checkout with the record of
  all four configurations, the record's commit, the sign-off command with
  `--release` on that build for `pba_eco1` and `pba_1000_eco1`, and a clean
  `make signoff SIGNOFF_FLAGS="--release -j 12"`. None has been run. The
  ECO's figures above are from the build of run eco-02, and the frozen
  configurations' record is that of run eco-01.
- `pba` and `pba_1000` stay open on the rows of `tb/pending` (the stall run
  in the bench and at gate level, coverage and mutants), as they judge the
  frozen release 1.2 design, which has the fault.
- Surviving mutants of the default draw with the bench of bench-01: 21 and
  106 change nothing that a port can show, and 99 changes only an order that
  the note leaves free. On the ECO, 102 survives too: it loads a skid word
  every cycle, and with ECO 1's limits the skid never holds a word after
  reset. Each stands in `tb/pending` with its reason. The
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
- Three hand-made mutants of ECO 1's logic survive the bench (run eco-02).
  Leaving either skid word out of the ALLOC sum cannot be seen, since the
  skid never holds a word after reset. Leaving a delta's departure out of the
  limit delays `req_ready` by one cycle after a delta leaves a full buffer,
  which the note does not time. The skid's second word is therefore never
  written, and line coverage is 99.59% (99.79% before).
- The bench allows a round 56 cycles to close behind a stalled core, of
  which 24 for the close itself come from the RTL (17 seen), since the note
  gives no time for it. Its stalled cores' deltas are applied long before
  the acknowledgements, and one core is stalled at a time.
- The ALLOC limit one too high is caught only by the ALLOCs-alone figure of
  6, since one ALLOC more would still not strand a delta.
- The ECO copies the reference's cone of each `ready_q` whole, so about 40
  gates a port repeat logic that the layout already holds (559 gates in all).
  Copying only the limits would have added fewer cells, but the reference
  netlist holds no net for them alone.
- Scan chains 1, 2, 12 and 13 change their output polarity with the ECO,
  since each port adds five inverting flops (`doc/integration.rst`).
- The frozen table excepts the 27 removed gates by the names that the frozen
  synthesis gives them, which stay fixed while the frozen design does.
- The ECO's own checks read the frozen placement and tree checkpoints where
  they judge stages before routing (floorplan, placement and tree margins),
  since the ECO starts after routing.
- CI judges the ECO's function group without its gate-level runs, which need
  the routed ECO; `make signoff` runs them.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, Python 3 with numpy, GNU make,
the installed `signoff` command (the project's sign-off), and the team's
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: specification lock, design, bench and mutants of the frozen design and of ECO 1's patched copy, the flow through placement, equivalence of the placed netlist, the early sign-off runs of both grades, the floorplan check, and the scan and four-state checks of the placed netlist |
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
| `make signoff` | everything again from a clean tree: the frozen design with its hand-off views, the sign-off command for `pba` and `pba_1000`, the project's thirteen own checks, then ECO 1 with its views and own checks (`make eco-checks`) and the sign-off command for `pba_eco1` and `pba_1000_eco1`; all recorded in `runs/signoff.csv` unless `SIGNOFF_FLAGS` says `--release` |
| `make check-frozen` | the frozen build's synthesized and final netlists, DEF and GDS against the digests of release 1.2 (`runs/frozen-1.2.sha256`) |
| `make eco-source`, `make eco-synth` | the patched copy of the RTL and bench in `build/eco/src`, and its synthesis, the ECO's reference netlist |
| `make eco1`, `make eco-checks` | the ECO stage on the routed release 1.2 database, fill, GDS and hand-off views in `build/eco`, and the own checks on the ECO's layout |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist (at least 70%), by unit, and a written reason for every ungated group that holds its value |
| `make gate-enables` | setup into every clock gate's enable after placement, after the tree and on the final extraction, against the stage margins |
| `make equiv-place`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |
| `make equiv-previous` | equivalence of each unit that differs from release 1.1 with its release 1.1 version, for every parameter value that the block places |
| `make equiv-base` | equivalence of the synthesized netlist with the RTL of release 1.0, each data output read as zero while its valid is low (no answer on this RTL, not among the own checks) |
| `make idle-power` | the final netlist idle for 2,000 cycles after init in the simulator, and its power at TT from that activity, at the 1 GHz grade or with `GCLK_PERIOD=1176` at the 850 MHz one (`IDLE_SPEF` names the extraction) |

The design is one flat level, so the sign-off command's setup and hold
analysis is its flat timing. `build/` holds every result and is never
committed. Runs are recorded in `runs/`.
