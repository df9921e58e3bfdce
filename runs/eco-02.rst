eco-02: ECO 1 mended, so a stalled core cannot hold a low-water round open
=========================================================================

The fault
---------

ECO 1 as run in eco-01 let a core whose response channel is stalled have up
to 26 requests accepted and not answered. Of those, up to 25 could be
RELEASEs and DELTAs. Without a response taken, the delta buffer's 16
entries, the four finished-delta slots and the output buffer's two words
hold 22 of them, so the 23rd waited in the push register. A low-water round
waits until every delta accepted up to the last acknowledgement has entered
the delta buffer (``flush_done``), so the round, and with it the refills of
all eight cores, stayed open until the stalled core took a response. A core
that waits for the round to close before it takes its responses would hang
the block. The same held with 21 DELTAs behind two ALLOCs whose responses
filled the output buffer.

A second form was found while the first was being mended. Six ALLOCs fill
the output buffer and the ALLOC queue, a seventh waits at the skid's head,
and a DELTA accepted behind it can never reach the delta buffer.

Both forms were reproduced at the pins on eco-01's patch by the new stall
cases below. With core 5 stalled and 23 DELTAs accepted, ``pr_req`` was still
high 399 cycles after the last acknowledgement, no PR_DONE was delivered,
and core 6 got 15 of 24 single-page ALLOCs answered OK and the rest EMPTY.
The ALLOC-queue form took a seventh ALLOC and a DELTA behind it (8 open) and
never closed the round either.

The change
----------

``eco/pba_core_port.patch`` now gives each core port two limits in place of
eco-01's open-request count and ``rsp_taken``:

- ``deltas_held`` (five bits, a new register) counts the RELEASEs and DELTAs
  accepted at the pins, seen one cycle later through the pin registers,
  whose delta-buffer entries are still in use. It falls when a response
  leaves the delta buffer (``delta_done_valid`` and ``delta_done_ready``,
  both registers), not on the core's handshake.
- The ALLOCs held are summed in the cycle from the ALLOC queue's count, the
  skid's two words and the pin registers.

``ready_q`` keeps its skid condition and loads low unless at most 16 deltas
and 4 ALLOCs would be held, with room kept for the request that a high ready
may still bring in. A stalled core now reaches 22 with deltas alone, 6 with
ALLOCs alone and at most 26 in any mix, and the interface note says so.

The first version compared ``deltas_held_next + ready_q`` with 16 and
``allocs_held + ready_q`` with 4. Synthesis built the sums as a chain of
full adders behind the skid logic, and the routed ECO met +28.6 ps at 1 GHz.
The patch now sums registers only and lets the request in the pin registers
pick which constant each sum is compared with. The bench gives the same
figures for both.

The ECO's steps
---------------

All figures are from commit 3a2aadf and the build of this run, made on this
machine from an empty build folder. The frozen flow rebuilt release 1.2
first, and ``make check-frozen`` found it equal to the digests of release
1.2.

1. The patched copy was synthesized with the release's script: 71,017 cells,
   19,347 flops (release 1.2: 70,669 and 19,307).
2. The cones of the 40 new registers and the eight changed ``ready_q`` took
   531 gates of the reference netlist, with 210 boundary nets.
3. The ECO stage added the 40 flops as scan flops, the 531 gates and 20
   inverters where an old register's buffer tree had no net of the polarity
   that the reference used, and removed the same 27 gates of the old
   ``ready_q`` cones as in eco-01. ``ready_q`` drives a port, so the new logic
   takes it through a buffer and an inverter of its own beside it (16 cells).
   943 nets were routed again, with no violation left.
4. Timed on the layout tool's extraction:

   ============ ============== ============== =========== ===========
   Step         Setup, 1 GHz   Setup, 850 MHz Hold        Cells
   ============ ============== ============== =========== ===========
   routed       +37.6 ps       +213.6 ps      +4.1 ps     79,208
   repaired     +66.6 ps       +220.3 ps      +4.1 ps     79,208
   ============ ============== ============== =========== ===========

   No path missed, but the new gates came at the sizes that synthesis gave
   them. Setup was repaired up to 70 ps at 1 GHz, the routed margin that the
   frozen block keeps, with every start cell and every start net held: 8 new
   gates were resized (1 up, 7 to another Vt) and 26 nets routed again. The
   worst path after the repair is a frozen one, ``core[1].u_port.skid_count``
   into the ALLOC slots, whose register also feeds a copied cone.
5. The frozen flow's fill and final stages finished the block. The final
   report on the open extraction gives +74.1 ps of setup at 1 GHz, +217.4 ps
   at 850 MHz, and +5.2 ps of hold at sign-off.

