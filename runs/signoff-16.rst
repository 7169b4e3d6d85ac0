signoff-16: sign-off of route-14
================================

Run signoff-16 is ``signoff run signoff/sinu_tsp.toml --only`` with every
group but ``drc`` and ``frozen``, at four jobs and with ``--record``, on the
final database and the views of run route-14 (commit 26fd173 holds its
views), beside ``make signoff-checks`` and ``make clock-edges`` on the same
database. It took 36 minutes.

::

    PASS  slack        42 of 42 items passed, 832 s
    PASS  electrical   19 of 19 items passed, 827 s
    PASS  clocks       16 of 16 items passed, 1338 s
    PASS  lvs          11 of 11 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1851 s
    OPEN  mutants      1 of 2 items passed, 2130 s
    N/A   record       49 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL sinu_tsp (not signed off): 28 passed; open: mutants; not applicable: levels, faults, record; not run: frozen, drc

Every group but the pending mutant bar passed, and the figures of
``runs/signoff.csv`` are this run's.

.. table:: Main figures

   ===================================================  ===============  ===============
   Figure                                               route-13         route-14
   ===================================================  ===============  ===============
   setup, slow corner, ``func``                         +0.347 ns        +0.367 ns
   hold, fast, typical and slow corners                 +0.051, +0.096,  +0.009, +0.077,
                                                        +0.163 ns        +0.130 ns
   clock slew at register pins, typical corner          109.6 ps         144.0 ps
   port skew, slow corner                               0.308 ns         0.331 ns
   worst capacitance against its limit                  298.7 of 300 fF  298.2 of 300 fF
   ``power_mw`` (goal at most 18.29 mW)                 17.013 mW        18.082 mW
   static IR drop, VDD and VSS                          0.071%, 0.045%   0.033%, 0.033%
   ===================================================  ===============  ===============

The worst capacitance is now on ``u_event_buffer.record_word[32]_reg/Q``,
and the worst clock pin on ``u_coincidence.record_data[43]_reg/CLK``. The
mutant check drew from the new RTL: 26 of 30 over all modules (86.7%) and
10 of 20 in control logic (50%, bar 70%). Three of the control survivors
are new, in the channel's age count and run (98, 99 and 103), and the
others are of the kinds argued in the design review.

The own checks passed: scan shift through every chain, the reset x-check,
``make power`` (49.351 mW at full load, 8.510 mW at idle, 17.24% and 17.14%
with the macros), the floorplan check (59 checks), the quiet-period run,
the TopMetal2 check, the clock reports, ``make compare-views`` (both runs)
and ``make macro-reset``. The kit's DRC deck with its extra rules ran apart
on the same GDS, as ``signoff run signoff/sinu_tsp.toml --only drc`` (run
drc-16, 60 minutes)::

    PASS  drc          3 of 3 items passed, 3599 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules with no marker, and the GDS holds every shape and
cell of the database.
