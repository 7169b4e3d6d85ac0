Integration notes
=================

Sinu-TSP is delivered as a hard block for the chip top. This note gives what
the chip integration needs beyond the port and register descriptions of the
interface document.

Release 2.0 at 150 MHz
----------------------

Release 2.0 runs ``clk`` at 150 MHz (6.666 ns) with the pins and outline of
1.2, and ``views/`` holds its models, written by ``make views`` from the
final layout of run route-15, the layout of the RTL with the mends of
design review rows F1 to F4 (records route-15 and views-10). For the chip
it changes the following:

- The ADC buses keep their budget of 2.6 ns, so each converter must present
  its sample within 2.6 ns after the clock edge at the block's pins, out of
  a cycle of 6.666 ns. The link keeps 3.75 ns in and out, and the APB 8 ns
  on ``pclk`` at 50 MHz.
- The pins and outline are those of 1.2: the LEF equals 1.2's byte for
  byte.
- The resets are bounded at one core period, 6.666 ns against 7.5 ns in
  1.2, so the chip must bring each reset to its pin within 6.666 ns less the
  model's reset arc (see Timing models against the block).
- The ``clk`` arrivals at the registers, with the SDC's driver, have a mean
  of 2.638 ns at the slow corner and 0.971 ns at the fast corner (1.2: 2.461
  and 1.004 ns in views-6), and the model's tree arcs span 2.091 to
  2.798 ns and 0.850 to 1.126 ns. The SRAM clock pins are clocked ahead of
  their capture registers, from 2.223 ns at the slow corner.
- Standard-cell power at 150 MHz is 50.180 mW at full load and 9.021 mW at
  idle (typical corner, record signoff-17), against 39.893 and 7.030 mW at
  133 MHz. Both are above the bounds of 2.0 (49.37 and 8.70 mW).

.. table:: ``clk`` and ``pclk`` mean arrival at the registers against the edge at the clock pin, without the driver's own delay (ns, ``make clock-edges`` on route-15)

   ======  =====  =====  ===========  ======  ======  ======
   Corner  Clock  Ideal  Driver edge  0.1 ns  0.2 ns  0.4 ns
   ======  =====  =====  ===========  ======  ======  ======
   slow    clk    2.575  2.610        2.635   2.681   2.750
   slow    pclk   0.805  0.860        0.866   0.911   0.978
   fast    clk    0.951  0.960        0.987   1.010   1.041
   fast    pclk   0.317  0.331        0.353   0.375   0.405
   ======  =====  =====  ===========  ======  ======  ======

The SDC's ``sg13g2_buf_4`` gives an edge of 58 ps on ``clk`` and 89 ps on
``pclk`` at the slow corner (25 and 36 ps at the fast corner), at which the
models are written. A sharper edge makes every register earlier by up to
35 ps on ``clk`` and 55 ps on ``pclk`` at the slow corner, and a slower one
later by about 0.4 ns per ns of edge on ``clk``. The spread of the
registers does not change with the edge. The chip should balance its tree
to the mean arrival at its own edge rate, and the models hold at the edge
that they were written at.

The clock periods, the reset bound and the reset arcs in the sections
below are those of 2.0. Their other figures are those of release 1.2 where
they name no other run. The model comparison of 2.0 is in record views-10,
and its sign-off figures in record signoff-17.

Views
-----

``make views`` writes the hand-off views from the final database of the
release on main (``build/flow/10_final.odb``) into ``build/views``. The netlist, the LEF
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
date, and two writes from one database give identical files. The models now
committed were written by ``make views`` from the final database of release
1.2 (run route-5), and the sign-off of that database (signoff-9) found the
committed copies equal to the ones that it rebuilt, as did the release
run of 1.2 (release-3, a checkout of commit e099f07 laid empty), with
``SIGNOFF PASS sinu_tsp: 31 passed``. The LEF of 1.2 is the
LEF of release 1.1 byte for byte (run views-6), so it is unchanged since
commit 3286423. The views of release 1.1 (commit c860d79, run release-2)
are replaced, and the release note gives both.

The models are written without the SDC's driving cells, which the chip top
supplies, and would otherwise be counted into every arc from a port. They
are written at the edge that each driver gives at its pin, which
``make views`` also leaves as ``sinu_tsp_CORNER_edges.tcl``. They
list VDD and VSS as inputs without arcs, and the netlist has no supply
ports. The written SDCs fix the reference pins of the port budgets as
chosen at the slow corner. The sign-off picks them again at each corner, so
a flat analysis at the fast corner should source ``constraints/func.sdc``
instead. The measured idle and full-load power come with the views (see
Power figures below).

