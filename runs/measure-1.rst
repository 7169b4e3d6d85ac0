measure-1: release 1.2 timed at 6.666 ns
========================================

Release 2.0 runs the function of release 1.2 at 150 MHz. Before any change,
the final database of release 1.2 (run route-5, equal to that of
release-3 at commit e099f07) and its synthesized netlist were timed with the
constraints of the 150 MHz grade at commit 117ec90, and the same RTL was
synthesized and placed again at the new period (run flow-a below). This
record gives the slack spectrum, the failing endpoints by unit and by path
class, and for the worst path of each class its logic depth, wire share and
ends in the floorplan. It is the reason for each change in the
specification's section Timing at 150 MHz.

Runs
----

* ``signoff run signoff/sinu_tsp.toml --only timing`` on the 1.2 database
  with the 6.666 ns limits: extraction, every corner and mode.
* ``flow/path_classes.tcl`` on the same database with the flow's slow-corner
  SPEF of the last repair round (``9_eco.slow.spef``), on the synthesized
  netlist ``1_synth.v`` with cell delays alone, and on the database that
  run flow-a placed. It sorts every endpoint below +1 ns by the unit of its
  endpoint and by path class. Logic depth counts cell arcs other than
  buffers; nets and the buffers that repeat them count as wire.
* Run flow-a: ``make FLOW_DIR=build/flow-a THREADS=4 groute`` at commit
  117ec90, the flow of release 1.2 from synthesis on the RTL of 1.2 with
  the 6.666 ns constraints.

Sign-off timing of the 1.2 layout
---------------------------------

The sign-off's timing groups pass except setup in ``func``::

    FAIL  slack        41 of 42 items passed, 170 s
            fail setup/func/slow_1p08V_125C: -0.72153 ns (at least 0),
            g_channel[3].u_channel.candidate_tc[10]_reg/Q to
            g_fitter[0].u_fitter.u_oldest_time.low_key[21]_reg/D;
            1165 of 20052 endpoints miss, by 236.3 ns in all
    figures: period_ns=6.666 setup_slack_ns=-0.72153 hold_slack_ns=0.051578

Hold (+0.052 ns at the fast corner), the port budgets, the crossings' 6.666 ns
bounds, slew, capacitance and fanout pass. ``path_classes.tcl`` on the flow's
SPEF gives the same worst slack, failing endpoint count and total.

.. table:: Setup slack spectrum, endpoints below +1 ns, slow corner

   ==================  ===============  ================  ==============
   Slack (ns)          1.2 layout       1.2 netlist       flow-a placed
   ==================  ===============  ================  ==============
   below -1.0          0                128               0
   -1.0 to -0.5        59               100               0
   -0.5 to -0.25       302              272               0
   -0.25 to 0          804              552               20
   0 to +0.25          1,116            630               441
   +0.25 to +0.5       1,063            227               1,078
   +0.5 to +1.0        1,307            680               2,041
   worst               -0.722           -1.502            -0.045
   ==================  ===============  ================  ==============

.. table:: Failing endpoints by unit, 1.2 layout

   ==================  =========
   Unit                Endpoints
   ==================  =========
   channels            198
   fitters             137
   sorter              717
   coincidence unit    59
   event buffer        53
   time base           1
   ==================  =========

Path classes
------------

.. table:: Failing endpoints by class on the 1.2 layout, with the worst path of each

   =======================  =====  ======  =====  =====  =====  ============  ============
   Class                    Count  Worst   Depth  Logic  Wire   Start (um)    End (um)
   =======================  =====  ======  =====  =====  =====  ============  ============
   fitter oldest time       130    -0.722  30     4.60   1.13   521, 501      705, 512
   sorter release           204    -0.705  20     4.15   1.77   1728, 690     1466, 788
   coincidence search       58     -0.641  24     5.30   0.66   1493, 833     1095, 1193
   gating checks            15     -0.618  24     4.56   0.58   1381, 108     1341, 104
   sorter layers            500    -0.597  19     3.20   3.00   1575, 924     1014, 886
   channel accumulators     131    -0.518  24     5.32   0.39   1026, 55      790, 319
   time base to channels    53     -0.499  18     4.75   1.21   1112, 301     1152, 406
   event buffer enables     8      -0.437  27     6.05   0.03   911, 1389     866, 1393
   walk multiply            7      -0.365  21     5.33   0.04   1984, 1034    1795, 958
   SRAM reads               45     -0.345  1      0.20   0.72   1889, 1472    1037, 1431
   coincidence to sorter    13     -0.307  24     4.31   1.41   1045, 1026    1601, 796
   time base increment      1      -0.030  20     4.90   0.56   1112, 289     764, 841
   ports                    0      met
   =======================  =====  ======  =====  =====  =====  ============  ============

