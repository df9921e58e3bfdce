signoff-04: release 1.0
=======================

``make signoff SIGNOFF_FLAGS="--release --record -j 12"`` was run on a fresh
clone of commit 7f54413, with an empty build folder and the specification's
locked limits beside the clone. It synthesized the frozen RTL, took it
through every layout stage to the GDS, wrote and read back the hand-off
views and ran the project's own checks, all of which passed. The sign-off
command refused the two flags together (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the
target ended with an error after its own checks. A release run compares the
figures with ``runs/signoff.csv``, which still held those of signoff-03.

The sign-off command was therefore run twice more on the same build folder.
The first run, with ``--record -j 12``, wrote the new ``runs/signoff.csv``,
which commit 4757ae8 holds. The clone was then moved to commit 4757ae8, which
differs from 7f54413 only in ``runs/`` and the documents, none of them an
input of the build, and the second run, with ``--release -j 12``, judged the
release against that record. The build, the hand-off views and the own checks took 32 minutes, the
recording run 62 minutes and the release run 50 minutes, each with
``-j 12``.

Against signoff-03 the release holds the closure work: the scan chains
stitched again by clock leaf after the tree and a hold margin taken from
measurement (hold-01), SRAM taps chosen near the middle of the lead window
and a second try on the finished tree (sram-01, route-03), the constraints
read again on routed parasitics and the final report on the open extraction
(timer-01, route-03), global-route hold repair of missed ends only
(route-03), and the RC fit to the flow's own estimator (rc-01).

Layout
------

================ ======= ================= ======== ======== ======= ====== =====
Stage            Setup   Between registers Hold, FF Overflow DRC     Cells  Util.
================ ======= ================= ======== ======== ======= ====== =====
placement        +154.4  ideal clock       not run  0        not run        54%
tree, no repair  +136.4  +136.4            -36.8    not run  not run 76,256 54.8%
clock tree       +104.5  +104.5            +7.1     not run  not run 77,199 54.9%
global route     +133.0  +133.0            -3.3     0        not run 77,199 54.9%
after repair     +132.6  +132.6            +0.3     0        not run 77,202 54.9%
detailed route   +134.7  +134.7            +2.6     0        0       77,202 54.9%
ECO              +136.8  +136.8            +8.0     0        0       77,834 55.0%
final            +149.5  +149.5            +7.9     0        0       77,834 55.0%
================ ======= ================= ======== ======== ======= ====== =====

Slacks are the flow's own, in ps, at SS with 5% OCV for setup and at FF for
hold. The final row is timed on the open extraction, as sign-off times it.
Hold repair added 1,060 cells at the clock tree, 3 on the global routes and
632 in the ECO, 1,695 in all against 9,585 in signoff-03. The global
router's first rounds left 19 edges short of tracks, and its extra rounds
ended at 0.

Sign-off
--------

The recording run ended ``SIGNOFF PASS pba: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. The lock check compared the
limits, the frozen outline's goal among them, with the locked copy and
passed. The release run ended ``SIGNOFF PASS pba: 30 passed; not applicable:
frozen, antenna, levels, faults``: every check passed again, and the record
check found all 55 of its figures within their bounds of the recorded ones.
The release run's summary, as the command printed it:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 66 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 90 s
  PASS  design       14 of 14 items passed, 139 s
  PASS  bench        16 of 16 items passed, 140 s
  PASS  placement    4 of 4 items passed, 154 s
  PASS  grid         7 of 7 items passed, 282 s
  PASS  crossings    5 of 5 items passed, 367 s
  PASS  equiv        6 of 6 items passed, 413 s
  PASS  coverage     3 of 3 items passed, 413 s
  PASS  lvs          7 of 7 items passed, 822 s
  PASS  parasitics   3 of 3 items passed, 831 s
  PASS  electrical   13 of 13 items passed, 832 s
  PASS  slack        36 of 36 items passed, 838 s
  PASS  corners      11 of 11 items passed, 838 s
  PASS  macros       7 of 7 items passed, 856 s
  PASS  rtl          7 of 7 items passed, 1175 s
  PASS  gatesim      24 of 24 items passed, 1272 s
  PASS  routing      6 of 6 items passed, 1634 s
  PASS  power        4 of 4 items passed, 1679 s
  PASS  mutants      2 of 2 items passed, 1752 s
  PASS  drc          3 of 3 items passed, 1800 s
  PASS  ir           2 of 2 items passed, 2039 s
  PASS  exceptions   3 of 3 items passed, 3010 s
  PASS  constrained  19 of 19 items passed, 3011 s
  PASS  clocks       16 of 16 items passed, 3011 s
  PASS  sdc          21 of 21 items passed, 3012 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       55 of 55 items passed, 0 s
  SIGNOFF PASS pba: 30 passed; not applicable: frozen, antenna, levels, faults


======================= =====================================================
Item                    Result
======================= =====================================================
setup, func, SS         +149.7 ps, ``u_low_water.count[34]`` to
                        ``u_low_water.sum[12]``
setup, shift, SS        +228.1 ps, the ``grst_n`` bound
hold, FF                +7.9 ps, ``scan_in[15]`` to the eclk reset
                        synchronizer, in both modes
port skew, gclk, SS     14.5 ps (at most 58.8), mean arrival 251.3 ps
clock slew, TT          40.2 ps (at most 60)
static IR drop          1.10% on VDD, 1.29% on VSS (at most 2%)
power, TT, workload     88.7 mW, 65.1 mW of it in the SRAMs
DRC, LVS                pass; 0 shorts, 0 of 80,358 nets open
die area                41,117.0 um2 (goal at most 41,117.1)
coverage                99.79% of lines, 99.75% of branches
mutants                 30 of 30 drawn and 20 of 20 control mutants caught
bench, gate level       24 of 24 runs pass on the synthesized netlist
rebuilt                 the built abstract equals ``views/pba.lef``
======================= =====================================================

The flow's final setup and hold (+149.5 and +7.9 ps on the open extraction)
read within 0.2 ps of sign-off's on the same worst paths.

Own checks
----------

=================== ==========================================================
Check               Result
=================== ==========================================================
check-floorplan     pass: 51.99% of a 163.7 x 245.7 um core, ratio 1.501,
                    every port on its edge, 15 chains on gclk and 1 on eclk
check-clock         pass: insertion 276.9 ps at SS and 178.2 ps at FF, skew
                    60.0 and 42.4 ps over 19,293 pins; SRAM leads 25.3 to
                    31.0 ps at SS (12.5 to 19.2 ps at FF), 5.3 ps inside the
                    window at the nearer edge; port registers within -14.5 ps
                    at SS and +10.8 ps at FF of the mean
check-scan          pass: 16 chains of 26 to 1,286 flops, 22,885 bits, 0
                    mismatches
check-xprop         pass: 28 control outputs known to gclk edge 400, readies
                    at edge 264
check-margins       pass: +154.4, +104.5 and +149.5 ps against 94, 47 and 0
check-vt            pass: SLVT 1,722 of 77,834 cells, 2.2%
rc-check            pass: 96.7% of the 1,000 worst endpoints within 25 ps,
                    wire capacitance -0.1% (clock nets +11.8%)
clock-gating        pass: 9,728 of 19,307 flops (50.4%) behind 476 gates,
                    every ungated group that holds its value has a reason
equiv-final         pass: the final netlist equals the RTL at every output
                    and SRAM pin after reset
=================== ==========================================================

Hand-off views
--------------

``make handoff`` wrote ten views and read each back:

- the abstract links with both netlists, 1,261 pins against 1,259 ports
  (1,261 with supply pins), every pin drawn as in the layout, obstructions
  on M1 to M8;
- the SPEF annotates every net with a load (464 drivers without a load have
  none);
- the timing views agree with flat timing at 34 port figures, worst
  differences -5.6 ps at SS (``core3_rsp_ready`` setup), -3.8 ps at TT and
  -2.9 ps at FF, all on the pessimistic side;
- the hand-off SDCs time the block as the project's do: worst slack of every
  path group and the slack at 951 to 965 port endpoints within 0.005 ps, the
  same 11,272 unconstrained endpoints in shift mode (11,115 registers behind
  a gate held open in the open timer, 157 scan inputs and outputs launched
  only by them), none in func mode.

The rebuilt abstract equals the committed ``views/pba.lef``.

Not judged or not run
---------------------

- DRC ran the flow's KLayout deck on 85 of the die's 425 windows, and
  56,859 markers lie in 13 rules that stock blocks also break, which the
  command does not judge.
- The kit has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted. It has no antenna rules.
- The SRAM has a typical view only, so paths through it, its power and the
  IR drop are estimates.
- The command's comparison of the RTL with the final netlist rests on 20,000
  random cycles for 12 of 59,440 compare points (``u_low_water.sum[10]`` to
  ``sum[12]`` and 9 more). The equivalence checker (``make equiv-final``)
  proved the final netlist equal to the RTL at every output and SRAM pin
  after reset, with registers not paired one to one.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- The hand-off SDCs are compared at SS for setup and FF for hold only, and
  the timing views at 34 port figures of each corner.
