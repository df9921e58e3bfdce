PBA integration
===============

The allocator ``pba`` is one flat hard block on ASAP7 that serves the tiler's
eight binning cores. It holds twelve ``fakeram_256x64`` SRAMs and about 79,000
placed cells, runs on ``gclk`` at 850 MHz, or 1 GHz in the faster grade, with a
small event port on ``eclk`` at 400 MHz, and is full scan. What it does at its ports is specified in the PBA
interface note, and how it is built in the PBA implementation plan. This note
gives what the tiler's top needs to place, supply, clock, reset and test it.

The figures are those of run signoff-06 (release 1.2, built from commit
0d392c4) unless a figure names another run. ``scripts/integration_figures.py --build build`` prints every one
of them from a build folder, in the order of this note, and fails on a missing file, a line it
cannot read, a failed sign-off item or a DEF other than the one that sign-off
judged. ``--signoff build/signoff/pba_1000 --limits
signoff/pba_1000.limits.toml`` prints those of the 1 GHz grade.

Speed grades
------------

One layout serves two speed grades, which are sorted at test. The block, its
abstract, netlists, Liberty views and SPEF are the same for both, and only the
constraints differ in the period of ``gclk``. Each grade was signed off on
the same build in run signoff-06.

=================================== ======================= =======================
Figure                              1 GHz (``pba_1000``)    850 MHz (``pba``)
=================================== ======================= =======================
``gclk`` period                     1,000 ps                1,176 ps
``eclk``, scan shift                400 MHz, 100 MHz        400 MHz, 100 MHz
core ports, outside                 500 ps in, 530 ps out   500 ps in, 530 ps out
command stream, outside             410 ps                  410 ps
event port, outside                 1,000 ps                1,000 ps
hand-off SDC                        ``pba_func1000.sdc``,   ``pba_func.sdc``,
                                    ``pba_shift1000.sdc``   ``pba_shift.sdc``
mean ``gclk`` arrival, SS/TT/FF     261.5, 199.3, 165.1 ps  261.5, 199.3, 165.1 ps
setup at SS, sign-off               +81.9 ps                +218.3 ps
hold at FF, sign-off                +5.2 ps                 +5.2 ps
worst output setup at SS            +221.1 ps               +397.1 ps
power, workload at TT               96.4 mW                 82.3 mW
power, idle at TT                   45.0 mW                 38.5 mW
SRAM power for IR drop              3.53 mW each            3 mW each
static IR drop, VDD and VSS         1.24%, 1.57%            1.06%, 1.34%
=================================== ======================= =======================

The latency is that of one clock tree, so the top balances to the same mean
arrival in both grades. The port budgets are the same in picoseconds, because
the binning cores and the front end are sorted with the block.

Release 1.3 (ECO 1)
-------------------

Release 1.3 is release 1.2 with ECO 1 applied to its routed layout (run
eco-02). Each core port lowers ``req_ready`` before it could hold more than
16 RELEASEs and DELTAs in its delta path or 4 ALLOCs short of its output
buffer, so a core whose response channel is stalled has at most 26 requests
accepted and not answered, as the interface note has always said, and never
holds up a low-water round. Release 1.2 let such a core reach 29. The
figures of this note are release 1.2's unless they say otherwise. For the
top, ECO 1 changes these:

- The netlists (``pba.v``, ``pba_pg.v``) gain 40 flops
  (``deltas_held[4:0]`` in each ``core[N].u_port``), 559 gates and 8
  buffers, and lose 27 gates. Cells: 79,208 against 78,628.
- The SPEF and the Liberty views are written again from the ECO's layout.
  The core-port arcs move little: the worst core-port output setup at 1 GHz
  is +179.9 ps (+185.1 ps in release 1.2), on ``core6_req_ready``, whose
  register now also drives a tap of the new logic, and the worst input
  +197.6 ps (the same), flow figures at SS. Every port stays within its
  budget.
