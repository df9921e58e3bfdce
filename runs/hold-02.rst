hold-02: hold cells of release 1.0 sorted, and the ECO's padding stopped
========================================================================

``make hold-paths`` on the build of release 1.0 (run signoff-04, commit
4757ae8), which that run did not sort, and the same sort of the cells that
global routing and the ECO added, against the database before each stage.
The ECO stage was then run again on that build with the change below, and
the whole flow of run gating-01 carries it.

Cause
-----

The ECO trims the clocks of SRAMs whose lead lies outside its window less
the guard, and then repairs hold at a 5 ps margin. On release 1.0 it found 7
ends under 5 ps and added 632 cells: the layout tool's hold repair also pads
ends that meet the margin narrowly, as it did on global routes before the
flow told it not to there. The 632 sat on 386 chain links, 135 input ports,
100 register-to-register paths and 11 SRAM inputs, almost all of them ends
that met the margin.

Fix
---

The ECO's hold round takes the same option as the repair on global routes,
so only ends that miss the margin are repaired. On the release 1.0 build the
ECO then added 7 cells, and the flow's hold after it was +5.6 ps.

Cells by kind
-------------

Each cell is put to the kind of the worst hold path through it at FF.

==================== ======== ===== ===== ======== ====== =====
Kind                 1.0 tree route ECO   1.1 tree route  ECO
==================== ======== ===== ===== ======== ====== =====
input port           417      2     135   436      0      8
chain link           367      1     386   691      0      1
register to register 183      0     100   219      0      0
into SRAM            93       0     11    42       0      0
no path              0        0     0     0        0      1
total                1,060    3     632   1,388    0      10
==================== ======== ===== ===== ======== ====== =====

Release 1.0 added 1,695 cells and release 1.1 (run gating-01) 1,397: 1,388
at the tree stage, none on global routes and 9 in the ECO, whose tenth new
cell drives no hold path. On global routes run gating-01 added 20 more
cells, which the setup and limit repairs put there (13 on input ports, 5 on
chain links and 2 between registers by the same sort).

Before the tree stage's repair, at its 7 ps margin:

==================== ========== ========== ============ ============
Kind                 1.0 ends   1.0 under  1.1 ends     1.1 under
                                margin                  margin
==================== ========== ========== ============ ============
chain link           19,291     265        19,291       518
register to register 18,687     194        18,768       18
clock gate enable    476        0          841          0
input port           550        378        478          373
into SRAM            696        31         696          28
==================== ========== ========== ============ ============

The input-port cells stay, since the minimum input delay of 0 ps from the
mean clock arrival needs them. The chain-link cells doubled with the gates:
a leaf holds fewer flops, so more links run from one leaf to the next and
see the skew between them (run gating-01, "Not done").

Not done
--------

The tree stage's repair still runs with the tool's default, which also pads
ends that meet its 7 ps margin narrowly. How many of its 1,388 cells went to
such ends was not measured. It was left so, because that margin covers the
measured loss from the tree's estimate to the routed extraction, and the ECO
now adds only what still misses.
