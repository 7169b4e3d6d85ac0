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
date, and two writes from one database give identical files. The copies now
committed (commit 6723f1a) were written from the final database of run
signoff-7, in which the ``signoff`` command passed all 30 groups that
apply. The release bars then ran on the same build (run release-1, commit
999eeb8) and ended in ``SIGNOFF PASS sinu_tsp: 31 passed``, with the
committed views rebuilt equal. That is the release 1.0 of the release note.

The models are written without the SDC's driving cells, which the chip top
supplies, and would otherwise be counted into every arc from a port. They
list VDD and VSS as inputs without arcs, and the netlist has no supply
ports. The written SDCs fix the reference pins of the port budgets as
chosen at the slow corner. The sign-off picks them again at each corner, so
a flat analysis at the fast corner should source ``constraints/func.sdc``
instead. The measured idle and full-load power come with the views (see
Power figures below).

Outline and pins
----------------

The die is 2,307.36 x 1,557.36 um (3,593,390 um2), fixed at RTL freeze, and
the core 2,256.48 x 1,504.44 um inside a margin of about 25 um that holds the
core ring. Coordinates are from the die's south-west corner. Every signal pin
is a 0.2 x 0.8 um rectangle at the edge of the outline, and the LEF abstract
gives its exact position.

.. table:: Signal pins by side

   ======  ===================================================  =======  ===================  ========
   Side    Pins, in order from west to east or south to north   Layer    Span (um)            Pitch
   ======  ===================================================  =======  ===================  ========
   south   ``adc_data[191:0]``, bit 0 first                     Metal2   x 53.76 to 2,253.60  7.68 um
   north   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,       Metal2   x 1,009.44 to        1.92 um
           ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,                    1,297.44
           ``apb_prdata[31:0]``, ``apb_pready``,
           ``apb_pslverr``, ``pclk``, ``presetn``, ``clk``,
           ``rst_n``, ``link_ready``, ``link_valid``,
           ``link_data[63:0]``
   west    ``scan_en``, ``test_mode``, ``scan_in[7:0]``         Metal3   y 326.34 to 417.06   10.08 um
   east    ``scan_out[7:0]``                                    Metal3   y 326.34 to 396.90   10.08 um
   ======  ===================================================  =======  ===================  ========

The twelve ADC bits of channel c (bits 12c to 12c+11) sit in the middle of
the channel's front-end column, which is 1/16 of the core width, so channel 0
is at the west end. Buses run from bit 0 upward.

The supply pins are the TopMetal1 straps of the power grid, which run the
full height of the core ring from y = 10.46 to 1,546.90 um. The ring's two
vertical sides are part of the same pins.

.. table:: Supply pins

   =====  =========  ===========================  ==========  ================================
   Net    Layer      Straps                       Width       Centres (x, um)
   =====  =========  ===========================  ==========  ================================
   VDD    TopMetal1  29 straps and 2 ring sides   4.0 um      88.10 + 77.52k, k = 0 to 28
                                                  5.0 um      11.94 and 2,295.42 (ring)
   VSS    TopMetal1  29 straps and 2 ring sides   4.0 um      49.34 + 77.52k, k = 0 to 28
                                                  5.0 um      18.94 and 2,288.42 (ring)
   =====  =========  ===========================  ==========  ================================

Power
-----

The block is fed only through its TopMetal1 straps. The static IR drop of
the sign-off was computed with an ideal supply at the points where the
chip's TopMetal2 straps are expected to cross them, and the figure holds only
for that feed. ``signoff/power_sources.toml`` lists the points and is written
by ``make power-sources`` (``scripts/power_sources.py``) from the final DEF.
The chip's TopMetal2 straps run east to west at a pitch of 100 um, VDD at
y = 25 + 100n um (16 straps, 25 to 1,525 um) and VSS at y = 75 + 100n um (15
straps, 75 to 1,475 um). Each of them crosses all 31 TopMetal1 pins of its
net, which gives 496 feed points on VDD and 465 on VSS. The analysis takes
each feed point as a square of the TopMetal1 strap's width (4 x 4 um, or
5 x 5 um on the ring), so the TopVia2 array at each crossing and the
TopMetal2 strap itself belong to the chip's part of the drop. A chip grid
with a larger pitch or another offset needs a new ``make power-sources``
(``TOPMETAL2_PITCH``) and a new IR-drop run before the figure applies.

