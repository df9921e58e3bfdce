PBA implementation plan
=======================

The parameter-buffer allocator ``pba`` hands 4 KB pages of the tiler's
parameter buffer to the GPU's eight binning cores and takes them back by
reference counting. It is one flat block on ASAP7, with twelve
``fakeram_256x64`` macros and about 70,000 standard cells. Almost everything
runs on ``gclk`` at 850 MHz. The event port to the command processor runs on
``eclk`` at 400 MHz, asynchronous to ``gclk``. What the block does at its
ports is specified in the PBA interface note. This note is the implementation
specification: the units, memories, floorplan, clocks, power grid and the
budgets behind them.

Units
-----

=================== ====== ================================================================
Unit                Copies Contents
=================== ====== ================================================================
core port           8      request skid register at the pins, decode, ALLOC queue, quota
                           counter, two-entry response buffer, ``pr_req`` and ``pr_ack``
grant cache         8      ``GRANT_CACHE_DEPTH`` page IDs in flops and the refill control
delta buffer        8      16 entries of page, delta, tag, state and result, in flops
free-list bank      8      controller, staging register of 8 IDs, one SRAM as a stack
refill crossbar     1      request and response networks, home-bank and steal steering
merge unit          1      four reference-bank queues, delta selection, freed-page return
reference bank      4      read-modify-write pipeline and one SRAM of 8-bit counts
low-water detector  1      free-count sum, threshold compare, partial-render sequencer
command interface   1      pass-through, configuration decode and registers
event interface     1      event queue in ``gclk``, four-phase crossing, ``eclk`` port
init sequencer      1      writes every SRAM after a ``gclk`` reset
wrappers                   ``pba_sram_256x64``, ``pba_clock_gate``, ``pba_sync``,
                           ``pba_reset_sync``
=================== ====== ================================================================

The RTL splits at ``pba_pool``, which holds the delta buffers, the merge unit,
the reference banks, the free-list banks and the init sequencer. Everything
that faces the ports, the crossbar and the south-band control sit outside it
in ``pba``.

Pages and memories
------------------

A page ID is 13 bits. Its owner free-list bank is ``p[12:10]``. Its count lives
in reference bank ``p[1:0]``, word ``p[12:5]``, slot ``p[4:2]``, so the four
pages of one refill fall in four different reference banks and a core's
deltas spread over the banks.

Free-list bank
  Each SRAM word holds four 16-bit entries with a 13-bit ID. The stack is kept
  in whole words because the macro has no write mask. Pops of four come from
  the staging register when it holds four, otherwise from one SRAM read of the
  top word. Freed IDs enter staging, up to two a cycle, and are spilled four
  at a time as one word write when the SRAM is idle. Pops come ahead of
  spills. The free count is four times the stacked words plus the staged IDs.
  Because a freed page always returns to its owner, a bank never holds more
  than its own 1,024 pages, and a push that would exceed that is refused.

Reference bank
  A page in use stores its count minus one and a free page stores zero, so a
  grant never touches the reference banks. The bank reads in one cycle and
  writes in the next, so it takes one delta every other cycle. Banks 0 and 2
  start on even cycles and banks 1 and 3 on odd cycles, so at most two pages
  are freed in any cycle. The loop from SRAM read data through an 8-bit add
  for each slot, zero detect, slot select and write-back mux to SRAM write
  data lies in one cycle at the macro's pins and is not pipelined.

Init
  After a ``gclk`` reset the init sequencer writes all 256 words of every bank
  in parallel. Free-list bank ``b``, word ``w`` gets pages ``1024b + 4w`` to
  ``1024b + 4w + 3``, and every count word gets zero.

Grant cache, refill and steals
------------------------------

A refill without contention takes the steps below. The requirement is seven
cycles. The two spare cycles are kept for one more register stage each way if
placement needs it.

===== =============================================================
Cycle Refill step
===== =============================================================
0     the cache registers the request
1     the request crosses to the bank and is registered there
2     the bank arbiter grants and presents the SRAM address, or reads staging
3     SRAM data out, registered at the bank
4     the response crosses back and is registered at the cache
5     the IDs are written and grantable
===== =============================================================

At one page a cycle and five to seven cycles a refill, a core needs at least
two refills in flight, so the cache issues a refill while its occupancy plus
the pages in flight leaves room for four more. Steals follow the rule in the
interface note. Each core picks its steal bank by rank among the near-full
banks, so that stealing cores spread over them. Eight grants a cycle is a rate
for balanced traffic, since one bank pops one word of four pages a cycle and
cannot feed more than four cores at full rate.

Merge unit
----------

Each reference bank has a queue of four entries, fed round robin over the
cores. Each core holds two credits for each reference bank. Every cycle a
delta buffer sends the oldest of its 16 entries whose bank has a credit and
which has no older entry for the same page still waiting to be sent. The
same-page rule keeps each core's order per page, because the landing slots,
the bank queue and the bank keep that order from there on. Picking past the
head keeps a busy page in one bank from stopping a core's deltas to the other
banks, and oldest-first picking bounds the wait of every delta. Finished
responses also leave a buffer oldest first. Four banks at half rate give two deltas a cycle
while every bank has work. A delta-buffer entry stays allocated until its
response has left the core port, so a core that stalls its response channel
fills only its own buffer and the banks never wait for it.

Floorplan
---------

The outline is a rectangle about 3:2 (height to width) at 52% utilization,
counted as the synthesized scan netlist's cell area plus the macros over the
core area. The north edge abuts the L2 and has no pins.

::

                    north: L2, no pins
     +-----+-----+-------+-----+-------+-----+-----+
     |core0| FL0 |       | RC0 |       | FL4 |core4|
     |core1| FL1 | merge | RC1 | merge | FL5 |core5|
     |core2| FL2 | RC0,1 | RC2 | RC2,3 | FL6 |core6|
     |core3| FL3 |       | RC3 |       | FL7 |core7|
     +-----+-----+-------+-----+-------+-----+-----+
     | command, config, low water, event, clock entry |
     +------------------------------------------------+
                 south: cmd, evt, clocks, scan

- The west strip holds cores 0 to 3 from north to south, each with its port,
  grant cache, delta buffer and the controller of its free-list bank. These
  strips hold about 90% of the flops, so they also take the south band's outer
  corners. The east strip mirrors it for cores 4 to 7.
- Free-list banks 0 to 3 stand in a column with their pins facing west
  (``R0``), and banks 4 to 7 mirrored (``MY``) with their pins facing east,
  each beside its core. Macros are unrotated or mirrored only, so their M4
  supply pins stay horizontal.
- The reference banks stand in the centre column. RC0 and RC1 face the west
  channel and RC2 and RC3 the east channel, where their queues and
  read-modify-write pipelines sit.
