power-7: power of the 150 MHz layout
====================================

``make power`` on the final database of run route-6 (``10_final.odb`` with
``9_eco.typical.spef``, typical corner, every pin annotated from the trace),
run by ``make signoff`` in the same build folder at commit f5b8828, whose
RTL, constraints, flow and power script equal those of main at c911ed8. It
took 1,422 s at four threads.

::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        26.077     6.765    16.724    49.565     0.299    49.864
    idle             3.583     0.792     3.666     8.041     0.001     8.042
    FIGURE idle_power_ratio_pct 16.22
    FIGURE idle_power_ratio_macros_pct 16.13
    FAIL full-load standard-cell power is 49.565 mW, above 49.37 mW

.. table:: Against the bounds of release 2.0 and release 1.2 at equal energy per cycle (mW)

   ===================  ==========  ===============================  ==========
   Figure               Bound       1.2 (power-6) times 7.5/6.666    2.0
   ===================  ==========  ===============================  ==========
   full load            49.37       44.88                            49.565
   idle                 8.70        7.909                            8.041
   ratio, std cells     18%         17.62%                           16.22%
   ratio, with macros   18%         17.51%                           16.13%
   ===================  ==========  ===============================  ==========

Full load misses its bound by 0.195 mW (0.4%), and idle and the ratio are
met. Power was added at full load alone, as the specification's power rule
expects for registers behind gates that are closed at idle, so the ratio
fell.

.. table:: Power by unit, flops and clock cells named after the unit, macros included, with 1.2 (power-6) scaled by 7.5/6.666 (mW)

   ==================  ==========  =========  ==========  =========
   Unit                Full load   Full load  Idle        Idle
                       1.2 scaled  2.0        1.2 scaled  2.0
   ==================  ==========  =========  ==========  =========
   gated clock trees   9.47        10.866     0.070       0.070
   fitters (2)         8.23        9.765      0.199       0.199
   channels (16)       7.65        8.886      3.094       3.112
   other cells         6.54        6.890      0.799       0.878
   free clock tree     5.48        5.311      3.189       3.226
   sorter              4.84        5.079      0.052       0.052
   event buffer        1.37        1.467      0.099       0.099
   coincidence unit    1.20        1.211      0.023       0.023
   the rest            0.39        0.389      0.385       0.382
   total               45.18       49.864     7.909       8.042
   ==================  ==========  =========  ==========  =========

The fitters (+1.54 mW), the gated clock trees (+1.40 mW) and the channels
(+1.24 mW) take most of the rise. The fitters' five-stage walk multiply and
single key, about 136 flops in each fitter, load in every cycle in which the
fitter's root gate is open, which at full load is most cycles, although the
walk needs them once in 16 cycles. The channels' registered pulse height and
flags load in every accumulating cycle. A bank gate that opens the walk
stages only in their own cycles of a fit, as the bank gates of release 1.2
do for the other banks (specification, Bank gates), is the next change; it
would take the fitters' rise to a fraction and bring full load under its
bound. It was not made in this run.
