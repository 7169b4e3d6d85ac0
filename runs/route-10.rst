route-10: route-9's repair with the renamed input buffers
=========================================================

Run route-10 is ``make FLOW_DIR=build/flow THREADS=4 ROUTE_THREADS=8
finish`` in route-9's build folder at commit 65a9c4b, whose ECO names the
input ports' new buffers without the brackets of bus ports
(``input_port_scan_in_6_`` for ``scan_in[6]``). Only the repair on
extracted parasitics and the final stage were made again, from route-9's
routed database. It took 45 minutes.

::

    setup 0.0204 hold 0.0448 shift_hold -0.3152 electrical 0
    setup 0.2118 hold 0.0503 shift_hold 0.0503 electrical 0

Both rounds give route-9's figures to the last digit, with the same cells
added and nets routed again (112 and 286 in the first round, 11 and 35 in
the second), the same ``clk`` spread (0.679 and 0.272 ns) and the same
area (1,958,674 um2 with the macros), so the names alone changed. The final
netlist has no instance name with a bracket from a port.

Its sign-off is in record signoff-12.
