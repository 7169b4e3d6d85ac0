clock-1: where the clk arrivals of release run 4 spread
=======================================================

The sign-off's ``clk`` skew grew from 0.877 ns in signoff-3 to 1.449 ns in
signoff-5. This record reads the clock tree of release run 4 (signoff-5,
commit 9e6ddd1) with ``flow/clock_tree.tcl`` at commit eaf2a8a, one corner
per OpenROAD session, on three databases of that run:

* ``7_cts.odb`` with placement estimates, as the tree stage times it
* ``9_route.odb`` with ``9_route.{slow,fast}.spef``, routed, before the ECO
* ``10_final.odb`` with ``9_eco.{slow,fast}.spef``, the final layout

A second session on ``9_route.odb`` and ``10_final.odb`` with the slow SPEF
read the load (``report_net``) and the first load of the output net of every
root gate. Arrivals are the late rise arrival at the slow corner and the
early rise arrival at the fast corner, with the 5% derates of the SDC. The
slow figures of ``7_cts.odb`` and ``10_final.odb`` match the flow's own
clock reports of the run exactly (2.368, 2.744 and 3.018 ns, and 1.829,
2.818 and 3.350 ns).

Tree
----

The ``clk`` pin is on the north edge. The 53 root gates (52 on ``clk``, one
on ``pclk``) stand in a block 120 to 220 um below that edge, and each drives
a tree of its own to its unit, so a channel's tree starts at the north edge
and ends on the south edge. ``clk`` has 8,909 clock pins, 6 of them SRAM clock
pins. Path is the sum of the driver-to-load distances from the port along
the tree, reach the distance of the pin from the port, both Manhattan.

.. list-table:: ``clk`` arrivals by stage (ns)
   :header-rows: 1

   * - Database
     - Corner
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``7_cts``, estimate
     - slow
     - 2.368
     - 2.744
     - 3.018
     - 0.650
   * - ``9_route``, extracted
     - slow
     - 2.262
     - 2.890
     - 3.346
     - 1.084
   * - ``10_final``, extracted
     - slow
     - 1.829
     - 2.818
     - 3.350
     - 1.522
   * - ``7_cts``, estimate
     - fast
     - 0.942
     - 1.122
     - 1.377
     - 0.435
   * - ``9_route``, extracted
     - fast
     - 0.806
     - 1.019
     - 1.236
     - 0.430
   * - ``10_final``, extracted
     - fast
     - 0.713
     - 1.001
     - 1.237
     - 0.524

The spread at the slow corner doubled in two steps of about equal size:
0.43 ns from the estimate to extraction, and 0.44 ns in the ECO. The fast
corner moved far less.

.. list-table:: ``clk`` groups at the slow corner (arrivals in ns, lengths in um)
   :header-rows: 1

   * - Group
     - Pins
     - ``7_cts``
     - ``9_route``
     - ``10_final``
     - Depth
     - Delay buffers
     - Path
     - Reach
   * - 7 channel gates buffered by the ECO
     - 555
     - 2.680-2.829
     - 2.883-3.265
     - 1.829-2.312
     - 7-9 (8-10 final)
     - 1-4
     - 1,582-2,603
     - 1,540-2,424
   * - 25 other channel gates
     - 2,309
     - 2.593-2.878
     - 2.262-3.147
     - 2.265-3.150
     - 7-14
     - 1-7
     - 1,467-3,224
     - 1,435-2,562
   * - fitter and walk table gates (4)
     - 1,418
     - 2.508-2.773
     - 2.391-2.920
     - 2.352-2.918
     - 7-10
     - 0-3
     - 1,426-2,436
     - 1,418-1,960
   * - sorter gate
     - 2,443
     - 2.598-2.801
     - 2.768-3.010
     - 2.753-2.996
     - 14-15
     - 5
     - 1,352-1,933
     - 1,383
   * - coincidence gate
     - 413
     - 2.683-2.911
     - 2.978-3.209
     - 2.981-3.211
     - 15-16
     - 8
     - 1,599-2,050
     - 1,092
   * - register bus and APB capture gates (3)
     - 384
     - 2.688-2.972
     - 3.096-3.308
     - 3.100-3.316
     - 13-22
     - 7-17
     - 1,123-1,883
     - 250-1,395
   * - event buffer bank, read, record and write gates (7)
     - 536
     - 2.405-2.976
     - 2.574-3.197
     - 2.575-3.157
     - 13-21
     - 5-14
     - 759-1,818
     - 560-1,156
   * - event queue entry gates (4)
     - 256
     - 2.923-3.018
     - 3.033-3.346
     - 3.040-3.350
     - 21-23
     - 15-17
     - 917-1,467
     - 487-537
   * - ungated registers
     - 589
     - 2.537-2.917
     - 2.572-2.920
     - 2.565-2.916
     - 19-20
     - 9
     - 2,254-3,039
     - 2,600
   * - SRAM clock pins
     - 6
     - 2.368-2.676
     - 2.556-3.251
     - 2.557-3.185
     - 9-16
     - 4-11
     - 1,138-1,658
     - 871-1,433

