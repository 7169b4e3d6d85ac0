Release note
============

Sinu-TSP 2.0 (not signed off)
-----------------------------

Sinu-TSP 2.0 is the 150 MHz speed grade of the function of 1.2, with its
ports, pins and outline, under the locked limits of that grade (``clk`` at
6.666 ns, crossings bounded by 6.666 ns). Its RTL shortens the paths that
record measure-1 found too deep or too long for the period (specification,
Timing at 150 MHz; design review rows T1 to T10), gates the fitters' new
walk stages (rows W1 to W4), and mends four faults found after the first
layout (rows F1 and F2, commit 2645b22, row F3, commit a281a22, and row F4,
commit 84e525d): the baseline follows a held step of the dark level whose
samples straddle LOW, legal full-rate pulses with long tails and any
heights never reload it, and no input of a
walk SRAM or of its clock gate moves when ``rst_n`` falls. The flow places each
SRAM capture register under its pin, clocks the SRAMs ahead of it, puts the
first buffer of each gated tree beside its gate, and repairs with strong
drivers on long wires and on clock leaves over the clock slew limit. The
channel takes one cycle more (4 cycles from the last gate sample to its
candidate); every other cycle figure of 1.2 stays.

.. table:: Figures of release 2.0 (route-15, signoff-17) against 1.2

   ===============================================  ==================  ==================
   Figure                                           1.2 (release-3)     2.0 (signoff-17)
   ===============================================  ==================  ==================
   ``clk`` period                                   7.5 ns              6.666 ns
   setup slack, slow corner, ``func``               +0.112 ns           +0.241 ns
   hold slack, fast, typical and slow corners       +0.052, +0.082,     +0.031, +0.083,
                                                    +0.114 ns           +0.126 ns
   full-load standard-cell power, ``make power``    39.893 mW           50.180 mW
   idle standard-cell power                         7.030 mW            9.021 mW
   idle share, standard cells and with macros       17.62%, 17.51%      17.98%, 17.87%
   ``clk`` spread, slow and fast                    0.717, 0.248 ns     0.742, 0.263 ns
   ``clk`` mean arrival with the SDC's driver,      2.461, 1.004 ns     2.638, 0.971 ns
   slow and fast
   clock gate cells, flops                          118, 9,775          144, 10,504
   ===============================================  ==================  ==================

For the chip: the pins, the outline and the LEF are those of 1.2 (equal byte
for byte, run route-15), and the timing models are new (integration notes,
Release 2.0 at 150 MHz). It is not released: the ``clk`` tree of route-15
breaks the power bounds of 2.0 (50.180 against 49.37 mW at full load,
9.021 against 8.70 mW at idle) and the ``power_mw`` goal (18.668 against
18.29 mW), at a release the locked bench alone counts for the mutant bars
of 85% and 70% (24 of 30 and 9 of 20 in run signoff-17), and the
coincidence window is 3.554 ns against the 4 ns of the requirements while
the locked bench holds its clamp. No release run has been made of
route-15. The last one (record release-5, commit b8d526c) rebuilt route-14,
the layout before row F4, exactly from an empty checkout, passed every own
check and 30 sign-off groups with the release bars, and failed the mutant
bars. Release 1.2 is built from commit e099f07 with the 133 MHz limits that it
holds.

Sinu-TSP 1.2
------------

Sinu-TSP 1.2 is a new implementation of the function of 1.1 that draws
less power at full load, with the same ports, pins and outline. Its RTL
adds 57 bank gates behind the project's clock-gate wrapper on the register
banks that held their value in most full-load cycles (record power-5;
specification, Bank gates; design review rows G1 to G8) and no register.
The RTL was frozen at commit 896a6a8, and the locked testbench passes
unchanged. The tree stage builds the ``clk`` tree with the clock input
buffer that 1.1 added by ECO, a trunk on Metal4 and Metal5, ``sg13g2_buf_4``
leaves, root gates moved to their registers, and the balancing delay
buffers below the gates, so that they stop with them at idle (records
tree-3 and gates-1). The layout was made from synthesis (run route-5),
and the ECO configuration and scripts of 1.1 have left main: release 1.1
is built from commit c860d79.

