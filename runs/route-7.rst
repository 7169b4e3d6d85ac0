route-7: the layout with the walk multiply's stage gates
=======================================================

Run route-7 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` in an empty build folder at commit c7a6d60: the RTL of route-6
with the walk multiply's five stage gates in each fitter (record power-8,
trial B; design review rows W1 to W4), and the ECO of that commit, which
gives an SRAM input behind a logic gate a strong buffer and holds a round
to slew and capacitance limits as well as to setup and hold. The run took
113 minutes, 58 of them in three repair rounds, none of which met.

Stages
------

.. list-table:: Worst slack by stage, ns: setup at the slow corner, hold at the fast corner (``func``)
   :header-rows: 1

   * - Stage
     - route-6
     - route-7
   * - tree stage (``7_cts``): setup, hold
     - +0.01, +0.04
     - +0.07, +0.05
   * - tree stage: ``clk`` spread, slow and fast
     - 0.680, 0.309
     - 0.655, 0.293
   * - global route: setup, TNS, hold
     - -0.04, -0.04, -0.09
     - -0.43, -0.90, -0.10
   * - detailed route: setup, TNS, hold
     - -0.07, -0.16, -0.13
     - -0.61, -1.10, -0.07

The global route's miss is the time base's increment (``u_time_base.now[3]``
to ``now[21]``) behind a ``sg13g2_buf_2`` that drives 0.205 pF, as trial B
of power-8 found, and the first repair round closed it. The miss after
detailed routing, -0.61 ns, is the coincidence unit's record writing
(``pair_pending[2]`` to ``record_data[26]``).

Repair rounds
-------------

::

    setup -0.1619 hold 0.0501 shift_hold -0.3510 electrical 1
    setup -0.1056 hold 0.0486 shift_hold 0.0486 electrical 1
    setup -0.1618 hold 0.0515 shift_hold 0.0515 electrical 1

Each round left the same path short. An ``sg13g2_a221oi_1``, which has no
larger size in the kit, drove 0.078 pF of routed wire at a 1.57 ns edge,
1.37 ns of the path. The repair swapped pins on the path, judged the nets
that it had changed on placement estimates, and ended at +0.15 to +0.16 ns,
while the rerouted net was as slow as before. The repair also left one
capture register of the event buffer over its capacitance limit in every
round (``g_bank[1].u_bank.read_data[7]_reg/Q``, 0.36 pF against 0.30 pF),
because registers are kept out of repair and repair did not buffer the net.
The first round's shift-mode hold miss was a hold buffer on the ``scan_en``
port net, which the second round mended.

The ECO now gives a driver over 1.0 ns of edge on a path within 0.3 ns of
setup, and a register over its capacitance limit, a strong buffer beside
it, judged on the extracted wires, and routes again every net that a pin
left or joined (commits 2f2997d and d84765f). The SRAM address pin of
signoff-10 had its buffer in every round, and no SRAM pin broke its limit.

Clock tree
----------

The repair rounds left the ``clk`` arrivals at the registers 0.805 ns
apart at the slow corner, over the 0.80 ns budget (0.782 ns in route-6).
The latest registers are the sorter's fourth rank (``rank4[92]`` at
3.134 ns), whose gate drives the first buffer of its tree 287 um away from
its ``sg13g2_slgcp_1`` output, 0.44 ns from the gate's clock pin to its
output. The balance of the tree stage had taken the delay buffers from
below that gate, which stood at the gate, and left the gate to drive the
wire. The west fitter's gate drove 399 um in the same way.

.. table:: ``clk`` arrivals at the register clock pins, slow corner, extracted (ns)

   ==============================  ========  ========  ========
   Group                           earliest  mean      latest
   ==============================  ========  ========  ========
   all registers                   2.329     2.740     3.134
   sorter, fourth rank gate        2.831     3.047     3.134
   west fitter, root gate          2.640     2.824     2.888
   free clock (ungated)            2.329     2.581     2.750
   ==============================  ========  ========  ========

The tree stage now moves such a buffer beside its gate, or beside the last
delay buffer below it, when it stands more than 50 um away (commit
efb8c46).

Power
-----

``scripts/power_ratio.py`` on the final database of route-7, as ``make
power`` runs it (typical corner, every pin from the trace), before the fixes
above::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        23.946     6.720    16.053    46.717     0.299    47.016
    idle             3.574     0.778     3.775     8.127     0.001     8.128
    FIGURE idle_power_ratio_pct 17.40
    FIGURE idle_power_ratio_macros_pct 17.29
    POWER PASS

.. table:: Power against route-6 (power-7) and the bounds of release 2.0 (mW)

   ===================  ==========  ==========  ==========
   Figure               Bound       route-6     route-7
   ===================  ==========  ==========  ==========
   full load            49.37       49.565      46.717
   idle                 8.70        8.041       8.127
   ratio, std cells     18%         16.22%      17.40%
   fitters, full load               9.765       7.666
   gated trees, full load           10.866      9.692
   free tree, idle                  3.226       3.261
   ===================  ==========  ==========  ==========

The stage gates took 2.85 mW off full load and added 0.09 mW at idle, as
the estimate of power-8 gave (2.85 and 0.13 mW).

Not covered
-----------

The final database of route-7 misses setup by 0.162 ns and the spread
budget by 5 ps, so it was not signed off, and its views were not written.