Outline and pins
----------------

Release 1.2 keeps the outline and every pin of release 1.1: its LEF
abstract has the same size and the same pins, in the same order, on the
same layers and rectangles (``scripts/compare_lef.py``, run views-6).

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
of the sign-off's static analysis of release 1.2 in run signoff-9, at the
typical corner (1.2 V) with the power of its workload run (14.78 mW in
all), by ``scripts/strap_currents.py build/signoff/sinu_tsp/ir``. The
script also checks that the feed points of each rail add up to that power
over the supply. Each rail carries 12.31 mA. The highest currents are on
the feed points at x = 785.78 um (VDD, 78 uA at the strap at 825 um) and
x = 1,134.62 um (VSS, 80 uA at 775 um). The nine straps above 1,100 um,
beside the SRAM banks, carry less than 0.5 mA each.

.. table:: Current by TopMetal2 strap (signoff-9)

   ===  =========  ===========  =============  ========================
   Net  Strap (y)  Feed points  Strap current  Largest feed point
   ===  =========  ===========  =============  ========================
   VDD  25 um      31           1.17 mA        50 uA at x = 785.78 um
   VDD  125 um     31           1.23 mA        64 uA at x = 1,638.50 um
   VDD  225 um     31           1.23 mA        61 uA at x = 1,095.86 um
   VDD  325 um     31           1.00 mA        57 uA at x = 1,095.86 um
   VDD  425 um     31           1.26 mA        70 uA at x = 1,095.86 um
   VDD  525 um     31           0.79 mA        49 uA at x = 1,095.86 um
   VDD  625 um     31           0.66 mA        50 uA at x = 398.18 um
   VDD  725 um     31           0.91 mA        56 uA at x = 1,483.46 um
   VDD  825 um     31           1.20 mA        78 uA at x = 785.78 um
   VDD  925 um     31           0.83 mA        49 uA at x = 863.30 um
   VDD  1,025 um   31           0.67 mA        50 uA at x = 1,793.54 um
   VDD  1,125 um   31           0.32 mA        27 uA at x = 1,405.94 um
   VDD  1,225 um   31           0.20 mA        29 uA at x = 863.30 um
   VDD  1,325 um   31           0.26 mA        27 uA at x = 1,173.38 um
   VDD  1,425 um   31           0.35 mA        53 uA at x = 863.30 um
   VDD  1,525 um   31           0.24 mA        46 uA at x = 1,173.38 um
   VSS  75 um      31           1.78 mA        77 uA at x = 669.50 um
   VSS  175 um     31           1.25 mA        65 uA at x = 1,134.62 um
   VSS  275 um     31           1.14 mA        58 uA at x = 1,057.10 um
   VSS  375 um     31           1.04 mA        52 uA at x = 1,057.10 um
   VSS  475 um     31           1.12 mA        75 uA at x = 1,599.74 um
   VSS  575 um     31           0.69 mA        45 uA at x = 359.42 um
   VSS  675 um     31           0.69 mA        41 uA at x = 514.46 um
   VSS  775 um     31           1.18 mA        80 uA at x = 1,134.62 um
   VSS  875 um     31           0.99 mA        64 uA at x = 902.06 um
   VSS  975 um     31           0.74 mA        48 uA at x = 1,832.30 um
   VSS  1,075 um   31           0.51 mA        36 uA at x = 824.54 um
   VSS  1,175 um   31           0.25 mA        30 uA at x = 824.54 um
   VSS  1,275 um   31           0.19 mA        22 uA at x = 1,212.14 um
   VSS  1,375 um   31           0.31 mA        34 uA at x = 902.06 um
   VSS  1,475 um   31           0.43 mA        67 uA at x = 1,134.62 um
   ===  =========  ===========  =============  ========================

The mean feed point carries 24.8 uA on VDD and 26.5 uA on VSS. Some points
on the ring carry next to nothing, since the straps beside them supply the
cells nearby.

.. table:: Static IR drop inside the block (signoff-9)

   ===  ================  ======================================================
   Net  Worst drop        Where
   ===  ================  ======================================================
   VDD  0.421 mV, 0.035%  ``clkbuf_regs_0_clk`` at (1,142.36, 771.57)
   VSS  0.306 mV, 0.026%  ``clkbuf_4_2_0_clk_buffered_regs`` at (772.76, 177.36)
   ===  ================  ======================================================