.. table:: Figures of release 1.2 against 1.1

   ===============================================  ==================  ==================
   Figure                                           1.1 (release-2)     1.2 (release-3)
   ===============================================  ==================  ==================
   full-load standard-cell power, ``make power``    68.181 mW           39.893 mW
   idle standard-cell power                         10.273 mW           7.030 mW
   idle share, standard cells and with macros       15.07%, 15.01%      17.62%, 17.51%
   sign-off power group ``power_mw``                24.399 mW           14.776 mW
   setup slack, slow corner, ``func``               +0.022 ns           +0.112 ns
   hold slack, fast, typical and slow corners       +0.043, +0.068,     +0.052, +0.082,
                                                    +0.101 ns           +0.114 ns
   ``clk`` mean arrival with the SDC's driver,      2.418, 0.993 ns     2.461, 1.004 ns
   slow and fast
   ``clk`` spread, clock tree report, slow, fast    0.663, 0.248 ns     0.717, 0.248 ns
   ``clk`` tree levels, buffers and gates           11 to 19; 2,221     12 to 17; 2,464
                                                    buffers, 95 delay,  buffers, 650
                                                    60 gates            delay, 117 gates
   ``clk`` tree power at full load                  26.835 mW           13.700 mW
   clock gate cells, flops                          61, 9,775           118, 9,775
   placed cells                                     93,961              90,662
   worst model optimism, with drivers and derates   0.005 ns            0.010 ns
   ===============================================  ==================  ==================

For the chip: the pins, the outline and the LEF are those of 1.1 (the LEF
is equal byte for byte, run views-6). The timing models are new, with
43 ps more ``clk`` insertion delay at the slow corner and a 0.683 ns span
of register arrivals against 0.632 ns, and the integration notes give
their tables. The block draws 28.3 mW less at full load and 3.2 mW less at
idle; the idle share rose to 17.62%, within the specification's 18%.

Release 1.2 is the layout of commit e099f07. Its release run (record
release-3), one ``make signoff SIGNOFF_ARGS=--release`` from a checkout of
that commit laid empty, ended in ``SIGNOFF PASS sinu_tsp: 31 passed`` with
the release bars and an empty pending list, and the project's own checks
passed, ``make power`` and ``make compare-views`` included. Its figures
equal those of run signoff-9, which also ran the kit's extra DRC rules on
the GDS of 1.2 with no violation. The LEF and both models are committed in
``views/``; the LEF is unchanged since commit 3286423.

Changed against the aim of a leaner tree: the ``clk`` tree has fewer
levels but 650 delay buffers against 95, because the balancing delay stands
below the gates so that it stops at idle, and its spread grew from 0.663 to
0.717 ns at the slow corner, within the 0.9 ns budget. Left to the chip,
as in 1.1: metal density and fill, the TopMetal2 layer, antenna protection
on long nets into the block's inputs.

Sinu-TSP 1.1
------------

Sinu-TSP 1.1 is release 1.0 with one ECO and new timing models. The ECO
puts an ``sg13g2_buf_16`` beside the ``clk`` pin of the final database of
1.0, so that the pin drives 22 fF in place of 0.144 pF, and leaves every
cell of 1.0 in place (run clock-buffer-1). ``make`` still builds the
database of 1.0 from the frozen RTL and scripts, and the ECO is a scripted
stage on it with its own sign-off configuration,
``signoff/sinu_tsp_eco.toml``. ``pclk`` keeps its pin as in 1.0.

The timing models take their setup and hold arcs from the block's own
derated timing, state the reset bounds that the block checks, count each
output load once and are written at the edges that the SDC's drivers give
at the pins. ``make compare-views`` holds them within 10 ps of the block's
own timing at both corners, with and without derates, where the models of
1.0 were optimistic by up to 0.244 ns on input hold and 2.46 ns on the
``rst_n`` bound (runs views-4 and views-5). The margin that 1.0 asked the
chip to keep by hand is no longer needed.

.. table:: Figures of release 1.1 against 1.0

   ===============================================  ==================  ==================
   Figure                                           1.0 (signoff-7)     1.1 (release-2)
   ===============================================  ==================  ==================
   setup slack, slow corner, ``func``               +0.025 ns           +0.022 ns
   hold slack, fast, typical and slow corners       +0.043, +0.068,     +0.043, +0.068,
                                                    +0.101 ns           +0.101 ns
   ``clk`` insertion delay, slow corner             2.483 ns            2.418 ns
   clock skew, port skew                            0.644, 0.373 ns     0.632, 0.372 ns
   load on the ``clk`` pin                          0.144 pF            0.022 pF
   placed cells                                     93,960              93,961
   idle and full-load standard-cell power           10.231 and          10.273 and
                                                    68.139 mW           68.181 mW
   idle share, standard cells                       15.02%              15.07%
   worst model optimism, with drivers and derates   0.244 ns            0.005 ns
   ===============================================  ==================  ==================

The hand-off views are those of the table of 1.0, written from the ECO's
final database (``12_final``), and the GDS is streamed by ``make
eco-finish``. The LEF and both models are committed in ``views/`` (commit
3286423).

