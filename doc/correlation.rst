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
- The flow's own routed slack reads 12 to 16 ps more pessimistic than the
  open timer with OpenRCX on the same database (+53.3 against +65.1 ps in
  run signoff-02). The cause is not yet found. The stage margins are judged
  on the flow's own figures, the more pessimistic of the two.
