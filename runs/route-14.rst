route-14: the layout of the spaced-pulse RTL
============================================

Run route-14 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` from synthesis at commit a281a22, whose RTL mends the fault of
design review row F3: legal full-rate pulses whose tails stayed above LOW
for a while after the gate joined the next pulse to the baseline run, which
then reloaded the baseline from that pulse and dropped it. Each channel now
counts down the 128 samples after a pulse start (``pulse_age``, on a clock
gate of its own), and a spaced pulse ends any run (specification, Baseline
recovery). The flow is route-13's. The commits after a281a22 up to the
views change documents and tests only. The run took about 65 minutes.

.. figure:: route-14.png

   The final layout of route-14, drawn by ``flow/picture.py`` from its DEF.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - route-11
     - route-14
   * - tree stage: setup, hold
     - +0.06, +0.05
     - +0.18, +0.04
   * - tree stage: ``clk`` spread, slow and fast
     - 0.690, 0.318
     - 0.636, 0.297
   * - global route: setup, TNS, hold
     - +0.07, 0.00, -0.05
     - -0.01, -0.01, -0.01
   * - detailed route: setup, TNS, hold
     - -0.48, -2.23, -0.09
     - -0.23, -0.48, -0.07
   * - after repair: setup, hold (every corner, both modes)
     - +0.351, +0.051
     - +0.367, +0.009
   * - repair rounds
     - 3 of 3
     - 1 of 3

::

    setup 0.3667 hold 0.0089 shift_hold 0.0089 electrical 0 clock_slew 0.1440

Global routing had no overflow (Metal2 at 57.9% of its capacity, Metal3 at
52.9%). The one repair round strengthened 20 SRAM input drivers, 6 slow
drivers and 2 clock leaves, buffered one register output and four input
ports, and added 52 hold buffers, 110 cells in all, with 268 nets routed
again. Hold was repaired to its margin of 0.05 ns on the routed wires, and
the second routing of those nets left +0.009 ns at the fast corner, on a
path that is timed alike in ``func`` and ``shift``. The round is met at
zero slack, so the flow stopped there. Sign-off reads the same +0.009 ns
(record signoff-16).

Clock tree
----------

.. table:: ``clk`` arrivals at the register clock pins, ns (the repair stage's extraction)

   ============  ==========  ==========
   Figure        route-13    route-14
   ============  ==========  ==========
   slow: mean    2.455       2.512
   slow: spread  0.753       0.774
   fast: mean    0.904       0.922
   fast: spread  0.281       0.281
   ============  ==========  ==========

The spread is within the budgets of 0.80 and 0.40 ns, with 0.026 ns to
spare at the slow corner. Each of the 16 new age gates drives its seven
flops through six balancing delay buffers, because its small tree would
otherwise arrive 0.8 ns ahead of the mean, and the tree has 601 delay
buffers against 464. The worst register clock pin reads 144.0 ps at the
typical corner against the limit of 150 ps. The least gating check slack
is +1.380 ns (route-13: +1.172 ns).

Size and power
--------------

.. table:: Cells, area and power

   ================================================  ===============  ===============
   Figure                                            route-13         route-14
   ================================================  ===============  ===============
   flops                                             10,376           10,504
   clock gates                                       128              144
   placed cells (sign-off)                           96,110           97,587
   cell area without fill (um2)                      1,493,360        1,505,569
   utilization                                       58%              58%
   full-load and idle standard-cell power (mW)       46.181, 8.147    49.351, 8.510
   idle share, standard cells and with macros        17.64%, 17.53%   17.24%, 17.14%
   ``clk`` tree power at full load (mW)              15.213           17.332
   ================================================  ===============  ===============

The 128 new flops are the age counts and run flags of the 16 channels, and
the 16 new gates their age gates. At full load each age count runs in 127
of 128 cycles. Full-load power rose by 3.170 mW, of it 1.541 mW in the free
tree line of ``make power``, which counts the delay buffers below a gate as
free tree (6.528 against 4.987 mW, and 3.453 against 3.221 mW at idle),
1.090 mW in the channels and 0.503 mW in the gated trees. That leaves
0.019 mW to the full-load bound of 49.37 mW. At idle the counts and their
gates are still, so the idle share fell.

Detailed routing and the repair round ended with no violation and no
antenna violation. The LEF of ``make views`` equals the committed one byte
for byte. The sign-off of this layout is in record signoff-16.
