hold-01: scan chains stitched by clock leaf, hold margin from measurement
=========================================================================

The netlist and placement of signoff-03, taken through the clock tree,
routing, the ECO stage, fill and the GDS with ``make gds NUM_CORES=4``, from
commit f6b13a7 with the scan and hold changes that landed as commit
8b13eaa. In signoff-03 the tree stage's hold
repair added 9,026 cells and the ECO 559, about 11% of the routed cells. The
same commit rerun at four threads gave the same figures, so signoff-03 serves
as the baseline below.

Cause
-----

``make hold-paths`` sorts every hold endpoint at FF by the kind of its worst
path, on the tree stage's state just before hold repair (the new checkpoint
``4_cts_tree``, saved after setup repair), in func and in shift mode, and puts each cell that the
repair added to the kind of the worst path through it. Skew is the capture
clock latency less the launch latency, as timed at FF, with the timer's
credit for the shared part of the tree added back.

==================== ========= ======= ============= ======= ===========
Kind                 Endpoints Under 0 Under margin  Worst   Cells added
==================== ========= ======= ============= ======= ===========
chain link           19,291    722     8,303         -35.0   8,360
register to register 18,791    0       135           +1.5    84
clock gate enable    476       0       0             +61.3   0
input port           446       370     376           -27.1   532
output port          635       0       1             +13.3   0
into SRAM            696       0       35            +1.9    50
out of SRAM          0         0       0                     0
==================== ========= ======= ============= ======= ===========

That is signoff-03 at its margin of 15 ps, in ps. The same sort on hold-01,
at its margin of 7 ps, follows.

==================== ========= ======= ============= ======= ===========
Kind                 Endpoints Under 0 Under margin  Worst   Cells added
==================== ========= ======= ============= ======= ===========
chain link           19,291    58      200           -31.2   276
register to register 18,784    0       7             +2.3    38
clock gate enable    476       0       0             +62.0   0
input port           453       370     375           -27.1   448
output port          635       0       0             +13.3   0
into SRAM            696       0       4             +1.8    36
out of SRAM          0         0       0                     0
==================== ========= ======= ============= ======= ===========

Shift mode gave the same
counts and slacks to the tenth, because a chain link's hold check does not
depend on ``scan_en`` and both modes share the clocks' hold uncertainty. No
endpoint's worst hold path started at an SRAM.

================ ======================= =======================
Skew of a link   Every link, signoff-03  Every link, hold-01
================ ======================= =======================
-20 to -5 ps     25                      4
-5 to 0 ps       1,484                   3,320
0 to 5 ps        9,476                   14,781
5 to 10 ps       5,211                   680
10 to 20 ps      2,458                   399
20 ps and more   637                     107
================ ======================= =======================

The chains were stitched by location after global placement, before the
tree existed. Neighbours on a chain therefore often hang on different clock
leaves, or on different gated branches, and a link from a flop's QN to the
next SI has only the flop's own delay of about 30 ps to set against the
skew. A link with no skew meets hold by 15 to 30 ps at FF, so with the 15 ps
margin every link that saw more than a few ps of skew took buffers: 8,303 of
the 19,291 links fell under the margin, with 5 to 40 ps of skew, and the
links took 93% of the repair cells. Input ports take the next share. Their
delay counts from the mean clock arrival with a least input delay of 0, so
they need buffers by the constraints and were not touched here.

Fix
---

- The chains are stitched again after ``clock_tree_synthesis`` and before
  ``repair_design``, in ``flow/cts.tcl``. Each clock's flops are grouped by
  the net that drives their clock pins and cut into 15 slabs on ``gclk`` and
  one on ``eclk`` as before, with lengths of 1,285 and 1,286 flops and 26 on
  ``eclk``. The same ports and port buffers are kept, no chain ends on a
  synchronizer's first stage, and ``scan_chains.txt`` lists the final
  chains. The stitching procedures moved from ``flow/place.tcl`` to
  ``flow/scan.tcl``, which both stages source, and placement gave the same
  result as before.
- The tree stage's hold margin is now 7 ps instead of 15, from ``make
  hold-margin`` on signoff-03's databases and sign-off's own figures.

