eco-01: ECO 1, the stalled-core bound, on the routed release 1.2 layout
=======================================================================

The fault
---------

The PBA interface note (Order and timing) allows a core whose response
channel is stalled at most 26 requests accepted and not answered. Run bench-01
found that release 1.2 lets a core that mixes ALLOCs and DELTAs reach 29. The
core port's ``req_ready`` register looks only at the two-word skid buffer,
and with the output buffer held full by the stall the four-place ALLOC queue
fills behind it: 2 output-buffer words, 4 finished-delta slots, 16
delta-buffer entries, 1 push register, 4 ALLOC queue places and 2 skid words.
The bound stays at 26, and the block changes.

The change
----------

Each core port counts its open requests in ``open_count`` (five bits). The
count rises one cycle after a request is accepted at the pins and falls one
cycle after a response is taken, through ``rsp_taken``, which registers
``rsp_valid & rsp_ready``. ``ready_q`` keeps its skid condition and also
loads low when ``open_next + ready_q`` reaches 26. Both new registers load
every cycle on the ungated leaf of ``ready_q`` and are cleared by the gclk
reset. The change is ``eco/pba_core_port.patch``, applied to a copy of the
RTL in the build folder, and the bench's change is ``eco/bench.patch``. The
interface note's sentence on the bound now names the ALLOC queue and the
count. The plan's section "ECO 1: the stalled-core bound" gives how the ECO
is built and applied.

The ECO's steps
---------------

All figures are from commit ef7c987 with the build of this run. The frozen
flow rebuilt release 1.2 first, and ``make check-frozen`` found its
synthesized and final netlists, DEF and GDS equal to the digests of a clean
build of the release commit 8282196 (below).

1. The patched copy was synthesized with the release's script: 70,828 cells
   (70,669 in release 1.2), 19,355 flops (19,307).
2. The cones of the 48 new registers and of the eight changed ``ready_q``
   took 404 gates of the reference netlist, with 187 boundary nets on old
   registers and input ports.
3. The ECO stage added the 48 flops as scan flops and the 404 gates, plus 3
   inverters where an old register's buffer tree had no net of the polarity
   that the reference used, and removed 27 gates of the old ``ready_q`` cones
   that drove nothing. The new cells were legalized into free sites within
   about 10 um of their port with every start cell locked, and 754 nets were
   routed again, with no violation left.
4. On the routed ECO, timed on the layout tool's extraction:

   ============ ============== ============== =========== ===========
   Step         Setup, 1 GHz   Setup, 850 MHz Hold        Cells
   ============ ============== ============== =========== ===========
   routed       +60.9 ps       +220.2 ps      -12.0 ps    79,056
   repaired     +60.9 ps       +220.2 ps      +5.7 ps     79,059
   ============ ============== ============== =========== ===========

   Three endpoints missed hold, the worst ``core[4].u_port.rsp_taken`` from
   its ``rsp_ready`` input by 12.0 ps (a port input with 0 ps minimum delay,
   now one gate from its flop). The repair added 3 hold buffers, with every
   start cell locked and kept at its size, and 6 nets were routed again. No
   setup path missed at either grade.
5. The frozen flow's fill and final stages finished the block, and the final
   report on the open extraction gives +70.3 ps of setup at 1 GHz and +5.2 ps
   of hold.

In all, 458 cells were added (48 scan flops, 407 gates and 3 hold buffers),
27 removed, and no start cell moved or changed size. The sign-off command's
frozen check counts the same and 841 nets routed again, and finds the ports,
pins, pin order, outline, placement and clock tree unchanged but for the
listed exceptions (the 48 flops and the 27 removed gates).

Sign-off
--------

``signoff run --record -j 12 signoff/pba_eco1.toml`` on this build ended in
``SIGNOFF PASS pba_eco1: 31 passed; not applicable: antenna, levels,
record`` (29 minutes). Among them:

