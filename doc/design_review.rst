PBA design review
=================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements, with nothing run. Each case below
held for the plan as it stood. The fix is in the implementation plan or the
interface note, and the last column names the bench run (``+test=NAME``) or
flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 37 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A registered ``rsp_ready`` halves every channel: one page every other
       cycle per core, and the same on ``cmd_out`` and ``evt``.
     - serious
     - A ready input drives its output stage's load enable directly, one gate
       deep, into a two-entry output buffer.
     - ``workload`` (grant rate), ``config`` (one word a cycle)
   * - Head-of-line blocking: a busy page in one bank stops every core whose
       head delta maps there, and the merge rate falls below two.
     - serious
     - Each bank queue picks from the first four entries of a buffer with no
       older entry for the same page. The rate is defined for backlogged
       buffers with pages spread over the banks.
     - ``workload`` (merge rate), ``hotpage``
   * - Quota as granted minus released wraps or escapes when a page is handed
       from one core to another.
     - serious
     - Quota counts references held, saturating at zero, and the receiving core
       sends the increment.
     - ``quota``
   * - An ALLOC waiting for a held refill ties grants to ``pr_ack``.
     - moderate
     - The hold stops only new refills. An ALLOC waits for refills in flight.
     - ``lowwater``
   * - A configuration packet cannot reach a core 250 um away in the cycle it
       is accepted.
     - moderate
     - A fixed latency of four cycles, with a free order inside it.
     - ``config``
   * - All stealing cores land on the one fullest bank.
     - moderate
     - Each core picks its own steal bank (see the rank rule below).
     - ``steal``
   * - Low water never re-arms when a round ends with the sum still low.
     - serious
     - Re-arm at PR_DONE, with no hysteresis.
     - ``lowwater`` (two rounds back to back)
   * - With every bank empty a cache keeps sending empty steals, so an ALLOC
       is never answered.
     - serious
     - No refill to a bank whose registered count is zero or while refills
       are held. EMPTY under the rule in the interface note.
     - ``exhaust``
   * - A double release pushes a page twice, and a push into a full bank wraps
       the stack pointer over word 0.
     - serious
     - A full bank refuses the push and the delta is answered ERROR. The
       pointer never wraps. Other deltas to free pages go undetected, as
       stated in the interface note.
     - ``errors``
   * - A ``gclk`` reset alone leaves a round without PR_DONE, and a late
       acknowledge can clear a new event unsent.
     - serious
     - After its reset the ``gclk`` side waits for the synchronized
       acknowledge to read low, and queues PR_DONE when init ends.
     - ``greset``
   * - Pending flags lose the order and number of events while ``eclk`` is in
       reset or not ready.
     - moderate
     - A four-entry event queue with an overflow bit.
     - ``ereset``
   * - ``pr_ack`` is not ordered with the core's own releases.
     - moderate
     - A core pulses ``pr_ack`` after its last release is accepted, and the
       drain covers deltas accepted up to the last acknowledgement.
     - ``lowwater``
   * - Strips of 24 um would hold 90% of the flops at about 76% local density
       before the tree and repair.
     - serious
     - Strips of about 35 um and channels of about 10 um, with the strips
       taking the south band's corners.
     - runs place-01 to place-03 (global-route congestion); the density map
       and legalization displacement are not recorded yet
   * - The area estimate of 7,300 um2 was below the smallest cells allowed.
     - moderate
     - About 8,200 um2 and a core of about 146 x 219 um, sized again from the
       first synthesis.
     - first synthesis area report, in the implementation plan (Sizes)
   * - Hold into 888 SRAM input pins at FF could need seven buffers an input
       if the macros are clocked late.
     - moderate
     - SRAM clock pins 20 to 40 ps early, at most two hold buffers an input,
       none on the read-modify-write loop.
     - run route-01 (SRAM clock lead, hold after routing); the hold buffer
       count per SRAM input is not recorded yet
   * - 80 ps of skew does not keep port registers within sign-off's 59 ps of
       the mean arrival.
     - moderate
     - Port registers within 30 ps of the mean at every corner.
     - run route-01 (port registers within 12.4 ps of the mean)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 37 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a ``gclk`` reset, the ``eclk`` side still offers an old event.
       When it is taken, the acknowledge rises and the ``gclk`` side takes it
       for the delivery of the new PR_DONE, which is lost.
     - serious
     - The ``eclk`` side notes a request that fell while it offered an event,
       completes that event without raising the acknowledge, and serves the
       next request after it.
     - ``greset``
   * - With the event queue full, the newest event is dropped, which can be
       the last PR_DONE, so the command processor sees a round that never
       ends.
     - serious
     - A new event overwrites the newest waiting entry and sets its overflow
       bit, so the last event delivered gives the current state.
     - ``ereset``
   * - Two cores share home bank 0, which holds four pages. One wins them, and
       the other's ALLOC answers EMPTY with thousands of pages free elsewhere.
     - serious
     - EMPTY only when no refill is in flight and refills are held or every
       bank count is zero. Otherwise the cache refills again by steal.
     - ``steal``
   * - The steal rotation sends every stealing core to the same near-full
       bank, which then serves five to seven cores, and the grant rate falls
       to seven or five.
     - serious
     - A stealing core takes the near-full bank of rank (core index modulo
       their number), so each bank serves at most four cores.
     - ``steal``
   * - One core that holds ``rsp_ready`` low stops all four reference banks,
       since a merged delta has nowhere to put its response.
     - serious
     - A delta-buffer entry stays allocated until its response leaves the
       port, so the banks never wait for a core.
     - ``stall``

