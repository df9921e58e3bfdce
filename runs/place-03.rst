place-03: placement at the frozen outline
=========================================

Commit 618f365: the RTL at ``GRANT_CACHE_DEPTH`` 16 with the refill decision
taken after the cycle's grants, and the outline frozen at a core of 163.728 x
245.700 um.

=================================== ==========================
Figure                              Value
=================================== ==========================
cells after synthesis               70,118
flops                               19,307
utilization at the floorplan        51.98%
utilization after repair            54%
worst setup slack, SS with OCV      +180.9 ps
total negative slack                0
=================================== ==========================

Synthesis alone reported -233 ps with ideal clocks and wires by fan-out,
against -95 ps before the refill change, on paths from the core ports'
``second_valid`` (fanout 77 before buffering) into ``headroom`` and the
cache occupancy. Placement with repair buffered that net, and the placed
slack is 48 ps better than place-02, because the smaller caches shorten the
strip paths. The placement margin of 94 ps is met by 87 ps.
