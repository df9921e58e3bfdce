speed-01: release 1.1 at 1 GHz, before any change
=================================================

Synthesis and the whole flow to the final report (8 threads) from the RTL of
release 1.1 (commit 5172d3b), with the constraints and flow of commit 9a8788a,
which set gclk to 1,000 ps through ``GCLK_PERIOD``. Scan flops, clock gates,
5% OCV and 35 ps of setup uncertainty are in at every stage. Then
``make check-margins``, ``check-clock``, ``check-vt``, ``hold-paths``, and
``make path-classes`` and ``grade-margins`` with the scripts of commit 3ef4f6c
on the same build.

Result
------

Every stage margin held at 1 GHz, with no change to the RTL or the flow.
Synthesis and the placement repair aim at the SDC's period, so the paths
that release 1.1 left with room at 1,176 ps were sized for 1,000 ps here.

============== ======= ============ ============
Checkpoint     Margin  1 GHz        850 MHz
============== ======= ============ ============
placement      94      +123.7       +197.0
clock tree     47      +71.5        +178.0
final          0       +87.8        +196.0
============== ======= ============ ============

At placement, ideal clocks and estimated wires, no endpoint lay under the
94 ps margin. The classes with endpoints under 200 ps of slack:

================= ====== ===== ====== ===== ======= ======================================
Class             Worst  Ends  Levels Wire  SL/L/R  Worst endpoint
================= ====== ===== ====== ===== ======= ======================================
refill crossbar   123.7  26    20     122   8/12/0  ``core[2].u_cache.refills[3]``
core port logic   125.2  85    18     22    4/6/8   ``core[0].u_port.headroom[9]``
delta buffer      137.2  46    16     66    4/9/3   ``u_pool.g_buffer[6].u_buffer.credit[0][1]``
grant cache       146.6  16    23     72    10/13/0 ``core[3].u_cache.refills[3]``
read-modify-write 152.0  144   14     36    4/10/0  ``u_pool.g_reference[1]...u_ram/wd_in[15]``
low-water sum     152.5  4     24     25    8/16/0  ``u_low_water.sum[12]``
free-list bank    160.2  22    18     49    3/14/1  ``u_pool.g_free_list[5]...free_count[10]``
core port input   179.5  12    7      119   5/1/1   ``core[3].u_port.head_data[8]``
alloc queue       194.6  4     14     26    4/6/4   ``core[5].u_port.alloc_slot[3].entry[11]``
reset             197.0  1     1      63    0/1/0   ``u_gclk_reset.stage1``
================= ====== ===== ====== ===== ======= ======================================

Wire is the sum of the Manhattan distances from each driver to its load on
the worst path, in um. Steals, the command stream, gate enables, SRAM address
and data, and the core port outputs had nothing under 200 ps. After the tree
the command stream's worst was +162.1 ps and the core port outputs' +178.4 ps.

The read-modify-write loop met +152.0, +121.8 and +126.9 ps at the three
checkpoints. At placement it took 758 ps from the SRAM clock to the write
data of reference bank 1: 240 ps in the SRAM and 14 cells. With the SRAM's
setup of 55 ps and the 35 ps uncertainty that is 848 ps, against the plan's
estimate of about 918 ps.

Clock tree and cells
--------------------

==================================== =========================
Figure                               Result
==================================== =========================
insertion, SS and FF                 266.9 ps, 170.9 ps
skew, SS and FF                      54.3 ps, 47.2 ps
SRAM leads at SS                     28.8 to 32.4 ps
port registers from the mean, SS     +14.6 ps
tree-stage hold cells                1,091 (1,388 in 1.1)
cells, area                          80,629, 13,708.1 um2
SLVT                                 2.8% of cells
==================================== =========================

Not done
--------

No sign-off run was made on this build, and no gate-enable report, RC
correlation or power figure was taken from it. The RTL changes of run
speed-02 follow the plan and release 1.1's review, not a miss here.
