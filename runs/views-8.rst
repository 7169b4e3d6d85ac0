views-8: hand-off views of the mended 2.0
=========================================

Run views-8 is ``make views`` at four threads on the final database of run
route-13, then ``make compare-views`` and ``make clock-edges`` inside
``make signoff-checks`` (record signoff-14). The LEF and both Liberty
models of ``build/views`` were committed in ``views/`` (commit 4dba1b8).

``build/views/sinu_tsp.lef`` equals the LEF of release 1.2 byte for byte
(``cmp``). Both runs of ``make compare-views`` passed::

    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps

.. table:: What the models give the chip, route-10 (views-7) against route-13

   ==============================================  ===============  ===============
   Figure                                          route-10         route-13
   ==============================================  ===============  ===============
   ``clk`` mean arrival with the driver, slow      2.662 ns         2.455 ns
   ``clk`` mean arrival with the driver, fast      0.981 ns         0.904 ns
   ``clk`` tree arcs, slow (min, max)              2.140, 2.787 ns  1.904, 2.622 ns
   ``clk`` tree arcs, fast (min, max)              0.854, 1.140 ns  0.771, 1.067 ns
   ADC in setup, hold, slow                        -1.054, 1.712    -0.964, 1.849
   link out clock to output, slow                  3.462 ns         3.062 ns
   ``rst_n`` arc, slow and fast                    0.478, 0.179 ns  0.600, 0.233 ns
   ``presetn`` arc, slow and fast                  0.453, 0.171 ns  0.471, 0.177 ns
   ==============================================  ===============  ===============

The tree of route-11 came out about 0.2 ns earlier than route-9's at the
slow corner with the same spread budget met (0.753 ns), so every arc that
starts at ``clk`` moved with it. The ``rst_n`` arc grew by 0.12 ns with the
clocked copy of the core reset, whose first stage samples the pin.

``make clock-edges`` gives a mean ``clk`` arrival at the slow corner of
2.395 ns at an ideal edge, 2.430 ns at the driver's 56 ps, 2.501 ns at
0.2 ns and 2.570 ns at 0.4 ns, and 0.885, 0.894, 0.944 and 0.974 ns at the
fast corner. The table is in the integration notes.

The typical corner's model is not written, as in every release. Only the
sign-off's ``rebuilt`` check compares the committed models with those that
``make views`` writes.