- Scan chains 0, 1, 2, 12 and 13 are longer: each port's ``ready_q`` is
  followed by its five new flops, so chain 0 has 1,295 flops, 1 has 1,290,
  2 and 12 have 1,291 and 13 has 1,300. The new flops invert, so chains 1, 2,
  12 and 13, with an odd number of them, change their output polarity (1 and
  13 now pass the bit true, 2 and 12 inverted). Test patterns must be made
  from the ECO's netlist. The chains hold 19,347 flops.
- The GDS changes inside the outline only.

The abstract (``pba.lef``), the pins, the outline, the supplies and the
constraints do not change: the ECO's frozen check finds ports, pins, pin
order and outline equal to release 1.2's, and the built abstract equals the
committed ``views/pba.lef``. Port timing budgets, clocks, resets and the
power grid are as below, and the workload power rises by 0.13 mW at 850 MHz
(82.38 mW) and 0.15 mW at 1 GHz (96.59 mW).

Outline
-------

The die is 165.888 by 247.860 um. The core lies four rows (1.08 um) inside it
on every side and is 163.728 by 245.700 um. The routed block holds
78,628 placed cells at 54.9% utilization (run signoff-06). The origin is the
die's south-west corner. The block must be placed unrotated (``R0``), because
the specification fixes the cores' edges and the supply pins are vertical M9
straps.

Signals use M1 to M7 and the supply mesh uses M8 and M9 over the whole block.
No layer up to M9 is free over it, and the top should route around the block
and reach it only at its pins.

North edge and the L2
~~~~~~~~~~~~~~~~~~~~~

The north edge abuts the L2 and carries no pin. The layout places no blockage
along it. In run signoff-06 the block's own routing comes within 1.269 um of
the edge (wire and via centres on M3), and its M8 and M9 straps stop 1.071 um
inside it. The top row of SRAMs (free-list banks 0 and 4 and reference bank 0)
stands against the core's north edge. The L2 can therefore abut the die edge
directly, as long as its own shapes stay outside the block's outline. We have
not run DRC on the abutted pair.

Pins
----

Every signal pin is a 24 by 84 nm shape that reaches 84 nm in from the die
edge (run signoff-06).

====== ============================= ====== ===== ========================= ================
Edge   Ports                         Layer  Pins  Span, um                  Pitch, um
====== ============================= ====== ===== ========================= ================
west   cores 0 to 3                  M4     536   y 1.308 to 246.540        0.432 to 0.480
east   cores 4 to 7                  M4     536   y 1.308 to 246.540        0.432 to 0.480
south  command, event, clocks,       M5     187   x 1.548 to 164.412        0.768 to 0.960
       resets, scan
north  none                                 0
====== ============================= ====== ===== ========================= ================

Each core has a quarter of its edge, core 0 and core 4 at the north end. Inside
its quarter the pins run from south to north in this order: ``req_valid``,
``req_ready``, ``req_data[0]`` to ``req_data[63]``, ``rsp_valid``,
``rsp_ready``, ``rsp_data[0]`` to ``rsp_data[63]``, ``pr_req``, ``pr_ack``.

==== ====== ========================
Core Edge   Span, um
==== ====== ========================
0    west   y 185.580 to 246.540
1    west   y 124.140 to 185.148
2    west   y 62.748 to 123.708
3    west   y 1.308 to 62.268
4    east   y 185.580 to 246.540
5    east   y 124.140 to 185.148
6    east   y 62.748 to 123.708
7    east   y 1.308 to 62.268
==== ====== ========================

The south edge runs from west to east as below. ``gclk`` stands alone at the
middle, 2.496 um from its west neighbour and 2.400 um from its east one.

================================================================ ==== ===================== ==========
Ports                                                            Pins Span, um              Pitch, um
================================================================ ==== ===================== ==========
``scan_in[i]``, ``scan_out[i]`` in pairs, chains 0 to 7          16   x 1.548 to 15.804     0.912 to 0.960
``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data[0:63]``        66   x 16.764 to 78.588    0.912 to 0.960
``scan_en``, ``grst_n``                                          2    x 79.500 to 80.460    0.960
``gclk``                                                         1    x 82.956
``eclk``, ``erst_n``, ``scan_in[15]``, ``scan_out[15]``          4    x 85.356 to 87.708    0.768 to 0.816
``evt_valid``, ``evt_ready``, ``evt_data[0:15]``                 18   x 88.476 to 101.772   0.768 to 0.816
``cmd_out_valid``, ``cmd_out_ready``, ``cmd_out_data[0:63]``     66   x 102.540 to 153.468  0.768 to 0.816
``scan_in[i]``, ``scan_out[i]`` in pairs, chains 8 to 14         14   x 154.236 to 164.412  0.768 to 0.816
================================================================ ==== ===================== ==========