Depth counts every buffer from the port to the pin, and delay buffers are
the ones that the tree builder added to balance latency (``delaybuf_*``).

Pins that set the spread at the slow corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Earliest
     - Latest
   * - ``7_cts``
     - 2.368 ns, ``u_event_buffer.g_bank[1].u_bank.u_sram.u_macro/A_CLK``
     - 3.018 ns, ``u_event_buffer.g_queue[1].entry[14]_reg/CLK``
   * - ``9_route``
     - 2.262 ns, ``g_channel[0].u_channel.baseline_sum[5]_reg/CLK``
     - 3.346 ns, ``u_event_buffer.g_queue[0].entry[4]_reg/CLK``
   * - ``10_final``
     - 1.829 ns, ``g_channel[1].u_channel.baseline_sum[15]_reg/CLK``
     - 3.350 ns, ``u_event_buffer.g_queue[0].entry[4]_reg/CLK``

At the fast corner the final layout has the same two pins, at 0.713 and
1.237 ns.

Diagnosis
---------

The ECO's gate buffers set the earliest arrival. The ECO buffers a root gate
output whose load is over 0.24 pF (80% of the 0.3 pF limit that the flow
gives ``GCLK``). Seven channel gates were over it on the routed design,
because each ``sg13g2_slgcp_1`` drives a wire of 1,124 to 1,355 um from the
gate block down to the first buffer of its channel. With the buffer, the
gate's own delay fell by 0.9 to 1.2 ns, and it is now 0.5 to 0.7 ns below
the delay with which the tree builder balanced these trees. Their 555
registers went from the latest channel groups to the earliest, and without
them the final spread would be 3.350 - 2.265 = 1.085 ns, as before the ECO.

.. list-table:: The seven buffered gates at the slow corner
   :header-rows: 1

   * - Gate
     - ``GCLK`` load before the ECO (pF)
     - Distance to first load (um)
     - Gate delay ``7_cts`` / ``9_route`` / final (ns)
     - Group ``9_route`` (ns)
     - Group final (ns)
   * - ``g_channel[1].u_channel.u_baseline_gate``
     - 0.268
     - 1,124
     - 0.832 / 1.273 / 0.268
     - 2.883-2.891
     - 1.829-1.836
   * - ``g_channel[6].u_channel.u_baseline_gate``
     - 0.285
     - 1,355
     - 0.919 / 1.346 / 0.325
     - 3.028-3.036
     - 1.942-1.949
   * - ``g_channel[7].u_channel.u_baseline_gate``
     - 0.272
     - 1,293
     - 0.888 / 1.294 / 0.251
     - 3.082-3.088
     - 2.043-2.049
   * - ``g_channel[8].u_channel.u_baseline_gate``
     - 0.249
     - 1,341
     - 0.909 / 1.214 / 0.180
     - 2.900-2.908
     - 1.852-1.860
   * - ``g_channel[6].u_channel.u_clock_gate``
     - 0.260
     - 1,150
     - 0.823 / 1.246 / 0.294
     - 3.166-3.191
     - 2.123-2.149
   * - ``g_channel[9].u_channel.u_clock_gate``
     - 0.242
     - 1,202
     - 0.846 / 1.183 / 0.306
     - 3.058-3.075
     - 2.295-2.312
   * - ``g_channel[10].u_channel.u_clock_gate``
     - 0.302
     - 1,262
     - 0.873 / 1.421 / 0.209
     - 3.243-3.265
     - 1.959-1.981

