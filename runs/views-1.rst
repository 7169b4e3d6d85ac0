views-1: hand-off views and their timing models against the block
==================================================================

Run views-1 wrote the hand-off views and compared the timing models with the
block's own timing, on the final database of release run 4 (signoff-5, commit
9e6ddd1) with the scripts of commit 5fc3757. It ran ``make views`` twice,
``make compare-views`` and two runs of ``scripts/compare_views.py``, one
with the fast model in place of the slow one and one with ``--ideal-edges``,
each at two threads.

Both writes of the views gave identical files, the SPEF apart from its date
line. The netlist and the models also equal those that the release run
itself wrote, except for the first comment line and the semicolon after the
cell area that ``flow/views.tcl`` now adds. The SPEF extracted from the
final database equals the ECO stage's except for the fill cells in its name
map. Every signal pin of the LEF lies on the edge and layer of the
floorplan, with obstructions on Metal1 to Metal5 and TopMetal1 alone.

The comparison passed, with every slack without derates within 54 ps::

    PASS: every compared slack within 60 ps

and failed with the fast model at the slow corner::

    FAIL: 13 slacks differ by more than 60 ps
      slow ADC in max: block 3.397 ns, model 2.582 ns, both without derates
      slow link out max: block 2.285 ns, model 4.602 ns, both without derates

The models carry no timing derate. A model written with the SDC's 5%
derates and one written without them at the fast corner gave the same
constraints on ``link_ready`` and the same clock tree arcs. At the chip the
derates reach the clock-to-output arcs, so the outputs agree, while the
input constraints stay optimistic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst input gap, setup (ns)
     - Worst input gap, hold (ns)
     - Worst output gap (ns)
   * - slow
     - 0.219 (link)
     - 0.220 (link)
     - 0.020
   * - fast
     - 0.089 (link)
     - 0.086 (link)
     - 0.013

The full tables are in the integration notes. The input gaps are open: the
chip must keep them as margin or time its paths into the block flat. The
pessimism of 50 to 61 ps on the slow outputs with ideal input edges was not
traced.
