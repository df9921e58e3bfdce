route-01: first clock tree and route
====================================

The first pass through the clock tree, routing, the ECO stage, fill and the
GDS, on a netlist of the RTL before the depth change (``GRANT_CACHE_DEPTH``
32, working tree of 18:10, between commits 3437db9 and 17b8ed6), with the
clock-tree and routing scripts as they stood before they were committed. It
showed that the flow reaches a clean route, and what is left.

========================================= ===================================
Figure                                    Value
========================================= ===================================
cells after the tree and repair           91,202, 14,865 um2, 56.3%
setup after the tree, between registers   +60.0 ps at SS (margin 47 ps)
setup after routing, between registers    +25.1 ps at SS, extracted
worst setup, all paths                    -9.9 ps, ``grst_n`` to its synchronizer
hold after routing                        +8.0 ps at FF
global route overflow                     0
router violations                         0
gclk insertion, SS                        287.7 ps (limit 350)
gclk skew, SS                             72.0 ps (limit 80)
gclk insertion and skew, FF               188.7 ps and 52.0 ps
port registers from the mean, SS and FF   -12.4 ps and +10.3 ps (limit 30)
SRAM clock lead, SS                       16.2 to 43.5 ps (target 20 to 40)
========================================= ===================================

The one failing path is the bound that the constraints put on the reset
input: 2,300 ps from ``grst_n`` to the first synchronizer stage, with 2,000
ps outside. The stage lies in the south band but not next to the pin, so the
wire and its buffer take 330 ps. Placing the synchronizer at the pin, or a
bound that follows the pin's real position, is the fix for the next run.

Four SRAMs lead their flops by less than 20 ps or more than 40 ps. The
clock check (``make check-clock``) counts those as misses.

Not run here: the whole sign-off, IR drop, DRC and LVS.
