Runs
====

One line a run that decided something. Slacks are at SS with 5% OCV for setup
and at FF for hold, in ps, from the flow's own reports unless the record says
sign-off. Area is the standard-cell area, with the utilization of the core.

``signoff.csv`` is written by the sign-off command's ``--record`` option,
which ``make signoff`` passes by default. It holds the figures of the latest
recorded runs, one set for each configuration: ``pba_eco1`` and
``pba_1000_eco1`` from run eco-02, and ``pba`` and ``pba_1000`` from run
eco-01 where that run recorded them again with the present bench, else from
signoff-06. A release run (``--release``, which the command takes only
without ``--record``) compares its own figures with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `place-01 <place-01.rst>`_
     - RTL after 3437db9, not committed
     - placement
     - +106.9
     - 0
     - not run
     - 0
     - not run
     - 13,099 um2, 53.7%
   * - `place-02 <place-02.rst>`_
     - 1da30fc
     - placement
     - +132.6
     - 0
     - not run
     - 0
     - not run
     - 13,783 um2, 53%
   * - `place-03 <place-03.rst>`_
     - 618f365
     - placement
     - +180.9
     - 0
     - not run
     - 0
     - not run
     - 21,533 um2 design area, 54%
   * - `route-01 <route-01.rst>`_
     - before 17b8ed6, scripts not committed
     - routed, GDS
     - -9.9 (reset input), +25.1 between registers
     - -9.9
     - +8.0
     - 0
     - 0
     - 14,865 um2, 56.3%
   * - `signoff-01 <signoff-01.rst>`_
     - route-01 database, bench at 2792dfd
     - whole sign-off run
     - -18.7 (reset input bound)
     - -18.7
     - met at FF
     - 0
     - 0 (router), LVS pass
     - as route-01
   * - `route-02 <route-02.rst>`_
     - f979f68 scripts, earlier netlist, frozen outline
     - routed, GDS
     - -14.3 (reset input bound), +47.9 between registers
     - -14.3
     - +6.4
     - 0
     - 0
     - 58.46%
   * - `signoff-02 <signoff-02.rst>`_
     - 549111e, clean checkout, ``make signoff``
     - whole sign-off run
     - +65.1 (sign-off, SS), +53.3 in the flow
     - 0
     - +12.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off), LVS pass
     - 14,030 um2, 56.4%
   * - `signoff-03 <signoff-03.rst>`_
     - 0647878, clean checkout, ``make signoff``, SIGNOFF PASS
     - whole sign-off run and every own check
     - +174.9 (sign-off, SS), +137.9 in the flow
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0 (router and sign-off), LVS pass
     - 13,940 um2, 56.1%
   * - `sram-01 <sram-01.rst>`_
     - f6b13a7 with the changes of aaa9cf0, on the placement of signoff-03
     - routed, GDS, clock check
     - +147.2, +150.8 between registers
     - 0
     - +13.3
     - 0
     - 0 (router)
     - 13,983 um2, 56.2%
   * - `hold-01 <hold-01.rst>`_
     - f6b13a7 with the changes of 8b13eaa, four threads
     - routed, GDS, sign-off timing and power groups
     - +136.1, +165.5 between registers; +177.0 (sign-off, SS)
     - 0
     - +5.4; +6.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,441 um2, 54.9%
   * - `timer-01 <timer-01.rst>`_
     - f6b13a7 with the change of 15ad169, four threads
     - routed, GDS, sign-off timing group
     - +168.1; +179.2 (sign-off, SS)
     - 0
     - +12.0; +11.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,944 um2, 56.1%
   * - `rc-01 <rc-01.rst>`_
     - f6b13a7 with the fit of 77f53fc, four threads
     - routed, GDS, RC check
     - +131.4, +149.3 between registers
     - 0
     - +12.3
     - 0
     - 0 (router)
     - 14,021 um2, 56.3%
   * - `route-03 <route-03.rst>`_
     - 8b13eaa
     - routed, GDS, sign-off timing group, own checks
     - +143.2; +143.2 (sign-off, SS)
     - 0
     - +7.8; +7.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,526 um2, 55.1%
   * - `signoff-04 <signoff-04.rst>`_
     - 7f54413, clean checkout, ``make signoff``; release judged at 4757ae8
     - whole sign-off run recorded, release run, every own check, hand-off
       views read back
     - +149.7 (sign-off, SS), +149.5 in the flow
     - 0
     - +7.9 (sign-off, FF), +7.9 in the flow
     - 0
     - 0 (router and sign-off), LVS pass
     - 13,499 um2, 55.0%
   * - `hold-02 <hold-02.rst>`_
     - 4757ae8 (release 1.0 build), ECO stage again with the change of
       6e13566
     - hold cells sorted by kind, ECO stage
     - +136.5 after the ECO
     - 0
     - +5.6 after the ECO
     - 0
     - 0 (router)
     - 13,464 um2, 54.9%
   * - `gating-01 <gating-01.rst>`_
     - RTL of 1f35579, flow and checks of 6df4605, eight threads
     - routed, GDS, every own check, sign-off run on the same build
     - +165.7
     - 0
     - +4.6
     - 0
     - 0 (router)
     - 13,665 um2, 55.4%
   * - `power-01 <power-01.rst>`_
     - builds of signoff-04 and gating-01
     - power on the workload (sign-off) and idle (``make idle-power``),
       before and after
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,499 and 13,665 um2
   * - `signoff-05 <signoff-05.rst>`_
     - 2ed7b70, clean checkout, ``make signoff``; release judged at
       5172d3b, and again by a clean release build of 2331e22
     - whole sign-off run recorded, release run, every own check, hand-off
       views read back
     - +165.8 (sign-off, SS), +165.7 in the flow
     - 0
     - +5.4 (sign-off, FF), +4.6 in the flow
     - 0
     - 0 (router and sign-off), LVS pass
     - 13,665 um2, 55.4%
   * - `speed-01 <speed-01.rst>`_
     - RTL of 5172d3b (release 1.1), flow and constraints of 9a8788a at
       1,000 ps, eight threads
     - routed, final report, stage margins of both grades, path classes
     - +87.8 at 1 GHz, +196.0 at 850 MHz
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 13,708 um2, 55.6%
   * - `speed-02 <speed-02.rst>`_
     - RTL of 29a7c42, flow of 9a8788a at 1,000 ps, eight threads
     - routed, final report, every own check, hand-off views, function
       checks of sign-off
     - +75.4 at 1 GHz, +217.4 at 850 MHz
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 13,433 um2, 54.9%
   * - `signoff-06 <signoff-06.rst>`_
     - 0d392c4, clean checkout, ``make signoff``; ``pba_1000`` recorded again
       at 7e0ccc9 on the same build; record at e6d6485; release judged on
       that build, and again by a clean release build of 8282196
     - whole sign-off run of both grades recorded, every own check, hand-off
       views of both grades read back
     - +81.9 at 1 GHz, +218.3 at 850 MHz (sign-off, SS); +75.4 in the flow
     - 0
     - +5.2 (sign-off, FF), +5.2 in the flow
     - 0
     - 0 (router and sign-off), LVS pass
     - 13,433 um2, 54.9%
   * - `bench-01 <bench-01.rst>`_
     - bench of ab1ca3d and later on the RTL of release 1.2, function checks
       of sign-off on a review copy
     - bench, coverage and mutants of four draws; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - as signoff-06
   * - `eco-01 <eco-01.rst>`_
     - frozen release 1.2 and ECO 1 built at ef7c987; sign-off of all four
       configurations on that build with ``--record``
     - ECO stage on the routed release 1.2 database, fill, GDS, hand-off
       views, every own check on the ECO's layout
     - +70.3 at 1 GHz (flow); +217.5 at 850 MHz (sign-off, SS)
     - 0
     - +5.2 (sign-off, FF), +5.2 in the flow
     - 0
     - 0
     - 13,489.9 um2, 55.0%
   * - `eco-02 <eco-02.rst>`_
     - ECO 1 mended and built at 3a2aadf; ``pba_eco1`` and ``pba_1000_eco1``
       recorded on that build (fa5fa64)
     - ECO stage on the routed release 1.2 database with the limits on deltas
       and ALLOCs held, fill, GDS, hand-off views, every own check on the
       ECO's layout
     - +75.1 at 1 GHz (flow), +81.1 (sign-off); +217.4 at 850 MHz (sign-off,
       SS)
     - 0
     - +5.2 (sign-off, FF), +5.2 in the flow
     - 0
     - 0
     - 13,505.9 um2, 55.0%