Both worst drops lie at buffers of the ``clk`` tree. Several terminals
around each worst point read the same voltage, and the script then names a
cell that draws current rather than a filler cell.

The block's drop adds to the chip's own drop from its supply down to the
feed points, and the sum must stay within 3% of the supply on each rail. A
static drop scales with the current. The power check (``make power``) gave
39.893 mW of standard-cell power at full load for release 1.2 (40.158 mW
with the macros, record power-6), 2.7 times the 14.78 mW of the sign-off's
own power group, which averages over the whole workload run, most of which
is reset and setup. At full load the worst drop of 0.421 mV (VDD) would
then be about 1.14 mV, or 0.095% (an estimate; release 1.1 gave 0.089% by
the same estimate). The block's
share is therefore set at 0.2% (2.4 mV at 1.2 V), which leaves 2.8%
(33.6 mV) for the chip's grid, TopMetal2 straps and TopVia2 arrays down to
the feed points.

Clocks
------

.. table:: Clocks

   =========  =========  =========  ======================================================
   Clock      ``func``   ``shift``  Drives
   =========  =========  =========  ======================================================
   ``clk``    6.666 ns   40 ns      the core and every port but APB, scan chains 0 to 6
   ``pclk``   20 ns      40 ns      the APB side of the bridge and its ports, scan chain 7
   =========  =========  =========  ======================================================

``clk`` and ``pclk`` are asynchronous to each other and need no phase or
frequency relation at the chip level. The setup uncertainty is 225 ps and the
hold uncertainty 50 ps on both. Each clock has one tree inside the block. Its
insertion delay below is the mean arrival at the block's registers from the
clock pin, and the Liberty models include it in their arcs from the clock
pins.

The ``clk`` pin drives one ``sg13g2_buf_16`` beside it (specification,
Clock input buffer), so the chip sees 19.7 fF on it (the model's pin
capacitance; 22.3 fF in release 1.1), against 0.144 pF in release 1.0. In
release 1.1 that buffer was added by an ECO; in 1.2 the tree stage places
it. ``pclk`` drives its tree directly and presents 52.4 fF (57.5 fF in
1.1).

.. table:: Clock insertion delay in ns, from the clock pin to the block's registers

   ======  =====  ============  ==========  =========  =========
   Corner  Clock  Mean arrival  Model edge  Model min  Model max
   ======  =====  ============  ==========  =========  =========
   slow    clk    2.461         2.437       2.108      2.791
   slow    pclk   0.923         0.862       0.817      0.880
   fast    clk    1.004         0.994       0.867      1.128
   fast    pclk   0.382         0.362       0.348      0.369
   ======  =====  ============  ==========  =========  =========

The mean arrival is taken with the SDC's ``sg13g2_buf_4`` driving the clock
pin, and includes that driver's own delay. The model edge column is the
mean arrival without the driver but at the edge that it gives at the pin,
59 ps on ``clk`` and 112 ps on ``pclk`` at the slow corner, at which the
models are written. The model's minimum and maximum are its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which equal the
block's earliest and latest register at that edge. At an ideal edge the
``clk`` arrivals of release 1.1 were 35 ps earlier at the slow corner and
10 ps at the fast corner, and the ``pclk`` arrivals 62 ps and 18 ps (run
views-5). That was not measured again for 1.2, whose clock pins drive the
same cells as in 1.1 (``sg13g2_buf_16`` on ``clk``, the tree's first
``sg13g2_buf_8`` on ``pclk``). The chip should balance its trees to the
mean arrival at its own edge rate. The figures are from run views-6
(``make compare-views`` on the final database of run route-5).

What changes for the chip in 1.2: the ``clk`` mean arrival rose by 43 ps
at the slow corner (2.418 to 2.461 ns) and 11 ps at the fast corner (0.993
to 1.004 ns), and the model's span from earliest to latest register widened
from 0.632 to 0.683 ns at the slow corner. The ``pclk`` arrivals fell by 24
and 7 ps. A chip that balanced its tree to the models of 1.1 must take the
new models' arcs. In release 1.0 the ``clk`` mean arrival was 2.483 ns at
the slow corner and 0.994 ns at the fast corner.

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
has seen its release, every APB access is refused with ``apb_pslverr`` and
writes nothing (interface, APB), and ``link_valid`` stays low. An access
that starts within eight ``pclk`` cycles after ``rst_n`` rises at the
nominal clocks (five ``clk`` cycles and three ``pclk`` cycles in general)
may be refused in the same way, so configuration should start after that
time. In scan test ``test_mode`` bypasses both synchronizers, and the tester
holds both resets released through shift and capture.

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
clocks, and the lengths below are from the chain report of run route-15
(release 2.0).

