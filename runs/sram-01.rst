sram-01: SRAM clock lead inside its window
==========================================

The clock tree, routing, the ECO stage, fill and the GDS were run again on the
placed database of signoff-03 (commit 0647878), with the SRAM clock scripts of
commit f6b13a7 with the changes that landed as commit aaa9cf0. Placement was not run
again. The leads are the clock check's (``make check-clock``) on the final
DEF, which the open extractor extracts with the kit's rules.

Cause
-----

In signoff-03 free-list bank 2 led its flops by 20.0 ps at SS, and three more
banks by 20.7 to 22.0 ps. Each of the four was chosen at the tree stage within
5 ps of an aim of 35 ps, came out 2.0 to 3.2 ps higher on the routed block,
above 37 ps, and so got the ECO's one delay cell in front of its buffer. The
fastest cell of the list took 15 to 19 ps off, where the ECO had timed it at
22 to 28 ps before the new net was routed. A single step of that size cannot
bring a lead of 37 to 40 ps inside 23 to 37 ps.

Two things at the tree stage fed this. The tree nets within reach of an SRAM
give leads in coarse steps (free-list bank 0 could have 14.1 or 44.9 ps and
nothing between), so the stage accepted any lead within 5 ps of its aim, up
to the top of the window. And long tap wires were priced poorly. Timed with
the open tool's estimate on the tree stage's DEF, taps of 70 to 120 um from
their driver had a wire delay up to 10 ps above the routed one, and reference
banks 0 and 1 moved by +7.4 and +6.5 ps to the routed block, where taps within
about 30 um moved by 1 ps at most. The buffer's own delay, guessed at 15 ps
against about 40 ps, cost one extra trial per SRAM and did not change the
result.

Fix
---

- The tree stage aims at 30 ps, the middle of the window, with a tolerance of
  3 ps that includes a risk of 0.1 ps for each um of tap wire, so short taps
  win.
- Each SRAM's own clock buffer is sized (0 to 16 ps) and, where the tap leads
  by more, a delay cell goes in ahead of it (19 to 45 ps). Every size and cell
  is timed in place, so a tap only has to lead by 30 to 70 ps. Sizes whose
  slew at the SRAM passes 60 ps are not taken.
- All twelve buffers are placed before any tap is chosen, and every lead is
  measured again once all hang on the tree. No SRAM needed a second trim in
  this run.
- The ECO trims both ways. A lead outside 26 to 34 ps (the window less the 3
  ps margin and a 3 ps guard) gets the buffer size and delay cell that bring
  it nearest 30 ps, chosen on the extracted wires. A swap of cells keeps every
  net, so the timing holds for the prediction.
- The clock check counts a lead within 3 ps of either edge of the window as a
  miss, and prints the range of the leads. On the final DEF of signoff-03 it
  gave 5 misses (free-list banks 2, 3, 6 and 7, and reference bank 0 at 38.6
  ps) and failed.

Leads
-----

Leads are in ps. The tree figure is the lead as chosen at the tree stage,
and the routed figure is the ECO's, on the open extractor's SPEF of the
routed block. In sram-01 the tree stage's repair and legalization moved the
leads by 0.8 ps at most.

=========== ====== ====== ======== ======== ====== ====== ======== ========
\           signoff-03                      sram-01
----------- ------------------------------- -------------------------------
SRAM        tree   routed final SS final FF tree   routed final SS final FF
=========== ====== ====== ======== ======== ====== ====== ======== ========
free-list 0 40.7   39.2   23.7     9.9      29.1   29.3   29.4     15.9
free-list 1 32.0   34.9   35.3     19.7     28.8   29.7   29.8     14.1
free-list 2 35.3   38.5   20.0     13.1     31.5   32.4   32.4     21.2
free-list 3 37.0   39.6   20.7     11.7     29.5   29.3   29.3     19.0
free-list 4 27.8   34.5   34.5     19.5     29.4   30.3   30.3     15.3
free-list 5 34.5   32.5   32.5     17.2     29.3   30.8   30.8     18.9
free-list 6 35.2   37.2   22.0     13.1     28.5   26.3   25.8     15.9
free-list 7 36.4   38.6   21.0     13.0     30.9   30.4   30.4     18.9
reference 0 35.7   34.9   38.6     13.9     29.3   31.8   32.0     9.1
reference 1 37.2   43.2   28.7     10.6     30.2   28.1   28.2     16.0
reference 2 37.6   32.1   31.5     15.2     30.8   23.9   31.1     14.0
reference 3 28.4   30.1   29.4     13.9     30.4   30.4   30.3     15.6
=========== ====== ====== ======== ======== ====== ====== ======== ========

In signoff-03 the ECO trimmed free-list banks 0, 2, 3, 6 and 7 and reference
bank 1. In sram-01 it resized the buffer of reference bank 2 from BUFx6f to
BUFx16f and predicted 31.4 ps, where the final extraction gave 31.1 ps.
Reference bank 2 lost 6.9 ps from the tree to the routed block on a 38 um
tap, the largest move of the run. The clock check reported::

    SRAM leads 25.8 to 32.4 ps at slow, 5.8 ps inside the window at the nearer edge
    gclk slow: insertion 274.3 ps (...), skew 63.5 ps, mean 247.8 ps over 19293 pins
    check_clock: 0 misses

Layout
------

================ ============ ============ ============ ============
Figure           signoff-03   sram-01      signoff-03   sram-01
                 clock tree   clock tree   final        final
================ ============ ============ ============ ============
setup, all       +130.0       +132.4       +137.9       +147.2
between regs     +130.0       +132.4       +162.0       +150.8
hold, FF         +15.0        +15.0        +8.1         +13.3
cells            85,193       85,213       85,758       86,451
utilization      56.1%        56.1%        56.1%        56.2%
================ ============ ============ ============ ============

Slacks are the flow's own, in ps. After global routing hold was -0.1 ps,
where signoff-03 had +7.2, so the route stage's repair ran and added 1,106
cells. The routed hold was +5.1 ps, and the ECO's hold repair after the resize
added 132 cells. The worst path between registers is now
``u_low_water.sum[13]`` (+150.8 ps), which has no SRAM on it. The SRAM address
paths that led in signoff-03 (+162.0 ps) are no longer among the 20 worst
endpoints. The tree stage took 212 and 257 s in two runs at 4 threads on a
busy machine, where signoff-03's took 52 s at 8 threads. Most of the added
time goes to the five SRAMs that used all 12 trials.

Not checked
-----------

- The sign-off command was not run, so its setup, hold, clock slew at TT and
  port skew on this layout are unknown.
- Placement was not run again, and later changes to scan stitching, the hold
  margin and the flow timer are not in this run.
- The ECO's path that puts in a new delay cell was not exercised. Only a
  resize happened.
- Leads at FF are reported and not judged. Reference bank 0 leads by 9.1 ps
  at FF, against 13.9 ps in signoff-03.
- The wire risk and the trim span rest on the twelve SRAMs of signoff-03 and
  of this run.
