PBA interface
=============

The allocator ``pba`` serves eight binning cores over valid/ready channels,
takes configuration packets from the GPU front end on a command stream, and
reports low water and partial-render completion to the command processor on a
small event port. This note fixes what is seen at those ports. Anything that
verification needs is stated here once. Where two requests can meet on one
page, word, bank or resource, the outcome is given, or the order is stated to
be free.

Ports
-----

Every port but ``evt_*`` is timed on ``gclk``. ``N`` runs from 0 to 7.

==================== ====== ======= ========================================================
Port                 Dir    Width   Function
==================== ====== ======= ========================================================
``gclk``             in     1       main clock, 850 MHz, or 1 GHz in the faster grade
``eclk``             in     1       event clock, 400 MHz, asynchronous to ``gclk``
``grst_n``           in     1       ``gclk`` domain reset, active low, asynchronous at the pin
``erst_n``           in     1       ``eclk`` domain reset, active low, asynchronous at the pin
``coreN_req_valid``  in     1       request valid
``coreN_req_ready``  out    1       request ready
``coreN_req_data``   in     64      request word
``coreN_rsp_valid``  out    1       response valid
``coreN_rsp_ready``  in     1       response ready
``coreN_rsp_data``   out    64      response word
``coreN_pr_req``     out    1       partial render requested, a level
``coreN_pr_ack``     in     1       partial render acknowledged, a one-cycle pulse
``cmd_in_valid``     in     1       command word valid
``cmd_in_ready``     out    1       command word ready
``cmd_in_data``      in     64      command word
``cmd_out_valid``    out    1       forwarded command valid
``cmd_out_ready``    in     1       forwarded command ready
``cmd_out_data``     out    64      forwarded command word
``evt_valid``        out    1       event valid (``eclk``)
``evt_ready``        in     1       event ready (``eclk``)
``evt_data``         out    16      event word (``eclk``)
``scan_en``          in     1       scan shift enable, 0 in functional mode
``scan_in``          in     16      scan chain inputs
``scan_out``         out    16      scan chain outputs
==================== ====== ======= ========================================================

A transfer happens on a rising clock edge where valid and ready are both high.
Valid, once raised, stays high with its data unchanged until the transfer. The
design never makes valid wait for ready. Ready may be high without valid.
While valid is low its data pins carry no meaning: they may be unknown after
power-up and may hold a word sent before a reset.

Pages and counts
----------------

The pool holds 8,192 pages of 4 KB, named by 13-bit page IDs. Page ``p`` is
owned by free-list bank ``p[12:10]`` and always returns there when freed, so a
bank holds at most its own 1,024 pages.

Every page has a reference count from 0 to 256. A free page has count 0. A
granted page starts with count 1. RELEASE adds -1 and DELTA adds a signed
8-bit value. When the count of a page reaches 0 the page is freed and becomes
grantable again. A grant never changes a count.

The allocator stores count minus one for a page in use and 0 for a free page.
A free page and a page with one reference are therefore alike, and a delta to
a free page is applied as if its count were 1. A double release is not
detected, except in one case: when freeing a page finds its owner bank already
holding 1,024 free pages, the delta is answered ERROR and the count stays 0.
A core sends RELEASE and DELTA only for pages that it holds a reference to.
Otherwise a page can be granted twice, or with a count other than 1.

Requests
--------

``coreN_req_data`` layout. Bits not listed, and fields that the opcode does
not use, are ignored.

======== ========= =========================================================
Bits     Field     Meaning
======== ========= =========================================================
7:0      tag       returned unchanged in the response
9:8      opcode    0 ALLOC, 1 RELEASE, 2 DELTA, 3 reserved
12:10    count     ALLOC: pages wanted, 1 to 4
28:16    page      RELEASE and DELTA: the page ID
39:32    delta     DELTA: signed two's-complement value, -128 to 127
======== ========= =========================================================

Every accepted request gets exactly one response carrying its tag. Tags need
not be unique. An opcode of 3, or an ALLOC whose count is 0 or above 4, is
answered ERROR with no other effect, in ALLOC order.

Responses
---------

``coreN_rsp_data`` layout:

======== ========= =========================================================
Bits     Field     Meaning
======== ========= =========================================================
7:0      tag       the request's tag
9:8      status    0 OK, 1 EMPTY, 2 QUOTA, 3 ERROR
11:10    pages     ALLOC answered OK: number of pages minus one
24:12    page0     first page granted
37:25    page1     second page granted
50:38    page2     third page granted
63:51    page3     fourth page granted
======== ========= =========================================================

Fields that carry no page, and bits 63:10 of every response that is not an
ALLOC answered OK, are zero.