Supplies
--------

``VDD`` and ``VSS`` are the block's supply pins. Each is eight vertical M9
straps, 1.6 um wide at a 21.6 um pitch, from y 1.071 to 246.789 um (run
signoff-06).

===== ===================================================================
Net   Strap centres, x in um
===== ===================================================================
VDD   6.48, 28.08, 49.68, 71.28, 92.88, 114.48, 136.08, 157.68
VSS   9.68, 31.28, 52.88, 74.48, 96.08, 117.68, 139.28, 160.88
===== ===================================================================

Below them an M8 mesh of the same width and pitch runs east to west (12
``VDD`` straps from y 6.48 to 244.08 um and 11 ``VSS`` straps from y 9.68 to
225.68 um), and under that the M7, M6 and M5 straps and the M2 and M1 rails
that ``flow/pdn.tcl`` builds. The SRAMs' M4 supply bars are reached by M5
straps over each macro.

The top must join every M9 strap along its length, for instance with straps on
the layer above M9 (``Pad``) crossing the block and V9 vias onto each strap.
Sign-off fed each net at all eight of its straps over their whole length, so
the block's drop below holds only for a top that ties in as densely. A feed
from the south ends of the straps alone would raise the drop well above it, and
we have not analysed any such feed.

Clocks
------

``gclk`` enters at the middle of the south edge and clocks the twelve SRAMs and
every flop except the 26 on the ``eclk`` side of the event port. The binning
cores are built to the same latency as the block and the core-port paths are
not retimed. The top must therefore balance its tree to the block's mean
arrival below and add no register on those paths. Arrivals are measured from
the ``gclk`` pin on the final layout with extracted wires.

================================================ ========= ========= ============
gclk, run signoff-06                             SS        FF        Source
================================================ ========= ========= ============
mean arrival at the registers                    261.5 ps  165.1 ps  sign-off
latest sink (insertion)                          286.0 ps  183.8 ps  check-clock
skew over every sink, SRAM clock pins included   62.5 ps   43.7 ps   check-clock
skew over the registers alone                    45.3 ps             sign-off
SRAM clock lead over their flops                 25.5 to   14.2 to   check-clock
                                                 33.7 ps   20.8 ps
worst port register from the mean (964 of them)  -20.7 ps  -15.2 ps  check-clock
================================================ ========= ========= ============

The mean arrival at TT is 199.3 ps. The tree is the same in both grades. The
specification asks for at most 350 ps of insertion and 80 ps of skew to every
flop and SRAM clock pin. Sign-off holds the port registers within 5% of the
period of the mean at every corner (58.8 ps at 850 MHz, 50 ps at 1 GHz) and
found them within 20.7 ps at SS, 16.6 ps at TT and 15.2 ps at FF. The clock
slew at the registers is at most 39.6 ps at TT (limit 60 ps). The check-clock
figures take each arrival midway between its early and late derated times.
All figures in this section are from run signoff-06. In release 1.1 (run
signoff-05) the mean arrival was 259.6 ps at SS and the skew 69.3 ps.

``eclk`` clocks those 26 flops. Its mean
arrival is 76.1 ps at SS, 55.5 ps at TT and 44.5 ps at FF, and its 18 port
registers lie within 1.2 ps of it (run signoff-06). The event word register
``data_q`` sits behind a clock gate since release 1.1.

Asynchronous crossing
~~~~~~~~~~~~~~~~~~~~~

``gclk`` and ``eclk`` are asynchronous, and the only paths between them lie
inside the block: the event request and acknowledge through two-flop
synchronizers, and the event word, held still while the request is high.
Sign-off found 20 crossings in run signoff-06, the reset inputs included, and
each matches one of the crossing entries of ``signoff/pba.toml``. The
constraints bound each crossing to one ``gclk`` period of the grade (1,176 or
1,000 ps) with ``-ignore_clock_latency`` and cut hold between the clocks.

