power-8: bank gates in the fitters and channels, estimated at global route
==========================================================================

Record power-7 found full load 0.195 mW over its bound of 49.37 mW, with most
of the rise against release 1.2 in the fitters, the gated clock trees and the
channels. The fitters' stage registers load in every cycle in which the
root gate is open, although each stage is needed once in a fit. Two sets of
bank gates were tried, each built from synthesis to global route in an
empty build folder and measured with ``make power-estimate``, which runs the
power measurement of ``make power`` (same bench, windows and script) on the
global-route database with placement estimates for the wires. The same
command on the RTL of commit f63c268, whose RTL equals that of route-6,
gives the reference. The estimates bind nothing, and ``make power`` on a
final database remains the measurement.

::

    make FLOW_DIR=build/flow THREADS=3 ROUTE_THREADS=3 groute
    make FLOW_DIR=build/flow THREADS=3 power-estimate

Trials
------

* Trial A (commit 45aa4c0): 38 bank gates. In each fitter, five gates for
  the walk multiply's stages and six for the walk address, the channel
  skew, the tail, the result, the delta and the output register. In each
  channel, one gate for the edge count and sums, which open only for the
  first and the edge samples.
* Trial B (commit 895982e): the walk multiply's five stage gates in each
  fitter alone, 10 gates.

Trial A took 8.55 mW off full load, far more than the 0.2 mW needed, and
raised idle by 0.43 mW, so the idle ratio came to 20.50% against the 18%
bound. The free clock tree drew 0.29 mW more at idle, because each gate's
clock pin takes ``clk`` in every cycle and the tree grew to reach them, and
the fitters' gates themselves 0.05 mW::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        20.487     6.799    13.846    41.133     0.299    41.432
    idle             3.596     0.815     4.021     8.432     0.001     8.433
    FAIL idle power (standard cells) is 20.50% of full load, above 18%

.. table:: Estimated power, typical corner (mW)

   ==========================  ===========  ==========  ==========
   Figure                      f63c268      Trial A     Trial B
   ==========================  ===========  ==========  ==========
   full load, standard cells   49.684       41.133      46.839
   idle, standard cells        8.004        8.432       8.132
   idle ratio, standard cells  16.11%       20.50%      17.36%
   idle ratio, with macros     16.02%       20.35%      17.25%
   ==========================  ===========  ==========  ==========

.. table:: Estimated power by unit, full load and idle (mW)

   ==================  =========  =========  =========  =========  =========  =========
   Unit                f63c268    Trial A    Trial B    f63c268    Trial A    Trial B
                       full load  full load  full load  idle       idle       idle
   ==================  =========  =========  =========  =========  =========  =========
   gated clock trees   10.902     7.729      9.702   0.072      0.070      0.071
   fitters (2)         9.784      5.510      7.688   0.199      0.249      0.222
   channels (16)       8.927      7.625      8.915    3.125      3.159      3.110
   free clock tree     5.193      5.446      5.686  3.145      3.433      3.214
   ==================  =========  =========  =========  =========  =========  =========

Trial B, which is kept, takes 2.845 mW off full load and adds 0.128 mW at
idle, so the ratio rises to 17.36%, and the script ends in ``POWER PASS``::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        24.009     6.839    15.991    46.839     0.299    47.138
    idle             3.590     0.805     3.737     8.132     0.001     8.133
    FIGURE idle_power_ratio_pct 17.36

The estimate of f63c268 lies within 0.12 mW of ``make power`` on the final
database of route-6 (49.565 and 8.041 mW, record power-7) in both windows.

Gating checks and timing
------------------------

Every enable is the and of the fitter's ``clock_enable`` and one bit of
``stage``, two flops, so the gating checks keep a wide margin. At the tree
stage (``7_cts``, placement estimates, slow corner) the least slack of any
gate is that of a channel's held-sample gate: +1.08 ns at f63c268, +1.19 ns
in trial A and +1.24 ns in trial B.

.. table:: Gating check slack of the walk multiply's stage gates at the tree stage, trial B (ns)

   =====  ==========  ==========
   Stage  Fitter 0    Fitter 1
   =====  ==========  ==========
   0      +3.26       +3.48
   1      +3.36       +3.26
   2      +3.36       +3.47
   3      +3.54       +3.67
   4      +3.51       +3.59
   =====  ==========  ==========

In trial A the least of the 38 new gates was +2.77 ns
(``g_channel[4].u_channel.u_edge_gate``), and the fitters' gates had +3.36 ns
or more.

.. table:: Tree stage and global route, slow corner (ns)

   ===============================  ========  ========  ========
   Figure                           f63c268   Trial A   Trial B
   ===============================  ========  ========  ========
   tree stage: setup                +0.01     +0.11     +0.07
   tree stage: ``clk`` spread       0.680     0.966     0.655
   global route: setup              -0.04     -0.04     -0.43
   global route: TNS                -0.04     -0.09     -0.90
   global route: hold (fast)        -0.09     -0.10     -0.10
   clock gates                      118       156       128
   flops                            10,360    10,358    10,358
   ===============================  ========  ========  ========

The spread of trial A came from registers far from their clusters, which
the tree stage drives through a buffer beside the pin: 48 such pins against
16, the latest the walk shift copy of fitter 1 at 3.022 ns behind its
configuration gate, a bank that the trial did not change. Trial B had 29
such pins and a spread of 0.655 ns. Its global-route miss of -0.43 ns is
the time base's increment (``u_time_base.now[3]`` to ``now[21]``), whose
fanout buffer of ``now[3]`` (``sg13g2_buf_2``, 0.205 pF) and single-drive
gates were left small by the placement's repair. The time base is not
changed by either trial, and the repair after detailed routing was not run.

Not covered
-----------

The trials were not routed in detail, repaired or signed off, so
``make power`` on a final database of trial B, its gating checks after
routing and its timing after repair remain to be measured. Glitch power is
left out, as in every record before.
