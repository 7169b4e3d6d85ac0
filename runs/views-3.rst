views-3: timing models of signoff-7 against the block
=====================================================

Run views-3 compared the timing models of run signoff-7 with the block's
own timing of the same final database. ``scripts/compare_views.py`` is
unchanged since views-1. The run read the final database, its SPEF and the
views that ``make views`` wrote in signoff-7, and the committed LEF and
models (commit 6723f1a) equal those views byte for byte. The comparison ran
as ``make compare-views`` does, at two threads. Two more runs of the script
on the same files followed, one with ``--ideal-edges`` and one with the fast
model in place of the slow one (``--model slow=build/views/sinu_tsp_fast.lib``),
each at two threads and about two minutes long.

The comparison failed at the slow corner on the ADC and link inputs, as in
views-2, and now on the setup of the scan inputs as well:

::

    FAIL: 5 slacks differ by more than 60 ps
      slow ADC in max: block 3.590 ns, model 3.510 ns, both without derates
      slow ADC in min: block 0.716 ns, model 0.791 ns, both without derates
      slow link in max: block 1.049 ns, model 0.978 ns, both without derates
      slow link in min: block 0.758 ns, model 0.835 ns, both without derates
      slow scan in max: block 4.013 ns, model 3.950 ns, both without derates

With ideal edges the inputs agree exactly, but the outputs of the slow
model are 51 to 63 ps pessimistic, so that run failed too, where views-2
passed with 50 to 58 ps:

::

    FAIL: 2 slacks differ by more than 60 ps
      slow APB out max: block 10.890 ns, model 10.830 ns, both without derates
      slow scan out max: block 3.853 ns, model 3.790 ns, both without derates

The fast model in place of the slow one failed on 13 of the 14 compared
slacks at the slow corner, as it must:

::

    FAIL: 13 slacks differ by more than 60 ps
      slow link out max: block 2.925 ns, model 4.687 ns, both without derates

The input failures have the same cause as in views-2. The model is
pessimistic for setup and optimistic for hold, as if the block's registers
saw the clock later than the model assumes, and the inputs agree exactly
at ideal edges, so the difference comes with the SDC's driving cell on the
clock pin. The mean ``clk`` arrival with sg13g2_buf_4 on the pin is
0.254 ns behind the one at an ideal edge (0.242 ns in views-2). The ``clk``
port net carries 0.114 pF in the typical SPEF of signoff-7, against
0.106 pF in signoff-6 and 0.023 pF in signoff-5. The output gap at ideal
edges was not traced. No fix was made in this run.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - views-2 (signoff-6)
     - views-3 (signoff-7)
   * - worst input gap without derates
     - 78 ps (link), check failed on 4 slacks
     - 80 ps (ADC), check failed on 5 slacks
   * - worst input gap, setup, derated
     - 0.128 ns (link)
     - 0.129 ns (link)
   * - worst input gap, hold, derated
     - 0.243 ns (link)
     - 0.244 ns (link)
   * - worst output gap, derated
     - 0.031 ns
     - 0.033 ns
   * - worst input gap, fast corner, derated
     - 0.082 ns (link)
     - 0.084 ns (link)
   * - output gap at ideal edges, slow model
     - 50 to 58 ps, passed
     - 51 to 63 ps, failed on 2 slacks
   * - ``clk`` mean arrival, with driver and at an ideal edge
     - 2.462 and 2.220 ns
     - 2.483 and 2.229 ns
   * - ``pclk`` mean arrival, with driver and at an ideal edge
     - 0.937 and 0.813 ns
     - 0.947 and 0.817 ns
   * - fast model at the slow corner
     - 12 of 14 slacks failed
     - 13 of 14 slacks failed

The full tables are in the integration notes. Not checked in this run: the
LEF against the floorplan, which is unchanged since views-1, and the SPEF
of the views against the ECO stage's.
