views-10: hand-off views of route-15
====================================

Run views-10 is ``make views`` at four threads on the final database of
run route-15 (5 minutes), then ``make compare-views`` inside ``make
signoff-checks`` (record signoff-17) and ``make clock-edges`` on its own.
The LEF and both Liberty models of ``build/views`` were committed in
``views/`` (commit 9371418).

``build/views/sinu_tsp.lef`` equals the committed LEF, and so 1.2's, byte
for byte (``cmp``). Both runs of ``make compare-views`` passed::

    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps

.. table:: What the models give the chip, route-14 (views-9) against route-15

   ==============================================  ===============  ===============
   Figure                                          route-14         route-15
   ==============================================  ===============  ===============
   ``clk`` mean arrival with the driver, slow      2.512 ns         2.638 ns
   ``clk`` mean arrival with the driver, fast      0.922 ns         0.971 ns
   ``clk`` tree arcs, slow (min, max)              1.962, 2.699 ns  2.091, 2.798 ns
   ``clk`` tree arcs, fast (min, max)              0.811, 1.107 ns  0.850, 1.126 ns
   ADC in setup, hold, slow                        -0.934, 1.584    -1.063, 1.977
   link out clock to output, slow                  3.305 ns         3.370 ns
   ``rst_n`` arc, slow and fast                    0.649, 0.250 ns  0.714, 0.268 ns
   ``presetn`` arc, slow and fast                  0.421, 0.162 ns  0.500, 0.185 ns
   ==============================================  ===============  ===============

The mean arrivals are those of the repair stage's clock report, and the
model figures those of the table that ``make compare-views`` writes. The
later arrivals follow the deeper ``clk`` tree of route-15 (record
route-15). ``make clock-edges`` gives a mean ``clk`` arrival at the slow
corner of 2.575 ns at an ideal edge, 2.610 ns at the driver's 58 ps,
2.681 ns at 0.2 ns and 2.750 ns at 0.4 ns, and 0.951, 0.960, 1.010 and
1.041 ns at the fast corner. The table is in the integration notes.

The typical corner's model is not written, as in every release. Only the
sign-off's ``rebuilt`` check compares the committed models with those that
``make views`` writes, and it passed in signoff-17.
