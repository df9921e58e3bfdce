bench-01: a bench that reaches every meeting case, and the stalled-core bound fails
===================================================================================

The RTL, constraints, flow and floorplan are those of release 1.2 (run
signoff-06). Only the bench, its model, its run list, the plan's Verification
section and the open-item list changed (commits 52bd4a1, ab1ca3d and
bbdc416). The
bench now drives every case where the PBA interface note gives an outcome, or
says that the order is free, for requests that meet. It counts each case at
the ports and fails a run whose case stayed at zero. The survivors of the
sign-off command's mutant check, drawn with the default seed and with seeds
1, 2 and 3, were traced on the RTL, and the missing stimulus of each went
into the run of its subject as another counted case. The new cases were
written from the interface note and from port-level descriptions of the
traced stimuli, not from the RTL.

One new check fails on the release 1.2 RTL. No release is cut from this
bench, and the sign-off command was not run beyond its function checks.

The failing check
-----------------

"A stalled core can have at most 26 requests accepted and not answered"
(PBA interface note, Order and timing). The stall run holds each core's
``rsp_ready`` low and sends 30 requests back to back, split between DELTAs
and ALLOCs at a different point on each core, once with the ALLOCs behind the
DELTAs and once the other way round.

================================== =======================================
Mix on a stalled core              Most requests accepted and not answered
================================== =======================================
DELTAs alone                       25 on every core
ALLOCs alone                       8
22 DELTAs, then 8 ALLOCs (core 5)  28, above 26 from cycle 2,808 on [#]_
24 DELTAs, then 6 ALLOCs (core 6)  29
4 to 6 ALLOCs, then DELTAs         27 to 29 (cores 3 to 5)
================================== =======================================

.. [#] In the sign-off command's bench check, which starts every flop at one;
   cycle 2,800 from the simulator's default start.

The run prints ``MISS`` in the first cycle where a core passes 26, and after
every other check of the run it fails with the mix, the cores, the first
cycle and the largest figure::

   ERROR at 4268.292 ns: stalled core bound, allocs_behind_deltas: requests accepted and not
   answered with the response channel stalled exceed the 26 of the interface note: core 5 from
   cycle 2808, at most 28; core 6 from cycle 2838, at most 29;

The four-state simulator gives the same misses (``make bench-four-state``).
The row stands in ``tb/pending``.

Cause, read from the RTL. ``req_ready`` of a core port is a register that
looks only at the two-word skid buffer behind the pin register. The skid
drains into the delta push register when its head is a RELEASE or DELTA, and
into the four-place ALLOC queue when its head is an ALLOC. With the response
channel stalled the output buffer stays full, so no ALLOC is answered and the
queue keeps what it takes. The places then add up to 2 in the output buffer,
4 finished-delta slots, 16 delta-buffer entries, 1 push register, 4 ALLOC
queue places and 2 skid words, 29 in all. DELTAs alone leave the ALLOC queue
empty (25), and ALLOCs alone stop at the output buffer, the queue and the
skid (8). The note's sentence before the bound lists the delta buffer, the
finished-delta slots, the output buffer and the request registers, and leaves
out the ALLOC queue.

Smallest fix. A five-bit count of open requests in the core port, raised by
each accepted request and lowered by each response taken, and ``ready_q``
loaded low when that count and the request that may stand at the pins while
``ready_q`` is high would reach 26:

.. code-block:: verilog

   reg  [4:0] open_count;
   wire [4:0] open_next = open_count + {4'd0, accepted} - {4'd0, rsp_valid & rsp_ready};

   ready_q <= init_q & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !ready_q))
              & ((open_next + {4'd0, ready_q}) < 5'd26);
   open_count <= open_next;

On a copy of the RTL with this change (not committed), every run of the
bench of commit 52bd4a1 passes, the stall run included, and both mixes stop
at exactly 26. The other way out is a note that allows 29, if the binning
cores can keep 29 requests open, which is the specification's choice. rtl/
is unchanged.

Cases
-----

The plan's Verification section tables every case with the run that reaches
it, its count and the check that fails on a wrong outcome: 91 counts in the
twelve runs. In short, by run:

========= ==========================================================================
Run       Cases
========= ==========================================================================
hotpage   one core's deltas to one page in both orders of signs on every core, +1
          behind a freeing -1, a freeing delta behind a +2, a refused delta between
          others, two cores on one page, an ALLOC ahead of older deltas, same-page
          chains behind 0 to 11 others, behind a stalled backlog, on an open channel
          with a delta to another reference bank between, with two responses let
          out, deep in a stalled buffer, and across the close of a round
lowwater  pr_ack while pr_req is low and twice in a round, a round with every delta
          buffer busy, the close behind n deltas for every core and n from 1 to 16,
          exact PR_DONE sums behind freeing chains and behind a freeing RELEASE held
          back by later deltas, exact LOW_WATER sums, rounds over stalled cores
stall     every core's delta buffer filled and drained, every mix against the bound
          of 26, the same limit on every core, one response out and one request in,
          a page granted while its freeing delta waits, an ALLOC 1 behind ALLOCs of 4
errors    refused deltas between others, malformed requests between ALLOCs, ALLOCs
          with one tag, frees into a full bank, two frees with room for one, a
          refused delta and then an accepted one from the same buffer place
config    quota packets inside an ALLOC's window, words behind a stalled and a
          pulsed cmd_out, a new home bank after the old one ran empty
greset    gclk reset in mid-traffic, in a round and with an event on offer, the first
          cycle after init, from a random power-up state
ereset    eclk reset just after a take, with an event on offer and in mid-traffic,
          the full event queue
steal     several cores on one home bank and one steal bank, the edge of the
          near-bank window (63, 64 and 65 below the fullest)
exhaust   every page of every bank granted once before any twice, pages on an empty
          pool, one core alone refilled from banks below four pages, a partial
          refill followed by full ones
quota     an ALLOC at the quota line ahead of an older RELEASE
latency   cache reads that wrap
========= ==========================================================================

Each count was seen to fail its run once with its stimulus cut. ``make
bench-cuts``, on the bench binary of the sign-off command's bench check of
the final commit, ran every run once for each of its cases with ``+cut`` and
printed "91 cases cut, 91 failed their run as they must". On its first pass
one count, a partial render whose last acknowledgement finds every delta
buffer busy, stayed at 56 when cut, because the freeing-RELEASE rounds of
lowwater reach the same state. It now counts only in its own round.

Two cases first failed on the release 1.2 RTL for a reason in the bench, and
were corrected:

- The round-close sweep's bound ``CLOSE_LAG`` (a response owed to a round
  leaves at least three cycles before the bench sees pr_req low) was measured
  on chains of DELTA 0. A freeing RELEASE held behind later deltas left one
  cycle before. The note bounds no response against the fall of pr_req, so
  that case judges the exact PR_DONE sum alone.
- The chain cases first ran on all cores at once, where the other cores'
  traffic on the reference banks removes the one-cycle credit gap that they
  aim at. They now run one core at a time with every other core idle.

Survivors
---------

Each survivor was traced in its draw's mutated netlist, most of them beside
an unmutated copy of the RTL run in lockstep on the same inputs, which
compares every output bit in every cycle.

Default draw, the three that were not traced before:

- mutant-105, a push into the second entry of core 2's delta buffer lost. No
  run had core 2 hold two deltas at once. The stall run now fills every core's
  delta buffer on a stalled channel, and core 2 takes 24 DELTAs where every
  other core takes 25 ("stalled cores took different numbers of DELTAs before
  req_ready fell").
- mutant-0, the round's mark lost on the fourth entry of core 1's delta
  buffer. A lost mark shows only when that entry's delta is applied after
  every other delta owed to the round and after the earliest close, a few
  cycles after the mark. In every run core 1's fourth delta was applied
  sooner. The missing stimulus is a RELEASE that frees a page as core 1's
  fourth delta, held back in its reference bank's round robin by other
  cores' deltas sent after the last acknowledgement. The lowwater run now
  does that for every core and catches it ("event PR_DONE sum 7503
  delivered, expected PR_DONE sum 7504").
- mutant-22, the blocked flag of core 3's sixteenth entry always clear. The
  oldest-first pick keeps one page's order while every entry of a chain waits
  alike, so the flag matters only for one cycle: when a delta to another page
  of the same reference bank has spent both of the core's credits just before
  the chain's head, the credits come back in consecutive cycles, and an
  unblocked younger delta of the chain leaves in the cycle in which its older
  neighbour still waits. The missing stimulus is such a chain whose last delta
  is the sixteenth the core holds, sent while no other core loads that
  reference bank. The hotpage run now sends it on every core, behind 8 to 10
  held deltas and behind as many as the core's index, and catches it ("core
  3: DELTA 127 to page 4063 answered status 3, expected 0").

Every draw, with the bench of release 1.2 and with the bench of commit
bbdc416 (review copy, see below), as caught of the 30 mutants drawn over all
modules and of the 20 drawn in control logic:

================ ======================= ======================= =====================================================
Draw             Release 1.2 bench       This bench              Survivors left and their answer
================ ======================= ======================= =====================================================
default          27 of 30, 17 of 20      29 of 30, 18 of 20      21, 106: no port can show them; 99: another legal
                                                                 order
seed 1           23 of 30, 20 of 20      28 of 30, 20 of 20      0, 17: no port can show them
seed 2           22 of 30, 13 of 20      28 of 30, 19 of 20      16, 21: no port can show them; 96: legal timing
seed 3           24 of 30, 13 of 20      27 of 30, 14 of 20      23, 25, 90, 99, 100, 104, 105: no port can show them;
                                                                 29: legal timing; 108: legal order
================ ======================= ======================= =====================================================

The command proved no survivor equal and set none aside in any draw: its
prover cannot model this design ("the design has a loop or a cell that the
prover cannot model"), so every figure above counts survivors as missed. The
bars of 85% and 70% hold for the default draw. Seeds 1 to 3 are a review and
carry no bar. Seed 3 catches 14 of its 20 control mutants, and five of its
six control survivors change nothing at any port, the sixth only an order
that the note leaves free.

The survivors left, with their answers:

========== ================================================ ======================================
Survivor   Change                                           Answer
========== ================================================ ======================================
default 21 gate term of core 2's buffer, entry 9, stuck 1    no port: the term only opens the gate
                                                             more often, and every flag keeps its
                                                             own load condition
default 99 reset of a round-robin pointer of the merge       another legal order: after a gclk reset
           unit lost                                         two cores' first deltas to reference
                                                             bank 2 are answered in the other
                                                             order, which the note leaves free
default106 reset term of free-list bank 1's response gate    no port: the registers are read only
           stuck low                                         with a valid that has its own reset
                                                             and follows the pop that loads them
seed1 0    bit of bank 7's stack word stuck 1                no port: it is a bank bit, 1 in every
                                                             word that bank 7 ever writes
seed1 17   bank 0's SRAM enable stuck 1                      no port: writes are unchanged, and the
                                                             extra reads are used by nothing
seed2 16   init's last-step flag raised early                no port: nothing can use it before
                                                             init ends, and both designs agree from
                                                             then on
seed2 21   core 1's near-bank rank decode                    no port: both decodes give core 1
                                                             rank 1
seed2 96   core 0's cache starts refilling before init ends  legal timing: an ALLOC held through
                                                             init is answered three cycles sooner
                                                             with the same pages, and the note
                                                             gives only upper bounds
seed3 23   a constant of core 1's ALLOC-queue head shift     no port: the extra load happens only
                                                             as the queue empties, and the head is
                                                             reloaded before it is read
seed3 25   bank 3's staged-pop compare for slot 0            no port: it differs only on a pop of
                                                             an empty bank, whose response carries
                                                             no page
seed3 29   core 3's entry 6 taken as predecessor after sent  legal timing: the next delta to that
                                                             page is answered two cycles later
seed3 90   bank 5's staging write for slot 6                 no port: the push position never
                                                             passes 3
seed3 99   the reset write of core 1's credit 0              no port: the count update is written
                                                             after it in the same cycle and wins
seed3 100  bank 6's staging write for slot 4                 no port: as seed 3, 90
seed3 104  a bit of a shifted all-ones mask stuck 1          no port: that bit is 1 for every
                                                             shift
seed3 105  bit 0 of core 2's open-bank rank stuck 0          no port: core 2's rank is 0 or 2
seed3 108  core 2's response register loads later            legal order: two finished deltas
                                                             leave in the other order, and the
                                                             note lets delta responses pass each
                                                             other
========== ================================================ ======================================

Every other survivor of the four draws on the release 1.2 bench is caught
now. The run and the first error of each:

======================= ========= =================================================================
Survivor                Run       First error with the mutant on
======================= ========= =================================================================
default 0               lowwater  event PR_DONE sum 7503 delivered, expected 7504
default 22              hotpage   core 3: DELTA 127 answered ERROR, expected OK
default 105             stall     stalled cores took different numbers of DELTAs (core 2: 24)
seed1 1                 hotpage   core 0: DELTA 127 answered ERROR, expected OK
seed1 5                 latency   core 6: ALLOC 4 granted page 7144, which holds 1 references
seed1 7                 exhaust   core 4: no response for 501 cycles
seed1 23                greset    core 7: ALLOC 2 granted page 8188, which holds 4 references
seed1 28                hotpage   core 4: no response for 501 cycles
seed2 0                 hotpage   core 0: no response for 501 cycles
seed2 10                config    cmd_out forwarded a word out of order
seed2 20                errors    core 6: DELTA 1 answered ERROR, expected OK
seed2 22                steal     core 6 first stole from bank 0 with bank 7 63 below, expected 7
seed2 23, seed2 95      lowwater  PR_DONE sum one below the freed page
seed2 29                lowwater  pr_req did not rise within 40 cycles
seed2 90                hotpage   core 0: DELTA 127 answered OK, expected ERROR
seed2 97                hotpage   core 0: DELTA 127 answered OK, expected ERROR
seed2 98                stall     core 2: ALLOC 1 granted 4 pages
seed2 106               stall     core 6: one response out, no request accepted in 20 cycles
seed2 109               config    core 3: no response for 501 cycles
seed3 5                 exhaust   core 7: ALLOC 4 granted page 8116, which holds 1 references
seed3 9                 stall     stalled cores took different numbers of DELTAs (core 6: 24)
seed3 24                lowwater  core 2: response with tag 217 matches no request
seed3 92                hotpage   core 0: DELTA 127 answered ERROR, expected OK
======================= ========= =================================================================

seed1 23 is a lost reset that shows only from a power-up state other than
all ones, which is where the command starts every RTL run. The greset run
therefore starts from a random state (``+verilator+rand+reset+2
+verilator+seed+3`` in its plusargs). It passes from seeds 1 to 8 without
the mutant and fails from seeds 3 and 4 with it. Because the run names its
own start, the gate-level runs of greset all start from that state too.

Coverage, mutants and the review copy
-------------------------------------

The sign-off command measures coverage and draws mutants only when every run
passes, and the stall run fails. Both were therefore measured on a copy of
the bench in which the one failing comparison prints its line instead of
failing (``model.fail`` replaced by ``$display`` in the stalled-core bound's
report, nothing else changed). tb/pending lists coverage and mutants as open
for that reason. A mutant that only that comparison could catch counts as a
survivor there.

========================= ============================ ======================
Figure                    Release 1.2 bench            This bench (review copy)
========================= ============================ ======================
lines                     99.79% (963 of 965)          99.79% (963 of 965)
branches                  99.74% (384 of 385)          99.74% (384 of 385)
mutants, default draw     27 of 30, 17 of 20           29 of 30, 18 of 20
========================= ============================ ======================

The two lines and the branch not reached are the low-water sequencer's
default state, which no input reaches.

Run times
---------

The bench as the sign-off command builds it, one run after another on an
idle machine, the release 1.2 bench against the bench of this run. The sign-off
command's bench check, build included, took 108 s before and 172 s after.

========= =========== ==========
Run       Before (s)  After (s)
========= =========== ==========
workload  0.23        0.25
latency   0.19        0.28
steal     0.94        1.24
lowwater  0.15        3.61
quota     0.63        0.55
errors    0.48        0.55
exhaust   0.31        1.37
hotpage   0.14        3.27
config    0.13        0.18
greset    0.12        0.12
ereset    0.12        0.17
stall     0.17        0.54
all       3.6         12.1
========= =========== ==========

All twelve runs at 1.0 ns give the same ``CASE`` and ``FIGURE`` lines as at
1.176 ns; only the runs' lengths move, by -1 to +1,175 cycles, since eclk
keeps its period. ``make bench`` builds the new bench in about 25 minutes
(one very long generated function at the compiler's size optimisation),
against about 3 minutes before; the sign-off command builds it in about 2.

Not done
--------

- No release. The stall run fails, so neither ``make signoff --record`` nor
  the release runs were made, and the checksums of the netlists and GDS were
  not compared with run signoff-06 (nothing under rtl/, constraints/ or flow/
  changed).
- The gate-level runs of the new bench (the command's gatesim) were not run.
- Four survivors are answered neither by a run nor by "no port can show
  it": default 99, seed 2 number 96, seed 3 numbers 29 and 108. Each shows
  at a port as another order or another latency that the interface note
  leaves free, so no check written from the note can fail on it. A
  cycle-exact comparison with the unmutated design would catch them, which
  the bench does not make.
- The arguments that the other survivors change nothing at a port come from
  the logic, each backed by lockstep runs of the twelve runs that reach its
  condition; the command's own prover could not model the design.
- The greset run's random start was chosen by its seed: seeds 3 and 4 of 1
  to 8 catch seed 1's number 23, and the run passes from all eight without
  it.
