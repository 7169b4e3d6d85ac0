views-9: hand-off views of route-14
===================================

Run views-9 is ``make views`` at four threads on the final database of run
route-14, then ``make compare-views`` and ``make clock-edges`` inside
``make signoff-checks`` (record signoff-16). The LEF and both Liberty
models of ``build/views`` were committed in ``views/`` (commit 26fd173).

``build/views/sinu_tsp.lef`` equals the committed LEF, and so 1.2's, byte
for byte (``cmp``). Both runs of ``make compare-views`` passed::

    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps

.. table:: What the models give the chip, route-13 (views-8) against route-14

   ==============================================  ===============  ===============
   Figure                                          route-13         route-14
   ==============================================  ===============  ===============
   ``clk`` mean arrival with the driver, slow      2.455 ns         2.512 ns
   ``clk`` mean arrival with the driver, fast      0.904 ns         0.922 ns
   ``clk`` tree arcs, slow (min, max)              1.904, 2.622 ns  1.962, 2.699 ns
   ``clk`` tree arcs, fast (min, max)              0.771, 1.067 ns  0.811, 1.107 ns
   ADC in setup, hold, slow                        -0.964, 1.849    -0.934, 1.584
   link out clock to output, slow                  3.062 ns         3.305 ns
   ``rst_n`` arc, slow and fast                    0.600, 0.233 ns  0.649, 0.250 ns
   ``presetn`` arc, slow and fast                  0.471, 0.177 ns  0.421, 0.162 ns
   ==============================================  ===============  ===============

The mean arrivals are those of the repair stage's clock report, and the
model figures those of the table that ``make compare-views`` writes.
``make clock-edges`` gives a mean ``clk`` arrival at the slow corner of
2.452 ns at an ideal edge, 2.486 ns at the driver's 56 ps, 2.559 ns at
0.2 ns and 2.627 ns at 0.4 ns, and 0.902, 0.911, 0.962 and 0.992 ns at the
fast corner. The table is in the integration notes.

The typical corner's model is not written, as in every release. Only the
sign-off's ``rebuilt`` check compares the committed models with those that
``make views`` writes.