Clock-gating review
-------------------

The clock-gating part of the plan, as rewritten for release 1.1, was read
against the requirements and the interface note by a reader with no part in
it, with the RTL at hand and nothing run. No case broke function or reset.
The cases below held for the plan as first written, and the plan or the
interface note now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 34 9 37 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The output word registers behind a gate are port registers, and an ICG
       scales between SS and FF unlike a buffer, while ``rsp_valid`` stays on
       the free clock. The plan did not say that the 30 ps window still holds.
     - moderate
     - Gated port registers sit in the same window at SS and FF, measured with
       the rest.
     - ``make check-clock`` (run gating-01: worst -17.1 ps at SS, +11.8 ps at
       FF, on ``head_data``); sign-off's clock check
   * - The event word crosses into ``data_q`` on a gate's enable once its D
       mux is gone, and the plan did not say how the crossing is recognized.
     - moderate
     - The gate's enable follows from the synchronized request, the qualified
       scheme of the crossing check.
     - sign-off's crossing check; ``greset``, ``ereset``
   * - The power estimate gave every new group the 4.3% open rate of release
       1.0, where output buffers, quota counters, done words and grant cache
       pointers open far more often on the workload.
     - moderate
     - Each group class has its own open rate in the estimate.
     - sign-off's power check against the estimate (run record of release
       1.1)
   * - The tree saving used the mean power of every sink, trunk included.
     - minor
     - Only leaf buffers and their nets are counted, from run signoff-04's
       instance power.
     - as above
   * - The plan said that the equivalence check takes each gate as an enable,
       which the job does not set, and that a reset of one domain alone acts
       as before, which a proof with both resets held together cannot show.
     - minor
     - The checker reads gates as cells, and one-domain resets are shown by
       the bench.
     - ``make equiv-base``; ``greset``, ``ereset``
   * - The interface note says nothing of data pins while valid is low, which
       are now unknown after power-up and hold the last word after a reset.
     - minor
     - The note states that such data carries no meaning and may be unknown
       or old.
     - ``make check-xprop`` (data outputs reported, not judged)
   * - More, smaller leaves put more scan links across leaves, with no count
       of the hold cells they take.
     - minor
     - The count is given in the plan and the run record.
     - ``make hold-paths`` (run gating-01: 691 tree-stage cells on chain links,
       367 in release 1.0); sign-off's hold check in shift mode
   * - The figures named no commit, and the release 1.0 share appeared as both
       50.4% and 50.5%.
     - minor
     - Commit named; 50.4% of all flops, 50.5% of ``gclk`` flops.
     - none (document)

1 GHz grade review
------------------

The section "The 1 GHz speed grade" of the plan was read against the
requirements and the interface note by a reader with no part in it, with
the RTL at hand and nothing run. The RTL changes that the section describes
were not yet in the tree that it read, so it judged them from the text. The
cases below held for the section as first written. The plan, the interface
note or the run records now carry each answer.