ALLOC
  The core's grant cache gives as many pages as the ALLOC asks for, up to the
  number it holds, and the response is OK with those pages. The pages of one
  response are distinct, and no page is granted again until it has been freed.
  When the cache is empty, the ALLOC waits. It is answered EMPTY, with no
  pages, only when the cache is empty, no refill for this core is in flight,
  and either refills are held by a partial render or every bank's registered
  free count is zero, and then within 16 cycles of its acceptance or of the
  first cycle in which all of these hold, whichever is later, if ``rsp_ready``
  is high. It never waits for the core's later requests, for ``pr_ack``, or
  for the event port. The checks are made in this order: ERROR, QUOTA, OK
  with pages, EMPTY. So QUOTA is answered even when the cache is empty.

RELEASE and DELTA
  The delta is applied to the page's count, and the response is sent after the
  new count has been written. Status is OK, or ERROR when the new count would
  be above 256 or below 0 (the count is then unchanged), or when a freed page
  finds its owner bank full (see above).

Quota
  Each core counts the references it holds. An ALLOC answered OK adds its
  pages, a RELEASE or DELTA answered OK adds its delta, and the counter
  saturates at 0 and at 65,535. An ALLOC is answered QUOTA, with no pages,
  when the counter plus its count would exceed the core's quota. The check
  counts every response that the core was sent before this one.

A reference is handed from core A to core B by B sending a positive DELTA and
A releasing its own reference only after B's DELTA has been answered. The count
then never reaches zero early. The pages granted to a core are the core's
references, so the quota moves with the reference.

Order and timing
----------------

- ALLOC responses of one core leave in the order of the ALLOCs. RELEASE and
  DELTA responses leave when their deltas have been applied, so they may pass
  or follow ALLOC responses and each other. An ALLOC whose pages are cached
  may be answered ahead of an older RELEASE or DELTA. The quota check counts
  responses in the order they are sent.
- One core's deltas to one page are applied in that core's order. Deltas of
  different cores to one page are applied in a free order. The final count is
  the same in every order unless a delta was refused or the count reached zero
  in between, and which of them is refused or frees the page depends on that
  order.
- A freed page may be granted to any core, including the one whose delta freed
  it, as soon as its count of zero has been written. That can be before the
  response of the delta that freed it has left the port, so a core must not
  touch a page after it has sent the RELEASE.
- An ALLOC accepted in cycle t whose pages are already in the cache is
  answered with ``rsp_valid`` high in cycle t+3 at the latest, if
  ``rsp_ready`` is high. A quota packet for that core that takes effect in
  that window adds one cycle, to it and to each ALLOC of an unbroken
  one-a-cycle stream behind it.
- A refill without contention returns within 7 cycles. With the refill level
  at 4, a core alone on its home bank that sends ALLOC of 4 back to back gets a
  response at least every 9 cycles.
- With ``rsp_ready`` held high, a core can receive one response every cycle.
  The response channel has a two-entry output buffer whose load enable follows
  ``rsp_ready`` directly.
- Throughput: with every core's home bank holding pages, no bank serving more
  than four cores and the sum above the low-water threshold, the eight cores
  receive eight pages a cycle together. With every core's delta buffer
  backlogged and the pages spread over the four reference banks, two deltas are
  applied a cycle. Deltas aimed at one reference bank are applied at one every
  two cycles.
- A core stalling its response channel delays only its own requests: its
  delta buffer keeps each entry until its response has left the pool. The
  core port lowers ``req_ready`` for that core alone before it could hold
  more than four ALLOCs short of its output buffer (the size of its ALLOC
  queue) or more than 16 RELEASEs and DELTAs whose delta-buffer entries are
  still in use, so every RELEASE and DELTA that it accepts enters the delta
  buffer whether or not the core takes responses. A stalled core that keeps
  sending RELEASEs and DELTAs alone reaches 22 requests accepted and not
  answered, one that sends ALLOCs alone reaches 6, and none has more than 26.

Refills and steals
------------------

Each grant cache holds up to ``GRANT_CACHE_DEPTH`` pages (16) and refills
itself four pages at a time while its occupancy after the cycle's grants, plus
the pages in flight, plus four, is at most the refill level. A refill goes to the core's home bank. When the home
bank's registered free count is below four, the refill goes to a steal bank
instead: among the banks whose count is at least four and within 64 of the
fullest, the entry of rank (core index modulo their number), in bank order.
When no other bank has four pages, a home bank holding one to three is used,
then any bank holding a page. No refill is sent to a bank whose registered
count is zero, or while refills are held. A bank with a page but fewer
than four is chosen by the same rank rule among the banks whose count is not
zero. The registered counts that these choices read are two to four cycles
old. A cache turns to another bank only when none of its refills is in
flight. A refill returns up to four pages, fewer when the bank has fewer,
and none when it has become empty. A bank serves refills round robin over
the cores, and one pop a cycle.

Configuration packets
---------------------

