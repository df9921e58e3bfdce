route-02: clock tree and route at the frozen outline
====================================================

The same earlier netlist as route-01 (``GRANT_CACHE_DEPTH`` 32, 73,954
cells), placed in the frozen outline and taken through the clock tree,
routing, the ECO stage, fill and the GDS with the scripts of commit f979f68.
The older netlist fills the outline to 54.03% at the floorplan, above the
52% that the depth-16 netlist gives, and the floorplan check reports that.

=============== =========== ================= ======== ========= ======= =======
Stage           Setup, all  Between registers Hold, FF Overflow  DRC     Util.
=============== =========== ================= ======== ========= ======= =======
placement       +149.2      ideal clock       not run  0         not run 56%
clock tree      -28.9       +50.8             +15.0    not run   not run 58.5%
global route    -44.9       +55.2             +5.5     0         not run 58.5%
final, sign-off -14.3       +47.9             +6.4     0         0       58.46%
=============== =========== ================= ======== ========= ======= =======

The clock check passes with no miss on the routed block: insertion 281.3 ps
at SS and 175.5 ps at FF, skew 73.2 and 41.3 ps with the SRAMs, SRAM lead
24.6 to 37.6 ps at SS, port registers within 22.9 ps of the mean. Sign-off's
clocks check agrees (mean latency 251.8 ps, port skew 22.9 ps, clock slew
42.4 ps at TT), and parasitics, electrical, corners, placement, macros, grid
and routing pass there with ``--only``.

The one failing endpoint is the reset bound again. The constraints give
``grst_n`` its input delay from the mean clock arrival, so after the tree its
arrival is 2,000 ps plus about 252 ps of clock latency, which the 2,300 ps
``set_max_delay -ignore_clock_latency`` bound cannot hold, although the
synchronizer flop sits 15 ps from the pin. The fix belongs in the
constraints: a reset input delay on the plain clock, or a bound that counts
the latency. Hold repair added 11,410 cells, 92% of them on scan paths from
one flop to the next flop's scan input. Stitching the chains by leaf clock
net would remove most of them.
