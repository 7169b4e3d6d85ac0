views-2: timing models of signoff-6 against the block
=====================================================

Run views-2 compared the timing models of run signoff-6 with the block's
own timing of the same final database, with the scripts of commit d5daa41
(``scripts/compare_views.py`` is unchanged since views-1). The views were
not written again. The run read the final database, its SPEF and the views
that ``make views`` wrote in signoff-6, and the committed LEF and models
equal those views byte for byte. It ran ``make compare-views`` and two runs
of ``scripts/compare_views.py``, one with ``--ideal-edges`` and one with the
fast model in place of the slow one (``--model slow=build/views/sinu_tsp_fast.lib``),
each at two threads and about two minutes long.

The comparison failed on the ADC and link inputs at the slow corner:

::

    FAIL: 4 slacks differ by more than 60 ps
      slow ADC in max: block 3.587 ns, model 3.510 ns, both without derates
      slow ADC in min: block 0.718 ns, model 0.790 ns, both without derates
      slow link in max: block 1.095 ns, model 1.026 ns, both without derates
      slow link in min: block 0.733 ns, model 0.811 ns, both without derates

With ideal edges it passed, with the inputs equal and the outputs of the
slow model 50 to 58 ps pessimistic:

::

    PASS: every compared slack within 60 ps

The fast model in place of the slow one failed on 12 of the 14 compared
slacks at the slow corner, as it must:

::

    FAIL: 12 slacks differ by more than 60 ps
      slow link out max: block 2.963 ns, model 4.692 ns, both without derates

The model is pessimistic for setup and optimistic for hold on both input
groups, as if the block's registers saw the clock later than the model
assumes. The mean ``clk`` arrival with the SDC's sg13g2_buf_4 on the pin is
0.242 ns behind the one at an ideal edge, against 0.101 ns in views-1, and
the ``clk`` port net carries 0.106 pF in the slow SPEF of signoff-6 against
0.023 pF in that of signoff-5. The slower edge at the pin is the likely
cause, because the inputs agree exactly at ideal edges. It was not traced
further, and no fix was made in this run.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - views-1 (signoff-5)
     - views-2 (signoff-6)
   * - worst input gap without derates
     - 40 ps (link)
     - 78 ps (link), check failed
   * - worst input gap, setup, derated
     - 0.219 ns (link)
     - 0.128 ns (link)
   * - worst input gap, hold, derated
     - 0.220 ns (link)
     - 0.243 ns (link)
   * - worst output gap, derated
     - 0.020 ns
     - 0.031 ns
   * - worst input gap, fast corner, derated
     - 0.089 ns (link)
     - 0.082 ns (link)
   * - ``clk`` mean arrival, with driver and at an ideal edge
     - 2.683 and 2.582 ns
     - 2.462 and 2.220 ns
   * - ``pclk`` mean arrival, with driver and at an ideal edge
     - 1.153 and 1.000 ns
     - 0.937 and 0.813 ns
   * - fast model at the slow corner
     - 13 of 14 slacks failed
     - 12 of 14 slacks failed

The full tables are in the integration notes. Not checked in this run: the
LEF against the floorplan, which views-1 did and which the unchanged LEF
does not need again, and the SPEF of the views against the ECO stage's.
