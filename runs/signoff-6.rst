signoff-6: the release candidate, failed on two slews in the bank channel
=========================================================================

The flow ran with ``make finish views`` in a checkout laid empty at commit
3b49829, the RTL of every change after release run 4 with the range-test
fix. Its global routing stopped twice and the checkout was brought to the
commits that fixed it (7bff60c, then ff05a04) before the stages from global
routing on were redone, and the ECO ran at 0eb0a26. No input of the stages
before global routing changed in those commits, and the stages are redone
by the content of their inputs, so the build is the one that a checkout of
0eb0a26 makes. The sign-off then ran with ``--record`` alone, because it
refuses ``--record`` together with ``--release``:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Global routing
--------------

The first attempt stopped in the repair at global route, while the router
updated the routes of repaired nets:

::

    [ERROR GRT-0183] Net u_sorter.payload\[55\]: heap underflow during 3D maze routing.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (206, 169) usage=65535 limit=3400

The repair now reads placement estimates. Without an incremental session
around it, the detailed placement after it then crashed on the nets that
the repair had added (``grt::GlobalRouter::addDirtyNet`` in a stack trace),
so the incremental session now opens before the repair and reroutes its
nets once it has ended. The repair on placement estimates leaves more to
the ECO: setup at global route read -0.46 ns here against -0.05 ns in
route-4.

Results
-------

The verdict was ``SIGNOFF FAIL sinu_tsp (not signed off): 28 passed;
failed: clocks, electrical``. Lock, rebuilt, design, size, structure, equiv,
antenna, crossings, bench, grid, placement, parasitics, slack (42 of 42),
corners, lvs, power, routing, exceptions, constrained, coverage, sdc, ir,
macros, rtl, gatesim, drc, mutants and goals passed. Its figures include a
``clk`` skew of 0.612 ns (1.449 in signoff-5), a port skew of 0.356 ns
(0.942), an insertion delay of 2.462 ns, 73,388 logic cells, 56.4%
utilization, 24.36 mW in the power group and a static drop of 0.030%. The
two failures:

::

    FAIL  electrical   15 of 19 items passed, 761 s
            fail slew/func/slow_1p08V_125C: 14 pins over; worst u_event_buffer.g_bank[1].u_bank.u_sram.u_macro/A_DIN[35] 0.8773 ns (at most 0.5952)
    FAIL  clocks       14 of 16 items passed, 1804 s
            fail slew/func/typ_1p20V_25C: 188.98 ps (at most 150), u_event_buffer.g_bank[1].u_bank.read_data[9]_reg/CLK; 1 of 9775 pins over

Both lie in the 100 um channel between banks 1 and 3, which holds the
capture registers and write data of both. Seven write-data nets of banks 1
and 3 are driven by ``sg13g2_buf_2`` cells south of bank 3 and detour round
it, 0.19 pF of wire on ``A_DIN[35]``. The ECO's repair passed over them,
because it sizes on estimated wire for the nets it changes. The clock pin
buffer that the tree stage gives a slow register clock pin was placed half
way along the wire, which put the one of ``read_data[9]_reg`` south of
bank 3 as well, so its output went round the macro with 0.196 pF.

Fixes, for the next run: the ECO replaces a buffer that drives an SRAM input
beyond the slew limit (0.6 ns less the repair margin) by ``sg13g2_buf_8``
(commit 2c7d070; on this database it picked 9 drivers), and the tree stage
puts a clock pin buffer beside its register (commit 926e47e). The second
change moves the tree, so the next run starts over from the tree stage.

The flow's own figures:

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
     - 0.621, 0.246
   * - global route, estimate
     - -0.46
     - -30.34
     - -0.12 (fast)
     -
   * - detailed route, extracted
     - -0.35
     - -1.69
     - -0.13 (fast), -0.21 (slow)
     -
   * - ECO round 1, extracted
     - -0.147
     - -0.25
     - +0.019
     -
   * - ECO round 2, extracted (met)
     - +0.0008
     - 0.00
     - +0.031
     - 0.642, 0.238

The sign-off's slack group read the same as the flow. The project's own
checks, run by ``make signoff-checks`` on the same database, all passed:
scan shift through the 8 chains of the final netlist, the four-state reset
check, the idle power at 15.02% of full load (10.237 of 68.141 mW of
standard cells, 14.97% with the macros, every pin annotated), the floorplan
check (59 checks), the quiet-period run, the TopMetal2 check and the clock
tree reports. The quiet-period run first failed the bench's new late-flag
check, which took the step back in time across the quiet period for a late
single. The check now expects a flag only below the lateness bound of
48 cycles (commit 7c23d9a), and the run passed.

The clock tree report of the final database gives the ``clk`` insertion
delay as 2.212 to 2.854 ns at the slow corner (mean 2.585) and 0.805 to
1.043 ns at the fast corner, against 1.829 to 3.350 and 0.713 to 1.237 ns
in signoff-5:

::

    clk    earliest    2.212  u_coincidence.history_time[7]_reg/CLK (u_coincidence.u_clock_gate.u_cell)
    clk    latest      2.854  u_event_buffer.ready_registered_reg/CLK (ungated)

Not used: the run's ``runs/signoff.csv`` is not committed, because the run
failed, and its views were committed (commit 03d0f94) before the failures
were known, to be rewritten by the next run.
