route-8: the repair of route-7 again, with strong drivers
=========================================================

Run route-8 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` at commit d84765f in a copy of route-7's build folder, so only the
repair on extracted parasitics was made again, on route-7's routed
database. Its ECO gives a register over its capacitance limit, and a driver
over 1.0 ns of edge on a path within 0.3 ns of setup, a strong buffer
beside it, and routes again every net that a pin left or joined.

::

    eco: 1 register outputs over their capacitance limit buffered
    eco: 4 drivers over 1.0 ns on paths within 0.3 ns, 4 strengthened
    eco: 97 cells added, 223 nets rerouted
    setup -0.1162 hold 0.0502 shift_hold -0.3869 electrical 0

The repair started from -0.19 ns in place of route-7's -0.61 ns and left no
slew or capacitance violation, but the coincidence unit's record writing
missed by 0.116 ns (``pair_pending[1]`` to ``record_data[17]``), which the
repair had judged at +0.117 ns. Across the four rounds of route-7 and
route-8 the paths came out of routing 0.23 to 0.32 ns slower than the
repair's estimate of the nets that it changed. The shift-mode hold miss of
0.387 ns is a hold buffer on the ``scan_en`` port net in the middle of the
die, as in route-7's first round.

The run was stopped in its second round, since route-7's tree misses the
spread budget and the tree stage had changed (commit efb8c46). The ECO now
repairs setup to a margin of 0.35 ns and gives input ports without a buffer
one beside their pin before hold repair (commit 72b6408).