The currents below are summed at each feed point from the branch currents
of the sign-off's static analysis in run signoff-7, at the typical corner
(1.2 V) with the power of its workload run (24.36 mW in all), by
``scripts/strap_currents.py build/signoff/sinu_tsp/ir``. The script also
checks that the feed points of each rail add up to that power over the
supply. Each rail carries 20.30 mA. The highest currents are on the feed
points of the strap columns at x = 863.30 um (VDD) and 902.06 um (VSS),
475 to 775 um up, at most 121 uA. The nine straps above 1,100 um, beside
the SRAM banks, carry less than 0.8 mA each.

.. table:: Current by TopMetal2 strap (signoff-7, typical corner)

   ===  =========  ===========  =============  ========================
   Net  Strap (y)  Feed points  Strap current  Largest feed point
   ===  =========  ===========  =============  ========================
   VDD  25 um      31           1.36 mA        59 uA at x = 1,638.50 um
   VDD  125 um     31           1.87 mA        86 uA at x = 1,638.50 um
   VDD  225 um     31           2.09 mA        99 uA at x = 320.66 um
   VDD  325 um     31           1.30 mA        73 uA at x = 1,638.50 um
   VDD  425 um     31           1.48 mA        78 uA at x = 1,560.98 um
   VDD  525 um     31           1.72 mA        114 uA at x = 863.30 um
   VDD  625 um     31           1.66 mA        101 uA at x = 863.30 um
   VDD  725 um     31           1.74 mA        102 uA at x = 863.30 um
   VDD  825 um     31           1.72 mA        91 uA at x = 1,018.34 um
   VDD  925 um     31           1.47 mA        89 uA at x = 1,638.50 um
   VDD  1,025 um   31           1.39 mA        92 uA at x = 1,638.50 um
   VDD  1,125 um   31           0.73 mA        65 uA at x = 1,173.38 um
   VDD  1,225 um   31           0.54 mA        83 uA at x = 1,173.38 um
   VDD  1,325 um   31           0.48 mA        61 uA at x = 1,018.34 um
   VDD  1,425 um   31           0.49 mA        80 uA at x = 1,018.34 um
   VDD  1,525 um   31           0.26 mA        44 uA at x = 1,018.34 um
   VSS  75 um      31           2.19 mA        92 uA at x = 1,677.26 um
   VSS  175 um     31           2.27 mA        98 uA at x = 1,987.34 um
   VSS  275 um     31           1.49 mA        72 uA at x = 359.42 um
   VSS  375 um     31           1.36 mA        76 uA at x = 1,677.26 um
   VSS  475 um     31           1.62 mA        80 uA at x = 902.06 um
   VSS  575 um     31           1.75 mA        121 uA at x = 902.06 um
   VSS  675 um     31           1.61 mA        91 uA at x = 902.06 um
   VSS  775 um     31           1.89 mA        111 uA at x = 902.06 um
   VSS  875 um     31           1.50 mA        88 uA at x = 1,134.62 um
   VSS  975 um     31           1.47 mA        98 uA at x = 1,677.26 um
   VSS  1,075 um   31           1.07 mA        69 uA at x = 1,599.74 um
   VSS  1,175 um   31           0.62 mA        78 uA at x = 1,212.14 um
   VSS  1,275 um   31           0.49 mA        64 uA at x = 1,134.62 um
   VSS  1,375 um   31           0.48 mA        70 uA at x = 979.58 um
   VSS  1,475 um   31           0.51 mA        79 uA at x = 979.58 um
   ===  =========  ===========  =============  ========================

The mean feed point carries 40.9 uA on VDD and 43.7 uA on VSS. Some points
on the ring carry next to nothing, since the straps beside them supply the
cells nearby.

.. table:: Static IR drop inside the block (signoff-7, typical corner)

   ===  ================  ================================================
   Net  Worst drop        Where
   ===  ================  ================================================
   VDD  0.352 mV, 0.029%  ``clkbuf_2_1_0_clk`` at (853.88, 786.69)
   VSS  0.382 mV, 0.032%  ``clkbuf_5_18_0_clk_regs`` at (1,658.36, 313.44)
   ===  ================  ================================================

