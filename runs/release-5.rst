release-5: the release run of route-14
======================================

Run release-5 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of commit b8d526c with no build folder, so every stage from synthesis on
was made in the run: the flow to ``10_final``, the views, the project's own
checks and ``signoff run signoff/sinu_tsp.toml --release``. Nothing was
changed in the checkout. The run took 1 hour 45 minutes, beside CI run
ci-15 for its first 24 minutes.

Rebuild
-------

The run repeats route-14 exactly. Its one repair round printed route-14's
line to the last digit, and the final stage's digest equals that of
main's build::

    setup 0.3667 hold 0.0089 shift_hold 0.0089 electrical 0 clock_slew 0.1440

The sign-off's ``rebuilt`` check found the views that the run wrote equal
to the committed ones.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 2055 s
    FAIL  mutants      0 of 2 items passed, 2382 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 45 % (at least 70), 9 of 20 caught (1 others proved equivalent)
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF FAIL sinu_tsp (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every group but ``mutants`` passed with the release bars, ``record``
among them: every figure lies within the bars of ``runs/signoff.csv``,
which holds signoff-16's figures. At a release the mutant bars count the
locked bench alone, which catches 24 of 30 and 9 of 20; with the extra
bench the figures are 26 of 30 and 13 of 20 (run ci-15). The DRC group of
a release ran the kit's deck without its extra rules (590 rules); the
extra rules are clean in run drc-16.

The own checks passed: scan shift through every chain, the reset x-check,
``make power`` (17.24% and 17.14%, the figures of signoff-16), the
floorplan check (59 checks), the quiet-period run, the TopMetal2 check,
the clock reports, ``make compare-views`` (both runs) and ``make
macro-reset``.

Not signed off: the mutant bars at a release, and the coincidence window of
the pending list, which no sign-off group judges.