.. table:: Scan chains

   =====  ========  ======  =============================================
   Chain  Clock     Flops   First and last flop
   =====  ========  ======  =============================================
   0      ``clk``   1,487   channel 0 sample, channel 15 baseline sum
   1      ``clk``   1,487   channel 0 edge sum, channel 14 candidate sum
   2      ``clk``   1,487   channel 0 edge sum, channel 14 candidate sum
   3      ``clk``   1,487   fitter 0 divider remainder, fitter 1 divider divisor
   4      ``clk``   1,487   fitter 0 walk multiplier, fitter 1 walk multiplier
   5      ``clk``   1,487   fitter 0 walk multiplier, fitter 1 walk table read data
   6      ``clk``   1,491   event-buffer bank 2 read data, event-buffer bank 3 read data
   7      ``pclk``  91      APB read data, APB held write data
   =====  ========  ======  =============================================

A pattern needs 1,491 shift cycles for the longest chain. ``test_mode`` is
held high for the whole test and takes both resets straight from their pins.
``scan_en`` high selects shift, makes every clock gate transparent and holds
every SRAM enable off, so the macros are neither read nor written during
shift. ``scan_en`` low with ``test_mode`` high gives a capture cycle. The
macros are not scanned, and their BIST inputs are tied low inside the block.

Timing models against the block
-------------------------------

Each corner's model is written by OpenSTA's ``write_timing_model`` from the
final database, with the views' SPEF and ``constraints/func.sdc`` but
without the SDC's driving cells and output loads, which the chip supplies.
Every input instead gets the edge (``set_input_transition``) that its
driver gives there, measured in a session of its own with the drivers in
place, because the model's arcs are scalars in the input edge and the block
is signed off with those drivers.

OpenSTA sets the derates aside while it writes a model, and a chip that
applies the sign-off's 5% derates (``set_timing_derate -early 0.95 -late
1.05``) to its own cells reaches only the model's delay arcs with them, never
its checks. The arcs are therefore taken as follows:

.. table:: Arcs of the timing models

   ==================================  =========================================================================
   Arcs                                Taken from
   ==================================  =========================================================================
   clock to output                     the model as written, without derates, so that the chip derates them once
   ``min_clock_tree_path``,            the model as written, without derates
   ``max_clock_tree_path``
   setup and hold of each input        the model as written, shifted by the change that the block's own
                                       derates make to the worst slack from that pin, less the change that
                                       they make to the clock arrival at the reference register of the
                                       pin's budget
   setup of ``rst_n`` and ``presetn``  the block's derated path delay from the pin plus the recovery time
                                       of its synchronizer
   ==================================  =========================================================================

The shift is exact where every path from a pin ends at registers of one
clock edge, as in this block, because the slack then differs from the
check value by a constant. The setup and hold values then equal the block's
derated margins, and a chip that times a path into the block against the
model is told what the block's own derated timing allows. A chip that
times the model without derates gets those margins as they are, so the
model is pessimistic by the block's derates (up to 0.195 ns at the slow
corner and 0.079 ns at the fast corner in run views-4, on release 1.0) but
never optimistic.

The resets are bounded in the block with ``set_max_delay 6.666
-ignore_clock_latency``, one core period, in both modes. OpenSTA states such
a bound as a setup arc less the clock insertion delay, which let the chip
take that delay as credit (2.46 ns on ``rst_n`` and 0.76 ns on ``presetn``
at the slow corner in the models of release 1.0). The reset arcs hold the
block's own part of the bound instead. In the committed models, written
from the final layout of run route-15 (record views-10), they are 0.714 ns on
``rst_n`` and 0.500 ns on ``presetn`` at the slow corner, and 0.268 and
0.185 ns at the fast corner. The chip must bring each reset to its pin
within 6.666 ns less that figure, which is 5.952 ns on ``rst_n`` and
6.166 ns on ``presetn`` at the slow corner. Timed as an ordinary setup check
against the clock pin, the arc is pessimistic by the insertion delay.

