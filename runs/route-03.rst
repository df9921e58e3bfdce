route-03: the closure changes together
======================================

``make gds`` was run at eight threads on commit 8b13eaa, which holds the
re-stitched scan chains and the derived hold margin (hold-01), the SRAM tap
selection (sram-01), the constraints read on routed parasitics (timer-01),
the RC fit to the flow's own estimate (rc-01) and the final report on the
open extraction. The sign-off command then ran its timing group alone
(``--only timing``) on the same database, and the own checks ran after it.

Layout
------

================ ======= ================= ======== ====== =====
Stage            Setup   Between registers Hold, FF Cells  Util.
================ ======= ================= ======== ====== =====
placement        +154.4  ideal clock       not run         54%
tree, no repair  +136.4  +136.4            -36.3    76,256 54.8%
clock tree       +105.9  +105.9            +7.1     77,166 54.9%
global route     +131.6  +131.6            -3.4     77,166 54.9%
after repair     +130.0  +130.0            +7.8     78,187 55.1%
detailed route   +130.1  +130.1            +7.9     78,187 55.1%
ECO              +130.4  +130.4            +7.9     78,293 55.1%
final            +143.2  +143.2            +7.8     78,293 55.1%
================ ======= ================= ======== ====== =====

Hold repair added 910 cells at the clock tree, 1,012 on the global routes and
106 in the ECO, 2,028 in all against 9,585 in signoff-03. The global-route
repair was set off by two input ports (``core0_req`` opcode bits, 1.4 and
3.4 ps short) and then padded about a thousand ends that met hold narrowly,
since the layout tool's hold repair keeps slack in hand at a margin of 0 ps
too. Commits 7c00a35 and 7f54413 have that repair mend only the ends that
miss. The router left no violation.

Sign-off timing and own checks
------------------------------

=========================== =========================================
Item                        Result
=========================== =========================================
setup, func, SS             +143.2 ps, ``u_low_water.sum[12]``
setup, shift, SS            +226.0 ps
hold, FF                    +7.8 ps, ``scan_in[15]`` to the eclk reset
                            synchronizer
port skew, clock slew       17.8 ps, 39.6 ps
timing group                8 of 8 checks pass
make check-margins          pass: +154.4, +105.9 and +143.2 ps
make check-floorplan        pass
make check-scan             pass, 22,885 bits, 0 mismatches
make rc-check               pass, 95.4% within 25 ps, wire C -0.2%
make check-clock            1 miss: free-list bank 0 leads by 21.9 ps
=========================== =========================================

The flow's final figures equal sign-off's, setup and hold alike.

Free-list bank 0 came out 1.1 ps short of the 3 ps margin inside its window.
At the tree stage its first tap measured 35.8 ps before trimming, and the same
tap measured 21.8 ps once the tap search had ended, so the trims could not
bring it back. Commit 0483383 tries an SRAM's taps again on the finished tree
when its trims cannot reach the aim. The ECO could not raise the lead either,
since the SRAM's buffer was already at the size that gave the least delay
within the slew limit.

Not run here: the rest of the sign-off command, the hand-off views, the
four-state and clock-gating checks, and equivalence.
