Integration notes
=================

Sinu-TSP is delivered as a hard block for the chip top. This note gives what
the chip integration needs beyond the port and register descriptions of the
interface document.

Views
-----

``make views`` writes the hand-off views from the final database
(``build/flow/10_final.odb``) into ``build/views``. The netlist, the LEF
abstract and the SPEF come from one OpenROAD session. Each timing model is
written in a session of its own with one corner loaded, because a session
with several corners gives the fast model the slow corner's clock-to-output
delays. Each mode's SDC is written in a session of its own as well.

.. table:: Hand-off views

   ==========================  ==================================================================
   File                        Content
   ==========================  ==================================================================
   ``sinu_tsp.gds``            layout, streamed by ``make finish`` from the same database
   ``sinu_tsp.lef``            abstract: every signal pin on its edge and layer, the VDD and VSS
                               straps on TopMetal1, obstructions over the whole block on Metal1
                               to Metal5 and TopMetal1, and nothing on TopMetal2
   ``sinu_tsp_slow.lib``       timing model of mode ``func`` at 1.08 V, 125 C
   ``sinu_tsp_fast.lib``       timing model of mode ``func`` at 1.32 V, -40 C
   ``sinu_tsp.v``              gate-level netlist, fill cells left out
   ``sinu_tsp_CORNER.spef``    extracted parasitics at the slow, typical and fast corners
   ``sinu_tsp_func.sdc``       constraints of ``func`` as placed at the slow corner
   ``sinu_tsp_shift.sdc``      constraints of ``shift`` as placed at the slow corner
   ==========================  ==================================================================

The LEF and both models are also committed in ``views/``, each opening with
a comment line that names ``make views``. A release run writes them again
and the sign-off checks that the committed copies equal the new ones, so
the committed views are shown to come from that run's layout. They carry no
date, and two writes from one database give identical files. The copies now committed were written
from the final database of release run 4 (signoff-5).

The models are written without the SDC's driving cells, which the chip top
supplies, and would otherwise be counted into every arc from a port. They
list VDD and VSS as inputs without arcs, and the netlist has no supply
ports. The written SDCs fix the reference pins of the port budgets as
chosen at the slow corner. The sign-off picks them again at each corner, so
a flat analysis at the fast corner should source ``constraints/func.sdc``
instead. The measured idle and full-load power come with the views (see the
README for the run that measured them).

Outline and pins
----------------

The die is 2,307.36 x 1,557.36 um (3,593,390 um2), fixed at RTL freeze, and
the core 2,256.48 x 1,504.44 um inside a margin of about 25 um for the core
ring. The ADC buses enter on the south edge, channel c's twelve bits under its
own front-end column, channel 0 at the west. The readout link, APB, clocks and
resets sit on the north edge between the buffer SRAM stacks. The scan inputs,
``scan_en`` and ``test_mode`` are on the west edge and the scan outputs on the
east edge. Signal pins are on Metal2 (north and south edges) and Metal3 (east
and west edges).

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4 um wide at
a pitch of 75.24 um. TopMetal2 is left entirely to the chip, which feeds the
block where its TopMetal2 straps cross these straps. The block meets its
static IR-drop target of 3% per rail with the supply fed at those crossings,
so the chip's own drop down to TopMetal2 adds to it and must be budgeted
separately.

Clocks and resets
-----------------

``clk`` (7.5 ns) and ``pclk`` (20 ns) are asynchronous to each other and need
no relation at the chip level. ``rst_n`` and ``presetn`` are asynchronous
active-low resets, each held for at least 160 ns. They are synchronized
inside the block. In scan test, ``test_mode`` high bypasses both reset
synchronizers and ``scan_en`` high makes every clock gate transparent and
holds every SRAM enable off.

Timing budgets
--------------

The port budgets assume the converters abut the block (ADC input delay
2.6 ns) and the serializer sits across the die (link input and output delay
3.75 ns). The APB ports have 8 ns input and output delay against ``pclk``,
and the scan ports 2 ns against the clock of their chain. Every budget
counts from the mean clock arrival at the block's registers, midway between
early and late, as the sign-off computes it. The chip's tree must therefore
deliver each clock to the block pin ahead of the chip registers on the same
ports by the block's insertion delay below. The figures are from run
views-1 (``make compare-views`` on the final database of signoff-5).

.. table:: Clock insertion delay in ns, from the clock pin to the block's registers

   ======  =====  ============  ==========  =========  =========
   Corner  Clock  Mean arrival  Ideal edge  Model min  Model max
   ======  =====  ============  ==========  =========  =========
   slow    clk    2.683         2.582       1.640      3.090
   slow    pclk   1.153         1.000       0.840      1.046
   fast    clk    1.054         1.021       0.718      1.270
   fast    pclk   0.457         0.409       0.364      0.424
   ======  =====  ============  ==========  =========  =========

The mean arrival is taken with the SDC's sg13g2_buf_4 driving the clock
pin, and the ideal edge column without it. The model's minimum and maximum
are its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which are
written at an ideal edge, as the whole model is. The block's insertion
delay therefore grows with the edge that the chip's tree delivers, by up to
0.15 ns on ``pclk`` at the slow corner between an ideal edge and the SDC's
driver. The chip should balance the mean arrival at its own edge rate.

Timing models against the block
-------------------------------