.. list-table::
   :header-rows: 1
   :widths: 34 9 37 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Without the hold mux on ``head_data``, ``rsp_ready`` (and
       ``cmd_out_ready``) reach only the gate's enable, whose clock is early.
       The section judged gate enables at placement only, with ideal clocks.
     - serious
     - Gate enables are judged at the placement, tree and final checkpoints
       at 1,000 ps, and their figures are given for each.
     - ``make gate-enables`` (run speed-02), ``pba_1000`` setup
   * - A carry-save row narrower than 14 bits would drop the carry of 8,192
       after init, read a sum of 0 and start a false LOW_WATER round.
     - serious
     - Every row and the final adder are 14 bits wide. The new RTL is proven
       equal to release 1.1's at every port.
     - ``make equiv-previous``; ``lowwater`` and ``greset``
   * - Run speed-01 already met every margin, and speed-02 is lower after the
       tree and after routing, so the changes add risk without a gain shown.
     - moderate
     - The changes are made for depth and for the hold muxes that release
       1.1's review found, not for slack. The repair stops at each margin,
       so slack above it is not a figure that the flow aims at.
     - ``make grade-margins`` (runs speed-01 and speed-02)
   * - The loop's 670 ps budget did not say whether it holds the 5% OCV, and
       its slack rests on the SRAM's typical view plus 10%.
     - moderate
     - The budget is stated with OCV, and about 638 ps before it. The slack is
       marked as an estimate by the typical view.
     - ``make path-classes`` (the loop's row), ``pba_1000`` setup
   * - A 2.0 ns input delay on the resets exceeds both periods, and the
       synchronized reset into every unit and into the gates' ``!rst_n``
       enables was not a listed class.
     - moderate
     - The resets keep their ``set_max_delay`` bound of 2.3 ns past the mean
       arrival, the same in both grades. Paths from the reset synchronizers
       fall in the reset and gate-enable classes.
     - ``make path-classes``, ``pba_1000`` setup and sdc checks
   * - Only the SRAM power was scaled for IR drop, while the logic and tree
       power rise with the frequency too.
     - moderate
     - Sign-off's IR and power checks take each grade's own period, and both
       figures are given.
     - ``pba`` and ``pba_1000`` power and IR checks
   * - Hand-off views per grade were not stated, the interface note listed
       ``gclk`` at 850 MHz only, and the port window was given as 59 ps.
     - moderate
     - One SDC for each grade and mode goes out with one Liberty a corner.
       The note gives both frequencies. The window is 5% of each period.
     - ``make handoff``, ``pba_1000`` clock checks
   * - SLVT share, hold cells, utilization and correlation had no figure for
       the new build.
     - moderate
     - Each is given in the run records of the new build.
     - ``make check-vt``, ``make hold-paths``, ``make rc-check``
   * - The bound on the eclk to gclk crossings, and why it follows the gclk
       period, were not given.
     - minor
     - Both directions take one gclk period of the grade, and the plan says
       why.
     - sign-off crossing and exception checks of both grades
   * - Shift mode was not mentioned.
     - minor
     - Shift keeps its 10 ns clocks in both grades, and only the crossings'
       bound follows the grade.
     - sign-off hold in shift mode of both grades
   * - Whether the proof against release 1.1 is bounded was not said.
     - minor
     - The checker's verdict covers every cycle after the four reset cycles,
       not a bounded number, and its own proof checker accepts its
       certificate. The reset cycles themselves are not compared.
     - ``make equiv-previous``; ``make check-xprop`` on the new netlist

ECO 1 review
------------

The section "ECO 1: the stalled-core bound" of the plan was read once
against the requirements and the rest of the plan, before the change was
made, for every kind of fault. The count and its compare held in the cases
worked through (grant and merge rates, reset, the first cycle after init,
scan shift). The cases below held for the section as first written. The
last was not taken, and its row says why. The review missed that a stalled
core could hold a delta outside the delta buffer and so keep a low-water
round open (run eco-02). The section was rewritten for that fault, and the
rewritten section has not been reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 34 9 37 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The count was clocked from the leaf of the port registers around it,
       most of which are gated. Behind the output buffer's gate, shut while
       the channel is stalled, the count stops and the port reaches 29
       again. Behind a gate that opens on an accepted request, a response
       taken alone loses its decrement, and after 26 of them the core hangs.
     - serious
     - The count (now ``deltas_held``) loads every cycle from the ungated
       leaf of ``ready_q``, and no gate is added.
     - ``stall`` (every core at exactly 22 with deltas alone and 6 with
       ALLOCs alone) and ``stall.single_pairs_past_bound`` on the RTL and on
       the ECO's final netlist (gate-level runs of ``pba_eco1``); the
       clock-tree exceptions of the ECO's frozen table; ``make
       clock-gating`` on the ECO
   * - Taking ``rsp_valid`` with a registered ``rsp_ready`` loses the
       decrement of a lone response and counts one too many when a response
       arrives as the core stalls. The combinational fallback put an adder
       behind ``rsp_ready``, against the one gate of the Ports section.
     - serious
     - The handshake was registered at first. The count now falls when a
       response leaves the delta buffer, a handshake of two registers, and
       no longer reads ``rsp_ready``.
     - ``stall.stall_on_offer_to_bound``; the stall run's figures
   * - Repair only on the new paths, before routing. The router on a routed
       database also moves wires of nearby nets, so routed parasitics and
       hold or port-skew changes on untouched paths would go unrepaired, at
       0 ps of routed setup margin at 1 GHz.
     - moderate
     - After routing, every path is timed at both grades, repaired where it
       misses with the start cells locked, and routed again. The frozen
       goals come from a trial run of the stage.
     - the ECO stage's timing of both grades (run eco-01); ``pba_eco1`` and
       ``pba_1000_eco1`` slack checks
   * - ``pba`` and ``pba_1000`` stay open on the stall row for good. Moving
       the stall check into the ECO's patch would let the frozen bench pass.
     - moderate, not taken
     - Not taken: that would take a failing test out of the bench to make a
       configuration pass, and the frozen database does have the fault. Both
       stay open on that row, and the release is signed off on the ECO's
       configurations.
     - the README's verdict lines of all four configurations
