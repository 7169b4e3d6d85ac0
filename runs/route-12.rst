route-12 and route-13: the clock leaves of the event buffer's record register
=============================================================================

Runs route-12 and route-13 are ``make FLOW_DIR=build/flow THREADS=4
ROUTE_THREADS=8 finish`` in route-11's build folder after a change to
``flow/eco.tcl``, so that only the repair rounds and the final stage were
made again, from route-11's routed database. Each round now gives a clock
leaf buffer whose register pins exceed the sign-off's clock slew limit of
150 ps at the typical corner the largest buffer, ``sg13g2_buf_16``, routes
its two nets again, and is met only when no register clock pin exceeds
the limit (record signoff-13, where eight pins of the event buffer's
record register read 181 ps).

Route-12 (commit 0891331) took the fitters' root gates and the SRAM clock
pins for registers, and strengthened four leaves: the two of the record
register and the two trunk leaves before the fitters' gates, whose pins
read 162 and 216 ps. The fitters' trees then came up to 80 ps earlier and
the ``clk`` spread at the slow corner rose from 0.753 to 0.854 ns, over the
budget of 0.80 ns, so route-12 was not used. Route-13 judges register pins
alone, as the sign-off does, and strengthened the two leaves of the record
register.

::

    route-12  setup 0.0179 hold 0.0250 shift_hold -0.2154 electrical 0 clock_slew 0.1351
    route-12  setup 0.3039 hold 0.0503 shift_hold 0.0503 electrical 0 clock_slew 0.1351
    route-13  setup 0.1033 hold 0.0505 shift_hold -0.2418 electrical 0 clock_slew 0.1096
    route-13  setup 0.3030 hold 0.0514 shift_hold -0.1070 electrical 0 clock_slew 0.1096
    route-13  setup 0.3466 hold 0.0510 shift_hold 0.0510 electrical 0 clock_slew 0.1096

.. table:: Route-11 against route-13 (the repair stage's extraction)

   =========================================  ===============  ===============
   Figure                                     route-11         route-13
   =========================================  ===============  ===============
   setup, hold after repair                   +0.351, +0.051   +0.347, +0.051
   repair rounds                              3 of 3           3 of 3
   clock slew at register pins, typical       0.181 ns         0.110 ns
   ``clk`` spread, slow and fast              0.753, 0.281 ns  0.753, 0.281 ns
   least gating check slack                   +1.171 ns        +1.172 ns
   area with macros (um2)                     1,965,030        1,965,059
   =========================================  ===============  ===============

Each round of route-13 strengthened the same two leaves in its first
pass, and the third round met shift-mode hold, as in route-11. The spread
is route-11's, since the two leaves reach no register that sets the
earliest or latest arrival. The LEF of ``make views`` equals 1.2's byte
for byte. The sign-off of route-13 is in record signoff-14.