OpenSTA folds the SDC's output loads into the reduced output nets when the
budgets are first timed, and ``write_timing_model`` removes them from its
table but not from those nets, so each clock-to-output arc counted its
load twice. ``flow/views.tcl`` removes the loads and reads the SPEF again
before it writes the model. That took 50 to 65 ps of pessimism off the
setup of the slow outputs and 20 to 30 ps off the fast ones, and 42 to
44 ps and 17 to 18 ps of optimism off their hold. ``make views`` also leaves the
model as written, without derates, beside each hand-off model
(``sinu_tsp_CORNER_nominal.lib``), for the comparison below. It is not a
hand-off view.

``make compare-views`` times each model at the chip level and compares it
with the block's own timing of the same database. The block is timed on the
database with the views' SPEF and ``constraints/func.sdc``, driving cells
included, once with the sign-off's derates and once without. The model is
instanced in a wrapper whose ports carry the same budgets, loads and
drivers. Each budget is moved from the block's reference register to the
wrapper's clock port by that register's early or late arrival, so the
wrapper's clock pin stands exactly where the chip's tree must put it. The
check fails where, for any group of ports at either corner, one of these
holds:

- with derates, the model's slack is better than the block's by more than
  10 ps, or differs from it by more than 60 ps
- without derates, the model's slack is better than the block's by more
  than 10 ps
- without derates, the slack of the model as written without derates is
  better than the block's by more than 10 ps, or differs from it by more than
  60 ps

``rst_n`` and ``presetn`` are compared each on its own. ``make
compare-views`` runs the comparison twice, once with the SDC's drivers and
once with the block timed without them at the edges that the model was
written at (``--model-edges``), where the clock tree arcs must also lie
within 60 ps of the block's earliest and latest register arrival. With a
driver on a clock pin, every register arrival carries the driver's own
delay, so the trees are compared at the model's edges alone. A check that
cannot run (a missing view, a failed session, no clock at a reference
register) fails. The figures below are from run views-6, on the final
database of release 1.2 (run route-5) with the committed models. Both runs
pass.

.. table:: Model figures in ns, worst over each group, clock-to-output at the SDC's load

   ======  ==========  ======  =====  ============
   Corner  Ports       Setup   Hold   Clock to out
   ======  ==========  ======  =====  ============
   slow    ADC in      -0.978  1.894
   slow    link in     -0.084  1.646
   slow    link out                   3.232
   slow    APB in      0.603   0.582
   slow    APB out                    1.692
   slow    scan in     0.536   2.025
   slow    scan out                   3.628
   slow    rst_n in    0.357
   slow    presetn in  0.346
   fast    ADC in      -0.429  0.793
   fast    link in     -0.096  0.688
   fast    link out                   1.299
   fast    APB in      0.221   0.246
   fast    APB out                    0.672
   fast    scan in     0.148   0.839
   fast    scan out                   1.459
   fast    rst_n in    0.141
   fast    presetn in  0.139
   ======  ==========  ======  =====  ============

.. table:: Worst slack in ns of the block and of its model with derates, and the gaps, with the SDC's drivers

   ======  ==========  ======  ======  ======  =====  =====  ======  ===================
   Corner  Ports       Setup   Model   Gap     Hold   Model  Gap     Gap without derates
   ======  ==========  ======  ======  ======  =====  =====  ======  ===================
   slow    ADC in      3.073   3.075   0.002   0.385  0.383  -0.002  0.002
   slow    link in     1.016   1.018   0.002   0.649  0.647  -0.002  -0.002
   slow    link out    2.675   2.674   -0.001  0.420  0.421  0.002   0.002
   slow    APB in      10.220  10.230  0.010   0.212  0.207  -0.005  0.010
   slow    APB out     10.890  10.880  -0.010  0.544  0.549  0.005   0.006
   slow    scan in     3.779   3.780   0.001   0.243  0.241  -0.002  0.002
   slow    scan out    4.018   4.016   -0.002  0.447  0.449  0.002   -0.002
   slow    rst_n in    7.135   7.134   -0.001                        0.000
   slow    presetn in  7.145   7.145   0.000                         0.000
   fast    ADC in      4.052   4.053   0.001   0.107  0.105  -0.001  0.002
   fast    link in     2.563   2.565   0.002   0.219  0.217  -0.001  -0.001
   fast    link out    3.199   3.199   0.000   0.149  0.150  0.001   -0.001
   fast    APB in      11.160  11.160  0.000   0.058  0.053  -0.004  -0.004
   fast    APB out     11.440  11.440  0.000   0.182  0.186  0.004   0.004
   fast    scan in     4.675   4.676   0.001   0.056  0.055  -0.001  -0.001
   fast    scan out    4.784   4.783   -0.001  0.149  0.150  0.001   0.001
   fast    rst_n in    7.356   7.356   0.000                         0.000
   fast    presetn in  7.358   7.357   -0.001                        0.000
   ======  ==========  ======  ======  ======  =====  =====  ======  ===================

