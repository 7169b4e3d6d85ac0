route-3: the whole flow with sign-off extraction and the ECO stage
==================================================================

``make FLOW_DIR=build/r3 finish`` ran every stage at commit aee154c, on the
RTL before the idle-power changes, with estimates and extraction set to the
sign-off's cut resistances and corner scaling, repair after global routing,
and the new stage ``9_eco`` on the extracted routed design. It reached a GDS
with no overflow and no router or antenna violation. Slack is the flow's
own, at the slow corner in ``func`` unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Recovery (ns)
     - Hold (ns)
   * - clock tree, placement estimate
     - +0.01
     - 0.00
     - +0.44
     - +0.03 (fast)
   * - global route, estimate
     - -0.09
     - -0.86
     - +1.28
     - -0.20 (fast)
   * - detailed route, extracted
     - -0.40
     - -2.90
     - +0.83
     - -0.16 (fast), -0.30 (slow)
   * - after ``9_eco``, extracted
     - -0.36
     - -3.38
     - -0.15
     - -0.04 (fast and slow)

The clock tree spread the arrivals of ``clk`` over 0.766 ns at the slow
corner (2.496 to 3.263 ns) and 0.452 ns at the fast corner. Cell area after
the ECO was 1,717,775 um2 (52%).

The ECO made setup and recovery worse, for two causes.

The core reset reached its 900 flops through a chain of repair buffers, most
of them ``sg13g2_buf_2``, nine deep::

     7    0.120    0.385    0.359    4.201 ^ fanout27378/X (sg13g2_buf_2)
     3    0.279    0.885    0.840    5.810 ^ place14570/X (sg13g2_buf_2)
     8    0.283    0.897    0.966    6.776 ^ fanout27373/X (sg13g2_buf_2)
     7    0.342    1.084    1.117    7.894 ^ place14569/X (sg13g2_buf_2)
     7    0.416    0.652    0.800    9.630 ^ place14567/X (sg13g2_buf_4)
                   0.779    0.230    9.860 ^ g_channel[1].u_channel.state[1]_reg/RESET_B
                                    -0.153   slack (VIOLATED)

Each repair step had only split the loads of the net before it. The reset and
``scan_en`` networks now get balanced trees of at most eight loads a buffer,
built from the loads upward before repair (``flow/fanout_tree.tcl``, in the
placement stage for the reset and in the chain stage for ``scan_en``). In run
trees-1 (placement and chain stitching of the same netlist with the trees)
the core reset reached its flops through three levels, with a recovery
arrival of 3.17 ns at placement against 3.51 ns, and repair added 74 buffers
after stitching where it had added 1,672 on ``scan_en``. Two other versions
were tried in trees-1 and dropped. Trees on every net of over 32 loads put
critical loads behind as many buffers as the rest (the worst path at
placement, -0.18 ns, ran through two tree levels), so logic nets keep the
buffering of repair. Discarding the placer's own timing-driven buffers
(``-keep_resize_below_overflow 0``) left repair to string 26 ``rebuffer``
cells along one path (-0.59 ns), so those buffers stay, and the tree script
removes only the ones on the reset and scan enable nets before it builds.

The ECO's hold repair put a ``sg13g2_dlygate4sd3_1`` on the port net of
``link_ready``, ahead of its input buffer, for the one register that samples
it directly (``u_event_buffer.ready_registered_reg``, 0.14 ns later in the
tree than the mean arrival that the port budget counts from). That delay of
0.77 ns at the slow corner fell on all 64 link data paths::

     2    0.051    0.084    0.061    6.967 v link_ready (in)
     1    0.024    0.159    0.768    7.735 v hold27794/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.067    0.705    8.440 v hold26689/X (sg13g2_dlygate4sd3_1)
                                    -0.580   slack (VIOLATED)

Hold repair now leaves every input port's own net alone, so a delay goes
behind the input buffer onto the branch that needs it. The ECO also removes
hold buffers whose output is on a failing setup path before it repairs, and
repairs setup once more after the shift-mode hold repair.

Not checked in this run: the sign-off, the idle power on the final netlist
and the scan shift on the final netlist.
