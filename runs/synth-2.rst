synth-2: unit counts of the frozen RTL
======================================

``make synth-units`` ran at commit e2178a1, whose RTL is that of release run 4
(signoff-5). It synthesizes the design as ``make synth`` does, with every unit
instance kept as a module of its own, and writes
``build/flow/reports/1_synth/units.txt``::

    unit               instances     cells   without_buffers
    tsp_channel               16     29531             28183
    tsp_fitter                 2     16241             15100
    tsp_sorter                 1     16754             15074
    tsp_coincidence            1      4160              3832
    tsp_event_buffer           1      3085              2883
    tsp_register_bus           1      1864              1710
    tsp_apb_bridge             1       251               247
    tsp_time_base              1        90                90
    sinu_tsp                   1        13                13

The units add up to 67,132 cells without buffers, against 64,697 in the flat
synthesis of signoff-5 counted the same way (64,620 logic cells in the
sign-off's count). The front ends (1,761 cells each against an estimate of
1,100), the fitters (7,550 against 3,500) and the sorter (15,074 against
5,200) hold most of the excess over the architecture plan's estimates.

To find where the excess lies inside the fitter and the sorter, the same
synthesis was run once more from a copy of ``flow/synth.tcl`` that appends
``tsp_walk_multiplier tsp_oldest_time tsp_divider tsp_compare_exchange
tsp_fit_queue tsp_walk_table`` to ``unit_modules`` after reading the settings.
The copy is not kept, because it serves only this count.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Cells without buffers
   * - walk multiplier
     - 2
     - 5,740 (2,870 each)
   * - oldest-time search
     - 2
     - 4,208 (2,104 each)
   * - divider
     - 2
     - 744
   * - fit queue and walk table
     - 2 each
     - 672
   * - compare-exchange element
     - 19
     - 8,124 (428 each)
   * - fitter outside these parts
     - 2
     - 6,022
   * - sorter outside these parts
     - 1
     - 8,115

The extra boundaries add about 2,300 cells to the fitters and 1,200 to the
sorter, so the part figures are used rounded. The walk multiply and the
oldest-time search, which the estimate left out, take about 5,000 cells of
each fitter's 7,550. The compare-exchange elements take about 8,100 cells of
the sorter, where the design review (R9) allowed about 2,900 for comparators and
lane selection.

The planned size in the specification was corrected to the count of the
frozen design, with this table by unit, and the ``cell_count`` row left
``signoff/pending``. No cell was added or removed.
