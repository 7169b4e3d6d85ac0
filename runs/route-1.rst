route-1: first clock tree, routing and GDS
==========================================

The back-end stages of commit 4d123db ran on the placed database of place-2
(commit 3dca524, without scan stitching, which was not ready at the time) in
a build folder of their own, at 8 threads, 16 min 50 s from clock tree to
GDS. The scripts differed from the committed ones only in comments and in a
flag of the tree builder that the tool ignored.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS, slow (ns)
     - Hold, fast (ns)
     - Overflow
     - Router violations
     - Cells / area (um2)
   * - 7_cts
     - 1 min 47 s
     - +0.03 / 0
     - +0.03
     - n/a
     - n/a
     - 76,117 / 1,675,445
   * - 8_groute
     - 2 min 15 s
     - -0.07 / -0.50
     - -0.13
     - 0
     - n/a
     - 76,383 / 1,677,183
   * - 9_route, extracted
     - 12.5 min
     - +1.02 / 0
     - -0.30 (750 endpoints, -162.8 total)
     - n/a
     - 0 (13,827 in the first pass)
     - 76,422 / 1,677,395

The first global route stalled on one tie-high cell that synthesis had left
driving 8,441 reset pins, which also breaks the fanout limit of 8. The clock
tree stage now gives every such pin a tie cell of its own (8,441 tie-high
and 726 tie-low cells). The tree builder moved the unit clock gates to the
middle of their sinks, so the gates and their enable flops are now placed
below the clock pin and held while the tree is built.

The clock arrives at the ``clk`` registers 2.39 to 3.12 ns after the pin at
the slow corner (mean 2.82 ns) and at the gates about 0.5 ns after it. The
enable flops are clocked at about 3.1 ns, so the gating checks have a
latency difference of 2.6 ns, more than the 1.5 ns of the plan's budget, and
still pass with +3.50 ns at worst.

Hold misses after routing are mostly at SRAM inputs (A_DIN, A_ADDR), in the
event buffer's queue and link stage, and in the sorter's input queue. Hold
repair at global route rerouted the whole design after every buffer and
was stopped after 8 minutes twice; a 0.3 ns hold margin at the clock tree
added about 7,000 cells and cost 0.61 ns of setup. The next step is a hold
ECO on the routed database with extracted parasitics.

Router check of the sign-off command on this database (scratch configuration
pointing at it): opens, shorts, rules, inside and the layer limits all pass,
with 3,446,106 um of signal wire and 448,366 vias. Not run on it: the rest of
the sign-off, the IR drop with the new feed points, DRC and LVS decks, and
shift-mode timing after routing.
