power-3: idle and full-load power from gate-level activity of the final netlist
================================================================================

Up to signoff-5, ``scripts/power_ratio.py`` took the RTL runs' activity for
register, clock gate and macro outputs by name and let the timing tool
propagate everything else. On the final netlist that gave 74.65 mW of
standard-cell power at full load, against 35.3 mW on the placed netlist
(power-2) and 23.52 mW in the sign-off's power group. Only 18,885 of the
266,435 pins had an activity set (ports, register and gate outputs, tie and
scan pins), and the rest, every combinational net among them, carried the
propagated estimate.

The script now runs the testbench on the final netlist. Each kit cell is
modelled from the function in its Liberty file, the way the scan shift check
does it, and Verilator builds the netlist with the bench and
``tb/power_trace.sv``. Each test runs once to print its window, then again
with a VCD of that window alone, and OpenROAD reads the trace with
``read_vcd`` on the final database, the typical Liberty and
``9_eco.typical.spef``. The script ran first on the final database of
signoff-5 (commit 9e6ddd1) in 485 s at three threads, 404 s of it in the
Verilator build. ``make power THREADS=3`` then ran on a copy of that
database, whose stage stamps all matched, so only the power step ran, in
101 s on the built simulation. Both gave these lines::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        33.618     5.551    26.762    65.931     0.266    66.196
    idle             3.915     0.592     5.268     9.775     0.001     9.776
    workload annotated: 266435 of 266435 pins from the trace (100.00%)
    idle annotated: 266435 of 266435 pins from the trace (100.00%)
    FIGURE idle_power_ratio_pct 14.83
    FIGURE idle_power_ratio_macros_pct 14.77
    POWER PASS

Both bench runs passed on the netlist (1,512 records and 125.00 singles
per 1,000 cycles in the workload, no record and zero counters at idle). The
windows are 215,283.8 to 292,083.8 ns (10,240 cycles) and 215,283.8 to
297,963.8 ns (11,024 cycles).

.. list-table:: Before and after, mW at the typical corner
   :header-rows: 1

   * - Run
     - Netlist, activity
     - Full load, std cells
     - Idle, std cells
     - Ratio
     - Pins from the trace
   * - power-2
     - placed, registers by name, rest propagated
     - 35.280
     - 5.166
     - 14.64%
     - n/a
   * - signoff-5
     - final, registers by name, rest propagated
     - 74.653
     - 10.899
     - 14.60%
     - 18,885 of 266,435
   * - power-3
     - final, every pin from the gate-level trace
     - 65.931
     - 9.775
     - 14.83%
     - 266,435 of 266,435

The clock group is the same in signoff-5 and power-3 (26.762 mW at full load,
5.268 mW at idle), because the clock pins followed the clock and the gate
outputs in both. The old figure was high in the rest. Propagation gave the
combinational group 10.668 mW against 5.551 mW traced, and the flops 37.223
against 33.618 mW, since their internal power follows the activity on D and
SCD. The placed figure of power-2 had no clock tree, which draws 25.9 mW of
the full-load figure here.

Reconciliation with the sign-off's power group
----------------------------------------------

The sign-off's group also annotates every pin from a simulation of the
netlist without delays, so both leave out glitch power. Its items and note
in ``report.json`` of signoff-5::

    annotated  100 % (at least 95), of 266074 pins
    total      23.52 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note       activity comes from a run without cell delays, so glitch power is left out

Its window differs. Its activity run has no window arguments, and its
figure ``workload_ns`` is 317,723.1 ns, the whole ``test=workload`` run, of
which the workload window is 76,800 ns. Its 266,074 pins are the 266,435
here less the 361 ports. The rest is reset and the 534
setup writes, with every unit gate closed. The same simulation was run
again by hand with ``+power_from_ns=0 +power_to_ns=317723.1`` and read in
the same session script:

.. list-table:: Whole workload run, mW
   :header-rows: 1

   * - Group
     - Sign-off power group
     - Same span, this method
     - Workload window, this method
   * - Sequential
     - 11.338
     - 11.460
     - 33.618
   * - Combinational
     - 1.608
     - 1.599
     - 5.551
   * - Clock
     - 10.507
     - 10.579
     - 26.762
   * - Macro
     - 0.065
     - 0.063
     - 0.266
   * - Total
     - 23.518
     - 23.701
     - 66.196

Over the same span the totals agree within 0.8%. The window's 66.196 mW
over 76,800 ns and about 10.2 mW over the other 240,923 ns give the whole
run's 7,530 nJ. That remainder is near the idle figure, as expected of a
block whose units are gated off. The remaining 0.8% was not traced. The
sign-off reads its own extraction of the typical corner and its own port
loads, where this check reads ``9_eco.typical.spef`` and ``func.sdc``.

Where idle power goes
---------------------

The target is met with 3.2 points to spare. At idle the free branch of the
``clk`` tree draws 4.99 mW, half of the idle figure, and its largest
buffers are ``clkbuf_5_*__f_clk_regs`` at 0.03 to 0.05 mW each. The named
cells of the 16 front ends, mostly the sample, held-sample and state flops
on the free clock, draw 3.42 mW. Cells without a unit name (synthesized
logic and repair buffers) draw 0.65 mW and the time base 0.13 mW. Every
gated tree together draws 0.08 mW.

Not checked
-----------

Only the typical corner was measured, and glitch power is not in either
window. The kit's Verilog cell models were tried in Verilator on a
two-flop example and never loaded a flop, because their ``$setuphold``
delayed nets are left undriven, so the Liberty functions stand in for
them. Icarus was not tried. No new database was built.

``make signoff-checks THREADS=3`` ran on the same copy of the database and
passed in 13 min 23 s: every scan chain flushed, the reset check passed, the
power check gave the figures above in 591 s with a new Verilator build, the
floorplan check ended with 59 checks and none failed, and the quiet-period
bench passed.
