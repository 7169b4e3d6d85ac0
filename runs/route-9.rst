route-9: the 150 MHz layout with the walk stage gates
=====================================================

Run route-9 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` in route-7's build folder at the flow of commit 72b6408, so the
stages from the tree stage on were made again: the tree stage with the
first buffer of each gated tree beside its gate (commit efb8c46), and the
ECO with strong drivers, a setup margin of 0.35 ns and buffers on the input
ports that had none (commits 2f2997d, d84765f and 72b6408). Synthesis,
scan, floorplan, placement and the scan chains are route-7's, from the RTL
of commit f481e2a (the walk multiply's stage gates). The run took 66
minutes, and the second repair round met.

.. figure:: route-9.png

   The final layout of route-9, drawn by ``flow/picture.py`` from its DEF.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - route-6
     - route-7
     - route-9
   * - tree stage: setup, hold
     - +0.01, +0.04
     - +0.07, +0.05
     - +0.07, +0.04
   * - tree stage: ``clk`` spread, slow and fast
     - 0.680, 0.309
     - 0.655, 0.293
     - 0.686, 0.282
   * - global route: setup, TNS, hold
     - -0.04, -0.04, -0.09
     - -0.43, -0.90, -0.10
     - -0.47, -1.06, -0.09
   * - detailed route: setup, TNS, hold
     - -0.07, -0.16, -0.13
     - -0.61, -1.10, -0.07
     - -0.24, -0.54, -0.04
   * - after repair: setup, hold (every corner, both modes)
     - +0.206, +0.041
     - -0.162, +0.052
     - +0.212, +0.050
   * - repair rounds
     - 1 of 3
     - 3 of 3, none met
     - 2 of 3

The tree stage moved 51 first buffers of gated trees beside their gates in
its balance passes. Detailed routing left -0.24 ns in place of route-7's
-0.61 ns.

::

    setup 0.0204 hold 0.0448 shift_hold -0.3152 electrical 0
    setup 0.2118 hold 0.0503 shift_hold 0.0503 electrical 0

The first round gave one capture register and four weak drivers a strong
buffer and five input ports a buffer beside their pin, and met setup, hold
and every slew and capacitance limit. It missed shift-mode hold by 0.315 ns
on ``scan_en``: the new port buffer drives the net across the die that the
pin drove before, and once routed it was 0.35 ns faster than the repair had
judged it. The second round put one hold buffer behind it and met every
check.

Clock tree
----------

.. table:: ``clk`` arrivals at the register clock pins, ns (the repair stage's extraction)

   ============  ==========  ==========  ==========
   Figure        route-6     route-7     route-9
   ============  ==========  ==========  ==========
   slow: mean    2.644       2.740       2.661
   slow: spread  0.782       0.805       0.679
   fast: mean    0.968       1.006       0.981
   fast: spread  0.252       0.274       0.272
   ============  ==========  ==========  ==========

The spread is within the budgets of 0.80 and 0.40 ns, with 0.12 ns to spare
at the slow corner. The least gating check slack is +0.944 ns.

Size
----

.. table:: Cells and area

   ===============================  ===============  ===============
   Figure                           route-6          route-9
   ===============================  ===============  ===============
   flops                            10,360           10,358
   clock gates                      118              128
   placed cells                     95,508           95,663
   area with macros (um2)           1,955,916        1,958,674
   utilization                      58%              58%
   ===============================  ===============  ===============

Global route had no overflow, and detailed routing and both repair rounds
ended with no violation and no antenna violation. The sign-off of this
layout and its power are in record signoff-11.
