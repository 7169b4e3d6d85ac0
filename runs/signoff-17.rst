signoff-17: sign-off of route-15
================================

Run signoff-17 is ``signoff run signoff/sinu_tsp.toml --only`` with every
group but ``drc`` and ``frozen``, at four jobs and with ``--record``, on the
final database and the views of run route-15 (commit 9371418 holds its
views), beside ``make signoff-checks`` on the same database. It took 28
minutes.

::

    PASS  slack        42 of 42 items passed, 634 s
    PASS  bench        16 of 16 items passed, 547 s
    OPEN  mutants      1 of 2 items passed, 1693 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 18.668 (at most 18.29)
    SIGNOFF FAIL sinu_tsp (not signed off): 27 passed; failed: goals; open: mutants; not applicable: faults, record; not run: frozen, drc, levels

Every group but the goals and the pending mutant bar passed, and the
figures of ``runs/signoff.csv`` are this run's. The bench group ran the
extra run ``mixed_heights`` with the others. The ``power_mw`` goal failed,
and the miss now stands in the pending list with its cause (record
route-15).

.. table:: Main figures

   ===================================================  ===============  ===============
   Figure                                               route-14         route-15
   ===================================================  ===============  ===============
   setup, slow corner, ``func``                         +0.367 ns        +0.241 ns
   hold, fast, typical and slow corners                 +0.009, +0.077,  +0.031, +0.083,
                                                        +0.130 ns        +0.126 ns
   clock slew at register pins, typical corner          144.0 ps         108.4 ps
   port skew, slow corner                               0.331 ns         0.250 ns
   worst capacitance against its limit                  298.2 of 300 fF  287.5 of 300 fF
   ``power_mw`` (goal at most 18.29 mW)                 18.082 mW        18.668 mW
   static IR drop, VDD and VSS                          0.033%, 0.033%   0.032%, 0.037%
   ===================================================  ===============  ===============

The mutant check drew the same 20 control mutants as signoff-16 plus the
extra runs of commit d60fa15 and ``mixed_heights``: 26 of 30 over all
modules (86.7%) and 13 of 20 in control logic (65%, bar 70%); the locked
bench alone gives 80% and 45%.

The own checks of ``make signoff-checks`` passed, except ``make power``:
scan shift through every chain, the reset x-check, the floorplan check (59
checks), the quiet-period run, the TopMetal2 check, ``make compare-views``
(both runs) and ``make macro-reset``. Its ``make power`` stopped in
OpenSTA's ``read_vcd`` (``Error: session.tcl, 9 stoll``): the trace of
route-15's netlist gave the testbench parameter ``RESET_MINIMUM_NS`` the
identifier code ``#b(``, and the reader took ``r160 #b(`` for a time stamp.
The clock reports that read its instance table then failed too.
``make power`` now renames such codes (commit 57a4d4a), and its run on
route-15 measured::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        24.945     6.922    18.314    50.180     0.299    50.478
    idle             3.695     0.812     4.514     9.021     0.001     9.022
    FIGURE idle_power_ratio_pct 17.98
    FIGURE idle_power_ratio_macros_pct 17.87
    FAIL full-load standard-cell power is 50.180 mW, above 49.37 mW
    FAIL idle standard-cell power is 9.021 mW, above 8.7 mW

Both bounds of 2.0 are missed, and the idle ratio holds under 18% by 0.02
points. The cause is the ``clk`` tree of route-15 (record route-15).

The kit's DRC deck with its extra rules ran apart on the same GDS, as
``signoff run signoff/sinu_tsp.toml --only drc`` (run drc-17, 61 minutes)::

    PASS  drc          3 of 3 items passed, 3676 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules with no marker, and the GDS holds every shape and
cell of the database. The ``frozen`` group was not run, as in signoff-16.
