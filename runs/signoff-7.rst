signoff-7: the release candidate signed off
===========================================

The flow ran with ``make finish views`` in a checkout laid empty at commit
7c23d9a. It was brought to commit 2c7d070 (the ECO's SRAM input drivers)
while detailed routing ran, and to 926e47e (clock pin buffers beside their
registers), after which the make was started again and redid every stage
from the clock tree on. The views it wrote were committed (commit 6723f1a),
the checkout was brought to that commit, which changes no flow input, and
``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off and the
project's own checks on the same build, without redoing a stage.

The sign-off's verdict:

::

    PASS  slack        42 of 42 items passed, 408 s
    PASS  electrical   19 of 19 items passed, 405 s
    PASS  clocks       16 of 16 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 3984 s
    SIGNOFF PASS sinu_tsp: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=24.358 period_ns=7.5 setup_slack_ns=0.025365 hold_slack_ns=0.043239

Every group passed: lock, rebuilt, design, size, placement, structure,
equiv, antenna, crossings, grid, coverage, electrical, parasitics, slack,
corners, routing, bench, lvs, power, macros, exceptions, clocks,
constrained, sdc, ir, rtl, gatesim, mutants, drc and goals, in ``func`` and
``shift`` at the slow, typical and fast corners. ``signoff/pending`` was
empty, and the run wrote ``runs/signoff.csv``. DRC did not check density,
which is left to the chip's fill.

Flow
----

The routed layout of the run, every wire drawn, is ``runs/route.png`` (the
flow's own picture of the final database); the README's floorplan picture
is drawn from the same final DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - ``clk`` spread, slow and fast (ns)
   * - clock tree, placement estimate
     - +0.03
     - 0.00
     - +0.05 (fast)
     - 0.698, 0.303
   * - global route, estimate
     - -0.55
     - -30.77
     - -0.11 (fast)
     -
   * - detailed route, extracted
     - -0.36
     - -1.80
     - -0.11 (fast), -0.17 (slow)
     -
   * - ECO round 1, extracted
     - +0.044
     - 0.00
     - -0.12 (slow), -0.05 (typical), -0.03 (fast)
     -
   * - ECO round 2, extracted (met)
     - +0.025
     - 0.00
     - +0.10 (slow), +0.07 (typical), +0.04 (fast); shift +0.043
     - 0.676, 0.254

The tree stage gave 8 register clock pins a buffer beside them. The first
ECO round strengthened 12 drivers of SRAM inputs to ``sg13g2_buf_8`` and
buffered 20 SRAM outputs, and left hold at -0.12 ns at the slow corner,
which the second round repaired on the extracted parasitics with 14 cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-7
   * - setup slack, slow, ``func`` (ns)
     - -0.023
     - +0.025
   * - hold slack, slow, typical, fast, ``func`` (ns)
     - -0.003, -0.028, -0.046
     - +0.101, +0.068, +0.043
   * - hold slack, fast, ``shift`` (ns)
     - n/a
     - +0.043
   * - ``clk`` skew (ns)
     - 1.449
     - 0.644
   * - port skew (ns)
     - 0.942
     - 0.373
   * - clock insertion delay (ns)
     - 2.683
     - 2.483
   * - clock pin slew (ps)
     - 99.6
     - 93.9
   * - logic cells, placed cells
     - 64,620, 84,663
     - 73,388, 93,960
   * - utilization (%)
     - 52.9
     - 56.4
   * - sign-off power group (mW)
     - 23.52
     - 24.36
   * - static IR drop (%)
     - 0.044
     - 0.032
   * - coverage, lines and branches (%)
     - 100, 99.7
     - 100, 99.7
   * - mutants, all and control (%)
     - 86.7, 70.0
     - 93.3, 85.0

Own checks
----------

``make signoff`` then ran the project's own checks on the final database,
and every one passed:

::

    scan shift build/flow/10_final.v: PASS
    reset_xcheck: PASS
    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        35.291     5.992    26.856    68.139     0.266    68.405
    idle             3.996     0.556     5.680    10.231     0.001    10.232
    FIGURE idle_power_ratio_pct 15.02
    FIGURE idle_power_ratio_macros_pct 14.96
    POWER PASS
    check_floorplan: 59 checks, 0 failed
    BENCH PASS   (quiet-period run)
    TOPMETAL2 PASS: sinu_tsp has no shape on GDS layer 134

Every pin took its activity from the trace in both power windows. The clock
tree report of the final database, with its own extracted parasitics, one
corner a session (``reports/10_final/clock_tree_*.txt``), gives for the
whole clocks:

::

    group                                                 pins earliest     mean   latest    skew  gate in gate out depth 
    clk                                                   9690    2.215    2.607    2.892   0.676        -        -  9-18 
    pclk                                                    91    0.904    0.994    1.026   0.122        -        -   5-7 
    clk    earliest    2.215  u_coincidence.history_time[7]_reg/CLK (u_coincidence.u_clock_gate.u_cell)
    clk    latest      2.892  u_event_buffer.ready_registered_reg/CLK (ungated)
    pclk   earliest    0.904  u_apb_bridge.u_apb_side.gate_enable_reg/CLK (ungated)
    pclk   latest      1.026  u_apb_bridge.u_apb_side.hold_address[7]_reg/CLK (u_apb_bridge.u_apb_side.u_hold_gate.u_cell)

    fast corner:
    clk                                                   9690    0.810    0.945    1.064   0.254        -        -  9-18 
    pclk                                                    91    0.342    0.369    0.381   0.039        -        -   5-7 
    clk    earliest    0.810  u_event_buffer.g_bank[2].u_bank.u_sram.u_macro/A_CLK (u_event_buffer.g_bank[2].u_bank.u_gate
    clk    latest      1.064  u_event_buffer.ready_registered_reg/CLK (ungated)
    pclk   earliest    0.342  u_apb_bridge.u_apb_side.settle[1]_reg/CLK (ungated)
    pclk   latest      0.381  u_apb_bridge.u_apb_side.hold_address[7]_reg/CLK (u_apb_bridge.u_apb_side.u_hold_gate.u_cell)

After the tree, on the placement estimate, the same report read 2.213 to
2.911 ns at the slow corner (spread 0.698 ns). The report lists every root
gate's group as well. The widest spread inside one group is 0.335 ns, under
bank 1's gate, then 0.26 ns under fitter 1's gate and 0.25 ns under the
coincidence unit's, and the rest of the 0.676 ns lies between the groups:
the event buffer's ungated registers near the clock pin sit behind the
longest delay-buffer chains and arrive last.

Not run: the release bars (``--release``) in this run, since the sign-off
refuses them together with ``--record``. They ran next, in a run of their
own on the same build (record release-1).

