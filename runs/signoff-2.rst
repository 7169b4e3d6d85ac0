signoff-2: every group of the sign-off on route-2
==================================================

``signoff run signoff/sinu_tsp.toml -j 4`` ran every group on the routed
database of route-2 (commit 0cdb252, netlist and layout of 13a3056). It
took 52 minutes, most of it in ``drc`` (3,110 s), ``mutants`` and ``rtl``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or cause
   * - lock, design, size, structure, antenna, placement, parasitics,
       corners, bench, grid, coverage, exceptions, constrained, sdc,
       routing, macros, mutants, goals
     - pass
     - coverage 100% of lines and 99.7% of branches, mutants 86.7%
   * - crossings, equiv, rtl, lvs, drc
     - pass, but listed in pending
     - the rows were stale (``nothing fails under the pending row``)
   * - slack
     - open
     - setup -0.291 ns (slow, func), hold -0.313 ns (slow), -0.228 ns (typical), -0.181 ns (fast)
   * - electrical
     - open
     - slew at the buffer SRAMs' A_DIN up to 1.707 ns (limit 0.595), 37 loads over 300 fF, accumulator clock buffers at fanout 32
   * - clocks
     - open
     - clock-pin slew 192.7 ps at typical on 2 pins (limit 150 ps)
   * - gatesim, power, ir
     - error
     - the netlists have one port per bit
   * - record
     - open
     - ``runs/signoff.csv`` not yet written

The tool's lines for the three errors::

    OPEN  gatesim      0 of 2 items passed, 363 s
            error final/build: the final netlist lacks the RTL's ports adc_data, link_data, apb_paddr, apb_pwdata, apb_prdata and 2 more
    OPEN  power        0 of 1 items passed, 361 s
            error run: the final netlist lacks the RTL's ports adc_data, link_data, apb_paddr, apb_pwdata, apb_prdata and 2 more

Synthesis ran ``splitnets -ports``, which splits every bus port into single
bits, so neither netlist has the RTL's ports. Synthesis now splits only the
internal nets, and both netlists keep the buses.

The flow read setup +1.02 ns after routing where the sign-off read -0.291 ns
on the same database. The sign-off extracts with the same rule deck but gives
every cut layer a resistance (20 ohms for Via1 to Via4, where the technology
LEF sets Via1 alone), and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast corner, because the deck is nominal. The kit's
estimate script also sets each cut to a tenth of that resistance. The flow
now extracts and estimates the same way (run route-3), and a session that
read the sign-off's own SPEF into the flow reproduced -0.291 ns and
-0.313 ns exactly.

The slew and load misses are nets that repair judged on the lighter
estimate, among them the reset tree, which repair had built from chains of
the weakest buffer (edges of 1.8 ns and a recovery arrival of 8.9 ns at the
slow corner). Hold was not repaired after routing at all. The fixes are in
route-3: repair with margins on the corrected estimate, no weakest buffer,
repair after global routing, and a scripted repair on the extracted routed
design.
