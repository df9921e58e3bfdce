speed-02: the RTL changes of the 1 GHz grade
============================================

Synthesis and the whole flow to the final report (8 threads) from the RTL of
commit 29a7c42, with the flow of commit 9a8788a, and then the project's
checks on the same build: the stage margins of both grades, the clock tree,
Vt, gate enables, clock gating, hold cells by kind, the scan and four-state
runs, and the equivalence checks.

Cause
-----

Release 1.1's review found 22 of its 23 missed branches in else arms of
load conditions kept inside gated registers. Synthesis keeps a hold mux
before D on every such flop: 4,579 gated flops in 46 groups, by the new
count in ``make clock-gating``. The low-water sum was release 1.1's worst
path at 850 MHz, a chain of ripple adders 24 cells deep.

Change
------

- 32 groups whose load condition inside the gated block equals the gate's
  enable, or which pick between two sources whose conditions make up the
  enable, now load or pick without a hold. The 14 groups left pick on a
  narrower condition than their gate.
- The eight bank counts are reduced to two words by four rows of carry-save
  adders, 14 bits wide, and a Kogge-Stone adder adds the two.

Result
------

============================== ================== ==================
Figure                         speed-01 (1.1)     speed-02
============================== ================== ==================
gated flops with a hold mux    4,579 (46 groups)  1,504 (14 groups)
low-water sum, cell levels     24                 17
cells after synthesis          72,575             70,681
cells routed, area             80,629, 13,708.1   78,628, 13,432.7
placement, 1 GHz / 850 MHz     +123.7 / +197.0    +136.8 / +236.6
clock tree, 1 GHz / 850 MHz    +71.5 / +178.0     +69.4 / +216.0
final, 1 GHz / 850 MHz         +87.8 / +196.0     +75.4 / +217.4
hold after the ECO, flow       +5.1               +5.2
tree-stage hold cells          1,091              1,159
SLVT                           2.8%               2.4%
insertion, SS                  266.9 ps           286.0 ps
skew, SS                       54.3 ps            62.5 ps
SRAM leads at SS               28.8 to 32.4 ps    25.5 to 33.7 ps
port registers, SS             +14.6 ps           -20.7 ps
============================== ================== ==================

The gate enables met +204.0, +95.3 and +154.4 ps at 1 GHz after placement,
the tree and routing, the refill gate of the grant caches being the worst
after the tree. The tree stage's 1,159 hold cells sort as 542 on chain links,
398 on input ports, 155 between registers and 64 into SRAMs. Routing added
5 and the ECO 4 more.

SLVT by stage (``make check-vt`` on each checkpoint's DEF), against the cap
of 28%:

=================== ======== =========
Checkpoint          Cells    SLVT
=================== ======== =========
synthesis, scan     70,669   2,186, 3.1%
placement           75,423   2,152, 2.9%
tree, before repair 77,451   1,888, 2.4%
tree                78,610   1,888, 2.4%
routed              78,624   1,888, 2.4%
final               78,628   1,888, 2.4%
=================== ======== =========

The repair stops at each margin, so slack above it is not a figure that the
flow aims at. The lower slack after the tree than in speed-01 follows from
a different placement, with the same margins met.

Equivalence and other checks
----------------------------

``make equiv`` proved the synthesized netlist equal to the new RTL. ``make
equiv-previous`` proved each of the nine changed units equal to its release
1.1 version, once for each parameter value that the block places (30 jobs,
about four minutes), and failed on a copy of the RTL with the core port's
head gate tied open. A first form of that check, one job over the whole
block, gave up without an answer after 41 minutes (INCONCLUSIVE, no relation
found between the registers). ``make equiv-base``, the comparison with
release 1.0, was still searching after eight minutes, where release 1.1's
took one, so it was taken out of the own checks (release 1.1 was proven
equal to 1.0 that way, and the new RTL is proven equal to release 1.1).

Every bench run passed. Line coverage is 99.79% and branch coverage 99.74%
(384 of 385), against 94.61% in release 1.1: the else arms that the change
removed were the missed branches. The mutant draw changed with the RTL: 27
of 30 and 17 of 20 caught, and the six survivors are listed in
``signoff/pending``.

``make rc-check`` at 1,000 ps: 979 of the 1,000 worst endpoints (97.9%)
within 25 ps, wire capacitance +0.4% (signal nets -0.5%), so no refit.
``make check-floorplan``, ``check-scan`` (16 chains, 22,885 bits, 0
mismatches) and ``check-xprop`` pass, and ``make handoff`` wrote and read back
all twelve views, with an SDC for each mode of both grades. The built
abstract equals ``views/pba.lef``.

Not done
--------

No sign-off run was made on this build. Sign-off of both grades is run
signoff-06, on a clean build of the same RTL.
