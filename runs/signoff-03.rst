signoff-03: make signoff of the frozen RTL, SIGNOFF PASS
========================================================

``make signoff`` was run on a fresh clone of commit 0647878, with an empty
build folder and the specification's locked limits beside the clone. It
synthesized the frozen RTL, took it through every layout stage to the GDS, ran
the whole sign-off command with ``--record`` (``-j 12``) and then the
project's own checks. Synthesis and the layout took about five minutes, the
sign-off command 52 minutes and the own checks about 20 minutes.

Against signoff-02 this run has three changes: the ECO trims an SRAM lead
within 3 ps of the window's top, the bench checks refill timing for ALLOCs of
one and three pages and the response order after a stall, and the per-layer
RC fit comes from the routed block at the frozen outline. The new fit prices
signal wires about a fifth higher than the old one, so placement repair left
more slack, and the flow's routed setup went from +53.3 to +137.9 ps.

Layout
------

================ ======= ================= ======== ======== ======= ====== =====
Stage            Setup   Between registers Hold, FF Overflow DRC     Cells  Util.
================ ======= ================= ======== ======== ======= ====== =====
placement        +159.2  ideal clock       not run  0        not run        54%
clock tree       +130.0  +130.0            +15.0    not run  not run 85,193 56.1%
global route     +116.9  +160.5            +7.2     0        not run 85,193 56.1%
detailed route   +123.1  +148.1            +8.1     0        0       85,193 56.1%
ECO, final       +137.9  +162.0            +8.1     0        0       85,758 56.1%
================ ======= ================= ======== ======== ======= ====== =====

Slacks are the flow's own, in ps, at SS with 5% OCV for setup and at FF for
hold. The clock tree's hold repair added 9,026 cells, most of them on the
scan paths. The ECO trimmed the clock of six SRAMs (free-list banks 0, 2, 3,
6 and 7, reference bank 1), added 559 hold cells and rerouted the nets it
touched with no router violation. The global router's first rounds left 6
edges short of tracks, and its extra rounds ended at 0.

Sign-off
--------

The verdict was ``SIGNOFF PASS pba: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable. The lock check compared the limits
with the locked copy and passed.

======================= =====================================================
Item                    Result
======================= =====================================================
setup, func, SS         +174.9 ps, ``u_pool.g_free_list[6].u_free_list.pending``
                        to the SRAM's ``addr_in[6]``
setup, shift, SS        +220.3 ps
hold, FF                +11.8 ps, ``core3_req_data[9]`` to its input register
port skew, gclk, SS     14.4 ps (at most 58.8), mean arrival 248.1 ps
clock slew, TT          41.3 ps (at most 60)
static IR drop          1.03% on VDD, 1.36% on VSS (at most 2%)
power, TT, workload     88.6 mW, 65.1 mW of it in the SRAMs
DRC, LVS                pass; 0 shorts, 0 of 88,282 nets open
coverage                99.79% of lines, 99.75% of branches
mutants                 30 of 30 drawn and 20 of 20 control mutants caught
bench, gate level       24 of 24 runs pass on the synthesized netlist
======================= =====================================================

What the command notes and does not judge:

- The DRC deck ran on 85 of the die's 425 windows, and 53,827 markers lie in
  13 rules that stock blocks break too, which it does not judge.
- The SRAM has no layout, so LVS and DRC take it as its LEF pins, and ASAP7
  has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  and no device was extracted.
- Paths through the SRAM use its typical-only timing view, with the 10%
  derate of the constraints.
- The RTL-to-netlist comparison rests on random cycles for 12 of 59,440
  compare points (the low-water sum), and compares with ``scan_en`` at 0.

Own checks
----------

=================== ==========================================================
Check               Result
=================== ==========================================================
check-floorplan     0 misses: 51.98% at the floorplan, height over width
                    1.501, ports on their edges, 16 chains over 19,307 flops
check-clock         0 misses: insertion 276.4 ps, skew 65.2 ps at SS (43.7 at
                    FF) with the SRAMs, SRAM leads 20.0 to 38.6 ps, port
                    registers within 14.4 ps of the mean
check-scan          16 chains of 26 to 1,286 flops, 22,885 bits, 0 mismatches
check-xprop         28 control outputs known to gclk edge 400, readies at 264
check-margins       +159.2, +130.0 and +137.9 ps against 94, 47 and 0
check-vt            SLVT 1.82% of 85,758 cells
rc-check            91.7% of the 1,000 worst endpoints within 25 ps, wire
                    capacitance -0.4%
=================== ==========================================================

Free-list bank 2 leads its flops by 20.0 ps, on the edge of the window. The
ECO trims a lead by one delay cell, about 15 ps, and cannot yet trim by less.
