release-4: the release run of Sinu-TSP 2.0
==========================================

Run release-4 was ``make signoff SIGNOFF_ARGS="--release --record"`` in a
fresh clone of commit 4dba1b8 with no build folder, so every stage from
synthesis on was made in the run: the flow to ``10_final``, the views and
the project's own checks. Nothing was changed in the checkout. The flow and
the views took 1 hour 20 minutes at the Makefile's thread counts (four,
and eight for the routing stages).

The sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run only compares with ``runs/signoff.csv``, so the figures are
renewed by a run of their own (signoff-15, on main's database of route-13)
and the Makefile's note now says so. ``signoff run signoff/sinu_tsp.toml
--release`` was then made by hand in the same clone on the database that
the run had built, with ``runs/signoff.csv`` of commit 4dba1b8, which
still held release 1.2's figures.

Rebuild
-------

The run repeats route-13 exactly. Its three repair rounds printed route-13's
lines to the last digit::

    setup 0.1033 hold 0.0505 shift_hold -0.2418 electrical 0 clock_slew 0.1096
    setup 0.3030 hold 0.0514 shift_hold -0.1070 electrical 0 clock_slew 0.1096
    setup 0.3466 hold 0.0510 shift_hold 0.0510 electrical 0 clock_slew 0.1096

The sign-off's ``rebuilt`` check passed: the LEF and both Liberty models
that the run wrote equal the committed views of route-13.

Own checks
----------

Every own check passed, with the figures of record signoff-14::

    scan shift build/flow/10_final.v: PASS
    reset_xcheck: PASS
    POWER PASS
    check_floorplan: 59 checks, 0 failed
    TOPMETAL2 PASS: sinu_tsp has no shape on GDS layer 134
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    PASS: no slack with the model better by more than 10 ps or differing by more than 60 ps
    MACRO RESET PASS: no asynchronous reset or set reaches a walk SRAM macro

``make power`` gave 46.181 mW at full load and 8.147 mW at idle (17.64%,
17.53% with the macros), and the quiet-period run and the clock reports
passed.

Sign-off with the release bars
------------------------------

``signoff run signoff/sinu_tsp.toml --release`` took 34 minutes at four
jobs::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 405 s
    PASS  drc          3 of 3 items passed, 821 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  bench        16 of 16 items passed, 883 s
    PASS  clocks       16 of 16 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1534 s
    FAIL  mutants      0 of 2 items passed, 1810 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
    FAIL  record       38 of 51 items passed, 0 s
            fail period_ns: 6.666, recorded as 7.5 (within 0.15)
            fail power_mw: 17.013, recorded as 14.776 (within 0.296)
            fail setup_slack_ns: 0.34658, recorded as 0.11247 (within 0.133)
    SIGNOFF FAIL sinu_tsp (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, levels, faults

Release 2.0 is not signed off. At a release the mutant check counts the
locked bench alone, which catches 24 of 30 and 11 of 20 (design review,
Open weaknesses). The record group compared with release 1.2's figures;
the figures that it measured equal those of signoff-15, which commit
83332f6 holds in ``runs/signoff.csv``, so a release run at that commit
would pass the record group. That run was not made. Every other group
passed with the release bars, DRC with the kit's deck among them.