- Every ``evt_*`` pin is timed on ``eclk`` alone, so the command processor must
  take the event port on ``eclk``. The top must not synchronize ``evt_*`` again
  or move it into another domain.
- The block needs no phase relation between the clocks. A top that derives
  both from one source must still keep the crossing paths out of synchronous
  timing, with the same bounds, when it times the block flat.
- The constraints define each clock at its pin, free-running at its full rate.
  The top should deliver them that way, because the resets act only on clock
  edges and the block gates its own registers with ICG cells.
- Timing was signed off with 35 ps of setup and 8 ps of hold uncertainty on
  each clock. Jitter at the pins beyond that is not covered, and any offset
  between the binning cores' registers and the block's mean arrival comes out
  of the port budgets.

Port budgets
------------

Each port budget is the time outside the block, counted from the clock edge as
it arrives on average at the block's registers (the mean arrival above). The
budgets are the specification's and stand in ``constraints/pba_func.sdc``.
In both modes the constraints drive every input with a ``BUFx4_ASAP7_75t_R``
and load every output with 5 fF. At the RC fit of run rc-01, which run
signoff-06 uses, that load is the wire alone of 33.4 um of M4 or 32.1 um of
M5, so an output that runs further needs a buffer near its pin.

============== ================================================ ===== ======== ========= =====================================
Interface      Ports                                            Clock Input    Output    At the boundary
============== ================================================ ===== ======== ========= =====================================
core N         ``coreN_req_*``, ``coreN_rsp_*``, ``coreN_pr_*`` gclk  500 ps   530 ps    registered, but ``coreN_rsp_ready``
command        ``cmd_in_*``, ``cmd_out_*``                      gclk  410 ps   410 ps    registered, but ``cmd_out_ready``
event          ``evt_*``                                        eclk  1,000 ps 1,000 ps  registered, but ``evt_ready``
scan           ``scan_in``, ``scan_out``, ``scan_en``           gclk, 2,000 ps 2,000 ps  registered
                                                                eclk
resets         ``grst_n``, ``erst_n``                           own   2,000 ps           two-flop synchronizer
============== ================================================ ===== ======== ========= =====================================

In the final netlist of run signoff-06 every data and valid input reaches its
flop through buffers only. Every functional output leaves a flop through one
inverter, since the scan flops have only a QN output, and ``scan_out`` comes
straight from the last flop of its chain. The ready inputs are the planned
exception: ``coreN_rsp_ready`` and ``cmd_out_ready`` drive the clock gate of
their two-entry output buffer through two gates, and ``evt_ready`` its
register through two. Since release 1.2 the buffer's registers keep no hold
mux of their own behind the gate, which took the ready inputs from up to five
gates to two. Of the 512 ``coreN_req_data`` bits, 240 reach no
register (bits 15:13, 31:29 and 63:40 of each core), as the interface note's
Requests section says they are ignored.

Sign-off's worst port figures in run signoff-06 are 221.1 ps of output setup at
SS at 1 GHz and 397.1 ps at 850 MHz (``core1_req_ready`` in both), and 35.5 ps
of output hold at FF (``scan_out[14]``). The worst hold of the whole block,
5.2 ps at FF, lies on a scan chain link inside delta buffer 2. Hold at the inputs was
signed off with no outside delay at all (``-min 0``) from the mean arrival. The
binning core's clock-to-output and its wire add to the hold slack at each core
input, and any lead of the core's clock over the block's mean arrival takes
from it.

In functional mode ``scan_en`` is held at 0 by case analysis and the scan ports
keep only their hold checks. In shift mode every port has 2.0 ns outside, in
and out, at 100 MHz. The reset inputs are asynchronous and keep no hold check,
and at most 300 ps of wire may lie between each reset pin and its
synchronizer's first stage (a ``set_max_delay`` of 2,300 ps plus the mean
arrival).

Resets
------

