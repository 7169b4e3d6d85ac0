release-1: the release bars of Sinu-TSP 1.0
===========================================

``signoff run signoff/sinu_tsp.toml --release`` ran on the build of run
signoff-7, in its checkout brought to commit 999eeb8. That commit adds the
``runs/signoff.csv`` that signoff-7 recorded and changes no input of the
flow, so no stage was made again and the run judged the layout, netlist,
parasitics and views of signoff-7 with the release bars: nothing open,
committed views rebuilt, and figures within 2% of the record.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 763 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        42 of 42 items passed, 848 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS sinu_tsp: 31 passed; not applicable: frozen, levels, faults

Every group passed, with the same figures as signoff-7. The DRC of a release
of this size leaves out the kit's extra rules, which the DRC of signoff-7
ran and passed. Density was not checked in either run, and is left to the
chip's fill.

The project's own checks were not run again in this run, because they ran
on the same build in signoff-7 and passed there. This run was not a
``make signoff`` from a checkout of 999eeb8 laid empty: it reused the build
of signoff-7, whose checkout had been laid empty at 7c23d9a and brought to
the later commits as record signoff-7 describes.