- bench 16 of 16, gatesim 24 of 24 (every run on the reference and the final
  netlist, from three random starts and all ones), coverage 99.79% of lines
  and 99.74% of branches, mutants 29 of 30 and 18 of 20;
- frozen 7 of 7, equiv and rtl 6 of 6 each, goals 8 of 8;
- faults 1 of 1: the compare moved to ``< 27`` fails the bench.

``signoff run --record -j 12 signoff/pba_1000_eco1.toml`` on the same build
ended in ``SIGNOFF PASS pba_1000_eco1: 31 passed; not applicable: antenna,
levels, record`` (28 minutes). Its first attempt was killed by the kernel's
out-of-memory handler while a local run of the CI script shared the machine,
and was started again alone. The fault check there names the greset run as
the first to fail with the compare at 27 (27 open on core 1 before the
reset); the stall run fails with it too.

The default draw's survivors are the three of the frozen bench (21, 99 and
106, each in ``tb/pending``). No mutant of that draw falls in the new logic.
Five mutants of the new logic were made by hand on a copy of the patched RTL
and run through the ECO's bench with ``make bench``, and each was caught:

========================== ================================ ================================
Mutant                     Change                           Runs that fail
========================== ================================ ================================
no decrement               ``- rsp_taken`` dropped          all twelve
decrement without valid    ``rsp_taken <= rsp_ready``       all twelve
no increment               ``+ accepted`` dropped           eleven, all but workload
count not reset            ``open_count`` keeps its value   greset
no request in flight       ``+ ready_q`` dropped            greset (27 open before and
                                                            after the reset)
========================== ================================ ================================

The last one shows a weakness of the stall run: its three new mixes reach
exactly 26 with that mutant too, since no core there offers a request in the
cycle after ``req_ready`` would have fallen. The greset run, which stalls
every core at the bound twice, catches it.

Own checks on the ECO layout (``make eco-checks``)
--------------------------------------------------

======================= =====================================================
Check                   Result
======================= =====================================================
floorplan               0 misses (read on the frozen placement, which the ECO
                        keeps)
clock                   0 misses: insertion 286.0 ps at SS and 183.8 ps at FF
                        over 19,341 pins, skew 62.5 and 43.7 ps, SRAM leads
                        25.6 to 33.7 ps at SS, 972 port registers within
                        -20.6 ps (SS) and -15.2 ps (FF) of the mean
scan                    16 chains of 26 to 1,303 flops, 23,381 bits shifted,
                        no mismatch, order equal to the ECO's chain list
four-state reset        28 control outputs known from reset on
stage margins           +136.8, +69.4 and +70.3 ps at 1 GHz; +236.6, +216.0
                        and +217.5 ps at 850 MHz
SLVT share              2.42% of 79,059 cells
clock gating            79.0% of gclk flops behind 849 gates; the count has
                        its written reason
gate enables            pass at every checkpoint
equivalence             the final netlist equals the ECO's RTL (proof)
idle power              45.07 mW at 1 GHz, 38.58 mW at 850 MHz
======================= =====================================================

Before and after
----------------

Release 1.2 is the frozen build, equal to run signoff-06 by digest, with
signoff-06's sign-off figures. Setup is at SS and hold at FF, from the
sign-off command unless marked (flow).

=============================== ================= ================= ================= =================
Figure                          1 GHz, 1.2        1 GHz, ECO 1      850 MHz, 1.2      850 MHz, ECO 1
=============================== ================= ================= ================= =================
setup, func                     +81.9 ps          +76.0 ps          +218.3 ps         +217.5 ps
hold, func                      +5.2 ps           +5.2 ps           +5.2 ps           +5.2 ps
setup after routing (flow)      +75.4 ps          +70.3 ps          +217.4 ps         +217.5 ps
worst core-port input (flow)    +197.6 ps         +169.5 ps         +373.6 ps         +345.5 ps
worst core-port output (flow)   +185.1 ps         +156.7 ps         +361.1 ps         +332.7 ps
hold cells                      1,168             1,171             same layout       same layout
cells, routed                   78,628            79,059            same layout       same layout
power, workload at TT           96.44 mW          96.58 mW          82.25 mW          82.37 mW
idle power at TT (own)          45.0 mW           45.07 mW          38.5 mW           38.58 mW
IR drop, VDD and VSS            1.24%, 1.57%      1.24%, 1.57%      1.06%, 1.34%      1.06%, 1.34%
=============================== ================= ================= ================= =================