The other 25 channel gates drive 40 to 1,294 um to their first load, at
0.025 to 0.237 pF, and the next in line (``g_channel[2]``'s baseline gate,
0.237 pF) missed the ECO's threshold by 3 fF. Before the ECO those long gate
outputs, which the estimate timed 0.3 to 0.55 ns faster than extraction,
were already the main part of the spread on the channel side. The kit's
clock wire estimate is 0.145 fF/um, while extraction at the slow corner
found 0.19 to 0.24 fF per um of distance on these nets. The slow SPEF
carries the 1.12 capacitance scale of that corner, and routed wires are
longer than the distance, so not all of the difference is an error of the
estimate. This split was not measured.

The event queues set the latest arrival in every database of this run. Their 256
registers lie 487 to 537 um from the clock pin, and the tree builder held
them back with 15 to 17 delay buffers (21 to 23 buffers in all) to match the
channel trees, which reach 2,600 um to the south edge. The register bus and
APB capture gates (7 to 17 delay buffers) are held back alike. From the
estimate to extraction these groups grew later by 0.10 to 0.43 ns at their
latest pin, and bank 0 by 0.58 ns, so the near units now arrive after the
far ones.

The fanout limit of 8 does not set the spread. For 8,909 pins it needs 5
levels. With the delay buffers taken out, the channel paths have 5 to 8
levels, the fitter paths 7 to 9 and the event queue paths 6. The depth of 7
to 23 comes from the delay buffers, and those follow from the distance
between the north clock pin and the south channels.

The SRAM clock pins set neither end on the routed design. On the tree
stage's estimate, bank 1 (``u_event_buffer.g_bank[1]``) was the earliest pin
at 2.368 ns. After extraction the six pins range from 2.557 to 3.185 ns at
the slow corner and 0.913 to 1.099 ns at the fast corner, inside the
register range. Bank 0, the latest at 3.185 ns, is behind 9 delay buffers.

Earlier release runs
--------------------

The same script read the final layouts of release runs 1 (signoff-3, commit
3183297) and 3 (signoff-4, commit aa0bc38) with their own slow SPEF. It ran
with the SDC and settings of commit eaf2a8a, which time the clocks as those
runs did (propagated, with the same derates). Neither ECO buffered a gate
output.

.. list-table:: ``clk`` at the slow corner on the final layout (ns)
   :header-rows: 1

   * - Run
     - Earliest
     - Mean
     - Latest
     - Spread
     - Sign-off skew
   * - signoff-3
     - 2.626
     - 3.124
     - 3.547
     - 0.921
     - 0.877
   * - signoff-4
     - 2.273
     - 2.915
     - 3.340
     - 1.067
     - not run
   * - signoff-5, before the ECO
     - 2.262
     - 2.890
     - 3.346
     - 1.084
     - not run
   * - signoff-5
     - 1.829
     - 2.818
     - 3.350
     - 1.522
     - 1.449

In signoff-3 the earliest pin was again in channel 0's baseline group
(``g_channel[0].u_channel.baseline_sum[16]_reg/CLK``) and the latest in the
register bus (``u_register_bus.skew_register[46]_reg/CLK``). Of the 0.60 ns
by which the spread grew to signoff-5, about 0.16 ns came before the ECO,
most of it between release runs 1 and 3, and 0.44 ns is the ECO's gate
buffers.

Fix
---

The next tree must be balanced around the gate drive that the layout
keeps. Every root gate with a long output wire, which is every channel gate
and the fitter gates, should get its buffer against the ``GCLK`` pin at the
tree stage, before ``clock_tree_synthesis``, and the ECO's load buffers
should then stay on the SRAM outputs, as signoff-5 concluded. That should
remove the 0.44 ns of the ECO and the gate-delay error of the estimate. The
near-unit chains of delay buffers remain, and they carry the rest of the
drift. This fix was not run.

Not checked
-----------

* The sign-off's skew counts launch and capture pairs with a path between
  them, so it is below the spread of all pins (1.449 against 1.522 ns).
  That figure was not recomputed here.
* Only rise arrivals were read, and the typical corner was not run.
* The 0.15 ns by which the spread grew from signoff-3 to signoff-4 was not
  traced to a change.
* Path and reach are distances. The routed wire length of the tree was not
  summed.
