signoff-01: first whole sign-off run
====================================

The sign-off command was run whole on the database of run route-01 (the RTL
before the depth change, at ``GRANT_CACHE_DEPTH`` 32, with its own netlist),
while the bench, coverage and mutants ran on the frozen RTL of commit 2792dfd
(depth 16)::

    signoff run signoff/pba.toml -D flow=build/be/flow -D synth=build/be -j 8

It is not the ``make signoff`` run from a clean checkout that the flow asks
for, since the clock-tree stage of the frozen RTL does not finish yet. It
shows where the layout stands.

============ ======= ==========================================================
Check        Result  Lines from the report
============ ======= ==========================================================
lock         pass
design       pass
bench        pass    16 of 16 items
coverage     pass
equiv        pass    6 of 6 items
crossings    pass    5 of 5 items
size         pass
structure    fail    240 unread inputs: ``core0_req_data[13]`` and on
grid         pass    7 of 7 items
lvs          pass    7 of 7 items
placement    pass    4 of 4 items
macros       pass    7 of 7 items
routing      pass    6 of 6 items
drc          pass    3 of 3 items
mutants      pass    2 of 2 items
electrical   pass    13 of 13 items
parasitics   pass
corners      pass    11 of 11 items
slack        fail    ``setup/func/SS: -0.018717 ns``, ``grst_n`` to
                     ``u_gclk_reset.stage1``, 1 of 43,120 endpoints; the same
                     in shift; hold passes at every corner
gatesim      fail    4 of 24 items; every run but two fails on the LOW_WATER
                     sum, because the netlist has caches of 32 pages and the
                     bench expects 16
============ ======= ==========================================================

Causes and fixes:

- The unread inputs are the request bits that carry no field. They are now
  listed under ``[[allow]]`` with that reason.
- The reset bound is the constraints' own 2,300 ps from ``grst_n`` to its
  first synchronizer stage, with 2,000 ps outside. The stage sits 330 ps of
  wire and buffer away from the pin. The fix is to place the reset
  synchronizers at their pins before placement.
- The gate-level runs compare a depth-32 netlist with a depth-16 bench, so
  they say nothing yet. They must pass on the netlist of the frozen RTL.

Checks that had not ended when this record was written (power, ir, rtl,
clocks, exceptions, goals, record) are not reported here. The rtl check
compares the route-01 netlist with the depth-16 RTL, so it cannot pass on
this database.
