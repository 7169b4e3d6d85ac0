views-7: hand-off views of release 2.0
=======================================

Run views-7 is ``make views`` at four threads on the final database of run
route-9, then ``make compare-views`` and ``make clock-edges``. The LEF and
both Liberty models of ``build/views`` were committed in ``views/`` (commit
a7c1908).

LEF
---

``build/views/sinu_tsp.lef`` equals the LEF of release 1.2 byte for byte
(``cmp``), and ``scripts/compare_lef.py`` ends in ``LEF PASS: same size, pin
names, pin order, directions, layers and rectangles``.

Models
------

The first ``make compare-views``, run by ``make signoff`` in record
signoff-11, passed at the model's edges and failed with the SDC's drivers
on one slack::

    FAIL: 1 slacks with the model better by more than 10 ps or differing by more than 60 ps
      slow APB in max: block 10.180 ns, nominal model 10.190 ns, both without derates, optimistic

Both slacks came from ``report_checks -format json``, which prints four
significant digits, so a slack above 10 ns is read in steps of 10 ps, the
optimism limit itself. The script now writes each worst slack at full
precision from its path end (commit f538fef), which gives 10.1820 and
10.1869 ns, 4.8 ps apart. Run again, both runs passed::

    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps

With the SDC's drivers the largest gap is 6 ps (hold of the slow APB
inputs, pessimistic) and the largest optimism 5 ps (setup of the slow APB
inputs). At the model's edges every group agrees within 1 ps, and the tree
arcs equal the block's earliest and latest register.

.. table:: What the models give the chip, 1.2 (views-6) against 2.0

   ==============================================  ===============  ===============
   Figure                                          1.2              2.0
   ==============================================  ===============  ===============
   ``clk`` mean arrival with the driver, slow      2.461 ns         2.662 ns
   ``clk`` mean arrival with the driver, fast      1.004 ns         0.981 ns
   ``clk`` tree arcs, slow (min, max)              2.108, 2.791 ns  2.140, 2.787 ns
   ``clk`` tree arcs, fast (min, max)              0.867, 1.128 ns  0.854, 1.140 ns
   ``pclk`` mean arrival with the driver, slow     0.923 ns         0.937 ns
   ADC in setup, hold, slow                        -0.978, 1.894    -1.054, 1.712
   link out clock to output, slow                  3.232 ns         3.462 ns
   ==============================================  ===============  ===============

Clock edge
----------

``make clock-edges`` times the registers of the final layout with the
clock ports at an ideal edge, at the edge of the SDC's driver and at slower
edges, in one session for each corner, without the driver's own delay. On
``clk`` at the slow corner the mean arrival is 2.602 ns at an ideal edge,
2.636 ns at the driver's 55 ps, 2.709 ns at 0.2 ns and 2.778 ns at 0.4 ns;
at the fast corner 0.962, 0.971, 1.021 and 1.052 ns. The spread of the
registers is the same at every edge (0.679 ns at the slow corner). Release
1.1 gave 35 and 10 ps between the ideal edge and the driver's (views-5),
and 2.0 gives 34 and 9 ps. The full table is in the integration notes.

Route-10
--------

The views of route-10 (commit c9d191f) replace these. Its LEF is the same,
and its models differ at the scan inputs alone, whose buffer nets had lost
their parasitics in route-9 under bracketed names (``scan_in[6]`` presents
10.8 fF in place of 8.2 fF). ``make compare-views`` passed both runs on
them.

Not run
-------

The typical corner's model is not written, as in every release. Only the
sign-off's ``rebuilt`` check compares the committed models with those that
``make views`` writes.
