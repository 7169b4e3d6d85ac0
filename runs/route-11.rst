route-11: the layout of the mended RTL
======================================

Run route-11 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` from an empty build folder at commit 2645b22, whose RTL mends the
two faults of design review rows F1 and F2: the baseline run that now spans
pulses, and the registers that reach a walk SRAM, which now take a clocked
copy of the core reset. The flow is route-10's except that the clocked
reset's first stage is kept off the chain ends (``scan_chain_end_excluded``
in ``flow/settings.tcl``). Every stage was made again, and the run took
about 75 minutes.

.. figure:: route-11.png

   The final layout of route-11, drawn by ``flow/picture.py`` from its DEF.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - route-9
     - route-11
   * - tree stage: setup, hold
     - +0.07, +0.04
     - +0.06, +0.05
   * - tree stage: ``clk`` spread, slow and fast
     - 0.686, 0.282
     - 0.690, 0.318
   * - global route: setup, TNS, hold
     - -0.47, -1.06, -0.09
     - +0.07, 0.00, -0.05
   * - detailed route: setup, TNS, hold
     - -0.24, -0.54, -0.04
     - -0.48, -2.23, -0.09
   * - after repair: setup, hold (every corner, both modes)
     - +0.212, +0.050
     - +0.351, +0.051
   * - repair rounds
     - 2 of 3
     - 3 of 3

::

    setup 0.0041 hold 0.0505 shift_hold -0.2227 electrical 0
    setup 0.3106 hold 0.0515 shift_hold -0.0716 electrical 0
    setup 0.3508 hold 0.0505 shift_hold 0.0505 electrical 0

Detailed routing left -0.48 ns on 167 endpoints, the worst at the
coincidence unit's ``writing`` register. The first round strengthened 15
SRAM input drivers and 10 slow drivers, repaired setup to within the margin
and met hold in ``func``, but missed shift-mode hold by 0.223 ns. The second
round left 0.072 ns of shift hold, and the third met every check. The
repair read global routing as well as route-9's, and detailed routing
worse, so the margin of 0.35 ns was used in full.

Clock tree
----------

.. table:: ``clk`` arrivals at the register clock pins, ns (the repair stage's extraction)

   ============  ==========  ==========
   Figure        route-9     route-11
   ============  ==========  ==========
   slow: mean    2.661       2.455
   slow: spread  0.679       0.753
   fast: mean    0.981       0.904
   fast: spread  0.272       0.281
   ============  ==========  ==========

The spread is within the budgets of 0.80 and 0.40 ns, with 0.047 ns to
spare at the slow corner. The least gating check slack is +1.171 ns
(route-9: +0.944 ns).

Size
----

.. table:: Cells and area

   ===============================  ===============  ===============
   Figure                           route-9          route-11
   ===============================  ===============  ===============
   flops                            10,358           10,376
   clock gates                      128              128
   placed cells                     95,663           95,976
   area with macros (um2)           1,958,674        1,965,030
   utilization                      58%              58%
   ===============================  ===============  ===============

The 18 new flops are the clocked reset's two stages and each channel's flag
of a pulse that started inside a run. Global route had no overflow, and
detailed routing and every repair round ended with no violation and no
antenna violation. The final netlist passes ``make macro-reset``: no
asynchronous clear or set reaches a walk SRAM's inputs or its gate's
enable. The LEF of ``make views`` equals 1.2's byte for byte. The sign-off
of this layout is in record signoff-13.