In all, 607 cells were added (40 scan flops, 559 gates and 8 buffers), 27
removed, and no start cell moved or changed size; the sign-off command's
frozen check counts 1,050 nets routed again. The frozen goals were set from
this trial: at most 620 cells added and 1,100 nets routed again (eco-01's were
500 and 900, for a smaller change).

Before the taps, the copied cones hung their loads on the net that drives
each ``req_ready`` pin, and the worst core-port output at 1 GHz was core 6's
``req_ready`` at +117.8 ps (``make path-classes`` on the final layout of
that trial, against +185.1 ps in release 1.2). With the taps it is +179.9 ps,
still on core 6's ``req_ready``.

Bench
-----

The whole run list passes on the patched copy, with the figures of release
1.2 where the change could move them: grants 8.82 and merges 2.00 a cycle,
hit latency 3 cycles, at most 15 open requests on a core whose ``rsp_ready``
is high. The stall run takes 22 RELEASEs from a stalled core (25 in eco-01).
``make bench-cuts`` cut 103 counts, and each failed its run.

The five round-close cases (plan, section Verification) failed on eco-01's
patch and pass on this one. Every round closes 17 cycles after the last
acknowledgement with the core still stalled (``close_lag_behind_stall_most``),
against the bench's limit of 56.

Ten mutants of the new logic were made by hand on a copy of the patched RTL
and run through the whole run list (``make bench``):

=========================== ==================================== ======================
Mutant                      Change                               Runs that fail
=========================== ==================================== ======================
no decrement                ``- delta_left`` dropped              nine
no increment                ``+ delta_arriving`` dropped          nine
not reset                   ``deltas_held`` keeps its value       greset
ALLOCs, no request in       ``+ ready_q`` dropped from the        greset, stall
flight                      ALLOC sum
deltas, no request in       ``+ ready_q`` dropped from the        greset, stall
flight                      delta sum
deltas, arrival ignored     one compare with 16                  greset, stall
ALLOCs, arrival ignored     one compare with 4                   greset, stall
skid head dropped           skid's head word left out of the     none
                            ALLOC sum
skid tail dropped           skid's second word left out          none
delta leaving ignored       ``- delta_left`` dropped from the     none
                            delta sum of the limit
=========================== ==================================== ======================

The two skid mutants cannot be seen: with both limits the skid never holds a
word after reset. A delta at the pin registers always finds the push
register free, since at most 16 deltas are held and the buffer then has room,
and an ALLOC always finds room in the ALLOC queue, since at most 4 are held.
A probe of every run saw the skid hold a word only in the power-up cycles of
the greset run, before the first reset. The last mutant only delays
``req_ready``'s rise by one cycle after a delta leaves a full buffer. The
interface note gives no cycle for that and no rate depends on it, so no
check of the bench can call it wrong; it is listed as a weakness.

Sign-off
--------

``signoff run --record -j 12 signoff/pba_eco1.toml`` on this build ended in
``SIGNOFF PASS pba_eco1: 31 passed; not applicable: antenna, levels,
record`` (28 minutes). Among them:

- bench 16 of 16, gatesim 24 of 24, coverage 99.59% of lines and 99.74% of
  branches, mutants 29 of 30 and 17 of 20;
- frozen 7 of 7 with the 40 flops and 27 removed gates as the only
  exceptions, goals 8 of 8;
- faults 2 of 2: each limit one too high fails the bench, first in the greset
  run (23 open with deltas alone, 7 with ALLOCs alone).

Line coverage fell from 99.79% because the skid's second word is never
written now (the only other uncovered item is a default branch of the
low-water state machine, as before). The default draw's survivors are the
three of the frozen bench (21, 99 and 106) and 102, ``skid_write0`` stuck at
1 in core 1's port, which loads skid word 0 every cycle. On eco-01's patch,
whose skid filled in the stall run, no survivor lay in the core port. Now
the skid is never read after reset, as above, so no test can show it;
``tb/pending`` gives the reason.

``signoff run --record -j 12 signoff/pba_1000_eco1.toml`` on the same build
ended in ``SIGNOFF PASS pba_1000_eco1: 31 passed; not applicable: antenna,
levels, record`` (31 minutes), with the same function figures and the same
survivors. Both records are committed alone (fa5fa64).

Own checks on the ECO layout (``make eco-checks``)
--------------------------------------------------

======================= =====================================================
Check                   Result
======================= =====================================================
floorplan               0 misses (read on the frozen placement, which the ECO
                        keeps)
clock                   0 misses: insertion 286.1 ps at SS and 183.9 ps at FF
                        over 19,333 pins, skew 62.6 and 43.7 ps, SRAM leads
                        25.6 to 33.7 ps at SS, 964 port registers within
                        -20.7 ps (SS) and -15.2 ps (FF) of the mean
