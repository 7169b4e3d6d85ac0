signoff-4: release run 3, stopped in the sign-off
=================================================

Release run 3 (commit aa0bc38) added the adder select copy in the channel,
hold repair on the scan input nets, an ECO setup margin of 0.1 ns, buffers on
the scan ports and ``test_mode``, and buffers against drivers over their load
limit. The flow's extracted timing after the ECO was the first to meet both
limits:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - global route, estimate
     - -0.17
     - -0.45
     - -0.15
     - n/a
   * - detailed route, extracted
     - -0.30
     - -1.50
     - -0.21
     - -0.48
   * - after ``9_eco``, extracted
     - +0.06
     - 0.00
     - +0.01
     - +0.02

The sign-off agreed: ``slack`` failed only on its stale pending row. Two
groups found new faults::

    FAIL  structure    5 of 7 items passed, 32 s
            fail undriven: 9 undriven nets and pins not listed under [[allow]] what = "undriven": hold28184.A, hold28214.A, hold28421.A, hold29260.A, port_buffer_11.A and 4 more
            fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 4 more
    OPEN  electrical   17 of 19 items passed, 220 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_event_buffer.g_bank[2].u_bank.u_sram.u_macro/A_DOUT[21] 64.11 fF (at most 64)

The chain stage had moved each input port onto a new net ahead of its new
buffer, and left the old net, still named after the port, on the buffer's
output. The netlist names a port's net after the port, so the buffer output
and the port became one net. The loads now move to the new net and the port
keeps its own. The SRAM output had met its limit in the ECO's view and ended
0.11 fF over it after rerouting, so the ECO now buffers every SRAM and
clock gate output whose load is within the repair margin (20%) of its
limit.

The run was stopped during ``drc``, after the timing groups, to make room
for release run 4. Cell area after the ECO was 1,793,049 um2 (53%).