- The south band holds the command interface, the configuration registers,
  the low-water detector, the event interface and the clock and reset entry.
- Steals and non-default home banks cross the block over the macro columns on
  M5 to M7, with a register on each side.

Pins
  Each core has 134 pins, so the west and east edges carry 536 each, and the
  south edge carries the other 187.

Sizes
  We planned about 50,000 cells, 8,200 um2 of standard cells in the
  synthesized scan netlist (about 12,900 scan flops) and 8,427 um2 of macros
  (12 x 16.72 x 42 um). The first synthesis of the full RTL gave far more,
  because the delta buffers, their landing slots and the oldest-first order
  hold about as many flops as the grant caches and ports together. The grant
  cache depth moves the count by about 270 cells a page of depth, as the
  synthesis of commit 17b8ed6 shows.

  ======= ======= ======= ==============
  Depth   Cells   Flops   Cell area um2
  ======= ======= ======= ==============
  16      70,145  19,307  11,059
  32      74,389  21,035  11,848
  48      77,200  22,763  12,580
  ======= ======= ======= ==============

  No accepted depth comes near 50,000, so we set ``GRANT_CACHE_DEPTH`` to 16,
  the nearest, and the planned size is corrected to about 70,000 cells and
  19,300 flops. The grant rate holds at 16 (the bench's workload run), and
  the refill of a cache is sent from its occupancy after the cycle's grants,
  so an ALLOC of four behind a burst still finds its pages. The clock gates
  of release 1.1 and their enables add 1,725 cells, so synthesis gives
  71,735 (run gating-01), still about 70,000.

Outline
  The RTL is frozen at commit 618f365, and the outline with it. The
  synthesized scan netlist at depth 16 holds 12,483 um2 of cells, counting
  each flop at its scan twin's area, and the macros 8,427 um2. At 52% that is a core of 40,213 um2, and at a
  height of 1.5 times the width the core is 3,032 sites by 910 rows, 163.728
  by 245.700 um. The die adds a margin of 1.08 um (four rows) on each side, so
  it is 165.888 by 247.860 um. The clock tree, repair and hold buffers come on
  top, so the routed block ends above 52%. From here on a change of RTL needs
  a reason from a report, a review or a failing test. One change has come
  since: the clock gates of release 1.1 (commit 1f35579), from the
  clock-gating report of release 1.0. The outline stayed as it was.

Clocks, resets and modes
------------------------

========= ================== ======================================================
Clock     Frequency          Sinks
========= ================== ======================================================
``gclk``  850 MHz, 1.176 ns  all logic but the ``eclk`` side of the event port, and
                             the 12 SRAMs
``eclk``  400 MHz, 2.5 ns    the ``eclk`` side of the event port
========= ================== ======================================================

``grst_n`` and ``erst_n`` are sampled by two flops in their own domain and used
as synchronous resets, because ASAP7's scan flops have no asynchronous reset.
What a reset of one domain alone does is given in the interface note.

========= ===================================================
Mode      Setting
========= ===================================================
``func``  ``scan_en`` = 0
``shift`` ``scan_en`` = 1, ``gclk`` and ``eclk`` at 100 MHz
========= ===================================================

Every flop is a scan flop. Chains are stitched by location after the first
global placement, 15 on ``gclk`` and one on ``eclk``, never mixing clocks and
never ending on a synchronizer's first stage. Once the clock tree is built
they are stitched again with the same ports and counts, leaf by leaf, so that
neighbours on a chain share the net that drives their clock pins and a link
sees almost no skew. A link from one leaf to the next still sees their
skew, and with 850 gates the leaves are smaller, so more links cross: in run
gating-01 the tree stage put 691 hold cells on chain links, where release
1.0 put 367. Clock gates are ICG cells behind ``pba_clock_gate``, with their
test enable on ``scan_en``.

``gclk`` enters at the south centre. The farthest sink is about 280 um away.
Insertion delay must stay at or below 350 ps to every flop and macro clock pin
with skew at or below 80 ps, because the binning cores are built to the same
latency and the core-port paths are not retimed.

- The SRAM clock pins arrive 20 to 40 ps before their neighbouring flops. The
  macros' 50 ps hold requirement then costs at most two hold buffers an SRAM
  input, and hold buffers go on the flop-launched branches, never on the
  read-modify-write loop.
- Port registers sit within 30 ps of the mean ``gclk`` arrival at every corner,
  inside the 5% of the period that sign-off allows (59 ps at 850 MHz, 50 ps
  at 1 GHz).
- LVT is named first in synthesis, so flops and clock buffers are LVT, and the
  SLVT share stays under its cap of 28% of cells.

Clock gating
~~~~~~~~~~~~

Every register group of four or more flops that holds its value on one
enable sits behind a clock gate, with or without a synchronous reset. A group
stays on the free clock only when it has one to three flops on its enable,
loads in every cycle (pin registers, pipeline stages, synchronizers), or
holds through its D logic without an enable of its own. Release 1.0 gated
only the groups without a reset and left 2,072 flops that load whole words
on one enable ungated, which gave a share of 50.4%.

A gate's enable is the OR of every condition under which a flop of its group
changes, so the gate may open in a cycle where one register holds. Such a
register keeps its own load condition behind the gate, and its next state
is exactly that of release 1.0 with the gate taken as an enable.

Resets
  A group with a synchronous reset is gated on its load condition or its
  reset. The enable is ``load | !rst_n``, where ``rst_n`` is the unit's
  synchronized reset (``grst_sync_n`` on ``gclk``). While the reset is low
  every such gate is open, so every register takes its reset value on each
  edge, as before, and a closed gate never holds a reset off. The gate
  latches its enable while the clock is low, so the first edge after
  ``rst_n`` rises sees only the load condition, and a register whose load
  condition is low holds its reset value, as in release 1.0. The init
  sequencer's step counter is gated on ``!init_done | !rst_n``, so it runs
  through init and then stops. The one gate on ``eclk`` (the event port's
  ``data_q``) carries no reset, because its register has none, so a reset of
  either domain alone acts as in release 1.0.

Output buffers
  ``second_data`` loads only when a word is offered while the second slot is
  free (``load``, which holds only while ``second_valid`` is low), and
  ``head_data`` only when the head register takes a word
  (``head_load & (second_valid | load)``). ``second_data`` is read only when
  ``second_valid`` is high, which follows a cycle in which it loaded, so every
  word sent is the same word in the same cycle. ``rsp_valid``, ``cmd_out_valid``
  and every transfer are unchanged. While a valid is low its data pins now
  keep the last word sent, where release 1.0 showed the next candidate word.
  The interface note gives data only with valid, so the ports behave as it
  states. ``make equiv-base`` proves the synthesized netlist equal to the
  release 1.0 RTL (commit 4757ae8) at every port, with each data output read
  as zero while its valid is low. Registers are not paired one to one there,
  and the checker reads every gate as the cell it is. The proof holds both
  resets low together, so a reset of one domain alone is shown by the
  ``greset`` and ``ereset`` bench runs, on the RTL and on the final netlist.

Ports and crossing
  The output word registers behind a gate (``head_data`` of each core port
  and of the command interface, and the event port's ``data_q``) are port
  registers, so they sit in the same 30 ps window around the mean clock
  arrival as the rest, at SS and at FF. ``rsp_valid`` stays on the free clock,
  so valid and data of one port come from different branches, and
  ``make check-clock`` measures both. The event word crosses into ``data_q``
  on ``eclk`` through a gate whose enable follows from the synchronized
  request, which is the qualified scheme that sign-off's crossing check
  accepts.

The gates added in release 1.1, by unit:

=================== ====================================================== ===============================
Unit                Groups (flops per instance)                            Enable
=================== ====================================================== ===============================
core port           ``head_data`` (64), ``second_data`` (64)               a word offered, as above
core port           ``skid_word0``, ``skid_word1`` (35 each)               a request accepted into the slot
core port           ``done_word0`` to ``done_word3`` (18 each)             a shift or a write of the word
core port           ``delta_push`` page, tag and value (29)                ``dispatch_delta``
core port           ``alloc_front`` (4)                                    a shift or a fill
core port           ``quota`` (16, reset)                                  a quota write or reset
core port           ``held_count`` and ``headroom`` (33, reset)            a rebuild, a response or reset
command interface   ``head_data``, ``second_data``, skid words (64 each)   as in the core port
command interface   ``threshold`` (14, reset)                              a threshold write or reset
grant cache         ``refill_level`` (6), read and write pointers (6       their own updates or reset
                    each), ``occupancy`` (6), ``refills`` and
                    ``active_bank`` (7), all with reset
delta buffer        ``entry_predecessor`` (4 per entry)                    the entry's push, on its data gate
delta buffer        nine state flags per entry (9, reset)                  any change of the entry's flags
                                                                           or reset
free-list bank      ``pending`` (4 per core), ``stack_words`` (9),         their own updates or reset
                    ``stage_count`` (4), pop control (10), refill
                    response (6), all with reset
merge unit          write pointer and core pointer of a queue (5, reset)   the queue's take or reset
init sequencer      ``step`` (9, reset)                                    init running or reset
low-water detector  ``acked``, ``flushed`` (8 each, reset)                 a clear, a load or reset
event queue         ``event_data`` (16)                                    ``pop``
event port          ``data_q`` (16, ``eclk``)                              ``offer``
=================== ====================================================== ===============================

``make clock-gating`` traces the clock pin of every flop in the final
netlist through buffers and inverters to a gate or a clock port, and fails on
a netlist that it cannot read, a clock that passes any other cell, a gated
share under 70%, or an ungated group that holds its value without a reason in
``scripts/clock_gating_reasons.txt``. The reasons left are one to three flops
on an enable (valid flags, counters and pointers of the skid buffers, event
queue and merge queues), one flop on each enable (the delta buffers'
``row_first`` age bits, 960 flops), and the free-list banks' ``free_count``,
which loads the sum of the stack and stage counts in every cycle. The check
was seen to fail on a netlist with a flop clocked through an AND gate, on
unreadable netlist text, on a reason that matches no group, on the release
1.0 reasons (63 misses), and on a least share of 80%.

On the final netlist of run gating-01 (commit 6df4605) 79.2% of flops are
gated, against 50.4% in release 1.0 (run signoff-04):

======== ======= ======= ===== ===== =======================
Clock    Flops   Gated   Share Gates Release 1.0
======== ======= ======= ===== ===== =======================
``gclk`` 19,281  15,275  79.2% 849   9,728 gated, 476 gates
``eclk`` 26      16      61.5% 1     none
all      19,307  15,291  79.2% 850   9,728 gated, 50.4%
======== ======= ======= ===== ===== =======================

By unit the share runs from 98% in the grant caches and 91% in the merge unit
to 10% in the low-water detector, whose other flops load in every cycle. The
crossbar and the completion and freed-page networks have no gate, since
their registers are pipeline stages. The twelve SRAM clock pins are not
gated, since the macros have their own chip enable.

Enable timing
  A gate sits higher in the tree than its flops and is clocked earlier, so
  its enable has less time than a D pin. After the tree the slowest enables
  are those of the grant caches' refill gates, the core ports'
  ``alloc_front`` gates, the delta buffers' entry flag gates and the core
  ports' head gates, which start at the ``rsp_ready`` pin.
  ``make gate-enables`` times every enable at the three checkpoints: the
  worst is 306.5 ps at placement, 170.5 ps after the tree and 225.1 ps on the
  final extraction at SS, against stage margins of 94, 47 and 0 ps, so no
  group stays ungated for timing (run gating-01).

Expected power
  We estimated the saving from the flop counts and the TT power of run
  signoff-04 (workload run, extracted wires) before any layout. There a flop
  on the free clock that holds its value takes 1.13 uW, almost all of it in
  its clock pin, and a gated flop 0.11 uW, its gate open in 4.3% of cycles.
  Leaf buffers and their nets take 6.45 mW of the 7.2 mW tree, about 0.6 uW
  for each sink clocked in every cycle, and we take that much as saved where
  a gate stays closed. A gate costs 0.57 uW.

  ========================================== ====== =========================
  Groups newly gated                         Flops  Share of cycles open
  ========================================== ====== =========================
  core port output buffers                   1,024  35% (``rsp_valid`` high)
  core port skid words                       560    18%, half of the requests
  done words, delta push words               808    25%, about the delta rate
  quota counters (``held_count``,            264    35%, every response
  ``headroom``)
  grant cache pointers and occupancy         248    50%
  free-list ``pending`` counters             256    30%
  all other new groups                       2,403  4.3%, as in release 1.0
  ========================================== ====== =========================

  - Workload: 4.8 mW of sequential and 2.7 mW of clock-tree power, less
    0.2 mW for 374 new gates: about 7.3 mW of the 23.5 mW outside the SRAMs.
  - Idle, with both clocks running: every gated flop stops, so the 5,563
    flops save 5.9 mW in their clock pins and 3.3 mW in the leaves, less the
    gates: about 9.0 mW.

  Scan shift gains nothing from the gates, whose test enable opens them.

Power grid
----------

M1 rails, M5 straps over logic and macros (reaching the macros' M4 supply
pins), M6 and M7 straps, and an M8 and M9 mesh for power only. The block's
supply pins are the M9 straps. Signals use M1 to M7. Static drop must stay
within 2% per rail with 3 mW per SRAM at full activity. A chip that places the
block under a grid of its own must share that 2% between its levels, since
the drops add.

Timing budgets
--------------

The reg-to-reg budget is the period less 35 ps of setup uncertainty, the 5%
OCV derates and the stage margin.

============================== ======================================================
Path                           Budget
============================== ======================================================
reg to reg                     1,176 ps less 35 ps, with OCV, less 94 ps after
                               placement, 47 ps after the clock tree, 0 after routing
core port input                500 ps outside, so the input register is at the pin
core port output               530 ps outside, so the output comes from a register
command stream                 410 ps outside in and out
event port                     1.0 ns outside in and out
read-modify-write loop         SRAM clock to data 218 ps plus 10% for its typical-only
                               view, slot mux, 8-bit add in LVT, zero detect, write
                               mux, SRAM setup 50 ps: about 850 ps at SS
steal and cross-width refill   one registered crossing of up to about 250 um, 110 to
                               210 ps of repeated wire at SS
reset inputs                   2.0 ns outside, counted from the mean clock arrival
                               like every port, and at most 300 ps of wire from the
                               pin to the synchronizer's first stage
============================== ======================================================

The block is one flat level, so the sign-off command's own setup and hold
analysis is its flat timing, and no separate flat timing run exists.

The 1 GHz speed grade
---------------------

The binning cores of the GPU's faster part run at 1 GHz, and this block runs
with them. We close one RTL and one routed layout at 1,000 ps and sign it off
twice on the same build: as ``pba`` under the 850 MHz limits and as
``pba_1000`` under the 1 GHz limits. Parts are sorted at test. The outline,
pins, layers, macros, modes, clocks and port names stay, and the abstract in
``views/pba.lef`` is unchanged, so the top sees a drop-in block.

One SDC serves both grades. ``GCLK_PERIOD`` gives gclk's period in ps, 1,176
or 1,000, and the bound on the gclk to eclk crossings follows it. Sign-off
sets it for each configuration, and the flow closes the layout at 1,000 ps.
The outside delays stay in picoseconds, because the cores and the front end
are the same silicon and are sorted with the block. The stage margins stay
too, since the skew, estimate error and detours that they cover do not
shrink with the period.

=============================== ======================== ========================
Path                            1 GHz                    850 MHz
=============================== ======================== ========================
reg to reg, less 35 ps          965 ps with OCV          1,141 ps with OCV
core port input, inside         465 ps (500 outside)     641 ps
core port output, inside        435 ps (530 outside)     611 ps
command stream, inside          555 ps (410 outside)     731 ps
event port (eclk, 400 MHz)      1,465 ps (1.0 ns out)    1,465 ps
read-modify-write loop, logic   670 ps at SS, with OCV   846 ps at SS, with OCV
steal and cross-width refill    871 ps after placement   1,047 ps after placement
crossings, both directions      1,000 ps                 1,176 ps
reset inputs                    2.0 ns outside, 300 ps   same
                                of wire to the first
                                stage
IR drop, 2% a rail              3.53 mW a SRAM           3 mW a SRAM
=============================== ======================== ========================

The loop's logic budget is the period less the uncertainty, the SRAM's clock
to data (218 ps) and setup (50 ps), both plus 10% for its typical-only view.
Its cells carry the 5% late derate inside that budget, so about 638 ps of
logic and wire fit at SS before the derate. The SRAM figures come from its
typical view, so the loop's slack is an estimate by as much as that view is
off at SS.
The steal crossing's budget is the reg-to-reg budget less the placement
margin, for logic and about 250 um of repeated wire together. The bound on
the gclk and eclk crossings, both ways, is one gclk period of the grade, so
each crossing's data settles within one cycle of the faster clock before a
synchronized flag can take it. Shift mode keeps its 10 ns clocks in both
grades, and only that bound follows the grade there. SRAM power scales with the
clock frequency (3 mW x 1,176 / 1,000).

Paths at 1 GHz before any change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL and flow, with gclk at 1,000 ps, scan flops, clock gates,
OCV and uncertainty in, met every stage margin (run speed-01). Synthesis and
the placement repair aim at the SDC's period, so no endpoint was left under
the 94 ps margin after placement. The worst classes:

================= ====== ====== ====== ===== ====================================
Class             Worst  Ends   Levels Wire  Cause, and the change planned
                  (ps)   < 200         (um)
================= ====== ====== ====== ===== ====================================
refill crossbar   123.7  26     20     122   strip counts to a cache's refill
                                             count, 60 um apart; no change
core port logic   125.2  85     18     22    the headroom update; no change
delta buffer      137.2  46     16     66    credits from the entry flags; no
                                             change
read-modify-write 152.0  144    14     36    516 ps of logic against 670 ps;
                                             no change
low-water sum     152.5  4      24     25    ripple adders over the eight
                                             counts; carry-save rows
core port input   179.5  12     7      119   ``rsp_ready`` into the output
                                             register's hold mux; drop the hold
reset             197.0  1      1      63    the 2.3 ns bound; no change
================= ====== ====== ====== ===== ====================================

Steals, the command stream, gate enables, SRAM address and data and the core
port outputs had no endpoint under 200 ps of slack. Paths from the reset
synchronizers, into every unit and into the gates' reset enables, fall in
the reset and gate-enable classes, and only the pin's own bound was among
them. After the tree the
worst slack was 71.5 ps against 47, and after routing 87.8 ps against 0. The
850 MHz margins of the same build were 197.0, 178.0 and 196.0 ps.

The read-modify-write loop took 848 ps at placement with the SRAM's setup and
the uncertainty (758 ps from the SRAM clock to its write data), against about
918 ps estimated. Its adder is
already one a slot, so the slot mux sits after it, and no change is needed.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

- The low-water sum reduces the eight counts with four rows of carry-save
  adders and adds the last two words with a Kogge-Stone adder: 17 cell
  levels instead of 24. The ``sum`` register and its timing are unchanged.
- 32 gated groups kept their own load condition behind a gate whose enable
  is that same condition (such as ``skid_word0`` and ``skid_word1`` in the
  core port), or picked between two sources whose conditions make up the
  enable. They now load, or pick, without a hold. The gated flops with a
  hold mux fall from 4,579 to 1,504; the 14 groups left (the delta buffer's
  entry flags, the quota counter, the cache's pointers and active bank) pick
  on a narrower condition than their gate.
- No register moved, and every port acts as in release 1.1 in every cycle.
- The floorplan, region guides and clock structure are unchanged, because no
  class misses for wire. Vt is left to the flow's repair at each stage.

With these changes the flow met 136.8, 69.4 and 75.4 ps at the three
checkpoints, and 236.6, 216.0 and 217.4 ps at 850 MHz on the same build (run
speed-02). The gate enables met 204.0, 95.3 and 154.4 ps at 1 GHz. The tree
stage added 1,159 hold cells, against 1,388 in release 1.1, and SLVT stayed at
2.4% of cells. The repair stops at each margin, so slack above it is not a
figure that the flow aims at. The slack after the tree is 2.1 ps lower than
before the change (69.4 against 71.5 ps) because the placement differs, with
every margin still met.

The synthesized netlist equals this RTL, and each changed unit is proven
equal to its release 1.1 version for every parameter value that the block
places (``make equiv-previous``). No register moved.

ECO 1: the stalled-core bound
-----------------------------

The interface note (Order and timing) allows a core whose response channel is
stalled at most 26 requests accepted and not answered, and it lets such a
core delay only its own requests. In release 1.2 the core port's
``req_ready`` looks only at the two-word skid buffer. With the output buffer
held full by the stall, ALLOCs collect in the four-place ALLOC queue and
deltas in the delta buffer, so a core that mixes ALLOCs and DELTAs reaches 29
(run bench-01). A delta accepted beyond what the delta buffer can take
without a response being taken also waits outside it, and a low-water round,
which waits until every delta accepted before the last acknowledgement has
entered the buffer, then stays open for every core until the stalled core
takes a response (run eco-02). We keep the bound and change the block after
sign-off, as a functional ECO on the routed release 1.2 layout.

The change
~~~~~~~~~~

Each accepted request must reach a place of its own without a response being
taken. A RELEASE or DELTA needs one of the delta buffer's 16 entries, which
it keeps until its response moves to the four finished-delta slots. An ALLOC
needs one of the ALLOC queue's four places, since an ALLOC that waits at the
skid's head stops the deltas behind it. Each core port therefore limits what
it holds short of those places:

- ``deltas_held``, a new five-bit register, rises for each RELEASE or DELTA
  accepted at the pins, seen one cycle later through the pin registers
  (``in_valid``, ``in_ready`` and the opcode), and falls when a response
  leaves the delta buffer (``delta_done_valid`` and ``delta_done_ready``,
  both registers). It counts the deltas in the pin registers, the skid, the
  push register and the delta buffer.
- The ALLOCs held are those in the ALLOC queue (``alloc_count``), the skid
  and the pin registers, summed from registers in the cycle. A pop leaves the
  sum one cycle late, through the queue's count.

``ready_q`` keeps its skid condition and also loads low unless each figure,
with the request that a high ready may still bring in, leaves room for one
more: at most 16 deltas and 4 ALLOCs are held. The sums come from registers
alone, and the type of the request in the pin registers only picks which
constant each sum is compared with, so the new logic adds little depth in
front of ``ready_q``:

.. code-block:: verilog

   ready_q <= init_q & (skid condition) & allocs_room & deltas_room;

With the output buffer's two words, the four finished-delta slots and the
places above, a stalled core has at most 26 requests open (25 is reached in
the bench's mixes, since one request in flight counts against both limits),
22 when all are deltas and 6 when all are ALLOCs. The interface note gives
these figures. ``deltas_held`` loads every cycle, is cleared by the ``gclk``
reset and hangs on the ungated leaf that clocks ``ready_q``: a gate that opens
on an accepted request would lose a delta leaving the buffer in another
cycle, and the reverse. With ``rsp_ready`` high neither limit is reached in
the workload, and the grant and merge rates and the hit latency stay those
of release 1.2 (8.82 and 2.00 a cycle, 3 cycles).

How it is built and applied
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen design (``rtl/``, the constraints and the flow's stage scripts)
builds release 1.2 as before, and ``make check-frozen`` compares its
synthesized and final netlists, DEF and GDS with the digests of a clean build
of the release commit. ECO 1 is built beside it, in ``build/eco``:

1. ``eco/pba_core_port.patch`` and ``eco/bench.patch`` are applied to a copy
   of ``rtl/`` and ``tb/`` (``make eco-source``), with a design file that
   names the copy.
2. The copy is synthesized with the release's script and settings. That
   netlist is the ECO's reference: the ECO configurations' synthesized netlist
   and the source of the new registers' names.
3. ``scripts/eco_cones.py`` takes from the reference the registers that the
   frozen netlist lacks (the five bits of ``deltas_held`` in each port)
   and the registers named as changed (``ready_q``), with the fan-in cone of
   each D pin down to the outputs of old registers and input ports. A chain of
   buffers and inverters right behind an old register is not copied.
4. The ECO stage (``flow/eco1.tcl``) starts from the routed, filled release
   1.2 database. It finds each port's ``ready_q`` by name and the boundary
   nets in the old registers' buffer trees, nearest the port and of the right
   polarity, adds the cones' gates and the new flops as scan flops of the same
   drive, reconnects each ``ready_q`` D pin to its new cone, and removes the
   gates of the old cones that drive nothing. A register that drives an
   output port (``ready_q``) gives the new logic its signal through a buffer
   or inverter of the ECO's own beside it, so that the port's path gains one
   pin and not the new loads. The new flops follow their
   port's ``ready_q`` in its scan chain, on its clock leaf, and take scan
   enable from the nearest enable net with room under its fanout of 24.
5. Every start cell is locked while the new cells are legalized into free
   sites next to the port, and the nets of new, removed and rewired pins are
   routed again incrementally. The routed ECO is extracted and timed at both
   grades. Setup and hold are repaired where they miss, with every start cell
   locked and kept at its size, and the touched nets are routed again. The
   new gates come at the sizes that synthesis gave them, so setup is also
   repaired up to 70 ps at 1 GHz, the routed margin that the frozen block
   keeps, on the new cells and nets alone.
6. The frozen flow's fill and final stages finish the database, and the GDS,
   the final report, the hand-off views and the own checks are made on the
   ECO's folder with the frozen flow's rules. The frozen checkpoints up to
   routing are copied there, since the ECO changes nothing before routing.

Each step saves a checkpoint (``eco1_1_edit``, ``eco1_2_route``,
``eco1_3_repair``, ``5_eco``), the stage runs on eight threads, and
``build/eco/flow/reports/eco1_cells.txt`` lists what was added and removed.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``pba_eco1`` (850 MHz) and ``pba_1000_eco1`` (1 GHz) name the patched copy's
design file and reference netlist and time the one ECO layout at 1,176 and
1,000 ps. Their ``[frozen]`` table takes the routed release 1.2 layout as its
start and keeps the ports, pins, pin order, outline, placement and clock tree.
The exceptions are the 40 new flops, which join the clock tree, and the 27
gates of the old ``ready_q`` cones that the ECO removes. Goals bound the cells
added, removed, moved and resized and the nets routed again, from the trial
run of the ECO stage. Each limit one too high (17 deltas, 5 ALLOCs) is
planted as a fault in a copy of the patch and must fail the bench.

``pba`` and ``pba_1000`` keep judging the frozen database with the present
bench. Their stall run fails, so they stay open on the rows of
``tb/pending``: the stall run in the bench and at gate level, and the coverage
and mutants that the sign-off command measures only when every run passes.

Flow
----

One Tcl script a stage, each saving a checkpoint, driven by make: technology
set-up generated from the installed ASAP7 kit (layer stack, don't-use,
clock-only and hold-fix cell lists, Vt cap), synthesis, floorplan with macros,
pins, grid and taps, scan replacement, placement with scan stitching, clock
tree, routing, fill and GDS, ECO on the routed database, and sign-off. The
per-layer R and C for estimates are fitted to OpenRCX extraction of this
block.

Verification
------------

The testbench drives the eight core ports, the command stream and the event
port, and checks every response, forwarded word and event against a
reference model written from the PBA interface note. Twelve runs cover the
block, each in its own subject. Where two requests meet on one page, bank,
counter or queue, the run of that subject steers them into each other and
counts the meeting at the ports: two deltas of one core to one page accepted
and both unanswered, a page granted while the RELEASE that freed it is
unanswered, and so on. At the end of a run every count that the run aims at is
printed as a ``CASE`` line, and a count still at zero fails the run, so a later
change to a run cannot leave a case unchecked. The plusarg ``+cut=NAME`` drops
the stimulus of one case. It is never in the run list, and each of the 91
counts was seen to fail its run once when cut.

We changed the model in three places to follow the note. A delta that finds
its page free is applied as if the count were 1 and leaves the page free, a
later grant of that page keeps the count (both Pages and counts), and two
ALLOCs may carry one tag (Requests). The model used to stop the run on the
first and the last as bench errors, and a grant set the count to 1.

In the table, the section is that of the PBA interface note, and each count
is named ``run.case`` as the run prints it.

============================ ================== ========= ==================================== ============================================
Case                         Section            Run       Count                                Outcome and check
============================ ================== ========= ==================================== ============================================
one core, +1 then -1 at 256  Order and timing   hotpage   ``same_page_coreN_plus_then_minus``  the +1 refused, the -1 applied: status of
                                                          for N from 0 to 7                    each response in the core's order
one core, -1 then +1 at one  Pages and counts   hotpage   ``same_page_coreN_minus_then_plus``, the page freed, the +1 applied as if the
                                                          ``plus_behind_freeing_minus``        count were 1: statuses, then +127, +127 and
                                                                                               +1 on the free page, the +1 refused
one core, +2 then -3 at one  Order and timing   hotpage   ``freeing_behind_plus``              the -3 frees the page: statuses, free-page
                                                                                               count at the end
one core, refused between    Order and timing   hotpage,  ``refused_between``                  +127, +127, +3, -100 from one, the +3
                                                errors                                         refused: statuses in the core's order
two cores, +1 each at 255    Order and timing   hotpage   ``two_cores_one_page``,              exactly one of the two refused, either one
                                                          ``two_cores_one_refused``
two cores, -1 each at two    Order and timing   hotpage   ``two_cores_free_page``              both applied, either frees the page:
                                                                                               statuses, free-page count
grant before free answered   Order and timing   stall     ``grant_before_free_answered``       a page freed by a delta on a stalled channel
                                                                                               is granted only once free, and the delta is
                                                                                               then answered OK
free into a full bank        Pages and counts   errors    ``free_into_full_bank``              a RELEASE or DELTA freeing into a bank
                                                                                               holding 1,024 pages: ERROR, the count stays
                                                                                               0
two frees, room for one      Pages and counts   errors    ``two_frees_room_for_one``           exactly one of two frees in one cycle
                                                                                               refused
several cores on one bank    Refills and steals steal     ``cores_sharing_home_bank``,         steal bank by rank, grant rate, no page
                                                          ``cores_stealing_one_bank``          granted twice
quota packet in a window     Configuration      config    ``quota_window_either``,             either value from t+1 to t+3, the new one
                             packets                      ``quota_new_value_t4``               from t+4, the hit one cycle later
ALLOC ahead of a RELEASE     Quota              quota     ``alloc_passes_release``             at the quota line: QUOTA, since only
                                                                                               responses sent before it count
ALLOC ahead of deltas        Order and timing   hotpage   ``alloc_ahead_of_delta``             ALLOC order among ALLOCs, delta statuses
malformed between ALLOCs     Requests           errors    ``malformed_behind_alloc``           opcode 3, ALLOC of 0 or above 4: ERROR in
                                                                                               ALLOC order
two ALLOCs with one tag      Requests           errors    ``same_tag_allocs``                  answered in ALLOC order
full event queue             Events             ereset    ``overflow_delivered``               the newest entry overwritten: four events,
                                                                                               then the newest with its overflow bit
gclk reset in mid-traffic    Resets             greset    ``reset_mid_traffic``,               no response to a dropped request, every port
                                                          ``first_cycle_accepts``              ready and accepting in the first cycle after
                                                                                               init
gclk reset, event on offer   Resets             greset    ``gclk_reset_with_event_offered``    the old event, then PR_DONE
gclk reset in a round        Resets             greset    ``reset_in_round``                   pr_req low, PR_DONE after init
eclk reset                   Resets             ereset    ``eclk_reset_right_after_take``,     evt_valid low in reset, the event on offer
                                                          ``eclk_reset_with_event_offered``,   delivered once after it
                                                          ``eclk_reset_mid_traffic``
pr_ack out of turn           Low water and      lowwater, ``ack_while_idle``,                  pr_ack while pr_req is low, a second pr_ack:
                             partial render     greset    ``second_ack``                       the round waits for the missing core
round close behind a delta   Low water and      lowwater  ``close_pairs`` (128),               every response owed to the round leaves by
                             partial render               ``close_core1_n4``,                  CLOSE_LAG cycles after pr_req falls
                                                          ``close_delayed_by_others``
round with busy buffers      Low water and      lowwater  ``last_ack_with_every_buffer_busy``  the round closes, its RELEASEs are answered
                             partial render
every delta buffer full      Order and timing   stall     ``delta_buffer_full_coreN``          stalled channel: req_ready low after 22 or
                                                          for N from 0 to 7                    more, every request answered
stalled core, every mix      Order and timing   stall     ``most_deltas`` (25),                at most 26 accepted and not answered, which
                                                          ``most_allocs`` (8),                 fails (below)
                                                          ``most_allocs_behind_deltas`` (29),
                                                          ``most_deltas_behind_allocs`` (29)
every page once              ALLOC              exhaust   ``first_drain_pages`` (8,192)        no page twice, 1,024 of every bank
chain at every depth         Order and timing   hotpage   ``chain_behind_fillers``,            P +1, D +1, P +1, P +127, P +127 behind 0 to
                                                          ``chain_open_channel``,              11 deltas to other banks: the first +127
                                                          ``chain_other_bank_between``         applied, the second refused
deep chain, late delta       Order and timing   hotpage   ``deep_chain_late_delta``            deltas to one page deep in a stalled buffer,
                                                                                               two responses out, then a late delta: every
                                                                                               request answered, statuses in order
chain across a round close   Low water and      hotpage   ``chain_across_round_close``         sent 1 to 6 cycles after all eight
                             partial render                                                    acknowledgements: the first +127 applied,
                                                                                               the second refused
chain behind a backlog       Order and timing   hotpage   ``chain_behind_stalled_backlog``     seven deltas on a stalled channel, then 8,
                                                          (32)                                 9, 10 or c more and the chain, one a cycle:
                                                                                               the first +127 applied, the second refused
other bank before the +127s  Order and timing   hotpage   ``chain_open_other_bank`` (104)      open channel, 0 to 12 deltas, then P +1,
                                                                                               D +1, P +1, X +1, P +127, P +127: the first
                                                                                               +127 applied, the second refused
chain with two responses out Order and timing   hotpage   ``chain_sixteenth_two_out`` (64)     the first +127 held sixteenth, Q +1 before
                                                                                               the second, rsp_ready high for two cycles 8
                                                                                               to 18 cycles after the first of the later
                                                                                               deltas: the first applied, the second
                                                                                               refused
refused, then applied        RELEASE and DELTA  errors    ``refused_then_accepted``            DELTA -2 at one on bank 1, then DELTA +1 on
                                                                                               bank 3, each behind 16 stalled deltas:
                                                                                               ERROR, then OK
PR_DONE behind a free        Low water and      lowwater  ``freeing_chain_sum``,               PR_DONE carries the LOW_WATER sum plus the
                             partial render,              ``freeing_chain_sum_behind_others``  freed page, exactly
                             Events
RELEASE behind later deltas  Low water and      lowwater  ``release_behind_later_deltas`` (56) a freeing RELEASE acknowledged at once, 12
                             partial render,                                                   DELTA 0 from every other core 8 to 14
                             Events                                                            cycles later: PR_DONE carries the freed
                                                                                               page, exactly
round close, stalled core    Low water and      lowwater  ``close_with_stalled_response``      every request answered once
                             partial render
round close, stalled backlog Low water and      lowwater  ``close_with_stalled_backlog`` (16)  3 or c mod 6 deltas, P +1 three times and
                             partial render                                                    one more delta held: every request
                                                                                               answered once
exact LOW_WATER sums         Low water and      lowwater  ``exact_low_water_sum``,             sums that are no multiple of four, exactly;
                             partial render               ``no_round_at_threshold_edge``       no round with the threshold at the sum or
                                                                                               below
same stall limit per core    Order and timing   stall     ``same_limit_every_core``            every core stalled alone with deltas takes
                                                                                               the same number
one response out, one in     Order and timing   stall     ``one_out_one_in_releases``,         req_ready rises for one more request within
                                                          ``one_out_one_in_allocs``            20 cycles
ALLOC 1 behind ALLOCs of 4   ALLOC, Requests    stall     ``alloc_one_behind_stalled_allocs``  on a stalled channel: OK with one page,
                                                                                               ERROR for the malformed requests behind it
words behind cmd_out         Configuration      config    ``words_behind_stalled_output``,     with cmd_out_ready low, then pulsed: every
                             packets                      ``words_through_pulsed_output``      word once, in order, unchanged
new home for an empty bank   Refills and steals config    ``new_home_after_empty``             after 24 pages, every page from the new home
                                                                                               bank
edge of the near-bank window Refills and steals steal     ``near_bank_window_edge``            bank 7 at 63, 64 and 65 below the fullest:
                                                                                               first steal from bank 7, 7 and 0
pages on an empty pool       Refills and steals exhaust   ``pages_of_low_banks_found``,        a page of bank 0 and one of bank 1, then 16
                                                          ``refill_after_hold_on_empty_pool``  of bank 7 freed under a refill hold: all
                                                                                               granted again, none twice
one core on a drained pool   Refills and steals exhaust   ``refill_from_banks_below_four``     core 4 alone drains a fresh pool, then
                                                          (5)                                  gives back a page of each of banks 0 and 1,
                                                                                               2, 3, 1 to 3 and 0 in turn: each ALLOC of
                                                                                               the set's size OK with all its pages
partial refill, then full    Refills and steals exhaust   ``partial_then_full_refills`` (4)    core 7 alone drains a fresh pool, takes
                                                                                               back 1, 2, 3 and 2 pages of bank 7, each
                                                                                               time followed by 16 freed under a refill
                                                                                               hold: four ALLOCs of 4, each OK with 4
cache reads that wrap        ALLOC              latency   ``cache_reads_that_wrap``            distinct pages, none granted twice
============================ ================== ========= ==================================== ============================================

The three chain cases of hotpage that follow a stalled backlog, an open
channel with a delta to another reference bank, and two responses let out
run one core at a time, with every other core idle. Each aims at a
one-cycle gap in one core's stream, when the two credits that the core holds
for a reference bank come back in consecutive cycles, and another core's
traffic on that bank closes the gap.

The case of a freeing RELEASE behind later deltas first also held every
response owed to the round to CLOSE_LAG, and failed. The RELEASE's response
left one cycle before the bench saw pr_req low, not three (core 0, RELEASE of
page 972 accepted in cycle 12,212, answered in cycle 12,274, pr_req low in
cycle 12,275). CLOSE_LAG was measured on chains of DELTA 0, a freeing delta
reaches its port later, and the note bounds no response against the fall of
pr_req. That case therefore judges the PR_DONE sum alone, which the note
does fix.

The round close is checked in one round for every core c and every n from 1
to 16. Every core but c acknowledges with nothing open, then c sends n DELTAs
back to back to one reference bank and acknowledges, and only then do the
other cores send a DELTA each to that bank. The response of the delta whose
write lets a round close leaves three cycles before the bench sees pr_req
low, in every round where c's last delta is applied last (n of 3 and more), so
``CLOSE_LAG`` is -3, with one cycle more for each response of c still ahead.
For n of 1 and 2 the deltas of the other cores are applied last, and pr_req
falls 17 cycles after c's last response.

PR_DONE is queued only after every delta accepted up to the last
acknowledgement has been applied, and it carries the free-count sum when it is
queued, so the page freed by the last delta of a chain must be in that sum. We
check it in 72 rounds: every core with chains of 1 to 8 deltas, and every core
with a chain of 4 behind deltas of four other cores to the same reference bank.

On an empty pool every cache refills from any bank that holds a page, and an
ALLOC is answered with the pages that its cache holds. A page given back there
can therefore reach any core, and an ALLOC of two may be answered with one
page. The checks on the empty pool are that every page given back is granted
again and none twice. When one core has drained a fresh pool alone, its cache
is the only one with room, so every page given back must reach that core, and
there the ALLOC must be answered with all of them. The near-bank window of the
steal rule counts a bank exactly 64 below the fullest as near, and the steal
run finds it so.

With its response channel stalled, a core must never have more than 26
requests accepted and not answered. DELTAs alone reach 25 on every core, and
ALLOCs alone 8. In the mixes each core splits its 30 requests at its own
point. Core 5, sending 22 DELTAs and then 8 ALLOCs, has 27 in cycle 2,808 of
the stall run and 28 at most, and core 6 with 24 DELTAs and 6 ALLOCs reaches
29. DELTAs behind 4 to 6 ALLOCs reach 27 to 29 (cores 3 to 5). The check stays
in the stall run, after every other check, and fails it on the frozen design.
The miss is listed with the bench's pending items.

ECO 1's bench (``eco/bench.patch``, applied only to the patched copy) adds
twelve counts, so 103 in all, and each was seen to fail its run when cut. It
also holds every stalled core at exactly 22 open requests with RELEASEs or
DELTAs alone and at exactly 6 with ALLOCs alone (``most_deltas`` and
``most_allocs``), and fails a run in which any core passes the figure of its
mix (22, 6, or 26 when it mixes both). A round behind a stalled core must
close within 56 cycles of the last acknowledgement: 32 for the core's 16
deltas applied at one reference bank, one every two cycles, and 24 for the
close itself. The note gives no time for the close, so that part comes from
the mended RTL, which closes 17 cycles after the last acknowledgement
(``close_lag_behind_stall_most``).

============================ ================== ========= ==================================== ============================================
Case                         Section            Run       Count                                Outcome and check
============================ ================== ========= ==================================== ============================================
ALLOCs behind DELTAs         Order and timing   stall     ``allocs_behind_deltas_to_bound``    20 to 24 DELTAs, then ALLOCs, stalled:
                                                                                               above 22 on some core, never above 26
DELTAs behind ALLOCs         Order and timing   stall     ``deltas_behind_allocs_to_bound``    3 to 6 ALLOCs, then DELTAs: the same
stall on an offered response Order and timing   stall     ``stall_on_offer_to_bound``          rsp_ready falls in the cycle the first
                                                                                               response is offered: the same
single pairs past 26         Order and timing   stall     ``single_pairs_past_bound`` (8)      30 requests, each answered before the next:
                                                                                               req_ready high again within 20 cycles
round behind 23 DELTAs       Low water and      stall     ``round_close_23_deltas``            core 5 stalled with 23 DELTAs offered, a
                             partial render                                                    round opened and acknowledged: pr_req low
                                                                                               within 56 cycles, PR_DONE, and core 6 gets
                                                                                               24 ALLOCs of one page answered OK
round behind 2 ALLOCs and    Low water and      stall     round_close_21_deltas_behind_allocs  the same with 2 ALLOCs ahead
21 DELTAs                    partial render
round behind 26 DELTAs       Low water and      stall     ``round_close_26_deltas_offered``    the same with 26 offered (22 taken)
                             partial render
round behind a full ALLOC    Low water and      stall     ``round_close_behind_alloc_queue``   6 ALLOCs, then ALLOCs and DELTAs in turn,
queue                        partial render                                                    back to back: 6 taken, the same
round behind each core       Low water and      stall     ``round_close_every_core`` (8)       each core in turn stalled with 23 DELTAs:
                             partial render                                                    the same
reset at the most            Resets             greset    ``reset_at_bound`` (8)               grst_n while every core holds its most in a
                                                                                               mix with req_ready low: req_ready low in
                                                                                               every cycle of the reset
first request after reset    Resets             greset    ``first_request_after_bound_reset``  an ALLOC offered from the first cycle
                                                          (8)                                  after the reset: taken when ready, OK
back to the figures          Order and timing   greset    ``after_reset_to_bound``             DELTAs alone, then ALLOCs alone: exactly 22
                                                                                               and 6 on every core, so no count is left
                                                                                               from before
============================ ================== ========= ==================================== ============================================

In the workload run the largest count of any core while its ``rsp_ready`` is
high is 15 (``open_requests_most_ready``), and the grant and merge rates stay
8.82 and 2.00.

The greset run starts from a random power-up state (``+verilator+rand+reset+2
+verilator+seed+3``). The other runs start from one fixed state, every flop
at one in the sign-off command's runs. A reset that fails to reach a flop
shows only from a power-up value that the reset would have changed.

Every run uses the bench's default gclk period of 1.176 ns (the 850 MHz
grade). Only the 1 GHz grade's power workload runs the workload run at
1.0 ns. We ran all twelve runs at 1.0 ns too: every ``FIGURE`` and ``CASE``
line is the same as at 1.176 ns, and only the run's length in cycles moves,
by -1 to +1,175 cycles, because eclk keeps its 2.5 ns and the waits for the
event port take more gclk cycles. The stall run's miss moves by one cycle for
the same reason. The periods therefore change no result of the RTL bench, and
only the power figure depends on the period.

The times below are those of the bench as the sign-off command builds it,
one run after another on an idle machine, before and after the cases above
were added (run bench-01). The workload run also runs at 1.0 ns in the 1 GHz
grade's power run.

========= ========= =========== ==========
Run       Period    Before (s)  After (s)
========= ========= =========== ==========
workload  1.176 ns  0.23        0.25
latency   1.176 ns  0.19        0.28
steal     1.176 ns  0.94        1.24
lowwater  1.176 ns  0.15        3.61
quota     1.176 ns  0.63        0.55
errors    1.176 ns  0.48        0.55
exhaust   1.176 ns  0.31        1.37
hotpage   1.176 ns  0.14        3.27
config    1.176 ns  0.13        0.18
greset    1.176 ns  0.12        0.12
ereset    1.176 ns  0.12        0.17
stall     1.176 ns  0.17        0.54
all                 3.6         12.1
========= ========= =========== ==========
