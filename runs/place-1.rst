place-1: placement trials on the plan's outline
===============================================

The first placements used the plan's core of 1,930 x 1,285 um on a netlist
of the RTL shortly before commit 3dca524, which filled it to 61 to 63%,
because the netlist is nearly twice the planned size. Each trial changed one
setting of global placement, with the same netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ns)
     - TNS (ns)
   * - density 0.60, timing driven
     - -0.87
     - -34
   * - density 0.60, not timing driven
     - -17.16
     - -18,202
   * - density 0.70, timing driven
     - -0.50
     - -25
   * - 520 um fence around the sorter
     - -5.34
     - -480
   * - no cell padding
     - -0.93
     - -55

Timing-driven placement works on this kit with scan flops in, so it is kept,
and a density of 0.70 keeps logic close to its data flow. The sorter fence
pulled the sorter's neighbours apart and was dropped, together with any
region. The last trial on the real netlist (62.6%) gave -0.42 ns and
-10.45 ns, worst path in the sorter's release decision::

    u_sorter.held_time[23]_reg/Q  ->  u_sorter.held_time[202]_reg/D
    _193535_/Y (sg13g2_nand3_1)   fanout 8   cap 0.162 pF   delay 1.737 ns
    slack (VIOLATED)  -0.419

The weak gate that drives the shift select of all held lanes is left
unsized, because the placement stage ran no timing repair. A trial global
route had no overflow, with Metal2 55% used. The floorplan check failed on
utilization (62.6% against 46%).
