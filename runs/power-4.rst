power-4: baseline reload and configuration copies, size and idle power at placement
=====================================================================================

Two changes followed release run 4 (design review rows P7 and P8): each
channel reloads its baseline after eight step samples of one run of
out-of-range samples, and every setting reaches its logic from a copy held
next to it, loaded the cycle after a write through a gate of its own. Each
version was measured with ``make THREADS=3 synth-units place power`` from a
clean build folder. The reference is commit 5096af9, whose RTL is that of
signoff-5.

The first version (commit 53d7b28) kept a copy of the enable bit, LOW,
HIGH and the gate length in every channel and clocked the 19 enable flops of
the copy gates on the free clock. It drew 16.55% at idle, and the power
report put 0.111 mW of the rise on those flops, so they were moved behind a
gate of their own that opens for a write and the cycle after it. The first
version placed at 50.4% of the core (1,709,379 um2) and the second at 50.2%,
where the floorplan check failed::

    FAIL utilization: 50.2% of the core (cells and macros), target 46% +/- 4%
    check_floorplan: 57 checks, 1 failed

Its power figure is not given, because the RTL trace of that run came from a
later edit and the script refused it (57 of 73 clock gate outputs
annotated). In the final version (commit 8d78aa3) each group of four
adjacent channels shares one copy of those settings, which removes 372
flops and 12 gates. A trial that fed the comparison below LOW with the step
sample outside a run raised the estimate (17.22%), because the propagated
activity of the mux exceeded what it saved, and it was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5096af9
     - 8d78aa3
   * - flops (synthesis)
     - 8,994
     - 9,452
   * - clock gates
     - 53
     - 61
   * - cells without buffers
     - 64,697
     - 67,977
   * - standard-cell area without buffers (um2)
     - 964,580
     - 1,010,953
   * - placed design area (um2)
     - 1,628,100
     - 1,681,465
   * - placed utilization (floorplan check)
     - 48.0%
     - 49.5%
   * - placement setup slack on ``clk`` (ns)
     - +0.27
     - +0.17
   * - full load, standard cells (mW)
     - 35.555
     - 36.050
   * - idle, standard cells (mW)
     - 5.347
     - 5.849
   * - idle ratio
     - 15.04%
     - 16.22%

The unit counts of ``make synth-units`` (cells, with buffers):

.. list-table::
   :header-rows: 1

   * - Unit
     - 5096af9
     - 8d78aa3
   * - ``tsp_channel`` (16)
     - 29,531
     - 32,726
   * - ``tsp_channel_settings`` (4)
     - n/a
     - 204
   * - ``tsp_fitter`` (2)
     - 16,241
     - 16,423
   * - ``tsp_sorter``
     - 16,754
     - 16,770
   * - ``tsp_coincidence``
     - 4,160
     - 4,118
   * - ``tsp_event_buffer``
     - 3,085
     - 3,091
   * - ``tsp_register_bus``
     - 1,864
     - 1,914

The closing lines of the power script for 8d78aa3::

    idle             4.383     1.322     0.144     0.001     5.850     5.849
    g_channel             12.217     3.861
    FIGURE idle_power_ratio_pct 16.22
    POWER PASS

The idle rise of 0.50 mW sits mostly in the channels: the comparison below
LOW follows the sample noise like the two threshold comparisons, and the run
flag of the reload is one more flop on the free clock. The copies and their
gate enables are not clocked at idle. At placement no timing path runs from
the register bus to a channel register. The worst path from a group's copy
is +0.604 ns, from ``low_threshold[1]`` of group 2 to the baseline sum of
channel 8, with ideal clocks, against +0.680 ns from the register bus to
channel 2 before the change.

Not run here: the clock tree, routing and the sign-off, so the setup miss of
signoff-5 is not yet shown to be gone, and the idle ratio with extracted
parasitics on the final netlist was not measured. The power figures remain
estimates of the typical corner with propagated combinational activity.
