RC correlation
==============

Placement, the clock tree and the repairs before routing time the block with
estimated wires. The per-layer R and C behind those estimates are fitted to
OpenRCX extraction of this block's own routing, and the estimate that the flow
makes after global routing must then agree with extraction closely enough
that the stage margins mean something.

Fit
---

``make rc-fit`` writes ``flow/tech/rc_fit.tcl``, which the technology set-up
takes. It reads two checkpoints of one run in the layout tool: the
global-route checkpoint ``5_1_global_route`` and the routed ``5_route``, with
the open extractor's parasitics of the latter (``5_route.rcx.spef``), which is
the extraction that sign-off makes too.

The layout tool estimates each net along routes drawn between its pins, on
the layers that the global route gives it, not between GCell centres. We
therefore fit against the estimate itself rather than against route lengths.
The estimate is linear in the layer values, so the fit probes it: with 1 kohm
and 1 fF a um on one layer and nothing on the others, the estimate gives every
net's length on that layer as the estimate counts it. With the layers at zero
it gives the resistance of the estimate's own vias, at the kit's via values.
The probes rebuild the set-up's own estimate to within 0.004%, and the fit
stops if they do not rebuild it to 0.1%.

For each layer the fit then solves extracted capacitance, and extracted
resistance less the estimate's vias, against these lengths by least squares.
One factor on the fitted layers makes the block's total equal the extracted
total. The placement and clock-tree values (``set_wire_rc``) are the extracted
totals over the Steiner length of the layout tool's placement estimate. The
clock tree is estimated on M5 by its own setting. M1 keeps the platform's
values, since the estimate puts no wire on it.

The committed fit was made from the checkpoints of run signoff-03. The
earlier fit came from the open global router's lengths on run route-02.

======= ================ ================= ================ =================
Layer   R before, ohm/um R fitted, ohm/um  C before, fF/um  C fitted, fF/um
======= ================ ================= ================ =================
M2      22.0             28.6              0.116            0.151
M3      19.2             30.1              0.135            0.149
M4      16.2             22.9              0.137            0.150
M5      16.5             18.9              0.150            0.156
M6      14.5             12.9              0.154            0.153
M7      12.5             17.1              0.147            0.159
signal  49.2             52.0              0.159            0.167
clock   53.4             53.4              0.131            0.134
======= ================ ================= ================ =================

A fit made the same way from run rc-01, which was built with the committed
fit, lands within 3% of it on every layer's capacitance and within 4% on
resistance.

Short nets
----------

The earlier note found the estimate's error following net length: nets under
3 um of global route 51 to 62% high in capacitance, nets over 10 um 6 to 9%
low. That was the open estimator, which measures a net from GCell centre to
GCell centre (a GCell is 0.57 um here). On signoff-03's global routes the
GCell length of a signal net against the layout tool's estimated length is:

=================== ============ =========================================
Estimated length    GCell length With one C per um on GCell length
=================== ============ =========================================
under 1 um          2.16 times   +111.5%
1 to 3 um           1.46 times   +32.4%
3 to 10 um          1.21 times   +6.9%
10 to 30 um         1.13 times   +0.3%
over 30 um          1.01 times   -13.7%
=================== ============ =========================================

The last column prices every GCell um at the block's average (0.134 fF/um),
against extraction. The GCell length alone gives an error of that shape, with
no pin, via or intercept term, and per-layer values cannot remove it. These
lengths are the layout tool's global routes at the checkpoint, not the open
router's own, which the earlier check made anew. The layout tool's own
estimate does not have this error. Its residual by estimated length on
signal nets is:

=================== =========================== ===========================
Estimated length    Earlier fit, signoff-03     Committed fit, rc-01
=================== =========================== ===========================
under 1 um          -7.5%                       +10.3%
1 to 3 um           -12.8%                      +2.1%
3 to 10 um          -10.7%                      -0.4%
10 to 30 um         -7.7%                       +1.2%
over 30 um          -9.1%                       -2.6%
=================== =========================== ===========================

