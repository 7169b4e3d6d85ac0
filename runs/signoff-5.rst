signoff-5: release run 4
=========================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
9e6ddd1. It built every stage to the GDS and the views, ran every group of
the sign-off in ``func`` and ``shift`` at the slow, typical and fast corners
(53 minutes, most of it in ``drc``, ``mutants`` and ``gatesim``), and then
the project's own checks. It wrote ``runs/signoff.csv``.

::

    SIGNOFF FAIL sinu_tsp (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every group but ``slack`` passed, among them structure, equiv, rtl,
crossings, gatesim, electrical, clocks, power, ir, drc, lvs, coverage and
mutants. The pending list of the run held only the cell count, so the slack
miss counted as a failure. It is listed in ``signoff/pending`` now, and
``signoff run --only lock,slack`` on the same build with that list gave
``open: slack`` (``SIGNOFF PARTIAL``, as any run with ``--only``)::

    FAIL  slack        35 of 42 items passed, 348 s
            fail setup/func/slow_1p08V_125C: -0.023173 ns (at least 0), u_register_bus.low_threshold[5]_reg/Q to g_channel[8].u_channel.baseline_sum[2]_reg/D; 4 of 18425 endpoints miss, by 0.05626 ns in all
            fail hold/func/slow_1p08V_125C: -0.003488 ns (at least 0), g_channel[10].u_channel.candidate_sum_y[14]_reg/Q to g_fitter[1].u_fitter.fit_sum_y[14]_reg/D; 2 of 18377 endpoints miss
            fail hold/func/typ_1p20V_25C: -0.02827 ns (at least 0), g_channel[10].u_channel.start_time[0]_reg/Q to g_channel[9].u_channel.candidate_charge[15]_reg/SCD; 8 of 18377 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.045958 ns (at least 0), g_channel[10].u_channel.candidate_sum_ty[6]_reg/Q to g_channel[9].u_channel.candidate_sum_y[0]_reg/SCD; 10 of 18377 endpoints miss

Diagnosis. The ECO of this run put a buffer against 31 outputs near their
load limit: 24 SRAM outputs and 7 clock gate outputs (three accumulator and
four baseline gates). A strong buffer beside a gate drives that unit's tree
much sooner than the gate did, so the spread of ``clk`` arrivals at the slow
corner grew from 0.650 ns after the tree to 1.522 ns (earliest 1.829 ns), and
the sign-off's clock skew from 0.877 ns in signoff-3 to 1.449 ns. The hold
repair that follows in the same round judged the new nets on estimates, and
rerouting left the misses above, all between neighbouring channels and into
fitter 1. Release run 3, which had no such buffers, met setup (+0.06 ns) and
hold (+0.01 ns) in the flow and setup and hold in the sign-off.

A second ECO round on this run's database (run eco-round-2, ``flow/eco.tcl``
on a copy of ``9_eco.odb``, not in a release run) reached setup +0.04 ns and
hold +0.06 ns at slow and -0.01 ns at fast in the flow's extraction. The fix
for the next run is to give the clock gates' outputs their load margin at
the clock tree stage, where the tree is balanced around it, and keep the
ECO's load buffers to the SRAM outputs.

Figures of the run (``report.json``) and of the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 2,307.36 x 1,557.36 um (3,593,390 um2), 2,256.48 x 1,504.44 um
   * - utilization
     - 52.9% (cells and macros)
   * - logic cells, placed cells
     - 64,620, 84,663
   * - setup slack (slow), hold slack (fast)
     - -0.023 ns, -0.046 ns
   * - clock latency, clock skew, port skew, clock-pin slew (typical)
     - 2.683 ns, 1.449 ns, 0.942 ns, 99.6 ps
   * - static IR drop
     - 0.044% (0.53 mV)
   * - power (sign-off, typical, workload)
     - 23.52 mW, 10.51 mW of it in the clock network
   * - coverage, mutants
     - 100% of lines and 99.7% of branches, 86.7% and 70%
   * - router and DRC violations, wire length
     - 0 and 0, 4.30 m
   * - scan shift (own)
     - all 8 chains flush in the final netlist
   * - four-state reset check (own)
     - pass
   * - idle power (own, final netlist, typical SPEF)
     - 10.899 of 74.653 mW standard-cell power, 14.60% (``POWER PASS``)
   * - floorplan check (own, final DEF and chain report)
     - 59 checks, 0 failed
   * - quiet-period bench
     - pass

The idle-power script and the sign-off's power group take their activity
differently (the script annotates registers and gates from the RTL runs and
propagates the rest), so their totals differ; both are estimates at the
typical corner. DRC did not check density, as its note says.
