signoff-10: sign-off of the 150 MHz layout
==========================================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` in the build folder of run route-6
(commit f5b8828, flow inputs equal to c911ed8), with the limits of the
150 MHz grade. It ran every group, the kit's extra DRC rules included (862
rules, once, on the GDS of route-6), and the project's own checks. The run
took about 90 minutes, most of it in the DRC. It ended::

    SIGNOFF FAIL sinu_tsp (not signed off): 27 passed; failed: mutants,
    electrical, rebuilt, record; not applicable: frozen, levels, faults

Failures
--------

* ``electrical``: one pin over the slew limit at the slow corner, in both
  modes::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst
      g_fitter[1].u_fitter.u_walk_table.u_memory.u_macro/A_ADDR[4] 0.6436 ns (at most 0.5952)

  The repair on extracted parasitics does not judge the SRAM's own input
  limit on that net. It is open, on the pending list.
* ``mutants``: 24 of 30 caught (80%, bar 85%) and 14 of 20 in control logic
  (70%, bar 70%), by the locked bench alone. Open, on the pending list.
* ``rebuilt``: the committed views are those of release 1.2, and the views
  of this layout differ (1,415 entries of the fast Liberty, for example),
  as expected until the views of 2.0 are committed with its release.
* ``record``: ``runs/signoff.csv`` holds the figures of release 1.2
  (signoff-9), and the period, power, cell counts and the bench's window
  times of 2.0 differ from them, as expected until 2.0 is recorded.

Figures
-------

.. table:: Sign-off figures of 2.0 against 1.2

   ====================================  ================  ================
   Figure                                1.2 (signoff-9)   2.0 (signoff-10)
   ====================================  ================  ================
   period of ``clk``                     7.5 ns            6.666 ns
   setup slack, slow corner, ``func``    +0.112 ns         +0.206 ns
   hold slack, fast, typical, slow       +0.052, +0.082,   +0.041, +0.053,
                                         +0.114 ns         +0.051 ns
   clock skew                            0.683 ns          0.744 ns
   port skew                             0.354 ns          0.382 ns
   clock slew at register pins           108.2 ps          110.6 ps
   static IR drop                        0.035%            0.062%
   sign-off power ``power_mw``           14.776 mW         17.812 mW
   DRC violations, extra rules included  0                 0
   placed cells, utilization             90,662, 55.5%     95,567, 57.6%
   cell area                             1.41281e6 um2     1.48422e6 um2
   ====================================  ================  ================

Setup and hold pass at every corner in both modes (``slack``: 42 of 42), as
do the port budgets, crossings, clocks, LVS, IR drop, antennas, equivalence,
the gate-level simulation, coverage (100% of lines, 99.7% of branches) and
the goals: ``power_mw`` is 17.812 mW against the 18.29 mW goal of 2.0.

Own checks
----------

Scan shift through all eight chains, the four-state reset check, the
floorplan check (59 checks), the quiet-period run, the TopMetal2 check,
the clock tree reports and ``make compare-views`` (both runs: no slack of
the model better by more than 10 ps or off by more than 60 ps) passed.
``make power`` failed on full-load power, 49.565 mW against 49.37 mW
(record power-7).
