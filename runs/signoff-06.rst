signoff-06: release 1.2, both grades on one build
=================================================

``make signoff`` was run on a fresh clone of commit 0d392c4, with an empty
build folder and the locked limits beside it. The target synthesized the RTL
of run speed-02, took it through every layout stage to the GDS at 1,000 ps,
wrote and read back the hand-off views of both grades, ran the sign-off
command with ``--record -j 12`` for ``pba`` (850 MHz) and then for
``pba_1000`` (1 GHz), and then the project's twelve own checks. Synthesis and
layout took 9 minutes, the views and their read-backs about 15, the ``pba``
run about 55 and the own checks 16.

The ``pba_1000`` run failed its power check: the workload ran the bench at its
default of 1.176 ns, where the grade signs off 1.0 ns. The run was stopped
after that check, so ``make signoff`` ended with an error. Commit 7e0ccc9
gives the workload ``+period_ns=1.0`` in ``signoff/pba_1000.toml``, and the
sign-off command was run again with ``--record -j 12`` for ``pba_1000`` on the
same build at that commit (50 minutes). Nothing else changed between the two
commits that the build or the ``pba`` run reads. Commit e6d6485 holds the
``runs/signoff.csv`` of both runs and nothing else.

Layout
------

Every stage repeated run speed-02 to the last digit (same RTL, flow and
thread count).

================ ======= ================= ======== ======== ======= ====== =====
Stage            Setup   Between registers Hold, FF Overflow DRC     Cells  Util.
================ ======= ================= ======== ======== ======= ====== =====
placement        +136.8  ideal clock       not run  0        not run 75,423 53%
tree, no repair  +32.8   +32.8             -44.4    not run  not run 77,315 54.6%
clock tree       +69.4   +69.4             +7.1     not run  not run 78,610 54.9%
global route     +72.0   +72.0             -0.8     0        not run 78,610 54.9%
after repair     +72.0   +72.0             +1.8     0        not run 78,624 54.9%
detailed route   +69.3   +69.3             +4.2     0        0       78,624 54.9%
ECO              +69.3   +69.3             +4.2     0        0       78,628 54.9%
final            +75.4   +75.4             +5.2     0        0       78,628 54.9%
================ ======= ================= ======== ======== ======= ====== =====

The flow's own slacks at 1,000 ps, in ps, at SS with 5% OCV for setup and at
FF for hold; the final row is timed on the open extraction. At 1,176 ps the
same checkpoints give +236.6, +216.0 and +217.4 ps (``make grade-margins``).
The global router's first rounds left 5,065 edges short of tracks, and its
extra round ended at 0.

Sign-off
--------