``grst_n`` and ``erst_n`` are active low and asynchronous at the pins. Each is
sampled by two flops in its own domain and then acts synchronously, because the
scan flops have no asynchronous reset. Both clocks must therefore run while
their reset is low. The interface note's Resets section gives the full
behaviour, which is summarized here.

=============================== ==================================== ======================================
                                ``grst_n``                           ``erst_n``
=============================== ==================================== ======================================
least low time                  4 ``gclk`` cycles                    4 ``eclk`` cycles
resets                          everything on ``gclk``, every page   the ``eclk`` side of the event port
                                free, configuration to reset values
while low                       ``rsp_valid``, ``cmd_out_valid``,    ``evt_valid`` low
                                ``pr_req``, every ready low
after it rises                  init writes every SRAM, then every   the event on offer is offered again
                                ``req_ready`` and ``cmd_in_ready``
                                rise together, at most 266 cycles
                                later, and PR_DONE is queued
first access                    in the first cycle a ready is high   when ``evt_valid`` rises again, and
                                                                     ``evt_ready`` may be high throughout
=============================== ==================================== ======================================

- There is no required order between the two resets, and each may be applied
  alone. A ``gclk`` reset voids every reference, so the binning cores must be
  reset with ``grst_n``.
- In run signoff-06 the bench's ``greset`` run measured 265 cycles from
  ``grst_n`` rising to the readies. It checks that every core's first request
  and a configuration packet are accepted in the first cycle their port is
  ready. The ``ereset`` run resets ``eclk`` alone in mid-traffic, once right
  behind a delivery with ``evt_ready`` held high and once while an event is on
  offer, and checks that the event on offer is delivered once.
- An ``eclk`` reset can deliver an event a second time when it came right after
  the transfer, before the acknowledge reached ``gclk``. The command processor
  must accept a repeated event.
- A four-state simulation of the final netlist in run signoff-06 covers
  power-up. Every register starts unknown, both clocks run, and ``grst_n`` is
  held low for 8 ``gclk`` cycles and ``erst_n`` for 5 ``eclk`` cycles from time
  zero.
  None of the 28 control outputs was unknown at any sample up to ``gclk`` edge
  400, and the readies rose at ``gclk`` edge 264 after ``grst_n`` rose.
- Data outputs are not reset, and since release 1.1 the output buffers load
  only when a word is sent. At the end of that run all 64 bits of each
  ``coreN_rsp_data`` and of ``cmd_out_data`` and 13 of the 16 ``scan_out``
  bits were still unknown, behind a low valid. A top simulation that
  propagates unknowns must qualify each data bus with its valid, as the
  interface note says.

Scan
----

Every flop is a scan flop on one of 16 chains. The chains are stitched by
location at placement and stitched again by clock leaf after the clock tree.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``gclk`` and chain 15 by ``eclk``, and no chain mixes the clocks.
The scan flops have only a QN output, so a chain passes a bit through true or
inverted by the parity of its inversions, as the table gives.

===== ======= ====== =========
Chain Clock   Flops  Output
===== ======= ====== =========
0     gclk    1,285  inverted
1     gclk    1,285  inverted
2     gclk    1,286  true
3     gclk    1,285  inverted
4     gclk    1,286  true
5     gclk    1,285  inverted
6     gclk    1,285  inverted
7     gclk    1,286  true
8     gclk    1,285  inverted
9     gclk    1,286  true
10    gclk    1,285  inverted
11    gclk    1,285  inverted
12    gclk    1,286  true
13    gclk    1,285  inverted
14    gclk    1,286  true
15    eclk    26     true
===== ======= ====== =========

The chains hold all 19,307 flops (run signoff-06, the stitcher's list and the
trace of the final netlist agree). ``scan_en`` high selects the scan input of
every flop and opens every clock gate. All 850 ICG cells take their test enable
from ``scan_en`` through four buffers, so every gated flop shifts. In shift
mode both clocks run at 100 MHz in both grades. Sign-off's worst shift slack
is +218.3 ps of setup at SS, on the ``grst_n`` bound rather than a chain, and
+5.2 ps of hold at FF, on a chain link in delta buffer 2. The gate-level shift
run of signoff-06 shifted a pseudo-random sequence through all 16 chains and compared
22,885 bits with no mismatch.

