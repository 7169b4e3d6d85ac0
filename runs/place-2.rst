place-2: placement at the 46% outline with timing repair
========================================================

The outline was resized from the scan-inserted netlist: 1,036,772 um2 of
cells and 471,699 um2 of macros over 46% give 3,279,285 um2, which at 1.5:1
is 2,217.9 x 1,478.6 um, rounded to 4,621 sites by 391 rows
(2,218.08 x 1,477.98 um, 1.5007:1, 46.0%). The placement stage now runs
setup repair after the electrical repair, so that the release-select net of
place-1 is sized.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - core (um)
     - 1,930 x 1,285
     - 2,218 x 1,478
   * - utilization after placement
     - 62.6%
     - 47%
   * - WNS clk (ns)
     - -0.42
     - +0.02
   * - TNS (ns)
     - -10.45
     - 0.00
   * - WNS pclk (ns)
     - +10.5
     - +10.38

Port slacks of place-2, ideal clocks::

    adc   in   slack   3.979 ns  g_channel[15].u_channel.sample[3]_reg/D
    link  in   slack   0.994 ns  u_event_buffer.u_link_stage.link_data[46]_reg/D
    link  out  slack   2.589 ns  link_valid
    apb   in   slack  10.376 ns  u_apb_bridge.u_apb_side.apb_pslverr_reg/D
    apb   out  slack  11.070 ns  apb_pslverr

The floorplan check passed all 57 checks, with the chain count skipped
because the chains are not stitched yet, and ``signoff run --early`` on the
placed database passed sdc, constrained and exceptions in both modes. Not
run: clock tree, routing, hold repair and power.