Both worst drops lie at buffers of the ``clk`` tree. Several terminals
around each worst point read the same voltage, and the script then names a
cell that draws current rather than a filler cell.

The block's drop adds to the chip's own drop from its supply down to the
feed points, and the sum must stay within 3% of the supply on each rail. A
static drop scales with the current. The power check (``make power``) gave
68.139 mW of standard-cell power at full load in signoff-7 (68.405 mW with
the macros), 2.8 times the 24.36 mW of the sign-off's own power group,
which averages over the whole workload run, most of which is reset and
setup. At full load the worst drop of 0.382 mV (VSS) would then be about
1.1 mV, or 0.089% (an estimate). The block's
share is therefore set at 0.2% (2.4 mV at 1.2 V), which leaves 2.8%
(33.6 mV) for the chip's grid, TopMetal2 straps and TopVia2 arrays down to
the feed points.

Clocks
------

.. table:: Clocks

   =========  =========  =========  ======================================================
   Clock      ``func``   ``shift``  Drives
   =========  =========  =========  ======================================================
   ``clk``    7.5 ns     40 ns      the core and every port but APB, scan chains 0 to 6
   ``pclk``   20 ns      40 ns      the APB side of the bridge and its ports, scan chain 7
   =========  =========  =========  ======================================================

``clk`` and ``pclk`` are asynchronous to each other and need no phase or
frequency relation at the chip level. The setup uncertainty is 225 ps and the
hold uncertainty 50 ps on both. Each clock has one tree inside the block. Its
insertion delay below is the mean arrival at the block's registers from the
clock pin, and the Liberty models include it in their arcs from the clock
pins.

.. table:: Clock insertion delay in ns, from the clock pin to the block's registers

   ======  =====  ============  ==========  =========  =========
   Corner  Clock  Mean arrival  Ideal edge  Model min  Model max
   ======  =====  ============  ==========  =========  =========
   slow    clk    2.483         2.229       1.857      2.489
   slow    pclk   0.947         0.817       0.729      0.848
   fast    clk    0.994         0.920       0.779      1.044
   fast    pclk   0.389         0.348       0.319      0.360
   ======  =====  ============  ==========  =========  =========

The mean arrival is taken with the SDC's sg13g2_buf_4 driving the clock
pin, and the ideal edge column without it. The model's minimum and maximum
are its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which are
written at an ideal edge, as the whole model is. The block's insertion
delay therefore grows with the edge that the chip's tree delivers, by up to
0.25 ns on ``clk`` at the slow corner between an ideal edge and the SDC's
driver. The ``clk`` port net, from the pin to its two root buffers,
carries 0.114 pF in the typical SPEF against 0.023 pF in signoff-5, and the
difference on ``clk`` was 0.10 ns in views-1. The chip should balance the
mean arrival at its own edge rate. The figures are from run views-3
(``scripts/compare_views.py`` with and without ``--ideal-edges`` on the
final database and views of signoff-7).

Resets
------

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each is
released inside the block through a two-flop synchronizer on its own clock.
Both must be held low for at least the length below, with their clock
running, so that every synchronizer and the bridge handshake are cleared.

.. table:: Resets

   ===========  ========  ==============  =====================================================
   Reset        Clock     Minimum length  Released
   ===========  ========  ==============  =====================================================
   ``rst_n``    ``clk``   160 ns          at the second ``clk`` edge that sees it high, and the
                                          time base reads 0 in the cycle after
   ``presetn``  ``pclk``  160 ns          at the second ``pclk`` edge that sees it high, with
                                          ``apb_pready`` low until then
   ===========  ========  ==============  =====================================================

Either reset may be asserted alone at any time, and they may be released in
either order or together. While the core is in reset, and until the APB side
has seen its release, every APB access is refused at once with
``apb_pslverr`` and writes nothing, and ``link_valid`` stays low. An access
that starts within eight ``pclk`` cycles after ``rst_n`` rises may be refused
in the same way, so configuration should start after that time. In scan test
``test_mode`` bypasses both synchronizers, and the tester holds both resets
released through shift and capture.