Logic and wire are the shares of the data path in ns, from the launching
clock pin to the endpoint, so the SRAM read's 5.47 ns clock-to-output of the
macro is in neither. The worst paths are:

* fitter oldest time: ``g_channel[3].u_channel.candidate_tc[10]_reg`` to
  ``g_fitter[0].u_fitter.u_oldest_time.low_key[21]_reg``, the pair and
  four-way compare-select over eight channels' times;
* sorter release: ``u_sorter.held_time[9]_reg`` to
  ``u_sorter.release_time[6]_reg``, the head's test against the watermark,
  the release decision and the source select;
* coincidence search: ``u_sorter.release_time[1]_reg`` to
  ``u_coincidence.pair_first[10]_reg``, the window compares against 16
  history entries and the shift select;
* gating checks: ``g_settings[2].u_settings.low_threshold[1]_reg`` to the
  enable of ``g_channel[9].u_channel.u_held_gate``, the threshold add, the
  compare and the next state;
* sorter layers: ``u_sorter.rank4[84]_reg`` to ``u_sorter.rank5[198]_reg``,
  one compare-exchange with 14 repeaters over 560 um;
* channel accumulators: ``baseline_sum`` to ``candidate_charge`` and
  ``candidate_sum_ty``, the baseline subtract and the accumulate;
* time base to channels: ``u_time_base.now[3]_reg`` to
  ``g_channel[9].u_channel.candidate_tc[21]_reg``, the front-end latency
  subtraction;
* event buffer enables: ``u_event_buffer.write_now_reg`` to a bank's
  ``clock_enable_reg``;
* walk multiply: ``walk_table.read_data`` to ``u_walk_multiplier.high_product``;
* SRAM reads: ``A_DOUT[0]`` of buffer bank 1 to its capture register, placed
  850 um from the macro's centre, with the macro clocked 0.25 ns after the
  register by three delay buffers of the tree's balance.

On the synthesized netlist the sorter layers, the sorter release and the
SRAM reads pass, so wire and placement set them. The fitter oldest time
(-1.50 ns), the channel accumulators (-1.02 ns), the coincidence search
(-0.41 ns), the event buffer enables (-0.41 ns), the walk multiply
(-0.34 ns) and the coincidence to sorter path (-0.33 ns) fail there too, so
their logic is too deep for the period before any wire is added.

What placement, sizing and the tree close
-----------------------------------------

Run flow-a synthesized and placed the RTL of 1.2 at 6.666 ns with the flow
of 1.2. The placer's repair upsized the logic-bound classes until only 20
endpoints of the sorter layers missed, by up to 0.045 ns, on ideal clocks.
After the tree stage 146 endpoints missed, 134 of them in the sorter layers
(-0.218 ns), 4 SRAM reads of buffer bank 1 (-0.120 ns) and three held-sample
gate enables of the channels (-0.138 ns against the gate's early clock). At
global route the worst slack was -0.59 ns with a total of -176.2 ns, where
release 1.2 had -0.43 and -23.0 ns at 7.5 ns (run route-5), and hold missed
by 0.13 ns.

.. table:: Run flow-a, RTL of 1.2 at 6.666 ns

   =========================  =============  ===========  ==========
   Stage                      Worst setup    TNS          Failing
   =========================  =============  ===========  ==========
   placement (ideal clocks)   -0.045         -0.42        20
   tree stage                 -0.218         -8.27        146
   global route               -0.59          -176.17
   =========================  =============  ===========  ==========

So sizing closes the logic-bound classes at placement, but only by
upsizing long chains (24 of the 31 cells on the worst oldest-time path),
and the tree and the routed wires take the margin back. The logic-bound
classes get shorter logic in RTL, and the wire-bound ones a change of
placement or clock.

Trials of the placement and tree
--------------------------------

Two changes of the flow were tried on the RTL of 1.2, judged at the tree
stage:

* Run flow-b (commit 3129186): each SRAM data output's capture register is
  put in the first row outside the macro's halo under its pin after global
  placement (320 registers), and the tree stage removes the delay buffers on
  each SRAM's own clock branch (21 of them), so the macro is clocked ahead of
  its capture register. Every SRAM read then had +0.92 ns or more at the
  tree stage (-0.120 ns in flow-a), and every SRAM input path kept its
  setup. The worst slack was -0.303 ns on the sorter layers, 92 failing
  endpoints, with the ``clk`` spread 0.566 ns at the slow corner. Kept.
* Run flow-c: the sorter's pass, queue and release registers (2,271 flops)
  held in an inclusive region of 760 by 620 um at the sorter's centre. The
  placer's timing repair ended at -0.848 ns with 1,536 failing endpoints,
  led by ``u_sorter.rank1`` (the logic that follows the registers stayed
  outside the region, since synthesis leaves it unnamed), and detailed
  placement then stopped with a segmentation fault. Dropped.
