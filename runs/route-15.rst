route-15: the layout of the spacing of 120 samples
==================================================

Run route-15 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` from synthesis at commit 84e525d, whose RTL mends the fault of
design review row F4. Legal full-rate pulses of different heights have
first samples less than 128 samples apart, because a small pulse first
exceeds LOW later in its leading edge than a large one, so a 2,000 pulse
127 samples after a 1,000 pulse was not spaced, joined the run begun by
the tail before it and was dropped by a reload from one of its own
samples. Each channel's age count now runs 120 samples after a start
(specification, Baseline recovery). The change sets one load value of a
7-bit count in each of the 16 channels. The flow is route-14's, and the
commits after 84e525d up to the views change documents and tests only.
The run took 56 minutes, 28 of them in detailed routing.

.. figure:: route-15.png

   The final layout of route-15, drawn by ``flow/picture.py`` from its DEF.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - route-14
     - route-15
   * - tree stage: setup, hold
     - +0.18, +0.04
     - +0.32, +0.05
   * - tree stage: ``clk`` spread, slow and fast
     - 0.636, 0.297
     - 0.660, 0.293
   * - global route: setup, TNS, hold
     - -0.01, -0.01, -0.01
     - -0.07, -0.07, -0.11
   * - detailed route: setup, TNS, hold
     - -0.23, -0.48, -0.07
     - +0.15, 0.00, -0.11
   * - after repair: setup, hold (every corner, both modes)
     - +0.367, +0.009
     - +0.241, +0.031
   * - repair rounds
     - 1 of 3
     - 1 of 3

::

    setup 0.2406 hold 0.0314 shift_hold 0.0314 electrical 0 clock_slew 0.1084

Global routing had no overflow (Metal2 at 57.5% of its capacity, Metal3 at
52.3%). The repair round strengthened 3 SRAM input drivers, one slow driver
and one clock leaf, buffered five input ports and added 35 hold buffers,
122 cells in all, with 265 nets routed again. Detailed routing ended with
no violation and the antenna check with none.

Clock tree
----------

.. table:: ``clk`` arrivals at the register clock pins, ns (the repair stage's extraction)

   ============  ==========  ==========
   Figure        route-14    route-15
   ============  ==========  ==========
   slow: mean    2.512       2.638
   slow: spread  0.774       0.742
   fast: mean    0.922       0.971
   fast: spread  0.281       0.263
   ============  ==========  ==========

The spread is within the budgets of 0.80 and 0.40 ns. The worst register
clock pin reads 108.4 ps at the typical corner against the limit of 150 ps
(route-14: 144.0 ps). The least gating check slack is +1.301 ns.

Size and power
--------------

.. table:: Cells, area and power

   ================================================  ===============  ===============
   Figure                                            route-14         route-15
   ================================================  ===============  ===============
   flops, clock gates                                10,504, 144      10,504, 144
   standard cells in the final layout                97,443           97,288
   cell area without fill (um2)                      1,505,569        1,507,667
   ``clk`` tree: levels to a register                10 to 16         11 to 18
   ``clk`` tree: delay buffers, area (um2)           601, 62,334      806, 67,367
   ``clk`` tree power at full load (mW)              17.332           18.262
   full-load and idle standard-cell power (mW)       49.351, 8.510    50.180, 9.021
   idle share, standard cells and with macros        17.24%, 17.14%   17.98%, 17.87%
   ``power_mw`` (sign-off goal at most 18.29 mW)     18.082           18.668
   ================================================  ===============  ===============

The logic is the same size, but the ``clk`` tree is not. Its leaf trees
reach the registers through up to 18 levels against 16, the mean arrival at
the slow corner is 0.126 ns later, and the balancing below the gates, which
brings each gated branch to the free tree's arrival, took 205 more delay
buffers (``sg13g2_buf_8``). The tree's power at full load rose by 0.93 mW,
and the free tree line of ``make power``, which counts those delay buffers,
by 1.19 mW at full load and 0.58 mW at idle. That breaks both power bounds
of 2.0 (49.37 and 8.70 mW) and the ``power_mw`` goal (record signoff-17),
while the idle share stays under 18% by 0.02 points. The age counts of row
F4 run in about 120 of 128 cycles at full load against 127 before, so the
RTL change cannot raise the power by itself (this was reasoned, not
measured), and the rise comes from the tree that this placement gave.

The tree stage and its settings are route-14's. Its log shows where the
buffers came from::

    route-14: [INFO CTS-0036]  inserted 119 delay buffers
              66 delay buffers ahead of root gates alone replaced by 601 copies below them
    route-15: [INFO CTS-0036]  inserted 141 delay buffers
              85 delay buffers ahead of root gates alone replaced by 876 copies below them

The tree builder's own balancing put 22 more delay buffers into this
placement's tree, 19 more of them ahead of root gates, and the step that
moves each such buffer below its gate, so that it stops at idle, gives it
a copy in every branch under the gate. The repair later removed some of
the copies (806 remain). A cap on the copies of one buffer, or a balance
of the gated branches that does not start from the builder's delay
buffers, was not tried, and no run was made to bring the tree back. The
misses stand in the pending list.

Detailed routing and the repair round ended with no violation and no
antenna violation. The LEF of ``make views`` equals the committed one byte
for byte (commit 9371418).
