route-6: the 150 MHz layout from synthesis
==========================================

Run route-6 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` in an empty build folder of a checkout at commit f5b8828, whose
RTL, constraints, flow scripts, settings and Makefile equal those of commit
c911ed8 on main: the RTL changes of section Timing at 150 MHz of the
specification (channel, fitters, sorter, coincidence unit, event buffer),
the SRAM capture registers placed under their pins and the SRAM clock
branches without delay buffers (record measure-1, run flow-b), at 6.666 ns.
Every stage from synthesis to ``10_final`` was made in the run, which took
73 minutes.

.. figure:: route-6.png

   The final layout of route-6, drawn by ``flow/picture.py`` from its DEF.
   The capture registers of the buffer banks stand in rows under and over
   their pins, in the channels between B0 and B2 and between B1 and B3.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - 1.2 at 7.5 ns (route-5)
     - RTL of 1.2 at 6.666 ns (flow-a)
     - 2.0 at 6.666 ns
   * - placement: setup
     - 
     - -0.045
     - met (no violation found by the repair)
   * - tree stage (``7_cts``): setup, TNS, hold
     - +0.04, 0, +0.05
     - -0.22, -8.27, +0.05
     - +0.01, 0.00, +0.04
   * - global route (``8_groute``): setup, TNS, hold
     - -0.43, -23.03, -0.07
     - -0.59, -176.17, -0.13
     - -0.04, -0.04, -0.09
   * - detailed route (``9_route``): setup, TNS, hold
     - -0.09, , -0.06
     - not run
     - -0.07, -0.16, -0.13
   * - after repair (``9_eco``): setup slow, hold fast
     - +0.1125, +0.0516
     - not run
     - +0.2059, +0.0408
   * - repair rounds needed
     - 3 of 3
     - 
     - 1 of 3

The repair on extracted parasitics met setup and hold at every corner in
both modes in its first round (``9_eco_1.met``)::

    setup 0.2059 hold 0.0408 shift_hold 0.0408

It resized three cells and added one buffer for setup and 202 hold buffers
(198 in ``func`` and 4 in ``shift``), and took 21 minutes. Global route had
no overflow, and detailed routing ended with no violation and no antenna
violation. The least gating check slack after repair is +1.08 ns
(``g_channel[8].u_channel.u_held_gate``), against +0.216 ns in 1.2: the
held-sample gates' enables now pass through the comparator alone.

Clock tree
----------

.. table:: ``clk`` arrivals at the register clock pins, ns (the repair stage's extraction)

   =====================  =========  =========  =========  =========
   Figure                 1.2 tree   1.2 final  2.0 tree   2.0 final
   =====================  =========  =========  =========  =========
   slow: mean             2.406      2.584      2.404      2.644
   slow: spread           0.420      0.717      0.680      0.782
   fast: mean             0.964      0.954      0.966      0.968
   fast: spread           0.190      0.248      0.309      0.252
   =====================  =========  =========  =========  =========

The spread after repair, 0.782 ns at the slow corner and 0.252 ns at the
fast corner on the repair stage's own extraction, is within the budgets of
0.80 and 0.40 ns that the specification derives for 6.666 ns, with 18 ps to
spare at the slow corner. The tree stage removed the delay buffers on the
SRAM clock branches, and every SRAM read met setup.

Size
----

.. table:: Cells and area, 1.2 against 2.0

   ===============================  ===============  ===============
   Figure                           1.2 (route-5)    2.0 (route-6)
   ===============================  ===============  ===============
   logic cells after synthesis      69,859           75,031
   flops                            9,775            10,360
   clock gates                      118              118
   placed standard cells            90,566           95,508
   standard-cell area (um2)         1,412,289        1,483,896
   utilization                      56%              58%
   ===============================  ===============  ===============

The LEF that ``make views`` writes from this layout equals release 1.2's
byte for byte, and ``scripts/compare_lef.py`` finds the same size, pin
names, pin order, directions, layers and rectangles.

What this run does not cover
----------------------------

The RTL of this run fails the mutant bar: 24 of 30 mutants caught by the
locked bench (80%, bar 85%), with the survivors in the sorter's compare
trees and the coincidence unit's cycle test, and stands on the pending list.
The sign-off and the project's own checks of this layout are in record
signoff-10.