The earlier fit priced a um of the open router's GCell route. On signoff-03
GCell routes run 14% longer in total than the layout tool's estimated
lengths, so that fit left the flow's own estimate about 9% low at every
length.

Check
-----

``make rc-check`` judges the flow's own estimate at its global-route
checkpoint. One session of the layout tool loads ``5_route``, reads the open
extractor's parasitics and finds the 1,000 worst setup endpoints at SS under
the function constraints. A second session loads ``5_1_global_route``, makes
the estimate as the route stage does, writes it as SPEF and times the same
endpoints. The two sides must hold the same cells at the same places and leave
the same drivers without parasitics, or the check fails. In rc-01, 464
drivers have parasitics on neither side: input ports, unused SRAM read-data
pins and adder outputs. The target is slack within 25 ps on 90% of those
endpoints, and total wire capacitance within 5%. It runs in ``make signoff``.

============================ ============ ============ ============ ============ ============
Figure                       Earlier fit, Committed    Earlier fit, Committed    Target
                             signoff-03   fit,         rc-01        fit, rc-01
                                          signoff-03
============================ ============ ============ ============ ============ ============
endpoints within 25 ps       91.6%        97.9%        87.9%        92.9%        at least 90%
mean and median, ps          +7.9, +5.4   -3.3, -2.2   +6.3, +4.1   -5.1, -4.3
largest difference, ps       +41.7        -62.2        +73.1        -68.8
total wire capacitance       -8.7%        +0.0%        -8.5%        +0.1%        within 5%
signal net capacitance       -9.2%        -0.7%        -9.0%        -0.6%
clock net capacitance        +0.0%        +11.7%       +0.8%        +11.9%
============================ ============ ============ ============ ============ ============

The differences are estimate minus extraction. The committed fit was made on
signoff-03's checkpoints, so its signoff-03 column is not an independent
test. Run rc-01 is a new layout of the same RTL built with the committed fit,
and the earlier fit was judged there by trying it over the set-up's values
(``RC_OVERRIDE``).

The check that stood here before, on the open global router and estimator,
reread the final block. With the committed fit it reads 59.2% within 25 ps
and +15.5% capacitance on run rc-01, because that estimator counts GCell
lengths, so it was removed.

Limits
------

- Nets under 1 um are estimated about 10% high. They carry 0.072 fF of wire
  on average, so this is under 0.01 fF a net. On signoff-03 a fit with a
  term for each net gives extraction as 0.157 fF per estimated um less
  0.025 fF a net, and the estimate has no per-net or per-pin offset. A via
  capacitance is accepted by ``set_layer_rc`` but does not change the layout
  tool's estimate.
- Clock nets are estimated about 12% high. The layer values serve signal and
  clock wires alike. Fitted on clock nets alone, M3 comes out at
  0.116 fF/um, against 0.155 fF/um on signal nets alone (signoff-03), and
  clock wire on M3 belongs to the leaf nets, since the trunks are kept to M5
  to M7. On the largest difference of rc-01, in the crossbar, the launch
  clock arrives 24.6 ps later in the estimate and the data path takes 57 ps
  longer.
- The estimate is now pessimistic on average, where it was optimistic before.
- Only setup at SS under the function constraints is judged. The shift
  constraints, hold at FF and the resistance of single nets are not. On
  rc-01 the estimated resistance of signal nets is within 1% of extraction in
  total, 8% high under 3 um and 6% low from 10 to 30 um.
- Coupling capacitance is grounded on the extracted side, so crosstalk is
  not part of the comparison.
- When the route stage repairs after global routing, the checkpoint holds
  the repaired netlist, and the estimate before the repair is not judged. No
  repair ran in signoff-03 or rc-01.
- The flow's own routed slack reads lower than sign-off's on the same
  database. The causes are given under "Flow timer against sign-off" below.

Flow timer against sign-off
---------------------------

