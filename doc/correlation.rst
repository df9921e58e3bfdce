RC correlation
==============

Placement, the clock tree and the repairs before routing time the block with
estimated wires. The per-layer R and C behind those estimates come from
OpenRCX extraction of this block's own routing, and the estimate after global
routing must then agree with extraction closely enough that the stage margins
mean something.

Fit
---

``make rc-fit`` reads a routed DEF, extracts it with the kit's rules, routes
the same placement again globally and writes ``flow/tech/rc_fit.tcl``, which
the technology set-up takes. For each layer the fit solves the extracted net
capacitance and resistance against the global-route length on that layer by
least squares, and one factor then makes the block's total equal the
extracted total. Two corrections matter on this block:

- Vias carry about half of the extracted resistance (15.6 of 29.9 Mohm on
  route-02). The estimate adds its own vias, so the routed vias are taken off
  at the kit's via values before wire resistance is fitted.
- Placement estimates use Steiner lengths, which are shorter than the global
  routes. The signal ``set_wire_rc`` values are therefore the extracted totals
  over the Steiner length, which put placement-stage signal capacitance within
  1% of extraction, against 18.6% low before.

The committed fit was made from run route-02, the earlier netlist at the
frozen outline. M1 and M7 keep the platform's values, since the global router
puts no wire on M1 and under 1% of it on M7. The clock tree is estimated on
M5 by its own setting.

======= ================ ================= ================ =================
Layer   R before, ohm/um R fitted, ohm/um  C before, fF/um  C fitted, fF/um
======= ================ ================= ================ =================
M2      73.7             22.0              0.126            0.116
M3      20.0             19.2              0.123            0.135
M4      11.5             16.2              0.139            0.137
M5      18.6             16.5              0.148            0.150
M6      16.1             14.5              0.177            0.154
signal  40.8             49.2              0.129            0.159
clock   52.7             53.4              0.131            0.131
======= ================ ================= ================ =================

Check
-----

``make rc-check`` compares, on the final routed block, the timing of the
global-route estimate with the timing of the extracted wires. The target is
slack within 25 ps on 90% of the 1,000 worst extracted setup endpoints, and
total wire capacitance within 5%. It runs in ``make signoff``.

============================== ============== ================ ===============
Figure                         Earlier fit    Committed fit    Target
============================== ============== ================ ===============
endpoints within 25 ps         83.9%          91.7%            at least 90%
mean and median difference     -13.1, -14.4   -3.4, -5.7 ps
largest difference             -77.9 ps       +52.0 ps
total wire capacitance         +0.4%          -0.4%            within 5%
clock net capacitance          +20.4%         +15.8%
============================== ============== ================ ===============

The earlier fit was judged on the routed block of commit d62e7c6, the
committed fit on that of commit 0647878, which run signoff-03 rebuilt from a
clean checkout.

Limits
------

- The residual error follows net length, not layer. Nets under 3 um of
  global route are estimated 51 to 62% high in capacitance and nets over
  10 um 6 to 9% low, so per-layer values cannot remove it. Scaling every
  capacitance by 10% either way only moved the miss to the other tail (71.7%
  and 76.2% within 25 ps).
- Clock nets are estimated about 16% high, because the estimate does not
  know the clock trunks' double-spacing rule.
- The check uses the open global router and estimator, not the layout
  tool's own, and judges the final netlist rather than the netlist at the
  global-route checkpoint.
- The flow's own routed slack reads 12 to 16 ps more pessimistic than the
  open timer with OpenRCX on the same database (+53.3 against +65.1 ps in
  run signoff-02). The cause is not yet found. The stage margins are judged
  on the flow's own figures, the more pessimistic of the two.
- A multi-cut via is counted as one cut when vias are taken off.
