signoff-12: the groups that signoff-11 could not judge, on route-10
====================================================================

``signoff run signoff/sinu_tsp.toml --only
lock,bench,placement,parasitics,power,ir,slack,electrical,goals -j 6 --out
build/signoff/route-10`` on the final database of run route-10 at commit
65a9c4b, and ``signoff run ... --only rebuilt`` once the views of route-10
were committed (commit c9d191f). It took 12 minutes and ended::

    PASS  parasitics   3 of 3 items passed, 272 s
    PASS  slack        42 of 42 items passed, 272 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL sinu_tsp (not signed off): 9 passed; not run: ...
    PASS  rebuilt      3 of 3 items passed, 0 s

.. table:: Figures of route-10

   ================================  ==============  ==================
   Figure                            Bound           route-10
   ================================  ==============  ==================
   sign-off power ``power_mw``       18.29 mW        17.098 mW
   static IR drop, VSS and VDD       3%              0.042%, 0.033%
   setup slack, slow corner          >= 0            +0.212 ns
   hold slack, every corner          >= 0            +0.050 ns
   loaded nets without parasitics    0               0 of 96,132
   ================================  ==============  ==================

Not run on route-10: the other groups, DRC and LVS among them, which
signoff-11 passed on route-9, whose layout differs from route-10's in the
names of six buffers alone. ``make compare-views`` on the views of route-10
passed both runs (no slack of a model better than the block's by more than
10 ps or off by more than 60 ps). No run with
``--record`` has been made on route-10, so ``runs/signoff.csv`` still holds
the figures of release 1.2.