The flow judges its stages with the layout tool's timer. Both corners are
loaded in one session, and after routing the parasitics come from the layout
tool's own extractor. Sign-off times each corner in a session of its own with
the open timer, on the open extractor's SPEF. On the routed block of run
signoff-03 the flow read setup 37.0 ps below sign-off (+137.9 against
+174.9 ps at SS) and hold 3.7 ps below (+8.1 against +11.8 ps at FF).

We split the gap on that database by timing it four more ways: the flow's
timer on sign-off's SPEF, the open timer on the flow's own SPEF and on
sign-off's, both with the flow's Liberty files, and the flow's timer with
single settings changed. The open timer with sign-off's SPEF gave +174.9 ps,
the same as sign-off, so the flow's merged Liberty files play no part.

Reference arrivals
~~~~~~~~~~~~~~~~~~

The constraints ask the timer for the mean clock arrival at the registers
while they are read. Each port delay counts from the register nearest that
mean, and the reset bound is 2,300 ps plus the mean. The route, ECO and
final stages read the constraints before any parasitics were loaded, so the
mean came from clock paths with no wire delay: 166.6 ps at SS, against
245.8 ps on the flow's routed wires and 248.1 ps in sign-off. The reset
bound lost 79 ps and became the flow's worst path. At FF the input ports
counted from a register behind a clock gate, 3.5 ps earlier than the one
that the routed wires give, which made port hold read 3.5 ps worse.

================================= =========== =========== ===========
Reset bound, ``grst_n``, SS       Flow before Flow after  Sign-off
================================= =========== =========== ===========
reference register arrival        267.5       268.0       269.2
data arrival at the first stage   2,299.3     2,299.8     2,300.0
bound                             2,466.6     2,545.8     2,548.1
library setup                     -29.4       -29.4       -27.8
slack                             +137.9      +216.7      +220.3
================================= =========== =========== ===========

================================= =========== =========== ===========
Hold, ``core3_req_data[9]``, FF   Flow before Flow after  Sign-off
================================= =========== =========== ===========
reference register arrival        136.4       139.9       141.2
data arrival                      177.2       180.7       182.0
capture clock                     156.1       156.1       157.3
uncertainty and library hold      +13.0       +13.0       +12.9
slack                             +8.1        +11.6       +11.8
================================= =========== =========== ===========

The fix is to read the constraints again each time the parasitics change:
after each global-route estimate, after the ECO reads the open extraction,
and after each extraction of the routed block (``read_routed``). A second
read replaces the values of the first: reading the constraints before the
SPEF and again after it gave the same worst slacks, reset bound and port
reference as one read after it. After
the fix, the flow's hold on its own extraction reads from 0.5 ps below to
2.2 ps above sign-off's on sign-off's 1,000 worst hold endpoints (median
0.3 ps above).

Extraction and joint inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths between registers do not depend on the reference, and there the gap
has two causes. The table shows sign-off's worst path, from
``pending[0][2]`` of free-list bank 6 to ``addr_in[6]`` of its SRAM, at SS.
The middle column is the flow's timer on sign-off's SPEF.

================================= =========== =============== ===========
Increment                         Flow        Flow timer,     Sign-off
                                              sign-off's SPEF
================================= =========== =============== ===========
launch clock latency              268.2       272.8           272.8
data path                         875.3       866.4           860.8
of which OA332 ``_108069_``       71.0        70.7            65.6
capture clock latency             209.5       212.4           212.5
uncertainty                       -35.0       -35.0           -35.0
clock reconvergence pessimism     +10.0       +10.0           +10.0
SRAM setup, derated by 10%        -55.0       -55.0           -55.0
slack                             +162.0      +169.2          +174.9
================================= =========== =============== ===========

- Extraction. On the same routing and rules, the layout tool's extractor
  gives 8.9% more signal-wire capacitance and 12.5% more clock-net
  capacitance than the open extractor, and 2% less resistance. On this
  path the clock reaches the launching flop 4.6 ps and the SRAM 2.9 ps
  earlier, and the data path is 8.9 ps slower, 7.1 ps of slack in all.
  Over sign-off's 1,000 worst setup endpoints the flow's own extraction
  reads a median 7.5 ps below sign-off's SPEF in the flow's timer. The
  open timer reads 7.2 ps between the two SPEF files (+167.8 against
  +174.9 ps), so the cause is the extraction and not the timer.
