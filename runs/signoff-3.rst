signoff-3: the first release run of the frozen RTL
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
3183297, the RTL frozen at 55d5e75 with the outline fixed from its scan
netlist. It built every stage to the GDS and the views, ran every group of
``signoff run signoff/sinu_tsp.toml`` and then the project's own checks.
The sign-off took 49 minutes, most of it in ``drc`` (2,878 s), ``mutants``
and ``gatesim``.

The verdict was ``SIGNOFF FAIL``. Twelve groups failed, and ten of those
failed only because their pending rows were stale (``nothing fails under
the pending row``): gatesim, equiv, rtl, crossings, power, ir, drc, lvs,
clocks and record passed every item of their own. Two groups were open on
real misses:

.. list-table::
   :header-rows: 1

   * - Group
     - Miss
     - Cause
   * - slack
     - setup -0.011 ns at slow in ``func`` (``low_threshold[3]`` to channel 4's
       ``held_sample[3]``), hold -0.020 ns at fast in both modes
       (``scan_in[0]`` to the first flop of chain 0)
     - the ECO repaired setup with 0.05 ns of margin, and rerouting took
       more; hold repair had been kept off every port net, the scan inputs
       too, which drive their first flop directly
   * - electrical
     - channel 10's accumulator gate at 311.9 fF (limit 300), a buffer SRAM
       output at 65.88 fF (limit 64), ten ports without a buffer
     - repair buffers neither clock nets nor macro outputs, and the scan ports
       and ``test_mode`` reach their logic only after stitching or sit under
       case analysis when ports are buffered

The flow's own extraction read the same setup and hold slacks as the
sign-off, to the picosecond, so the sign-off's parasitics are now reproduced
in the flow. The tool's lines::

    OPEN  slack        39 of 42 items passed, 303 s
            fail setup/func/slow_1p08V_125C: -0.011278 ns (at least 0), u_register_bus.low_threshold[3]_reg/Q to g_channel[4].u_channel.held_sample[3]_reg/D; 1 of 18393 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.020138 ns (at least 0), scan_in[0] to g_channel[0].u_channel.sample[5]_reg/SCD; 1 of 18345 endpoints miss
    OPEN  electrical   16 of 19 items passed, 296 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_channel[10].u_channel.u_clock_gate.u_cell/GCLK 311.9 fF (at most 300), u_event_buffer.g_bank[1].u_bank.u_sram.u_macro/A_DOUT[24] 65.88 fF (at most 64)
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[7], scan_in[0], scan_in[1], scan_in[2], scan_in[3] and 5 more

Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 2,307.36 x 1,557.36 um (3,593,390 um2), 2,256.48 x 1,504.44 um
   * - utilization
     - 52.7% (cells and macros)
   * - logic cells, placed cells
     - 64,229, 84,098
   * - setup slack (slow), hold slack (fast)
     - -0.011 ns, -0.020 ns
   * - clock latency, clock skew, port skew, clock-pin slew (typical)
     - 2.975 ns, 0.877 ns, 0.475 ns, 88.5 ps
   * - static IR drop
     - 0.043% (0.51 mV)
   * - power (typical, workload)
     - 23.83 mW, 10.94 mW of it in the clock network
   * - coverage, mutants
     - 100% of lines and 99.7% of branches, 86.7% (26 of 30) and 70% (14 of 20)
   * - router and DRC violations
     - 0 and 0

The project's own checks, on the same build: the scan shift simulation
flushed all eight chains of the final netlist (1,269 to 1,272 flops on
``clk``, 91 on ``pclk``), the four-state reset check passed, and the
quiet-period bench passed. The idle-power ratio on the final netlist with
the typical-corner SPEF was 14.76% (``POWER PASS``). The floorplan check
failed five items, all faults of the check itself on a final layout: it
counted fill into utilization (97.0%) and keep-outs, compared cell edges that
touch a halo in floating point, and looked for a DEF chain section that the
flow's own stitching does not write.

Fixes that followed, in release run 3 and 4: hold repair on port nets that
have no input buffer, an ECO setup margin of 0.1 ns, buffers on the scan
ports and ``test_mode``, a buffer against every SRAM or clock gate output
within the repair margin of its limit, the stale pending rows removed, and
the floorplan check reading the chain report and leaving fill out.
