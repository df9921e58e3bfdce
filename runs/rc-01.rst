rc-01: per-layer RC fitted to the flow's own estimate
=====================================================

The RC check of run signoff-03 passed at 91.7%, but it routed the final block
again with the open global router and estimator. Judged instead on the flow's
own estimate at its global-route checkpoint, against OpenRCX on the routed
checkpoint of the same netlist, signoff-03 reads 91.6% of the 1,000 worst
endpoints within 25 ps and wire capacitance 8.7% low, which misses the 5%
target:

::

  rc_check: total wire capacitance 81.58 pF estimated, 89.37 pF extracted, -8.7%
  rc_check: signal nets 76.44 pF estimated, 84.23 pF extracted, -9.2%
  rc_check: 916 of the 1000 worst endpoints (91.6%) within 25 ps of extracted slack
  rc_check: FAIL

The layout tool estimates a net along routes between its pins, while the
committed per-layer values had been fitted to the open router's GCell
lengths. On signoff-03's global routes the GCell lengths run 14% longer in
total than the estimated ones, and 2.16 times longer on nets under 1 um,
which is where the open estimator's short-net excess comes from.

The fix fits the layer values to the layout tool's estimate itself, by
probing it one layer at a time at the checkpoint, and ``make rc-check`` now
judges that estimate. The fit was made from signoff-03's checkpoints, and
the whole layout was then built again with it (``make gds NUM_CORES=4`` on
commit f6b13a7 with the scripts and fit that landed as commit 77f53fc, in 13 minutes with synthesis).
Synthesis reads the RC set-up too, and gave 70,010 cells against 70,167.

Layout
------

========================= ======================== ========================
Stage (setup, between     signoff-03               rc-01
registers, hold FF)
========================= ======================== ========================
placement                 +159.2                   +154.4
clock tree                +130.0, +130.0, +15.0    +109.4, +109.4, +15.0
global route              +116.9, +160.5, +7.2     +103.1, +123.3, +1.4
detailed route            +123.1, +148.1, +8.1     +131.6, +147.7, +10.0
ECO, final                +137.9, +162.0, +8.1     +131.4, +149.3, +12.3
cells, final              85,758                   86,313
utilization               56.1%                    56.3%
========================= ======================== ========================

Slacks are the flow's own, in ps. Placement, the clock tree and global
routing now price wires higher, so their figures drop, and the stage margins
(94, 47 and 0 ps) are still met with room. The routed figure between
registers before the ECO is unchanged (+147.7 against +148.1 ps). The final
one is 12.7 ps lower, because the ECO gained 1.6 ps here against 13.9 ps in
signoff-03. That was not traced. Hold repair added 9,398 cells at the clock
tree and 795 in the ECO (9,038 and 559 before). The router left no
violation, and the ECO trimmed the clock of four SRAMs.

=================== ==========================================================
Own check           Result on rc-01
=================== ==========================================================
check-margins       0 misses: +154.4, +109.4 and +131.4 ps against 94, 47 and 0
check-clock         0 misses: insertion 274.5 ps, skew 58.2 ps at SS (39.6 at
                    FF), SRAM leads 20.5 to 35.1 ps, port registers within
                    9.2 ps of the mean
check-vt            SLVT 2.01% of 86,313 cells
rc-check            92.9% within 25 ps, wire capacitance +0.1%
=================== ==========================================================

Correlation
-----------

========================== ============ ============ ============ ============
Figure                     Earlier fit, Committed    Earlier fit, Committed
                           signoff-03   fit,         rc-01        fit, rc-01
                                        signoff-03
========================== ============ ============ ============ ============
endpoints within 25 ps     91.6%        97.9%        87.9%        92.9%
mean and median, ps        +7.9, +5.4   -3.3, -2.2   +6.3, +4.1   -5.1, -4.3
largest difference, ps     +41.7        -62.2        +73.1        -68.8
total wire capacitance     -8.7%        +0.0%        -8.5%        +0.1%
clock net capacitance      +0.0%        +11.7%       +0.8%        +11.9%
========================== ============ ============ ============ ============

The signoff-03 column of the committed fit is the data it was fitted on. The
check was seen to fail on three bad inputs: the earlier fit (capacitance on
both runs, and the share too on rc-01), a
fit with every layer capacitance 30% high (29.8% within 25 ps, +30.2%), and
a routed checkpoint of another netlist (``6_final``), which the comparison
of cells refused.

Unchecked
---------

- The sign-off command was not run on rc-01, so sign-off's slack for this
  layout is unknown. The floorplan, scan, four-state and equivalence checks
  were not run either.
- Clock nets are now estimated about 12% high, which makes the estimate
  pessimistic on paths whose launch and capture clocks part early. The
  largest difference above is one of them.
- The open-tool check reads 59.2% within 25 ps and +15.5% capacitance on
  rc-01 with the committed fit, since it counts GCell lengths. It was removed
  rather than kept failing.
- Nets under 1 um stay about 10% high in capacitance, which the estimate has
  no setting to correct.