- Joint inputs. The layout tool times the inputs of a gate that carry one
  net as switching together. The open timer takes each arc alone. Gate
  ``_108069_`` has A2 and A3 on one net, and its falling arc reads 70.7 ps
  against 65.5 ps. With joint inputs turned off in a trial session, the
  flow's timer on sign-off's SPEF read +174.7 against +174.9 ps, and all of
  the 1,000 worst setup endpoints agreed within 1 ps. The flow keeps the
  layout tool's default, which is the more pessimistic. With it, 77% of
  those endpoints agree within 1 ps, and 6 read 23 to 25 ps low (the
  ``held_count`` registers of core ports 3 and 7 and ``ready_q`` of core
  port 2). Beyond them, the stack words of free-list bank 6 read up to
  51 ps low with about 350 ps of slack.

Every other setting that we compared is the same in both timers: clock
reconvergence pessimism removal, uncertainty, the 5% derates, the SRAM's
10% at both corners, and slew propagation. With sign-off's SPEF and joint
inputs off, the 303 SRAM setup endpoints among the flow's 5,000 worst
agreed with sign-off within 0.4 ps.

The open extractor run on the final DEF gives sign-off's SPEF on every net,
since fill adds no wiring. The final stage's figures are therefore timed on
it, in a report stage of its own (``make final-report``), and only the joint
inputs remain between the flow and sign-off on the final block. The ECO
already times on the open extraction of the routed block.

Output ports
~~~~~~~~~~~~

Output port setup still reads about 32 ps low in the flow
(``core3_rsp_data[19]``, +369.0 against +401.0 ps with sign-off's SPEF).
The layout tool times the reference register's clock as a capture clock,
early and with reconvergence credit. The open timer takes its late arrival
and gives no credit. In a session with both corners, the mean-arrival
helper also picks the register nearest the mean at both corners at once,
where sign-off picks one for its own corner. The worst output port has
about 345 ps of setup slack in the flow, so this does not set its worst
slack. Hold at the event port's outputs reads up to 1.9 ps low, which we
did not trace.

Figures
~~~~~~~

Slacks in ps, func mode, setup at SS and hold at FF. "Flow before" is the
flow's own report as run signoff-03 wrote it, and "Flow after" is the same
stage with the constraints read again on the routed parasitics. The database
of run timer-01 was built again from the floorplan with that change. Run
route-03 (commit 8b13eaa) also times the final stage on the open extraction,
and its sign-off figures come from the sign-off command's timing group on
the same database.

=============== ============ =========== =========== =========== ============
Database        Figure       Flow before Flow after  Sign-off    Flow after
                                                                 less
                                                                 sign-off
=============== ============ =========== =========== =========== ============
signoff-03      setup, SS    +137.9      +162.0      +174.9      -12.9
signoff-03      hold, FF     +8.1        +11.6       +11.8       -0.2
timer-01        setup, SS    not run     +168.1      +179.2      -11.1
timer-01        hold, FF     not run     +12.0       +11.8       +0.3
route-03        setup, SS    not run     +143.2      +143.2      0.0
route-03        hold, FF     not run     +7.8        +7.8        0.0
=============== ============ =========== =========== =========== ============

With the constraints read on the layout tool's own extraction, hold agreed
within 0.3 ps and setup read 11 to 13 ps low: on signoff-03 the extraction
took 7.1 ps and the joint inputs 5.8 ps, and on timer-01 5.7 ps and 5.4 ps.
Timed on the open extraction, the final figures of route-03 equal
sign-off's to 0.1 ps on both worst paths (``u_low_water.sum[12]`` for
setup and the ``scan_in[15]`` input to the eclk reset synchronizer for
hold). The joint inputs can still make the flow read a path up to about 6 ps
low where a gate with joined inputs lies on it. We did not check which paths
of route-03 hold such a gate.