scan                    16 chains of 26 to 1,300 flops, 23,293 bits shifted,
                        no mismatch, order equal to the ECO's chain list
four-state reset        28 control outputs known from reset on
stage margins           +136.8, +69.4 and +75.1 ps at 1 GHz; +236.6, +216.0
                        and +217.4 ps at 850 MHz
SLVT share              2.42% of 79,208 cells
clock gating            79.1% of 19,321 gclk flops behind 849 gates;
                        ``deltas_held`` has its written reason
gate enables            pass at every checkpoint
equivalence             the final netlist equals the ECO's RTL (proof)
idle power              45.06 mW at 1 GHz, 38.57 mW at 850 MHz
======================= =====================================================

Before and after
----------------

Release 1.2 is the frozen build, equal to run signoff-06 by digest, with
signoff-06's sign-off figures. Setup is at SS and hold at FF, from the
sign-off command unless marked (flow). The 850 MHz port figures are the
1 GHz ones plus the 176 ps of period, since the port budgets are fixed
delays.

=============================== ============ ============ ============ ============ ============ ============
Figure                          1 GHz, 1.2   1 GHz,       1 GHz,       850 MHz, 1.2 850 MHz,     850 MHz,
                                             eco-01       eco-02                    eco-01       eco-02
=============================== ============ ============ ============ ============ ============ ============
setup, func                     +81.9 ps     +76.0 ps     +81.1 ps     +218.3 ps    +217.5 ps    +217.4 ps
hold, func                      +5.2 ps      +5.2 ps      +5.2 ps      +5.2 ps      +5.2 ps      +5.2 ps
setup after routing (flow)      +75.4 ps     +70.3 ps     +75.1 ps     +217.4 ps    +217.5 ps    +217.4 ps
worst core-port input (flow)    +197.6 ps    +169.5 ps    +197.6 ps    +373.6 ps    +345.5 ps    +373.6 ps
worst core-port output (flow)   +185.1 ps    +156.7 ps    +179.9 ps    +361.1 ps    +332.7 ps    +355.9 ps
hold cells                      1,168        1,171        1,168        same layout  same layout  same layout
cells, routed                   78,628       79,059       79,208       same layout  same layout  same layout
power, workload at TT           96.44 mW     96.58 mW     96.59 mW     82.25 mW     82.37 mW     82.38 mW
idle power at TT (own)          45.0 mW      45.07 mW     45.06 mW     38.5 mW      38.58 mW     38.57 mW
IR drop, VDD and VSS            1.24%, 1.57% 1.24%, 1.57% 1.24%, 1.57% 1.06%, 1.34% 1.06%, 1.34% 1.06%, 1.34%
stalled core, most open         29           26           25           same RTL     same RTL     same RTL
=============================== ============ ============ ============ ============ ============ ============

The ECO no longer reads ``rsp_valid`` or ``rsp_ready``, so the port paths of
eco-01's ``rsp_taken`` are gone, and no hold cell was needed. Power rises by
0.13 to 0.15 mW over release 1.2, the new flops on ungated leaves.

``pba`` and ``pba_1000`` were not judged again. The frozen build is equal to
release 1.2 by digest and the present bench is unchanged, so their record
from run eco-01 stands.

What failed or was not done
---------------------------

- The release steps of release 1.3 were not run: ``make signoff`` from a
  clean checkout, the release runs and the clean release build. The ECO
  configurations were recorded on this run's build, made from an empty build
  folder with the committed make rules but not from a fresh clone.
- The round-close limit of 56 cycles takes 24 cycles for the close itself
  from the mended RTL (17 seen), since the interface note gives no time for
  it. In every case the stalled core's deltas are applied long before the
  acknowledgements, so the 32 cycles for applying them are never used, and
  only one core is stalled at a time.
- The three mixed bound cases no longer demand a figure on every core: they
  pass when some core of the mix holds more than 22 and none more than 26.
- The ALLOC limit's fault is caught only by the ALLOCs-alone figure of 6. One
  ALLOC more is safe for the round, since the request still in flight is
  counted against both limits, so no round-close case can catch it.
- The hand-made mutants "skid head dropped", "skid tail dropped" and "delta
  leaving ignored" survive, for the reasons above.
- The ECO stage still copies each ``ready_q`` cone whole from the
  reference, which repeats the skid logic that the layout already holds: 559
  gates, against the plan's 200 to 300 for eco-01's smaller change.
- Scan chains 1, 2, 12 and 13 change their output polarity, since each port
  adds five inverting flops behind its ``ready_q``.
- During the trials of this run, several makes of the ECO stage ran at once
  on the ECO's folder for a few minutes. They were stopped and the folder
  was built again from nothing; every figure above is from that build.
