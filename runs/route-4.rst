route-4: the merged RTL through the new tree and ECO stages
===========================================================

``make finish`` ran in the working folder on the RTL of the three changes
after release run 4 (design review rows P6 to P8, merge commit 5c9c4ce),
before the range-test fix of commit 3b49829, with the tree stage of record
trees-2, the ECO in rounds and the global-route script of that time. It
reached a GDS with no overflow, no router violation and no antenna
violation. The figures are the flow's own, at the slow corner in ``func``
unless a corner is named. A sign-off run of the timing and layout groups on
the final database then passed every item of slack, clocks, electrical, sdc,
constrained, exceptions, routing, antenna, grid, macros, placement,
structure, crossings and size, and failed only the stale pending row of
slack:

::

    FAIL  slack        42 of 43 items passed, 281 s
            fail pending/*: nothing fails under the pending row sinu_tsp:slack: remove the row
    PASS  electrical   19 of 19 items passed, 278 s
            note: antenna diodes count as capacitance, and not as fanout
    figures: ... setup_slack_ns=0.10769 hold_slack_ns=0.010434

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - ``clk`` spread, slow and fast (ns)
   * - clock tree, placement estimate
     - +0.05
     - 0.00
     - +0.04 (fast)
     - 0.894, 0.327
   * - global route, estimate
     - -0.05
     - -0.34
     - -0.06 (fast)
     -
   * - detailed route, extracted
     - -0.26
     - -4.43
     - -0.08 (fast), -0.04 (slow)
     -
   * - ECO round 1, extracted
     - -0.02
     - -0.03
     - +0.01 (fast), +0.05 (typical), +0.14 (slow)
     -
   * - ECO round 2, extracted (met)
     - +0.11
     - 0.00
     - +0.01 (fast), +0.05 (typical), +0.14 (slow)
     - 0.792, 0.301

The second round added 2 cells and rerouted 6 nets. The design grew with
the changes after release run 4: the floorplan stage reads 50% of the core
(1,688,964 um2 with the macros), the placed design 52% and the final one
57%, against 46%, 48% and 52.9% in signoff-5. The chains hold 1,383 flops
each on ``clk`` (91 on ``pclk``), with 236,652 um of scan wire.

Not run here: the bench, coverage, mutants, gate-level simulation,
equivalence, power, IR drop, DRC and LVS, and the project's own checks.
This RTL is not the release RTL, so the run decided only that the flow
closes timing on the larger design.