Note that ``scan_en`` is timed only in shift mode, at 100 MHz. No capture mode
is constrained, so ``scan_en`` must settle within a shift-speed cycle on both
edges of a capture, and at-speed capture is not timed.

Power
-----

Power is sign-off's, on the bench's workload run at TT (0.7 V), from the final
netlist with its extracted wires (run signoff-06). The 850 MHz grade runs the
workload at 1.176 ns over 1,463.5 ns (120.4 nJ), and the 1 GHz grade at 1.0 ns
over 1,247.5 ns (120.3 nJ). Release 1.1 took 82.8 mW at 850 MHz on the same
run. Idle, with both clocks running and every port still after init, the
block takes 38.5 mW at 850 MHz and 45.0 mW at 1 GHz at TT by the project's
own measurement (``make idle-power``), of which the SRAM models take 29.0 and
33.9 mW.

=================================== ========= =========
Part                                1 GHz     850 MHz
=================================== ========= =========
total                               96.4 mW   82.3 mW
SRAMs                               76.3 mW   65.1 mW
SRAMs, by their Liberty             34.0 mW   29.1 mW
SRAMs, added by the limits          42.4 mW   36.0 mW
clock network                       7.5 mW    6.4 mW
sequential cells                    8.8 mW    7.5 mW
combinational cells                 3.8 mW    3.2 mW
=================================== ========= =========

The specification assumes 3 mW per SRAM at full activity at 850 MHz and
3.53 mW at 1 GHz. The sign-off configuration adds that to each of the twelve
SRAMs on top of the macro's own Liberty power at the workload's activity
(about 2.4 mW each at 850 MHz), so the SRAM figure and the drop below are
higher than the specification's assumption alone. At 850 MHz the cells'
internal, switching and leakage power (38.5, 6.1 and 1.6 mW) cover everything
but the added 36.0 mW. Against release 1.1 the 850 MHz grade takes 0.5 mW
less, 0.4 mW of it in the combinational cells, where the dropped hold muxes
sat.

Static IR drop
~~~~~~~~~~~~~~

The specification holds each rail within 2% of the supply, and in a hierarchy
that limit is shared between the levels, since their drops add. The block's own
drop is sign-off's, at the power above with each net fed on all its M9 straps
(run signoff-06).

===== ======= ====== ======== =================================== ================
Rail  Grade   Drop   At 0.7 V Worst place                         Left for the top
===== ======= ====== ======== =================================== ================
VDD   1 GHz   1.24%  8.67 mV  a clock leaf buffer near the centre 0.76%, 5.3 mV
VSS   1 GHz   1.57%  11.0 mV  reference bank 0's SRAM clock       0.43%, 3.0 mV
                              buffer, at the north edge
VDD   850 MHz 1.06%  7.39 mV  the same leaf buffer                0.94%, 6.6 mV
VSS   850 MHz 1.34%  9.40 mV  the same SRAM clock buffer          0.66%, 4.6 mV
===== ======= ====== ======== =================================== ================

The top's grid, from its own sources down to the block's M9 straps, must stay
within the last column at the same power. Note that the ``VSS`` M8 straps stop
at y 225.68 um while the ``VDD`` ones reach 244.08 um, and the worst ``VSS``
drop is at reference bank 0's SRAM, which reaches into that top band. A ``VSS``
feed near the north ends of the straps would likely help most there, but we
have not analysed it.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout and reads each one back. ``make signoff`` runs it too, and the
sign-off command compares the committed abstract (``views/pba.lef``) with the
one just built.

================= ========================================= ========== ==========================================
File              Contents                                  Corner     Caveats
================= ========================================= ========== ==========================================
``pba.gds``       the routed and filled block, cells as                the SRAM cell is an empty box, since the
                  instances of the kit's cell layouts                  kit ships no layout for ``fakeram_256x64``
``pba.lef``       outline, every signal pin on its edge                M9 is free between the supply straps
                  and layer, VDD and VSS as the M9 straps,
                  M1 to M7 blocked over the block and M8
                  over the mesh
``pba.v``         the final netlist without fill and tap               scan chains as stitched after the tree
                  cells
