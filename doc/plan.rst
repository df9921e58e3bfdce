PBA implementation plan
=======================

The parameter-buffer allocator ``pba`` hands 4 KB pages of the tiler's
parameter buffer to the GPU's eight binning cores and takes them back by
reference counting. It is one flat block on ASAP7, with twelve
``fakeram_256x64`` macros and about 50,000 standard cells. Almost everything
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
  are freed in any cycle. The loop from SRAM read data through slot select,
  8-bit add, zero detect and write-back mux to SRAM write data lies in one
  cycle at the macro's pins and is not pipelined.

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
  so an ALLOC of four behind a burst still finds its pages.

Outline
  The RTL is frozen at commit 618f365, and the outline with it. The
  synthesized scan netlist at depth 16 holds 12,483 um2 of cells, counting
  each flop at its scan twin's area, and the macros 8,427 um2. At 52% that is a core of 40,213 um2, and at a
  height of 1.5 times the width the core is 3,032 sites by 910 rows, 163.728
  by 245.700 um. The die adds a margin of 1.08 um (four rows) on each side, so
  it is 165.888 by 247.860 um. The clock tree, repair and hold buffers come on
  top, so the routed block ends above 52%. From here on a change of RTL needs
  a reason from a report, a review or a failing test.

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
sees almost no skew. Clock gates are ICG cells behind
``pba_clock_gate``, with their test enable on ``scan_en``.

``gclk`` enters at the south centre. The farthest sink is about 280 um away.
Insertion delay must stay at or below 350 ps to every flop and macro clock pin
with skew at or below 80 ps, because the binning cores are built to the same
latency and the core-port paths are not retimed.

- The SRAM clock pins arrive 20 to 40 ps before their neighbouring flops. The
  macros' 50 ps hold requirement then costs at most two hold buffers an SRAM
  input, and hold buffers go on the flop-launched branches, never on the
  read-modify-write loop.
- Port registers sit within 30 ps of the mean ``gclk`` arrival at every corner,
  inside the 59 ps (5% of the period) that sign-off allows.
- LVT is named first in synthesis, so flops and clock buffers are LVT, and the
  SLVT share stays under its cap of 28% of cells.

Clock gating
~~~~~~~~~~~~

The RTL gates a register group where one enable loads a whole word without a
reset, such as a grant-cache slot, a delta-buffer entry, a landing slot or a
queue position. ``make clock-gating`` traces the clock pin of every flop in
the final netlist through buffers and inverters to a gate or a clock port, and
fails on a netlist that it cannot read or a clock that passes any other cell.
On the final netlist of run signoff-04 (commit 7f54413) half of the flops are
gated.

======== ======= ====== ====== =====
Clock    Flops   Gated  Share  Gates
======== ======= ====== ====== =====
``gclk`` 19,281  9,728  50.5%  476
``eclk`` 26      0      0%     0
======== ======= ====== ====== =====

The twelve SRAM clock pins are not gated, since the macros have their own
chip enable. By unit the share runs from 90% in the merge unit and 85% in the
grant caches to 10% in the core ports, and the crossbar, the completion and
freed-page networks, the command interface and the low-water detector have no
gate.

Of the 9,579 ungated flops, 2,493 load in every cycle (pin registers, pipeline
stages and synchronizers). The other 7,086 hold their value through a
feedback path from their own output to D, so they have an enable of some kind:

- 2,902 have a synchronous reset. No gate in the RTL carries the reset in its
  enable, so a reset register stays on the free clock, where a closed gate
  cannot hold off its reset. These are counters, pointers, valid flags, the
  per-entry state flags of the delta buffers (1,152) and the quota registers
  of the core ports (392).
- 4,184 have no reset. Each group is listed below with its reason, and the
  check fails on a group without one.

================================================= ====== ==================================================
Group                                             Flops  Reason
================================================= ====== ==================================================
delta buffer ``row_first``                        960    one flop on each enable (a push to either entry of
                                                         the pair)
core port ``head_data``                           512    load enable one gate from the ``rsp_ready`` pin
core port ``second_data``                         512    loads whenever ``second_valid`` is low, which is
                                                         every cycle but a stall
command interface ``head_data``, ``second_data``  128    as in the core port, with ``cmd_out_ready``
core port ``done_word0`` to ``done_word3``        576    not gated in the RTL, 18 flops on one enable
core port ``skid_word0``, ``skid_word1``          560    not gated in the RTL, 35 flops on one enable
delta buffer ``entry_predecessor``                512    not gated in the RTL, 4 flops on the push enable
                                                         that already gates the entry's data
core port ``delta_push`` page, tag and value      232    not gated in the RTL, 29 flops on ``dispatch_delta``
command interface ``skid_word0``, ``skid_word1``  128    not gated in the RTL, 64 flops on one enable
core port ``alloc_front``                         32     not gated in the RTL, 4 flops on two load conditions
event queue ``event_data``                        16     not gated in the RTL, 16 flops on ``pop``
event port ``data_q`` (``eclk``)                  16     not gated in the RTL, 16 flops on ``offer``
================================================= ====== ==================================================

The groups marked "not gated in the RTL" hold 2,072 flops (10.7% of all) that
share one enable a word and could take a gate. They stay as they are, since
the RTL is frozen. The reasons are kept with the check in
``scripts/clock_gating_reasons.txt``. The check was seen to fail on a netlist
with a flop clocked through an AND gate, on unreadable netlist text, on a
reason list without the ``done_word`` groups and on a reason that matches no
group.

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

Flow
----

One Tcl script a stage, each saving a checkpoint, driven by make: technology
set-up generated from the installed ASAP7 kit (layer stack, don't-use,
clock-only and hold-fix cell lists, Vt cap), synthesis, floorplan with macros,
pins, grid and taps, scan replacement, placement with scan stitching, clock
tree, routing, fill and GDS, ECO on the routed database, and sign-off. The
per-layer R and C for estimates are fitted to OpenRCX extraction of this
block.