Port budgets
------------

Delays are counted at the block's pins from the mean arrival of the clock at
the block's registers. The minimum delay of every port is 0 ns, so data at an
input may change right at that arrival. The block was closed against these
budgets with a ``sg13g2_buf_4`` driving each input and the loads below. The
Liberty models give the resulting setup, hold and clock-to-output arcs at the
pins, without the driving cells, which the chip supplies.

.. table:: Port budgets

   ===============================  =======  ======  ============  ============  ==========
   Ports                            Clock    Mode    Input delay   Output delay  Load
   ===============================  =======  ======  ============  ============  ==========
   ``adc_data``                     clk      both    2.6 ns                      10 fF
   ``link_ready``                   clk      both    3.75 ns                     20 fF
   ``link_data``, ``link_valid``    clk      both                  3.75 ns       20 fF
   ``apb_psel`` to ``apb_pwdata``   pclk     both    8.0 ns                      20 fF
   ``apb_prdata``, ``apb_pready``,  pclk     both                  8.0 ns        20 fF
   ``apb_pslverr``
   ``scan_in[6:0]``                 clk      both    2.0 ns
   ``scan_out[6:0]``                clk      both                  2.0 ns        20 fF
   ``scan_in[7]``                   pclk     both    2.0 ns
   ``scan_out[7]``                  pclk     both                  2.0 ns        20 fF
   ``scan_en``, ``test_mode``       both     shift   2.0 ns
   ===============================  =======  ======  ============  ============  ==========

In ``func`` the chip holds ``scan_en`` and ``test_mode`` low, and the block
is timed with both at 0. The ADC budget assumes that the converters abut the
south edge, and the link budget that the serializer sits across the die.

Scan
----

Scan is full, with every flop in one of eight chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 25 MHz (40 ns) on both
clocks, and the lengths below are from the chain report of run signoff-7.

.. table:: Scan chains

   =====  ========  ======  =============================================
   Chain  Clock     Flops   First and last flop
   =====  ========  ======  =============================================
   0      ``clk``   1,383   channel 0 sample, channel 15 baseline sum
   1      ``clk``   1,383   channel 0 edge sum, channel 15 edge sum
   2      ``clk``   1,383   fitter 0 numerator, fitter 1 divisor
   3      ``clk``   1,383   fitter 0 divide flag, fitter 1 result
   4      ``clk``   1,383   fitter 0 walk multiplier, fitter 1 walk multiplier
   5      ``clk``   1,383   fitter 0 walk multiplier, fitter 1 walk multiplier
   6      ``clk``   1,386   event-buffer bank 0 read data, bank 3 read data
   7      ``pclk``  91      APB side read data, APB reset synchronizer
   =====  ========  ======  =============================================

A pattern needs 1,386 shift cycles for the longest chain. ``test_mode`` is
held high for the whole test and takes both resets straight from their pins.
``scan_en`` high selects shift, makes every clock gate transparent and holds
every SRAM enable off, so the macros are neither read nor written during
shift. ``scan_en`` low with ``test_mode`` high gives a capture cycle. The
macros are not scanned, and their BIST inputs are tied low inside the block.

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
slow one, run views-3 failed on 13 of 14 slacks at the slow corner. The
figures below are from run views-3 on the final database of signoff-7.

.. table:: Model figures in ns, worst over each group, clock-to-output at the SDC's load

   ======  =========  ======  =====  ============
   Corner  Ports      Setup   Hold   Clock to out
   ======  =========  ======  =====  ============
   slow    ADC in     -1.172  1.500
   slow    link in    0.184   1.486
   slow    link out                  2.874
   slow    APB in     0.760   0.524
   slow    APB out                   1.756
   slow    scan in    0.331   1.338
   slow    scan out                  3.706
   slow    resets in  -0.398
   fast    ADC in     -0.500  0.615
   fast    link in    0.005   0.628
   fast    link out                  1.172
   fast    APB in     0.269   0.224
   fast    APB out                   0.700
   fast    scan in    0.071   0.585
   fast    scan out                  1.417
   fast    resets in  -0.186
   ======  =========  ======  =====  ============