``pba_pg.v``      the same netlist with VDD and VSS                    for LVS at the top
                  connected
``pba.spef``      extracted wires of the final layout       max and    the kit has one set of extraction rules,
                                                            min RC     so one file serves both corners
``pba_SS.lib``,   timing of the ports in ``func`` mode,     SS, TT, FF ideal clock edge at ``gclk`` and ``eclk``,
``pba_TT.lib``,   each corner written in a session of its              typical-only SRAM arcs, checks with the
``pba_FF.lib``    own, from constraints without                        block's 5% derates but delay arcs without
                  ``set_driving_cell``                                 them, and ``scan_out`` with plain arcs
``pba_func.sdc``, the constraints of each mode of the                  port delays count from the clock edge at
``pba_shift.sdc`` 850 MHz grade in plain numbers, sourcing             the port with the SS latency added for
                  no file                                              ``-max`` and the FF latency for ``-min``
``pba_func1000``, the same for the 1 GHz grade                         as above
``pba_shift1000``
``.sdc``
================= ========================================= ========== ==========================================

Each view is read back by the open tools. The abstract and both netlists
link in OpenROAD, with every pin matching a port and drawn as in the layout.
Each Liberty view loads in OpenSTA, and its clock-to-output and setup at 34
port figures across the core, command and event interfaces agree with the
flat timing of the block at the same corner. A model may read up to 2 ps or
0.5% optimistic, the interpolation of its tables at the 5 fF load, and up
to 10 ps or 2% pessimistic, since it follows the layout tool's timer. The
SPEF annotates every net that has a load. Each hand-off SDC is timed
against the project's own on the routed block, and the worst slack of every
path group and the slack at every port endpoint must agree within 0.5 ps.
In shift mode both leave the same 21,843 endpoints unconstrained in
OpenSTA, which passes no clock through a clock gate whose test enable is
held high (21,074 pins of gated registers and 769 scan inputs and outputs
that only such registers launch, run signoff-06). Sign-off times those registers. The
hand-off SDC matches only one corner for each bound, so used at TT, or for
setup at FF and hold at SS, its port delays are off by the difference of
the clock latencies between the corners (about 97 ps between SS and FF).
The latencies of each corner are written as a comment at its head.

The following figures and checks rest on the SRAM's typical-only view, with the
constraints' 10% derate at every corner, and are estimates:

- every path into and out of the SRAMs at SS and FF, though not the worst setup
  path of run signoff-06 at 1 GHz (+81.9 ps at SS), which runs between two
  registers of core port 1's quota counter
- the setup and hold checks at the SRAM pins
- the SRAMs' Liberty power (34.0 mW at 1 GHz, 29.1 mW at 850 MHz), the
  total power and the static drop

Sign-off's DRC and LVS in run signoff-06 are weaker than a foundry sign-off,
because ASAP7 has no sign-off decks:

- DRC ran the flow's KLayout deck on 85 of the die's 425 windows of 10 um. It
  judged no marker, and counted 57,186 markers of 13 rules that stock ASAP7
  blocks break too, which it does not judge. The other 340 windows were not
  checked.
- LVS traced the GDS's metal and vias to every pin (0 of 81,030 nets open, 0
  shorts, 0 of 1,261 ports without a label) and held each cell's layout to its
  library's. No device was extracted, so there is no device-level LVS. The SRAM
  is a black box to both decks.
- The kit has no antenna rules, so antennas were not checked.

Not covered
-----------

- No flat timing of the block inside the tiler has been run. The Liberty views
  hide the paths inside the block, and hold at the core inputs depends on the
  top's clock arrival at the binning cores.
- The drop through the top's grid, and the block's drop with the top's real
  feed points, have not been analysed.
- DRC across the abutment with the L2 has not been run.
- The least reset length of four cycles is the interface note's and has not
  been simulated. The bench holds ``grst_n`` for 8 ``gclk`` cycles and the
  four-state run ``erst_n`` for 5 ``eclk`` cycles.
- Reset with a stopped clock is not supported and has not been simulated.
- At-speed capture is not constrained.
- The views in ``build/handoff/`` have not been compared with the layout that
  sign-off judged.
