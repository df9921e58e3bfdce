place-01: first placement of the full RTL
=========================================

The first netlist of the whole RTL (working tree after commit 3437db9,
``GRANT_CACHE_DEPTH`` 32) went through floorplan, power grid, scan
replacement, placement with scan stitching, repair and detailed placement.
Clocks were ideal and wires estimated from placement.

=================================== ==========================
Figure                              Value
=================================== ==========================
cells after synthesis               70,263
flops                               20,062
die                                 166.6 x 248.9 um
core                                164.5 x 246.8 um (3:2)
utilization at the floorplan        51.98%
utilization after repair            53.7%
worst setup slack, SS with OCV      +106.9 ps
total negative slack                0
trial global route overflow         0 after four extra passes
scan chains                         15 on gclk, 1 on eclk
=================================== ==========================

Worst paths, all inside the south band and the core ports::

    u_low_water.count[2]          -> u_low_water.sum[13]          106.9 ps
    core[7].u_port.quota[0]       -> core[7].u_port.headroom[16]  110.0 ps
    g_free_list[2].pending[1][1]  -> g_free_list[2].free_count[10] 120.1 ps

The slack is above the 94 ps placement margin, so the long paths of the plan
(crossbar and steals) are not limiting at this stage. The netlist is about 40%
above the planned 50,000 cells, which made the core 164 x 247 um instead of
146 x 219 um.

The hottest global-route area, 119% of what detailed routing can fill, lies
over the centre macro column at (88, 151) um, and 1.9% of the die is above
100%. Nothing was routed in detail, and hold was not looked at.
