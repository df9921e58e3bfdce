gating-01: clock gating throughout
==================================

Synthesis and the whole flow to the GDS with ``make gds`` (8 threads), then
every own check, from the RTL of commit 1f35579 with the flow and checks of
commit 6df4605. Release 1.0 (commit 4757ae8, run signoff-04) is the baseline.

Cause
-----

The clock-gating report of release 1.0 gated 50.4% of flops. It named 2,072
flops that load whole words on one enable as "not gated in the RTL", and
2,902 flops with a synchronous reset and an enable that stayed on the free
clock, because no gate carried the reset in its enable. The output buffers
loaded in every cycle that their slot was free.

Change
------

Every group of four or more flops that holds on one enable now sits behind a
gate, and a group with a reset is gated on its load condition or its reset
(the plan's clock-gating section lists them). The output buffers load only
when a word is offered. The clock-gating check now wants a written reason
for every ungated group that holds, reset or not, and fails under a gated
share of 70%.

========================== ================= =================
Unit                       1.0 gated         gating-01 gated
========================== ================= =================
grant caches               1,664 of 1,952    1,912 (98.0%)
core ports                 384 of 3,784      3,200 (84.6%)
command interface          0 of 410          270 (65.9%)
delta buffers              4,072 of 6,824    5,736 (84.1%)
free-list banks            1,472 of 2,296    1,960 (85.4%)
merge unit                 1,888 of 2,088    1,908 (91.4%)
event queue                64 of 89          80 (89.9%)
event port (``eclk``)      0 of 22           16 (72.7%)
low-water detector         0 of 167          16 (9.6%)
init sequencer             0 of 20           9 (45.0%)
all                        9,728 (50.4%)     15,291 (79.2%)
gates                      476               850
========================== ================= =================

Equivalence
-----------

``make equiv-base`` proves the synthesized netlist equal to the RTL of
release 1.0 at every port, each data output read as zero while its valid is
low: EQUIVALENT (exit 0), mode replace, registers free, ``scan_en`` held at
0. ``make equiv-final`` proves the final netlist equal to the new RTL. The
comparison with release 1.0 failed (NOT-EQUIVALENT) on a copy of the
synthesized netlist with the enable of core port 4's head gate tied low. With
that enable tied high it found no difference, since ``head_data`` keeps its
own load condition behind the gate. A run against the RTL of commit 17b8ed6
was stopped undecided after 18 minutes. Every bench run passes on the new RTL
(12 of 12).

Layout
------

============================ ================ ================
Figure                       signoff-04       gating-01
============================ ================ ================
cells after synthesis        70,010           71,735
routed cells, utilization    77,834, 55.0%    79,665, 55.4%
setup at placement (94)      +154.4           +135.3
setup after the tree (47)    +104.5           +75.4
setup, final extraction      +149.5           +165.7
hold, final extraction       +7.9             +4.6
insertion at SS / FF         276.9 / 178.2    291.2 / 186.2
skew at SS / FF              60.0 / 42.4      69.3 / 49.2
SRAM leads at SS             25.3 to 31.0     27.0 to 32.1
port registers at SS / FF    -14.5 / +10.8    -17.1 / +11.8
SLVT share                   2.2%             2.4%
RC check                     96.7%, -0.1%     96.7%, -0.4%
hold cells                   1,695            1,397
============================ ================ ================

Slacks are the flow's, in ps, with the stage margin in brackets. The clock
figures are ``make check-clock`` on the final extraction. Skew rose by 9 ps,
since gated branches sit one ICG deeper than free ones, and stays 11 ps under
the 80 ps limit. ``make gate-enables`` times every gate's enable: the worst
are 306.5 ps at placement, 170.5 ps after the tree (a grant cache's refill
gate) and 225.1 ps on the final extraction (a delta buffer's flag gate,
then the core port's head gate from ``rsp_ready``), so no group stays ungated
for timing. The check was seen to fail with a margin of 200 ps after the
tree (4 gates under it).

``make check-floorplan``, ``check-clock``, ``check-scan`` (16 chains, 22,885
bits, 0 mismatches), ``check-xprop``, ``check-margins``, ``check-vt``,
``rc-check``, ``clock-gating``, ``gate-enables``, ``equiv-final`` and
``equiv-base`` pass. The hand-off abstract equals the committed
``views/pba.lef``. The hold cells are sorted by kind in run hold-02.

Not done
--------

The chains are stitched by clock leaf as before. With 850 gates the leaves
are smaller, so 691 tree-stage hold cells sit on chain links, against 367 in
release 1.0. Ordering the leaves of a chain by clock arrival could take most
of them back, and was not tried.