Both configurations ended ``SIGNOFF PASS``: ``pba: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` and the same for ``pba_1000``. The
record check of each wrote 53 figures and compared none, as a recording run
does. The lock check found none of the 5 locked files missing or changed.

========================== =========================== ===========================
Item                       ``pba_1000`` (1 GHz)        ``pba`` (850 MHz)
========================== =========================== ===========================
setup, func, SS            +81.9 ps, core port 1       +218.3 ps, ``grst_n`` bound
                           ``quota`` to ``headroom``
hold, func, FF             +5.2 ps, chain link in      +5.2 ps, same
                           delta buffer 2
shift, setup SS / hold FF  +218.3 / +5.2 ps            +218.3 / +5.2 ps
worst output setup, SS     +221.1 ps                   +397.1 ps
port skew, gclk, SS        20.7 ps (at most 50)        20.7 ps (at most 58.8)
power, workload at TT      96.44 mW                    82.25 mW
clock, sequential,         7.52, 8.79, 3.80,           6.40, 7.49, 3.24,
combinational, SRAMs       76.33 mW                    65.12 mW
static IR drop VDD, VSS    1.24%, 1.57%                1.06%, 1.34%
DRC, LVS, routing          pass                        pass
rtl, equiv                 19,307 of 19,307 registers  same
                           proven
========================== =========================== ===========================

The ``pba`` figures against release 1.1 (run signoff-05): setup +218.3
against +165.8 ps, hold +5.2 against +5.4 ps, power 82.25 against 82.76 mW
(combinational 3.24 against 3.64 mW), IR drop 1.06% and 1.34% against 1.03%
and 1.30%. The sign-off command's comparison of the RTL with the netlists now
proves every register, where release 1.1 left 12 points of the low-water sum
to random cycles.

Own checks
----------

``check-floorplan``, ``check-clock`` (insertion 286.0 ps, skew 62.5 ps, SRAM
leads 25.5 to 33.7 ps, port registers -20.7 ps at SS), ``check-scan``,
``check-xprop``, ``check-margins``, ``grade-margins``, ``check-vt`` (2.4%),
``rc-check`` (97.9%, +0.4%), ``clock-gating`` (79.2%), ``gate-enables``,
``equiv-final`` and ``equiv-previous`` (30 jobs) pass. The hand-off abstract
equals ``views/pba.lef``, and all twelve views were read back.

Idle power
----------

``make idle-power`` on this build with the sign-off run's TT extraction,
once at each grade's period:

=================== ========= ========= ===============
mW                  1 GHz     850 MHz   1.1, 850 MHz
=================== ========= ========= ===============
clock network       5.96      5.07      5.20
sequential          5.10      4.35      4.34
combinational       0.06      0.06      0.06
SRAMs (model only)  33.88     29.04     29.04
total               45.00     38.51     38.64
=================== ========= ========= ===============

Release runs
------------

The sign-off command was then run with ``--release -j 12`` on the same build
at commit e6d6485, once for each configuration, ``pba_1000`` first. It ended ``SIGNOFF PASS pba_1000:
30 passed; not applicable: frozen, antenna, levels, faults``, with the lock
and all 55 record items passing, in 50 minutes. Its summary, as the command
printed it:

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 73 s
  PASS  structure    7 of 7 items passed, 99 s
  PASS  placement    4 of 4 items passed, 100 s
  PASS  design       14 of 14 items passed, 116 s
  PASS  bench        16 of 16 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  mutants      2 of 2 items passed, 315 s
  PASS  coverage     3 of 3 items passed, 358 s
  PASS  rtl          6 of 6 items passed, 463 s
  PASS  electrical   13 of 13 items passed, 604 s
  PASS  parasitics   3 of 3 items passed, 606 s
  PASS  slack        36 of 36 items passed, 619 s
  PASS  corners      11 of 11 items passed, 624 s
  PASS  lvs          7 of 7 items passed, 624 s
  PASS  grid         7 of 7 items passed, 679 s
  PASS  crossings    5 of 5 items passed, 762 s
  PASS  macros       7 of 7 items passed, 796 s
  PASS  gatesim      24 of 24 items passed, 892 s
  PASS  drc          3 of 3 items passed, 1361 s
  PASS  power        4 of 4 items passed, 1362 s
  PASS  routing      6 of 6 items passed, 1515 s
  PASS  ir           2 of 2 items passed, 1632 s
  PASS  clocks       16 of 16 items passed, 2986 s
  PASS  exceptions   3 of 3 items passed, 2986 s
  PASS  constrained  19 of 19 items passed, 2986 s
  PASS  sdc          21 of 21 items passed, 2987 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       55 of 55 items passed, 0 s
  SIGNOFF PASS pba_1000: 30 passed; not applicable: frozen, antenna, levels, faults

The ``pba`` release run followed on the same build and ended ``SIGNOFF PASS
pba: 30 passed; not applicable: frozen, antenna, levels, faults``, with the
lock and all 55 record items passing, in 51 minutes.

Clean release build
-------------------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` was then run on a fresh
clone of commit 8282196 (the record of e6d6485 and documents only since),
with an empty build folder and the locked limits beside it, from 23:10 to
01:35 UTC (2 h 25 min, 12.9 GB at most). Synthesis and layout took 8
minutes, the hand-off views and their read-backs 7, the ``pba`` run 59, the
``pba_1000`` run 56 and the own checks 14. Every stage repeated the figures
of the layout table above (+136.8, +69.4 and +75.4 ps at the three
checkpoints; 78,628 cells; RC 979 of 1,000 endpoints, +0.4% of wire
capacitance). The target ended with exit status 0. Lines from its output,
some cut short:

::

  handoff: 12 views in build/handoff, all read back
  SIGNOFF PASS pba: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pba_1000: 30 passed; not applicable: frozen, antenna, levels, faults
  check_floorplan: 0 misses
  check_clock: 0 misses
  check-scan: PASS, 16 chains (15 gclk, 1 eclk) of 26 to 1286 flops, 22885 bits compared, 0 mismatches
  check-xprop: PASS, 28 control outputs known from the release of each reset to gclk edge 400
  check_margins: 0 misses
  grade_margins: 0 misses
  ok: SLVT share 2.40% of cells, cap 28%
  check_vt: 0 misses
  rc_check: 979 of the 1000 worst endpoints (97.9%) within 25 ps of extracted slack
  rc_check: PASS
  all     19307   15291   79.2%    850
  gate-enables: PASS
  equiv-previous: 30 jobs against release 1.1 (5172d3b), exit 0

The equivalence check of the final netlist with the RTL (``make
equiv-final``) ended equivalent. In both sign-off runs the lock passed 3 of 3 items and the record 55 of 55; the same
six mutants survived as in the recorded runs (0, 21, 22, 99, 105 and 106).
The clock-gating check (``make clock-gating``) found 79.2% of the flops
gated, over its bar of 70%, and printed no miss; its table is the line that
starts with ``all`` above.

Not done
--------

No power at SS or FF, and no glitch power.