``make compare-views`` times each model at the chip level and compares it
with the block's own timing of the same database. The block is timed on the
final database with the views' SPEF and ``constraints/func.sdc``, driving
cells and 5% derates included, as in the sign-off. The model
is instanced in a wrapper whose ports carry the same budgets, loads and
drivers. Each budget is moved from the block's reference register to the
wrapper's clock port by that register's early or late arrival, so the
wrapper's clock pin stands exactly where the chip's tree must put it. Both
sides are also timed without derates, and the check fails where a group's
slacks then differ by more than 60 ps. With the fast model in place of the
slow one, run views-1 failed on 13 of 14 slacks at the slow corner.

.. table:: Model figures in ns, worst over each group, clock-to-output at the SDC's load

   ======  =========  ======  =====  ============
   Corner  Ports      Setup   Hold   Clock to out
   ======  =========  ======  =====  ============
   slow    ADC in     -1.343  1.688
   slow    link in    -0.188  1.773
   slow    link out                  3.868
   slow    APB in     0.938   0.719
   slow    APB out                   1.970
   slow    scan in    0.276   1.798
   slow    scan out                  4.127
   slow    resets in  -0.526
   fast    ADC in     -0.570  0.689
   fast    link in    -0.194  0.773
   fast    link out                  1.555
   fast    APB in     0.297   0.286
   fast    APB out                   0.773
   fast    scan in    0.068   0.690
   fast    scan out                  1.520
   fast    resets in  -0.237
   ======  =========  ======  =====  ============

.. table:: Worst slack in ns of the block and of its model, and the model's gap

   ======  =========  ======  ======  ======  =====  =====  ======  ===================
   Corner  Ports      Setup   Model   Gap     Hold   Model  Gap     Gap without derates
   ======  =========  ======  ======  ======  =====  =====  ======  ===================
   slow    ADC in     3.104   3.221   0.117   0.593  0.787  0.195   -0.037
   slow    link in    0.670   0.889   0.219   0.509  0.729  0.220   -0.040
   slow    link out   2.223   2.217   -0.006  0.703  0.699  -0.004  -0.006
   slow    APB in     9.555   9.623   0.068   0.193  0.308  0.115   0.054
   slow    APB out    10.810  10.820  0.010   0.423  0.404  -0.020  -0.021
   slow    scan in    3.736   3.867   0.131   0.488  0.651  0.163   0.032
   slow    scan out   3.707   3.694   -0.013  0.380  0.378  -0.003  -0.013
   slow    resets in  7.107   8.018   0.911                         0.903
   fast    ADC in     4.092   4.146   0.054   0.173  0.252  0.079   -0.010
   fast    link in    2.521   2.610   0.089   0.094  0.180  0.086   -0.012
   fast    link out   2.985   2.974   -0.011  0.300  0.306  0.007   -0.011
   fast    APB in     10.970  11.000  0.030   0.051  0.090  0.039   -0.020
   fast    APB out    11.410  11.410  0.000   0.146  0.150  0.004   -0.010
   fast    scan in    4.640   4.698   0.058   0.185  0.241  0.057   0.007
   fast    scan out   4.774   4.761   -0.013  0.192  0.199  0.007   -0.013
   fast    resets in  7.348   7.734   0.386                         0.384
   ======  =========  ======  ======  ======  =====  =====  ======  ===================

A positive gap means that the model is optimistic. OpenSTA writes the
models without the timing derates, and the chip's own derates reach only
the clock-to-output arcs, which are delays. The output groups therefore
agree within 20 ps. The setup and hold constraints of the inputs are checks,
which no derate reaches, so the models are optimistic there by up to
0.22 ns at the slow corner and 0.09 ns at the fast corner. The chip must
keep that margin on every path into the block's inputs, or time those
paths flat with the netlist and SPEF. Note that the block's hold slack at
the fast corner is 0.094 ns on ``link_ready`` and 0.051 ns on the APB
inputs, so a chip path that meets hold against the model by less than the
gap misses it in the block.

Without derates the gaps are the models' own error. The inputs differ
because the models' constraints are scalars written at ideal input edges,
while the block is timed with the SDC's driving cells. With both sides
timed at ideal edges (``scripts/compare_views.py --ideal-edges``) the input
groups agree exactly, and the outputs of the slow model are then 50 to 61 ps
pessimistic and those of the fast model 20 to 24 ps, which was not traced
further.

The reset rows are not compared. The block bounds ``rst_n`` and ``presetn``
with ``set_max_delay 7.5 -ignore_clock_latency``, while the model turns the
bound into a setup arc against the clock pin that takes the insertion delay
as credit, so it allows 0.9 ns more at the slow corner. The block's own
part of the bound is 0.39 ns at the slow corner, and the chip must hold the
path from its reset source to the block pin to 7.1 ns.

Scan shift at the chip
----------------------

The models are of ``func`` alone. In ``func`` the scan flops time their
scan data pins whatever ``scan_en`` holds, so the models carry the setup,
hold and clock-to-output of ``scan_in`` and ``scan_out`` at the shift budget
of 2 ns, and those arcs hold in shift too. The chip times shift mode with
the same models and its own shift SDC at the 40 ns shift period. ``scan_en``
and ``test_mode`` carry no arcs, because ``func`` holds them at 0 by case
analysis. The chip must bring both to the block pins between 0 and 2 ns
after the mean clock arrival of both clocks, which is the block's shift
budget, or time shift flat with ``sinu_tsp.v``, the SPEF and
``sinu_tsp_shift.sdc``. ``scan_en`` high opens every clock gate, and the
clock paths are otherwise those of ``func``.