Release 1.1 is the layout of commit c860d79. Its release run (record
release-2), one ``make signoff SIGNOFF_ARGS=--release`` from a checkout of
that commit laid empty, ended in ``SIGNOFF PASS sinu_tsp: 30 passed`` for
the database of 1.0 and ``SIGNOFF PASS sinu_tsp_eco: 32 passed`` for the
ECO's, both with the release bars and empty pending lists, and the
project's own checks passed on the ECO's database, ``make compare-views``
included. The figures above are those of that run, equal to those of runs
signoff-7 and signoff-8.

Without derates the hand-off models are pessimistic by the block's derates
that their checks carry (up to about 0.2 ns at the slow corner), so the
60 ps bar without derates is held by the models as OpenSTA writes them,
which ``make views`` leaves beside them. The models are written at the
edges that the SDC's drivers give at the pins, and the integration notes
give how far a sharper or slower clock edge moves the block's registers.
Left to the chip, as in 1.0: metal density and fill, the TopMetal2 layer,
antenna protection on long nets into the block's inputs.

Sinu-TSP 1.0
------------

Sinu-TSP 1.0 is the hardened ``sinu_tsp`` block laid out from commit
6723f1a inside the outline frozen at RTL freeze (die 2,307.36 x 1,557.36 um).
Its layout, sign-off and project checks are those of run signoff-7
(``runs/signoff-7.rst``), and its release bars ran at commit 999eeb8, which
adds that run's record and changes no input of the flow (record release-1).

Contents
~~~~~~~~

.. table:: Hand-off views

   ==========================  =============  ======================================================
   View                        Committed      Built by
   ==========================  =============  ======================================================
   ``sinu_tsp.gds``            no             ``make finish``, copied by ``make views``
   ``sinu_tsp.lef``            ``views/``     ``make views``, abstract with pins and obstructions
   ``sinu_tsp_slow.lib``       ``views/``     ``make views``, ``func`` at 1.08 V, 125 C
   ``sinu_tsp_fast.lib``       ``views/``     ``make views``, ``func`` at 1.32 V, -40 C
   ``sinu_tsp.v``              no             ``make views``, final netlist
   ``sinu_tsp_*.spef``         no             ``make views``, slow, typical and fast corners
   ``sinu_tsp_func.sdc``,      no             ``make views``
   ``sinu_tsp_shift.sdc``
   ==========================  =============  ======================================================

The integration notes give the pins, supplies, feed points, clocks, resets,
port budgets, scan chains, the items left to the chip and the power figures.

Figures
~~~~~~~

.. table:: Figures of run signoff-7

   ===============================================  ==========================================
   Figure                                           Value
   ===============================================  ==========================================
   setup slack, slow corner, ``func``               +0.025 ns at 7.5 ns
   hold slack, fast, typical and slow corners       +0.043, +0.068 and +0.101 ns
   ``clk`` insertion delay and skew                 2.483 ns and 0.644 ns
   port skew                                        0.373 ns
   clock pin slew, typical corner                   93.9 ps
   logic cells, placed cells                        73,388 and 93,960
   utilization of the core                          56.4%
   static IR drop                                   0.032% (0.38 mV)
   power, sign-off power group                      24.36 mW
   idle and full-load standard-cell power           10.231 and 68.139 mW (15.02%)
   SRAM macro power, idle and full load             0.001 and 0.266 mW
   coverage, lines and branches                     100% and 99.7%
   mutants caught by the top-level bench            28 of 30 and 17 of 20
   ===============================================  ==========================================

What is signed off
~~~~~~~~~~~~~~~~~~

Run signoff-7 (``make signoff SIGNOFF_ARGS=--record`` at commit 6723f1a)
ended in ``SIGNOFF PASS sinu_tsp`` with every group passed, an empty
``signoff/pending``, and the project's own checks passed: scan shift
through every chain, the four-state reset check, the idle-power ratio, the
floorplan check, the clock tree reports, the quiet-period run and the
TopMetal2 check. The release bars then ran on the same build at commit
999eeb8 (``signoff run --release``, record release-1) and ended in
``SIGNOFF PASS sinu_tsp: 31 passed``. The checkout of signoff-7 was laid
empty at 7c23d9a and brought to later commits during the flow, as its record
says, so the release was not made by one ``make signoff`` from a checkout of
the release commit laid empty.

Not signed off by the ``signoff`` command, and left to the chip: metal
density and fill, the TopMetal2 layer, antenna protection on long nets into
the block's inputs, and timing across the block's edge. The Liberty models
miss the project's own comparison bar of 60 ps against the block's timing
on the slow ADC, link and scan inputs (run views-3), which the integration
notes give with the margin that the chip must keep.