.. table:: Worst slack in ns of the block and of its model, and the model's gap

   ======  =========  ======  ======  ======  =====  =====  ======  ===================
   Corner  Ports      Setup   Model   Gap     Hold   Model  Gap     Gap without derates
   ======  =========  ======  ======  ======  =====  =====  ======  ===================
   slow    ADC in     3.307   3.376   0.069   0.426  0.656  0.231   -0.080
   slow    link in    0.713   0.842   0.129   0.455  0.699  0.244   0.077
   slow    link out   2.895   2.924   0.029   0.263  0.230  -0.033  -0.035
   slow    APB in     9.956   10.010  0.054   0.215  0.312  0.098   0.048
   slow    APB out    10.840  10.850  0.010   0.453  0.440  -0.012  -0.013
   slow    scan in    3.737   3.817   0.080   0.578  0.793  0.215   -0.063
   slow    scan out   3.783   3.799   0.016   0.273  0.239  -0.033  -0.035
   slow    resets in  7.107   7.891   0.784                         0.776
   fast    ADC in     4.128   4.177   0.049   0.150  0.227  0.077   -0.013
   fast    link in    2.445   2.511   0.066   0.140  0.223  0.084   0.015
   fast    link out   3.280   3.271   -0.009  0.089  0.094  0.005   -0.009
   fast    APB in     11.070  11.090  0.020   0.058  0.092  0.034   -0.020
   fast    APB out    11.430  11.420  -0.010  0.154  0.159  0.005   -0.010
   fast    scan in    4.681   4.733   0.052   0.188  0.247  0.060   0.008
   fast    scan out   4.776   4.764   -0.012  0.104  0.110  0.005   -0.012
   fast    resets in  7.347   7.683   0.336                         0.333
   ======  =========  ======  ======  ======  =====  =====  ======  ===================

A positive gap means that the model is optimistic. OpenSTA writes the
models without the timing derates, and the chip's own derates reach only
the clock-to-output arcs, which are delays. The output groups therefore
agree within 33 ps. The setup and hold constraints of the inputs are checks,
which no derate reaches, so the models are optimistic there by up to
0.24 ns at the slow corner and 0.08 ns at the fast corner. The chip must
keep that margin on every path into the block's inputs, or time those
paths flat with the netlist and SPEF. Note that the block's hold slack at
the fast corner is 0.140 ns on ``link_ready`` and 0.058 ns on the APB
inputs, so a chip path that meets hold against the model by less than the
gap misses it in the block.

Without derates the gaps are the models' own error. The inputs differ
because the models' constraints are scalars written at ideal input edges,
while the block is timed with the SDC's driving cells. With both sides
timed at ideal edges (``scripts/compare_views.py --ideal-edges``) the input
groups agree exactly. The outputs of the fast model are then 20 to 24 ps
pessimistic, and those of the slow model 51 to 63 ps, so the ideal-edge run
fails on the slow APB and scan outputs:

::

    FAIL: 2 slacks differ by more than 60 ps
      slow APB out max: block 10.890 ns, model 10.830 ns, both without derates
      slow scan out max: block 3.853 ns, model 3.790 ns, both without derates

The output gap at ideal edges was 50 to 58 ps on signoff-6 and was not
traced.

On signoff-7 the comparison fails at the slow corner on the ADC, link and
scan inputs. On the ADC and link inputs the model is pessimistic for setup
by 71 to 80 ps and optimistic for hold by 75 to 77 ps, without derates, and
on the scan inputs it is 63 ps pessimistic for setup:

::

    FAIL: 5 slacks differ by more than 60 ps
      slow ADC in max: block 3.590 ns, model 3.510 ns, both without derates
      slow ADC in min: block 0.716 ns, model 0.791 ns, both without derates
      slow link in max: block 1.049 ns, model 0.978 ns, both without derates
      slow link in min: block 0.758 ns, model 0.835 ns, both without derates
      slow scan in max: block 4.013 ns, model 3.950 ns, both without derates

In views-1 the same groups differed by at most 40 ps, and in views-2 (on
signoff-6) by up to 78 ps on the ADC and link inputs alone. Since the inputs
agree exactly at ideal edges, the difference comes from the driving cells,
most likely from the slower edge at the ``clk`` pin of the larger port net
(see Clocks). It was not traced further, and the check stays failed until
it is. The derated gaps in the table include it.

