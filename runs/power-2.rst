power-2: idle power brought under the target on the placed netlist
====================================================================

Run power-1 put idle standard-cell power at 29.97% of full load. The front
ends drew it: their free-clock flops about 6.1 mW, and the subtractor and
threshold comparisons that follow the sample noise most of the 4.15 mW of
combinational power. Three changes to ``tsp_channel`` followed, each measured
with ``make THREADS=4 place power`` on the RTL of its commit. The
power script, corner and workloads are those of power-1.

The first change adds each threshold to the baseline and compares the sum
with the raw sample, and keeps the raw sample in the height register, which
subtracts the baseline after it. The baseline holds from the cycle that
keeps a sample to the cycle that uses it, so behaviour is unchanged, and the
subtractor and the threshold adders no longer follow the noise. The second
change puts the 18-bit baseline accumulator of each channel behind a clock
gate of its own and updates it with one sample in 16, at a phase given by
the channel number. This changes behaviour (design review row P5), and the
specification, model and test cases follow it. The third change feeds the
accumulator's adder with the baseline instead of the sample between steps,
so the adder holds still while its register is gated.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - 0cdb252
     - none (same figures as power-1)
     - 36.338
     - 10.891
     - 29.97%
   * - 8cf7856
     - thresholds on the raw sample
     - 37.106
     - 7.364
     - 19.85%
   * - 5f340c6
     - baseline stepped behind its own gate
     - 35.609
     - 5.470
     - 15.36%
   * - 34307e2
     - baseline adder held between steps
     - 35.280
     - 5.166
     - 14.64%

The windows before (0cdb252) and after (34307e2) are compared below. Power
is in mW, standard cells without the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Window
     - Commit
     - Sequential
     - Combinational
     - Clock
     - Standard cells
   * - full load (``workload``)
     - 0cdb252
     - 24.450
     - 10.132
     - 1.756
     - 36.338
   * - full load (``workload``)
     - 34307e2
     - 23.439
     - 10.031
     - 1.810
     - 35.280
   * - idle
     - 0cdb252
     - 6.667
     - 4.151
     - 0.074
     - 10.891
   * - idle
     - 34307e2
     - 4.102
     - 0.936
     - 0.128
     - 5.166

The idle report of 34307e2 and the script's closing lines::

    Sequential           3.962364e-03 1.334452e-04 5.946434e-06 4.101756e-03  79.4%
    Combinational        3.020850e-04 6.256571e-04 7.807460e-06 9.355496e-04  18.1%
    Clock                1.179761e-04 1.029334e-05 2.236293e-08 1.282918e-04   2.5%
    g_channel             12.036     3.585
    FIGURE idle_power_ratio_pct 14.64
    POWER PASS

At idle each front end now clocks its sample register, the held sample,
the state, the start and candidate flags and one gate enable flop in every
cycle, about 220 uW a channel, against 380 uW before. The clock group rises
because 16 more gates sit at the clock root (53 in all).

The scan netlist grows from 58,986 to 64,231 standard cells and from
1,031,427 to 1,089,533 um2 (5.6%), all of it combinational, since the flop
count stays at 8,978. The placed utilization is 49.1%, inside the floorplan check's
46% +/- 4%. Placement timing in ``func`` ends at -0.006 ns on a path from
``low_threshold`` through the low-level adder and comparison to the held
sample of channel 7, against +0.02 ns in place-2.

Not checked here: the clock tree, whose free branch adds power at idle, was
not built, and no routed or final netlist was measured. The 14.64% reached at
placement leaves 3.4 points for it. The figures remain estimates of the
typical corner with propagated combinational activity.
