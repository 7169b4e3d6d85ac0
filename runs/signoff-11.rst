signoff-11: sign-off of route-9
================================

``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in the build
folder of run route-9, at commit a7c1908, which holds the views of route-9
(record views-7) and a pending list with the coincidence window alone. It
ran every group, the kit's extra DRC rules included (862 rules, 83 minutes
of the 86), and the project's own checks. It ended::

    SIGNOFF FAIL sinu_tsp (not signed off): 26 passed; failed: power, ir,
    parasitics, goals; not applicable: frozen, levels, faults, record

Failures
--------

The four failures have one cause. The ECO of route-9 gave the scan inputs a
buffer beside their pins and named each after its port, with the bus
index in brackets (``input_port_scan_in[6]``). The sign-off's extraction of
those 12 nets did not fit the layout's names::

    parasitics: 12 of 96132 loaded nets have no or partial parasitics (unrouted or open?): scan_in[6], scan_in[4], ...
    power: the parasitics do not fit the layout (instance input_port_scan_in\[6\]27881:A not found)

so ``power`` and ``ir`` could not run, and the goal ``power_mw`` had no
figure. LVS and routing found the same nets connected and routed. The ECO
now names those buffers without brackets (commit 65a9c4b), and its stage
has to be made again. The figures that the run wrote to
``runs/signoff.csv`` lack ``power_mw``, so that file was not committed.

Passed
------

Slack (42 of 42), DRC with the kit's extra rules, LVS, antennas, routing,
grid, clocks, electrical (no slew, capacitance or fanout over its limit,
the SRAM address pin of signoff-10 included), crossings, equivalence, the
RTL check, gate-level simulation, coverage, mutants (with the extra bench),
structure, size, SDC, exceptions, constraints, macros, placement, lock,
design, bench and ``rebuilt`` (the committed views equal those that ``make
views`` wrote).

.. table:: Sign-off figures of 2.0, route-6 (signoff-10) against route-9

   ====================================  ================  ================
   Figure                                signoff-10        signoff-11
   ====================================  ================  ================
   setup slack, slow corner, ``func``    +0.206 ns         +0.212 ns
   hold slack, fast, typical, slow       +0.041, +0.053,   +0.050, +0.072,
                                         +0.051 ns         +0.114 ns
   clock skew                            0.744 ns          0.600 ns
   port skew                             0.382 ns          0.324 ns
   clock slew at register pins           110.6 ps          109.1 ps
   worst slew, capacitance at a pin      0.644 ns over     0.477 of 0.595 ns,
                                         0.595 (fail)      290.6 of 300 fF
   DRC violations, extra rules included  0                 0
   placed cells, utilization             95,567, 57.6%     95,657, 57.7%
   cell area                             1.48422e6 um2     1.48698e6 um2
   mutants, all and control              80%, 70%          86.7%, 70%
   ====================================  ================  ================

The mutant figures count the extra bench. By the locked bench alone, which
is what binds at a release, the run gives 80% of all mutants (24 of 30,
bar 85%) and 70% in control logic, and its survivors are 11, 23, 24 and 27
of the draw, with 1 and 30 caught by the extra bench. The capture register
``g_bank[3].u_bank.read_data[6]`` drives 290.6 fF against its 300 fF limit,
3% under it.

Own checks
----------

Scan shift through all eight chains, the four-state reset check, the
floorplan check (59 checks), the quiet-period run, the TopMetal2 check and
the clock tree reports passed. ``make power`` passed::

    window      sequential   combin.     clock  std cell     macro     total   mW
    workload        23.946     6.733    15.909    46.588     0.299    46.887
    idle             3.574     0.781     3.756     8.112     0.001     8.113
    FIGURE idle_power_ratio_pct 17.41
    FIGURE idle_power_ratio_macros_pct 17.30
    POWER PASS

.. table:: Power against the bounds of release 2.0 (mW, typical corner)

   ===================  ==========  ===============  ==========
   Figure               Bound       route-6          route-9
                                    (power-7)
   ===================  ==========  ===============  ==========
   full load            49.37       49.565           46.588
   idle                 8.70        8.041            8.112
   ratio, std cells     18%         16.22%           17.41%
   ratio, with macros   18%         16.13%           17.30%
   ===================  ==========  ===============  ==========

``make compare-views`` failed in this run on one slack read to 10 ps, and
passed once the script read slacks at full precision (record views-7).

Not covered
-----------

The sign-off's power figure ``power_mw`` and the static IR drop of this
layout were not measured, and the release bars were not applied.