Words pass from ``cmd_in`` to ``cmd_out`` in order, one a cycle, unchanged.
A word whose unit field is ``8'hA0`` is a configuration packet. It is consumed,
never forwarded, and writes one register.

======== ========= =========================================================
Bits     Field     Meaning
======== ========= =========================================================
63:56    unit      ``8'hA0`` for the allocator
55:52    register  0 low-water threshold, 1 refill level, 2 quota, 3 home bank
50:48    core      core index, for quota and home bank
15:0     value     the new value
======== ========= =========================================================

================= ========== ============== ======================================
Register          Bits used  After reset    Notes
================= ========== ============== ======================================
threshold         13:0       512            low water when the free sum is below it
refill level      5:0        depth          values below 4 act as 4, above the depth as the depth
quota (per core)  15:0       65,535         references a core may hold
home bank (core)  2:0        core index
================= ========== ============== ======================================

Register numbers 4 to 15 are consumed and ignored. A configuration packet
accepted in cycle t applies to every request accepted at a core port from cycle
t+4 on, and to every refill decision from cycle t+4 on. Requests accepted
before cycle t+4 and answered after cycle t see the old or the new value. A
threshold packet accepted in cycle t is compared from cycle t+2, so a round
that it starts raises ``pr_req`` in cycle t+5.

Low water and partial render
----------------------------

The eight bank free counts are summed and registered every cycle. When the sum
is below the threshold and no round is open, a round starts: a LOW_WATER event
is queued, ``coreN_pr_req`` rises on every core, and no new refill is issued.
Refills in flight complete, and caches keep granting what they hold. Each core
pulses ``coreN_pr_ack`` once, after the last RELEASE of its partial render has
been accepted. A pulse while ``pr_req`` is low, or a second pulse in a round,
is ignored. After all eight acknowledgements the round waits until every delta
accepted up to the last acknowledgement has been applied, then queues
PR_DONE, drops ``pr_req`` and releases the refills. ``pr_req`` is the same on
every core in every cycle. A sum still below the threshold starts the next
round at once, with ``pr_req`` low for at least one cycle between the rounds.
There is no hysteresis.

Events
------

``evt_data`` layout:

======== ========= =========================================================
Bits     Field     Meaning
======== ========= =========================================================
15       type      0 LOW_WATER, 1 PR_DONE
14       overflow  one or more events were lost before this one
13:0     sum       free-count sum when the event was queued
======== ========= =========================================================

Events wait in a four-entry queue in the ``gclk`` domain, besides the one
being sent. When it is full, and no entry leaves in the same cycle, a new
event overwrites the newest waiting entry and sets that entry's overflow bit, so the last event delivered always gives the current state. Without
resets, each event that is not overwritten is delivered exactly once, in
order. One event at a time crosses to ``eclk`` by a four-phase request and
acknowledge through two-flop synchronizers. ``evt_valid`` rises a few cycles
of both clocks after an event is queued.

Resets
------

``grst_n`` and ``erst_n`` are synchronized in their own domains and act
synchronously. A reset must be held for at least four cycles of its clock.

``gclk`` reset alone
  Every request in flight is dropped without a response. Every page becomes
  free with count 0, the caches, delta buffers and event queue are emptied,
  the configuration registers take their reset values, the quota counters
  restart at zero, command words not yet forwarded are dropped, ``pr_req``
  falls and ``cmd_out_valid`` and ``rsp_valid`` fall. The ``eclk`` side keeps
  offering an event it holds until it is taken. After the reset ends, an init
  sequence writes every bank. Until it ends, ``req_ready`` and
  ``cmd_in_ready`` are low and ``pr_ack`` is ignored. Every ``req_ready`` and
  ``cmd_in_ready`` rises in the same cycle, at most 266 cycles after
  ``grst_n`` rises. Within a few cycles after that, the allocator queues
  PR_DONE, which closes any round that the reset cut short. Its overflow bit
  is clear. The binning cores must be reset with the allocator, since a reset
  voids every reference.

``eclk`` reset alone
  Only the ``eclk`` side is cleared: ``evt_valid`` falls and stays low during
  the reset. An event that was offered and not taken is offered again after
  the reset. An event taken in the last few cycles before the reset, whose
  acknowledge had not yet reached ``gclk``, is delivered a second time.

Old acknowledge after a ``gclk`` reset
  When the ``gclk`` side is reset while the ``eclk`` side offers an event, the
  ``eclk`` side notes that the request fell. It completes that event without
  raising the acknowledge, and only then serves the next request, so the old
  event's transfer is never taken for the delivery of a new one.

No port accepts a transfer while the logic behind it is in reset or
initializing, and the first cycle after init is an ordinary cycle in which a
transfer may be accepted.

Scan
----

With ``scan_en`` high every flop of the block shifts: 15 chains on ``gclk``
and one on ``eclk``, from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched in the layout. In the RTL ``scan_out`` is tied to zero.
