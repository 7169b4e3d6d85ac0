synth-1: first synthesis at full size
=====================================

The whole RTL (commit 6a20757) was synthesized flat for 7.5 ns at the slow
corner with the delay-mapping ABC script. The unit counts come from a second,
hierarchical synthesis of the same RTL, which comes out about 7% above the
flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells without buffers
     - Plan
   * - channel
     - 16
     - 24,412 (1,526 each)
     - 1,100 each
   * - fitter
     - 2
     - 15,011
     - 3,500 each
   * - sorter
     - 1
     - 15,349
     - 5,200
   * - coincidence
     - 1
     - 3,840
     - 1,200
   * - event buffer
     - 1
     - 2,898
     - 1,500
   * - register bus
     - 1
     - 1,992
     - 1,500
   * - APB bridge
     - 1
     - 247
     - 500
   * - time base
     - 1
     - 88
     - 100

The flat netlist has 123,894 cells, of which 64,402 are buffers that ABC
adds, so 59,492 logic cells and 8,978 flops. The buffers are removed before
placement. Against the default Yosys script with a 7 ns target, the delay
script was 0.8 ns better in worst slack and a third better in total negative
slack after placement, for about 8,000 more cells, so it was kept.

The channel count is not a choice here. The throughput target of 125
singles per 1,000 cycles needs 16 channels at the held per-channel rate, so
NUM_CHANNELS stays 16 although the count is well above the plan's 32,000
cells. The main excess is in the sorter, whose 19 compare-exchange elements
alone take about 4,000 cells in this library, and in the fitters, where the
two-stage walk multiply (1,813 cells) and the oldest-time search (1,367
cells) were not in the plan's estimate. The count stays within the
specification's planned size of 64,000 cells in the limits file.

Worst slack after synthesis without wires was -0.65 ns, from a channel's
candidate time to a fitter's oldest-time search.
