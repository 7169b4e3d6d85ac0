Integration notes
=================

Sinu-TSP is delivered as a hard block for the chip top. This note gives what
the chip integration needs beyond the port and register descriptions of the
interface document.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/views``: the GDS, a LEF abstract, Liberty timing models at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the gate-level netlist, the
SPEF of the slow, typical and fast corners and the SDC of each mode. Each
timing model is written in an OpenROAD session of its own, with one corner
loaded, because a session with several corners gives the fast model the
slow clock-to-output. The models are written without the SDC's driving
cells, which the chip top supplies. The measured idle and full-load power
come with the views (see the README for the run that measured them).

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
3.75 ns). The APB ports have 8 ns input and output delay against ``pclk``.
Budgets are counted from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver ``clk`` to the block pin with the latency
that the Liberty model states.
