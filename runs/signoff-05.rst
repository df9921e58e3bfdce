signoff-05: release 1.1
=======================

``make signoff`` was run on a fresh clone of commit 2ed7b70, with an empty
build folder. Its default flags (``--record -j 12``) make the sign-off command
write the record. The target synthesized the gated RTL, took it through every
layout stage to the GDS, wrote and read back the hand-off views, ran the
sign-off command and then the project's eleven own checks. Commit 5172d3b
holds the new ``runs/signoff.csv`` and nothing else, and the sign-off command
was then run with ``--release -j 12`` on the same build at that commit.

The release was made twice. The first ``make signoff`` ended in
``SIGNOFF PASS`` and its record became commit 5172d3b, but the machine was
shut down during the release run that followed, and its build was lost. On a
new machine ``make signoff`` was run again on a fresh clone of 2ed7b70: its
``runs/signoff.csv`` came out equal, byte for byte, to the one in commit
5172d3b, and every figure of the layout table below repeated. The release run
was then made on that build. The figures below are those of the second
``make signoff`` and of its release run.

In the second run, synthesis and layout to the GDS took 8 minutes, the
hand-off views with their read-backs 15, the recording run 56 and the own
checks 10, 89 minutes in all. No copy of the specification's locked limits
stood beside that clone, so its recording run reports the lock check as not
applicable; the locked limits were put beside the clone before the release
run, which compared them.

The release was then repeated as the README gives it for a new user: a
fresh clone of commit 2331e22, which adds only documents to 5172d3b, with an
empty build folder and the locked limits beside it, and
``make signoff SIGNOFF_FLAGS="--release -j 12"``. It ended
``SIGNOFF PASS pba: 30 passed; not applicable: frozen, antenna, levels,
faults``, with the lock and all 55 record items passing and every own check
passing, in 71 minutes.

Against release 1.0 (run signoff-04) the release holds the clock gating of
run gating-01 and the ECO hold repair of run hold-02. Its power is in run
power-01.

Layout
------

================ ======= ================= ======== ======== ======= ====== =====
Stage            Setup   Between registers Hold, FF Overflow DRC     Cells  Util.
================ ======= ================= ======== ======== ======= ====== =====
placement        +135.3  ideal clock       not run  0        not run        54%
tree, no repair  +101.2  +101.2            -38.8    not run  not run 78,422 55.3%
clock tree       +75.4   +75.4             +7.2     not run  not run 79,635 55.4%
global route     +77.1   +77.1             -16.2    0        not run 79,635 55.4%
after repair     +138.9  +138.9            +0.1     0        not run 79,655 55.4%
detailed route   +151.8  +151.8            -2.3     0        0       79,655 55.4%
ECO              +151.8  +151.8            +5.6     0        0       79,665 55.4%
final            +165.7  +165.7            +4.6     0        0       79,665 55.4%
================ ======= ================= ======== ======== ======= ====== =====

Slacks are the flow's own, in ps, at SS with 5% OCV for setup and at FF for
hold. The final row is timed on the open extraction, as sign-off times it.
Hold repair added 1,388 cells at the clock tree, none on the global routes
and 9 in the ECO, 1,397 in all against 1,695 in release 1.0. The global
router's first rounds left 2 edges short of tracks, and its extra round ended
at 0. In the first run every stage's report matched run gating-01 to the
digest; the second run, on another machine, gave the same figures in every
row, so the layout repeats at eight threads.

Sign-off
--------