The worst core-port paths now belong to core 0. Its ``rsp_valid`` output and
``rsp_ready`` input also feed the new ``rsp_taken``, which sits by ``ready_q``
about 10 um from the pins, so both nets carry more load: about 28 ps at both
grades. Setup at 1 GHz lost 5.9 ps at sign-off on a path from
``core[1].u_port.skid_count[1]`` into the ALLOC slots, whose output now also
drives the copied ``ready_q`` cone (slew 146 ps at SS on the layout tool's
extraction). Power rose by 0.1 mW, the count's flops on ungated leaves.

Frozen figures
--------------

``make check-frozen`` on this build: the synthesized netlist, the final
netlist and the final DEF equal byte for byte those of a clean build of the
release commit 8282196, and the GDS equals it with the writer's dates zeroed
(``runs/frozen-1.2.sha256``). Seen to fail once on a copy of the digests with
one character changed.

``signoff run --record -j 12 signoff/pba.toml`` on the frozen build, with
the present bench, ended in ``SIGNOFF OPEN pba (not signed off): 25 passed;
open: bench, coverage, mutants, gatesim`` (28 minutes). The open items are
exactly the rows of ``tb/pending``: the stall run (``run/test=stall``), the
stall run on the synthesized and routed netlists (``synth/test=stall``,
``final/test=stall``), and coverage and mutants, which the command measures
only when every run passes. Setup +218.3 ps, hold +5.2 ps and 82.25 mW on the
workload are signoff-06's figures to the last digit. Only bench figures
moved in the record, since the bench is that of run bench-01.

``signoff run --record -j 12 signoff/pba_1000.toml`` on the same build ended
in ``SIGNOFF OPEN pba_1000 (not signed off): 25 passed; open: bench,
coverage, mutants, gatesim`` (27 minutes), on the same rows. Setup +81.9 ps,
hold +5.2 ps and 96.44 mW are signoff-06's figures.

What failed or was not done
---------------------------

- The release steps were not run: ``make signoff`` from a clean checkout with
  the record, the record's commit, the release runs of ``pba_eco1`` and
  ``pba_1000_eco1`` on that build, and a clean release build. The record
  committed with this run is that of the trial build.
- signoff-06 kept no digests of its files. The frozen build was compared
  with a clean build of the release commit 8282196 made in this run, whose
  synthesized and final netlists and DEF were equal byte for byte and whose
  GDS differed only in the dates that the writer stamps into it.
- The ECO stage's own checks ran three times before they judged the ECO's
  layout alone. Two runs of the frozen flow's rules on the ECO's folder
  placed and routed the ECO's netlist afresh there (a sub-make drops make's
  ``-o``, and the floorplan took the ECO's netlist as its input), and one
  clock and Vt check read the frozen DEF (a variable exported by the outer
  make). The figures above are from the fourth, after the ECO's folder was
  built again from the start. The ECO's make include now comes last and
  stops any stage rule on that folder.
- The first run of ``pba`` on this build stopped its rebuilt check with an
  error, since the frozen hand-off views had not been written; it was
  stopped, ``make handoff`` wrote them, and the run was made again.
- The ECO's mutant draws other than the default were not run. The default
  draw has no mutant in the new logic; the five hand-made ones above stand in.
- The ECO stage copies each ``ready_q`` cone whole from the reference, which
  repeats about 40 gates a port of logic that the layout already holds. The
  plan estimated 200 to 300 gates; the ECO added 410 gates and buffers.