The reset rows are not compared. The block bounds ``rst_n`` and ``presetn``
with ``set_max_delay 7.5 -ignore_clock_latency``, while the model turns the
bound into a setup arc against the clock pin that takes the insertion delay
as credit, so it allows 0.8 ns more at the slow corner. The block's own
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

Left to the chip
----------------

.. table:: Items left to the chip

   ===================  ====================================================  ================================================
   Item                 Block                                                 Chip
   ===================  ====================================================  ================================================
   Metal density and    No metal fill on any layer, only filler cells. The    Fill over the block's outline and check the
   fill                 sign-off's DRC did not check density.                 kit's density rules, Metal1 to TopMetal2, on
                                                                              the whole chip.
   TopMetal2            Draws no shape on it (``make check-topmetal2`` on     Power straps and routes over the block, keeping
                        the signoff-7 GDS).                                   5 um between lines where one is over 5 um wide
                                                                              and they run side by side for over 50 um (the
                                                                              kit's TM2.bR), in straps and rings too.
   Keep-out             The LEF blocks Metal1 to TopMetal1 over the whole     No cell inside the outline and no route over it
                        outline. Signal metal reaches the edge on Metal2      below TopMetal2. Along the edges the chip keeps
                        (north and south) and Metal3 (east and west), and     its wires at minimum spacing from the block's
                        Metal4 comes within 0.7 um of the north and south     pins and wires, which only the chip's DRC
                        edges. Metal1, Metal5 and TopMetal1 stay at least     checks, since the block was checked alone.
                        9.44 um inside.
   Antenna              The block's own nets pass the antenna check from      Long nets into the block's inputs (``link_ready``
                        the pin inward. The LEF carries no antenna gate       and the APB inputs from across the die) get a
                        area for its pins.                                    diode at the pin or a layer change near it, on
                                                                              the chip's side.
   ===================  ====================================================  ================================================

Power figures
-------------

The idle and full-load power are measured by ``make power`` on the final
netlist. The power check builds a gate-level simulation of ``10_final.v`` in
Verilator, runs the idle test (baseline noise on every channel, no crossing)
and the sustained full-load workload on it, and dumps a VCD of each
measurement window. OpenROAD reads each VCD with ``9_eco.typical.spef`` at
the typical corner (1.2 V, 25 C), and every pin takes its activity from the
trace (297,481 of 297,481 pins in both windows). The simulation has no cell
delays, so glitch power is left out. Standard cells and SRAM macros are
given apart, because the idle target of the specification counts the
standard cells alone.

.. table:: Idle and full-load power, typical corner (run signoff-7)

   ==========  ==============  =========  ==========================
   Workload    Standard cells  Macros     Measurement window (ns)
   ==========  ==============  =========  ==========================
   idle        10.231 mW       0.001 mW   215,283.8 to 297,963.8
   full load   68.139 mW       0.266 mW   215,283.8 to 292,083.8
   ==========  ==============  =========  ==========================

Idle power is 15.02% of full load for the standard cells and 14.96% with the
macros, against the specification's limit of 18%.

Make targets
------------

.. table:: Targets that build the hand-off

   ========================  ======================================================================
   Target                    Builds
   ========================  ======================================================================
   ``make finish``           the final database, DEF, netlist and GDS in ``build/flow``
                             (``10_final``), after every stage before it
   ``make views``            the hand-off views in ``build/views``: ``sinu_tsp.gds``,
                             ``sinu_tsp.lef``, ``sinu_tsp_slow.lib``, ``sinu_tsp_fast.lib``,
                             ``sinu_tsp.v``, ``sinu_tsp_slow.spef``, ``sinu_tsp_typical.spef``,
                             ``sinu_tsp_fast.spef``, ``sinu_tsp_func.sdc`` and
                             ``sinu_tsp_shift.sdc``
   ``make power-sources``    ``signoff/power_sources.toml``, the feed points of the IR-drop run
   ``make signoff``          all of the above, the sign-off run and the project's own checks,
                             among them ``make check-topmetal2``
   ``make signoff-checks``   the project's own checks on the final database alone
   ========================  ======================================================================
