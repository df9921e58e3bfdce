timer-01: constraints read on the routed parasitics
===================================================

On the routed block of run signoff-03 the flow read setup 37.0 ps and hold
3.7 ps below sign-off. The constraints take the mean clock arrival at the
registers from the timer while they are read. Every port delay counts from
the register nearest that mean, and the reset bound adds it to 2,300 ps. The
route, ECO and final stages read the constraints before any parasitics were
loaded, so the mean had no wire delay in it (166.6 ps at SS, against 245.8
ps with the routed wires). The reset bound came out 79 ps short and was the
flow's worst path, and port hold at FF counted from a register 3.5 ps early.

The stages now read the constraints again whenever the parasitics change:
after each global-route estimate, after the ECO reads the open extraction,
and with every SPEF of the routed block. The change is in
``flow/common.tcl`` (``read_routed``), ``flow/route.tcl``, ``flow/eco.tcl``
and ``flow/finish.tcl``. The full comparison is in the correlation note,
section "Flow timer against sign-off".

Two runs were made on commit f6b13a7 with the change that landed as commit
15ad169. First, the
final stage alone was run again on the ECO database of signoff-03, which
gave the same final database. Then ``make gds NUM_CORES=4`` rebuilt the
block from the floorplan on, because ``flow/common.tcl`` is an input of the
floorplan stage. Sign-off's reading of that database comes from ``signoff
run signoff/pba.toml --only timing --out build/signoff/timer-1``, whose 8
timing checks passed (``SIGNOFF PARTIAL``, 50 minutes).

Same database
-------------

============== =========== =========== ===========
Figure         Flow before Flow after  Sign-off
============== =========== =========== ===========
setup, SS      +137.9      +162.0      +174.9
hold, FF       +8.1        +11.6       +11.8
============== =========== =========== ===========

The setup gap falls from 37.0 to 12.9 ps, and the hold gap from 3.7 to
0.2 ps. The rest of the setup gap lies between the tools. The layout tool's
extractor gives 8.9% more signal-wire capacitance than the open extractor
(7.1 ps on the worst path), and the layout tool times two inputs of a gate
on one net as switching together (5.8 ps, all in OA332 ``_108069_``). With
sign-off's SPEF and joint inputs off, the flow's timer read +174.7 ps.
Both settings were tried in trial sessions only, and the flow keeps its own
extraction and the joint inputs.

Rebuilt block
-------------

================ ================= ================= ================= =================
Stage            signoff-03 setup  signoff-03 hold   timer-01 setup    timer-01 hold
================ ================= ================= ================= =================
global route     +116.9 (+160.5)   +7.2              +160.5 (+160.5)   +5.7
detailed route   +123.1 (+148.1)   +8.1              +154.1 (+154.1)   +8.5
ECO              +124.7 (+162.0)   +12.0             +168.1 (+168.1)   +12.0
final            +137.9 (+162.0)   +8.1              +168.1 (+168.1)   +12.0
final, sign-off  +174.9            +11.8             +179.2            +11.8
================ ================= ================= ================= =================

Slacks are in ps, with the worst between registers in brackets, setup at SS
and hold at FF in func mode. Placement and the clock tree came out as in
signoff-03 (+159.2 and +130.0 ps, 85,193 cells). The detailed router ran
on 4 threads, against 8 in signoff-03, and routed differently, so the
routed figures of the two runs differ by more than the change. The ECO
trimmed the same six SRAM clocks and added 619 hold cells (559 in
signoff-03), for 85,818 cells.

On the new database the flow reads setup 11.1 ps below sign-off and hold
0.3 ps above it. Sign-off's worst setup endpoint is ``u_low_water.sum[13]``
at +179.2 ps, and the flow's is ``addr_in[6]`` of free-list bank 6 at
+168.1 ps, which sign-off reads at +179.5 ps. The flow's timer on
sign-off's SPEF read +173.8 ps. Sign-off's worst hold endpoint is the scan
input of ``core[0].u_port.skid_word0[29]`` at +11.8 ps, the same endpoint
as the flow's. In shift mode sign-off reads +222.8 ps of setup.

Unchecked
---------

- Only the timing group of sign-off was run on the new database. Shift
  mode was not compared with the flow, which times func mode only.
- The clock tree stage was not changed. It reads the constraints after the
  tree and before its last estimate of the tree's wires. On signoff-03's
  tree database, a trial session that read them after a fresh estimate gave
  +129.9 and +15.0 ps, against the stage's own +130.0 and +15.0 ps, so it
  was left alone.
- Output port setup reads about 32 ps low in the flow, because the two
  timers treat the reference register's clock differently. Hold at the
  event port's outputs reads up to 1.9 ps low, which was not traced.
- The finish stage's own figures still come from the layout tool's
  extraction. Timing them on the open extractor's SPEF, as the ECO does,
  needs a make rule. It was tried only in a trial session on sign-off's
  SPEF, which equals the open extraction of the ECO's DEF on every net.
