signoff-14: sign-off of route-13
================================

Run signoff-14 is ``signoff run signoff/sinu_tsp.toml --only`` with every
group but ``drc`` and ``frozen``, at four jobs, on the final database and
the views of run route-13 (commit 4dba1b8), beside ``make signoff-checks``
and ``make clock-edges`` on the same database. It took 27 minutes.

::

    PASS  slack        42 of 42 items passed, 551 s
    PASS  electrical   19 of 19 items passed, 548 s
    PASS  clocks       16 of 16 items passed, 969 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1175 s
    OPEN  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL sinu_tsp (not signed off): 28 passed; failed: record; open: mutants; not applicable: levels, faults; not run: frozen, drc

Every group but ``record`` and the pending mutant bar passed. The record
group compared the figures with ``runs/signoff.csv``, which still held
release 1.2's (period 7.5 ns, ``power_mw`` 14.776 mW), because this run was
made without ``--record``. The figures are renewed by the release run.

.. table:: Main figures

   ===================================================  ===============
   Figure                                               route-13
   ===================================================  ===============
   setup, slow corner, ``func``                         +0.347 ns
   hold, fast, typical and slow corners                 +0.051, +0.096,
                                                        +0.163 ns
   clock slew at register pins, typical corner          109.6 ps
   port skew, slow corner                               0.308 ns
   worst capacitance against its limit                  298.7 of 300 fF
   ``power_mw``                                         17.013 mW
   static IR drop, VDD and VSS                          0.071%, 0.045%
   ===================================================  ===============

The own checks passed: scan shift through every chain, the reset x-check,
``make power`` (46.181 mW at full load, 8.147 mW at idle, 17.64% and 17.53%
with the macros), the floorplan check (59 checks), the quiet-period run,
the TopMetal2 check, the clock reports, ``make compare-views`` (both runs)
and ``make macro-reset``. The kit's DRC deck with its extra rules runs
apart (record release-4).
