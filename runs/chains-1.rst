chains-1: scan chain stitching and shift simulation
===================================================

``flow/chains.tcl`` (commit 7665349) stitched the scan flops of the placed
database of place-2 into eight chains by placement: seven bands of equal
flop count from south to north for ``clk``, each run in columns from west to
east, and one chain for ``pclk``. The first stage of each synchronizer sits
directly ahead of its second stage, so no chain ends on one.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0 to 5
     - clk
     - 1,269 (chain 3: 1,270)
   * - 6
     - clk
     - 1,272
   * - 7
     - pclk
     - 91

The ``clk`` chains differ by 0.24%. Buffering the scan enable and a few
functional nets that reached a fanout of 9 added 1,651 buffers. Setup slack
at placement fell from +0.02 to -0.05 ns (worst path in the sorter's first
layer, 75 ps slower from the extra scan load on its start flop), which the
clock tree stage's repair recovers.

``scripts/scan_shift.py`` flushed a pattern through every chain of the
stitched netlist in a zero-delay Verilator simulation with cell models
written from the Liberty functions: every chain showed it after exactly its
length. With one stage of chain 0 cut out, chain 0 showed it after 1,268
clocks and the check failed, as intended. Shift-mode hold is not covered by
this simulation.
