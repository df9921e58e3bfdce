signoff-02: first make signoff from a clean checkout
====================================================

``make signoff`` was run on a fresh clone of commit 549111e, with an empty
build folder. It synthesized the frozen RTL, took it through every layout
stage to the GDS, ran the whole sign-off command with ``--record`` and then
the floorplan and clock checks. Synthesis and the layout took about five
minutes and the sign-off command 50 minutes (``-j 12``).

The clone stood where the specification's locked limits could not be found,
so the lock check was not applicable in this run. The next run stands beside
them.

Layout
------

================ ======= ================= ======== ======== ====== ===== =====
Stage            Setup   Between registers Hold, FF Overflow DRC    Cells Util.
================ ======= ================= ======== ======== ====== ===== =====
clock tree       +71.7   +71.7             +15.0    not run  not run 85,698 56.1%
global route     +70.6   +70.6             +15.0    0        not run 87,023 56.3%
detailed route   +53.3   +53.3             +10.4    0        0      87,023 56.3%
ECO, final       +53.3   +53.3             +12.1    0        0      87,270 56.4%
================ ======= ================= ======== ======== ====== ===== =====

Slacks are the flow's own, in ps, at SS with 5% OCV for setup and at FF for
hold. The clock tree's hold repair added 10,183 cells, most of them on the
scan paths from one flop's output to the next flop's scan input. The reset
bound, which failed in route-02 and signoff-01, has +218.2 ps after the tree
now that it counts the clock arrival that the reset's input delay carries.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 25 checks passed, and slack and gatesim
failed only because the pending rows ``pba:slack`` and ``pba:gatesim`` had
nothing left to cover::

    FAIL  slack        36 of 37 items passed, 792 s
            fail pending/*: nothing fails under the pending row pba:slack: remove the row
    FAIL  gatesim      24 of 25 items passed, 1013 s
            fail pending/*: nothing fails under the pending row pba:gatesim: remove the row

Both rows are removed. Figures from the report:

======================= =====================================================
Item                    Result
======================= =====================================================
setup, func, SS         +65.1 ps, ``u_pool.g_buffer[1].u_buffer.entry_valid[3]``
                        to ``push_ready``
setup, shift, SS        +221.5 ps
hold, FF                +12.2 ps
port skew, gclk, SS     20.6 ps (at most 58.8), mean arrival 239.8 ps
clock slew, TT          41.7 ps
static IR drop          1.03% on VDD, 1.35% on VSS (at most 2%)
power, TT, workload     88.5 mW, 65.1 mW of it in the SRAMs
DRC, LVS, routing       pass
mutants                 28 of 30 caught; 21 and 28 survive
coverage, equivalence   pass
======================= =====================================================

Own checks
----------

``check-floorplan`` passed: 51.98% at the floorplan, height over width
1.501, every port on its edge, 16 chains over 19,307 flops.

``check-clock`` found one miss on the routed block::

    gclk slow: insertion 276.6 ps (core[4].u_cache.group[3].slot[0].page[9]$_DFF_P_/CLK), skew 78.7 ps, mean 239.8 ps over 19293 pins
    MISS: SRAM u_pool.g_free_list[5].u_free_list.u_sram.u_ram leads its flops by 40.5 ps at slow, target 20 to 40

The other eleven SRAMs led by 30.0 to 38.8 ps, and port registers were within
20.6 ps of the mean. The ECO stage trims SRAM leads above the window, but it
measures them before its own hold repair and reroute. It now also trims a
lead within 3 ps of the top.

The scan shift and four-state checks were not yet part of ``make signoff`` at
this commit. Run by hand on this run's final netlist with the rules of commit
bfc0bdf, both passed: 16 chains of 26 to 1,286 flops shifted 22,885 bits with
no mismatch, and the 28 control outputs stayed known from the release of each
reset to gclk edge 400, with the readies rising at edge 264.
