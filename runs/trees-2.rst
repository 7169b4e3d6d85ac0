trees-2: root clock gates among their registers, and an ECO that leaves the clock nets alone
============================================================================================

Release run 4 (signoff-5) missed setup by 0.023 ns and hold by 0.046 ns
after its ECO put buffers on seven root clock gate outputs, which spread the
``clk`` arrivals at the slow corner from 0.650 to 1.522 ns (record clock-1).
Each gate was held in a row just below the clock pin and drove 1,124 to
1,355 um of wire to the first buffer of its tree, which the tree builder
had put at the middle of the gate's registers:

::

    g_channel[10].u_channel.u_clock_gate.u_cell loads=1: clkbuf_0_...accumulate_clk (sg13g2_buf_8) d=1269
    g_channel[6].u_channel.u_baseline_gate.u_cell loads=1: clkbuf_0_...baseline_clk (sg13g2_buf_8) d=1346

The runs below started from the databases of signoff-5 (commit 9e6ddd1, the
RTL before the changes after release run 4), in scratch folders, with the
tree stage and the ECO of the working tree. Slacks are the flow's own, at
the slow corner in ``func`` unless a corner is named, and the spread is
that of all ``clk`` register clock pins.

Attempts
--------

A buffer inserted against each gate's output before the tree was built
hid the gated nets from the tree builder, which then found 4 clock nets
instead of 63 and left 2,443 sorter registers on one buffer. The run was
stopped. Moving the first buffer of each gated tree next to its gate after
the tree was built (x1) took the wire delay out of the gated trees after
balancing and spread the arrivals over 1.157 ns at the slow corner. The
tree builder's own placement of the gates (x2), with the gates left free
and fed by the main tree, kept every gate output within 170 um of its first
buffer and is the one kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Gates at the clock pin (signoff-5)
     - Gates among their registers (x2)
   * - clock tree: setup, hold (fast)
     - -0.20, +0.03
     - +0.03, +0.04
   * - clock tree: ``clk`` spread, slow and fast
     - 0.650, 0.435
     - 0.950, 0.341
   * - clock tree: least gate enable slack
     - 2.82
     - 4.37
   * - global route: setup, hold (fast)
     - -0.17, -0.15
     - -0.05, -0.10
   * - detailed route, extracted: setup
     - -0.30
     - +0.05
   * - detailed route, extracted: hold slow, fast
     - -0.49, -0.19
     - -0.20, -0.10
   * - after the ECO, extracted: setup
     - -0.023 (sign-off)
     - +0.11
   * - after the ECO, extracted: hold slow, typical, fast
     - -0.003, -0.028, -0.046 (sign-off)
     - +0.06, +0.03, +0.03
   * - after the ECO: ``clk`` spread, slow and fast
     - 1.522, 0.524
     - 0.999, 0.367

The x2 ECO met setup and hold at every corner in both modes in its first
round. The spread grew at the tree stage, because the tree builder holds
the middle channels, which lie nearest the clock pin, behind 8 to 11 delay
buffers, but it no longer moves after the tree: the ECO holds every clock
net and tree buffer and gives no register another size. The estimate to
extraction drift of the delay buffer chains that record clock-1 found
(0.10 to 0.43 ns) was not changed.

ECO on the old tree
-------------------

The same ECO on the routed database of signoff-5 (x5), without the load
buffers on the gate outputs, reached setup +0.07 ns and hold +0.03, +0.01
and -0.01 ns at the slow, typical and fast corners in its first round, and
left ``g_channel[10].u_channel.u_clock_gate.u_cell/GCLK`` at its 0.30 pF
limit, which it may no longer buffer.

Scan chains
-----------

The chains now keep each clock tree's flops together inside a serpentine
column. On the placement of signoff-5 the chains cross between trees 809
times instead of 1,657, for 221,225 um of scan wire instead of 195,078 um
(reports ``6_chains/crossings.txt`` and ``chains.txt``).

Not checked
-----------

The x2 layout was not streamed or signed off, and no fill, DRC or LVS ran
on it. Its ECO also held max-fanout reports of 16 and 11 on two nets, which
count antenna diodes that the ECO's antenna repair added. The sign-off's
fanout check counted one load less than the flow on such a net in signoff-5
(8 against 9).