=============================================== ====== ===== ====== ===== =====
Measured on signoff-03, ps                      Least  1%    Median 99%   Most
=============================================== ====== ===== ====== ===== =====
routed extraction less tree estimate            -10.7  -5.2  -0.1   +4.0  +12.2
sign-off less flow, final block, 200 worst ends -1.5   -1.5  -0.3   +2.7  +3.7
=============================================== ====== ===== ====== ===== =====

The first row covers the 11,792 endpoints within 10 ps of the tree stage's
worst hold. The margin is the drop at the first percentile,
5.2 ps, plus the 1.5 ps by which sign-off read below the flow at worst,
rounded up. On the flow's final block sign-off's worst hold was +11.8 ps and
the flow's +8.1 ps. The same measurement on the hold-01 block gives 3.0 ps
and 1.2 ps, so 5 ps, and the margin stays at 7.

Results
-------

Before is signoff-03 (eight threads, the same figures at four), after is
hold-01 at four threads. Sign-off figures come from ``signoff run
signoff/pba.toml --only timing`` and ``--only power``.

=================================== ============= =============
Figure                              signoff-03    hold-01
=================================== ============= =============
hold cells, tree stage              9,026         798
hold cells, ECO                     559           563
cells, routed                       85,758        77,505
cell area                           13,940 um2    13,441 um2
utilization, routed                 56.1%         54.9%
chain links under the tree margin   8,303 (15 ps) 200 (7 ps)
flow, setup, all paths, SS          +137.9        +136.1
flow, setup between registers, SS   +162.0        +165.5
flow, hold, FF                      +8.1          +5.4
sign-off, setup, func, SS           +174.9        +177.0
sign-off, setup, shift, SS          +220.3        +221.7
sign-off, hold, func, FF            +11.8         +6.8
sign-off, hold, shift, FF           +11.8         +6.8
port skew, gclk, SS (sign-off)      14.4 ps       14.1 ps
clock slew, TT (sign-off)           41.3 ps       40.7 ps
scan links, flop to flop            26.4 mm       50.5 mm
routed wire                         573.9 mm      594.5 mm
power, TT, bench workload           88.6 mW       88.5 mW
=================================== ============= =============

Every timing group of sign-off passed (``SIGNOFF PARTIAL pba (not signed
off): 8 passed``). Scan link length is the sum of the distances between the
origins of neighbours on the chains. A chain now visits its leaves one after
another, and a leaf spreads wider than a band of the old serpentine, so that
length nearly doubled and routed wire grew by 3.6%.

After the fix the tree stage added 798 cells: 448 on input ports, 276 on
chain links, 38 between registers and 36 into SRAMs. The ECO's 563 cells come
from its own hold round at a 5 ps margin, which it runs because it trimmed
the clocks of six SRAMs, as in signoff-03. Sign-off's worst hold is now an
input port, ``core1_req_data[4]`` to its input register at +6.8 ps.

``make check-floorplan``, ``make check-clock`` and ``make check-scan`` pass
on the new layout (16 chains of 26 to 1,286 flops, 22,885 bits, order
compared with the stitch list), and ``make check-gate-faults`` caught all six
faulted netlists.

Not run or not checked
----------------------

- The whole sign-off was not run, only ``--only timing`` and ``--only
  power``. Power passed at 88.5 mW, of which the SRAMs take 65.1 mW and the
  combinational cells 3.45 mW (3.51 in signoff-03).
- ``check-floorplan`` traces the chains of the placement checkpoint, which
  are the first stitch. The final chains are traced only by ``check-scan``,
  which also checks that no chain mixes clocks or ends on a synchronizer's
  first stage.
- The two fixes were not run apart. At the tree stage, the new chains had
  982 links under 15 ps and the old ones between 1,562 and 4,532 links under
  7 ps, from the binned counts.
- The routed length of the scan nets alone was not measured, only the
  distances between neighbours. The router left no violation.
- ``flow/settings.mk`` changed after the layout run, in its comment only, so
  make sees every stage as out of date.