The recording run (the second ``make signoff``) ended ``SIGNOFF PASS pba: 28
passed; not applicable: lock, frozen, antenna, levels, faults, record``: the
record check wrote 53 figures and compared none, and the lock check found no
locked limits beside the clone. The release run at commit 5172d3b, with the
locked limits beside the clone, ended ``SIGNOFF PASS pba: 30 passed; not
applicable: frozen, antenna, levels, faults``: the lock check found none of
the 4 locked files missing or changed, every check passed again, and the
record check found all 55 of its items within their bounds of the recorded
figures. It took 56 minutes with ``-j 12``. The release run's summary, as the
command printed it:

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 80 s
  PASS  structure    7 of 7 items passed, 102 s
  PASS  design       14 of 14 items passed, 104 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 369 s
  PASS  crossings    5 of 5 items passed, 373 s
  PASS  equiv        6 of 6 items passed, 444 s
  PASS  mutants      2 of 2 items passed, 450 s
  PASS  parasitics   3 of 3 items passed, 913 s
  PASS  electrical   13 of 13 items passed, 913 s
  PASS  slack        36 of 36 items passed, 922 s
  PASS  corners      11 of 11 items passed, 922 s
  PASS  lvs          7 of 7 items passed, 934 s
  PASS  placement    4 of 4 items passed, 1008 s
  PASS  rtl          7 of 7 items passed, 1056 s
  PASS  grid         7 of 7 items passed, 1082 s
  PASS  gatesim      24 of 24 items passed, 1161 s
  PASS  macros       7 of 7 items passed, 1260 s
  PASS  drc          3 of 3 items passed, 1787 s
  PASS  power        4 of 4 items passed, 1821 s
  PASS  routing      6 of 6 items passed, 1921 s
  PASS  ir           2 of 2 items passed, 2150 s
  PASS  constrained  19 of 19 items passed, 3433 s
  PASS  exceptions   3 of 3 items passed, 3433 s
  PASS  clocks       16 of 16 items passed, 3433 s
  PASS  sdc          21 of 21 items passed, 3434 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       55 of 55 items passed, 0 s
  SIGNOFF PASS pba: 30 passed; not applicable: frozen, antenna, levels, faults

======================= =====================================================
Item                    Result
======================= =====================================================
setup, func, SS         +165.8 ps, free-list bank 5 ``pending[2][2]`` to
                        ``free_count[9]``
setup, shift, SS        +221.9 ps, the ``grst_n`` bound
hold, FF                +5.4 ps, core port 1 ``init_q`` to the scan input
                        of ``second_data[34]``, in both modes
port skew, gclk, SS     17.1 ps (at most 58.8), mean arrival 259.6 ps
clock slew, TT          38.8 ps (at most 60)
static IR drop          1.03% on VDD, 1.30% on VSS (at most 2%)
power, TT, workload     82.76 mW: clock network 6.49, sequential 7.47,
                        combinational 3.64, SRAMs 65.15 mW; 121.1 nJ over
                        the 1,463.5 ns workload
DRC, LVS                pass; 0 shorts, 0 of 82,215 nets open
die area                41,117 um2 (goal at most 41,117.1)
cells                   71,723 after synthesis by the command's count
                        (71,688 buffers and ties aside), 19,307 registers
coverage                99.80% of lines, 94.61% of branches
mutants                 26 of 30 drawn and 16 of 20 control mutants caught
                        (bars 85% and 70%); the eight survivors are listed
                        in ``signoff/pending``
bench, gate level       24 of 24 runs pass: 12 on the synthesized and 12 on
                        the final netlist
rebuilt                 the built abstract equals ``views/pba.lef``
======================= =====================================================

The flow's final setup and hold (+165.7 and +4.6 ps on the open extraction)
read within 0.8 ps of sign-off's.

Own checks
----------

Each of the eleven own checks passed at the end of ``make signoff``:

- ``check-floorplan``: 0 misses, 52.26% utilization of the core at the
  floorplan, chains of 19,307 flops, scan enable on a buffer tree.
- ``check-clock``: insertion 291.2 ps and skew 69.3 ps at SS, 186.2 and
  49.2 ps at FF, SRAM leads 27.0 to 32.1 ps at SS (7.0 ps inside the window),
  port registers within -17.1 ps at SS and +11.8 ps at FF of the mean.
- ``check-scan``: 16 chains of 26 to 1,286 flops, 22,885 bits shifted with no
  mismatch, order as the stitcher listed.
- ``check-xprop``: the 28 control outputs known from each reset to ``gclk``
  edge 400, the readies up at edge 264.
- ``check-margins``: +135.3, +75.4 and +165.7 ps against 94, 47 and 0 ps.
- ``check-vt``: SLVT 2.43% of 79,665 cells.
- ``rc-check``: 96.7% of the 1,000 worst endpoints within 25 ps, wire
  capacitance -0.4%.
- ``clock-gating``: 15,291 of 19,307 flops (79.2%) behind 850 gates, every
  ungated group that holds with its reason.
- ``gate-enables``: every enable above its stage margin.
- ``equiv-final``: the final netlist equal to the RTL.
- ``equiv-base``: the synthesized netlist equal to the release 1.0 RTL, data
  outputs read as zero while their valid is low.

Not run or not judged
---------------------

The sign-off command's DRC ran on 85 of 425 windows and left 56,513 markers
of 13 stock rules unjudged; the kit has no LVS deck and no antenna rules.
Eight mutants of the new draw survive, over the bars, and are listed in
``signoff/pending``.