A positive gap means that the model is optimistic. The last column is the
largest gap of the model as written without derates, timed without derates.
Every gap lies within 10 ps. The largest optimism is 10 ps, on the setup
of the slow APB inputs, whose slacks the comparison prints to 10 ps, and
5 ps elsewhere. At the model's edges every group agrees within 10 ps at
both corners (within 2 ps but for the APB groups, printed to 10 ps), and
the tree arcs equal the block's earliest and latest register.

The models hold for the drivers of the SDC. A chip edge at a clock pin
that is sharper than the model's moves the block's registers earlier, by
up to the ideal-edge figures of the Clocks section, which makes the model
optimistic on input setup and output hold by that much, and a slower edge
the other way round. A chip whose tree delivers an edge far from the
model's can time the paths across the boundary flat with the netlist and
SPEF. The models of release 1.0 failed this comparison on 51 slacks, with
the hold of ``link_ready`` optimistic by 0.244 ns at the slow corner and
the reset bound of ``rst_n`` by 2.46 ns (run views-4). No margin has to be
kept by hand on the models of release 1.1 or 1.2.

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
                        the GDS of clock-buffer-1).                           5 um between lines where one is over 5 um wide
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
measurement window. OpenROAD reads each VCD with
``9_eco.typical.spef`` at the typical corner (1.2 V, 25 C), and
every pin takes its activity from the trace (286,271 of 286,271 pins in both
windows). The simulation has no cell
delays, so glitch power is left out. Standard cells and SRAM macros are
given apart, because the idle target of the specification counts the
standard cells alone.

.. table:: Idle and full-load power, typical corner (run power-6, release 1.2)

   ==========  ==============  =========  ==========================
   Workload    Standard cells  Macros     Measurement window (ns)
   ==========  ==============  =========  ==========================
   idle        7.030 mW        0.001 mW   215,283.8 to 297,963.8
   full load   39.893 mW       0.266 mW   215,283.8 to 292,083.8
   ==========  ==============  =========  ==========================

Idle power is 17.62% of full load for the standard cells and 17.51% with the
macros, against the specification's limit of 18%. Release 1.1 measured
10.273 and 68.181 mW (15.07%, run release-2) and release 1.0 10.231 and
68.139 mW (run signoff-7). For the chip, 1.2 draws 28.3 mW less at full
load and 3.2 mW less at idle than 1.1, and its idle share is higher: at
idle the chip's supply sees 7.0 mW, at full load 40.2 mW with the macros.
The clock input buffer draws 0.041 mW at idle.

Make targets
------------

.. table:: Targets that build the hand-off

   ========================  ======================================================================
   Target                    Builds
   ========================  ======================================================================
   ``make finish``           the final database, DEF, netlist and GDS of release 1.2 in
                             ``build/flow`` (``10_final``), after every stage before it
   ``make views``            the hand-off views in ``build/views``: ``sinu_tsp.gds``,
                             ``sinu_tsp.lef``, ``sinu_tsp_slow.lib``, ``sinu_tsp_fast.lib``,
                             ``sinu_tsp.v``, ``sinu_tsp_slow.spef``, ``sinu_tsp_typical.spef``,
                             ``sinu_tsp_fast.spef``, ``sinu_tsp_func.sdc`` and
                             ``sinu_tsp_shift.sdc``
   ``make power-sources``    ``signoff/power_sources.toml``, the feed points of the IR-drop run
   ``make signoff``          all of the above, the sign-off run of ``signoff/sinu_tsp.toml``
                             and the project's own checks beside it, among them ``make
                             power``, ``make check-topmetal2`` and ``make compare-views``
   ``make signoff-checks``   the project's own checks on the final database alone
   ========================  ======================================================================
