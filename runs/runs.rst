Runs
====

Each run that decided something has a record of its own beside this table.
Slacks are at the slow corner in ``func`` with OCV and uncertainty, and
before the clock tree they use ideal clocks. Hold before the clock tree is
not meaningful and is given only for completeness. ``runs/signoff.csv`` holds
the main figures of signoff-17 (release 2.0, route-15) and is written
by the sign-off itself (``signoff run signoff/sinu_tsp.toml --record``). The eco-round-2 run was not
streamed or signed off, so its figures are the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - 6a20757
     - synthesis
     - -0.65
     - n/a
     - -0.64
     - n/a
     - n/a
     - 1,671,358 (907,316 without buffers)
   * - synth-2
     - e2178a1
     - unit counts of the frozen RTL, each unit kept apart
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,132 cells without buffers by unit
   * - place-1
     - before 3dca524
     - placement, plan outline (62.6%)
     - -0.42
     - -10.45
     - n/a
     - 0 (trial global route)
     - n/a
     - n/a
   * - place-2
     - 3dca524
     - placement, 46% outline
     - +0.02
     - 0.00
     - -0.43
     - n/a
     - n/a
     - 1,076,315
   * - chains-1
     - 7665349
     - scan chains stitched on place-2
     - -0.05
     - -0.21
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-1
     - d0d8735
     - power on the placed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 29.97% of full load
   * - route-1
     - 4d123db
     - detailed route and GDS, no scan chains
     - +1.02
     - 0.00
     - -0.30 (fast)
     - 0
     - 0
     - 1,205,696
   * - route-2
     - 13a3056
     - GDS with scan chains
     - +1.02
     - 0.00
     - -0.36 (fast)
     - 0
     - 0
     - 1,220,024
   * - signoff-1
     - 8fd10f7
     - sign-off of route-2, layout and timing groups
     - -0.291
     - -2.599
     - -0.313 (slow)
     - 0
     - 0
     - 1,220,000
   * - power-2
     - 34307e2
     - power on the placed netlist after the front-end changes
     - -0.006
     - -0.01
     - n/a
     - n/a
     - n/a
     - idle 14.64% of full load; 1,089,533 in the scan netlist
   * - route-3
     - aee154c
     - GDS with sign-off extraction and the ECO stage
     - -0.36
     - -3.38
     - -0.04 (fast)
     - 0
     - 0
     - 1,717,775
   * - trees-1
     - aee154c with the tree script
     - placement and chains, reset and scan enable trees
     - +0.20
     - 0.00
     - n/a
     - n/a
     - n/a
     - 1,560,849 (placement)
   * - signoff-3
     - 3183297
     - release run 1 of the frozen RTL, whole sign-off
     - -0.011
     - -0.011
     - -0.020 (fast)
     - 0
     - 0
     - 1,789,824
   * - release run 2
     - 37a64b7
     - stopped at global route for run 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-4
     - aa0bc38
     - release run 3, stopped in the sign-off after the timing groups
     - +0.06
     - 0.00
     - +0.01 (fast)
     - 0
     - 0
     - 1,793,049
   * - signoff-5
     - 9e6ddd1
     - release run 4, whole sign-off and own checks
     - -0.023
     - -0.056
     - -0.046 (fast)
     - 0
     - 0
     - 1,795,761
   * - eco-round-2
     - 9e6ddd1, database of signoff-5
     - a second ECO round on the routed database, flow only
     - +0.04
     - 0.00
     - -0.01 (fast)
     - 0
     - 0
     - n/a
   * - clock-1
     - eaf2a8a, databases of signoff-5
     - clock tree report on the tree, routed and final databases, no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-3
     - 9e6ddd1, database of signoff-5
     - power from gate-level activity of the final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 14.83% of full load (14.77% with macros)
   * - views-1
     - 5fc3757, database of signoff-5
     - hand-off views and the models against the block's timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-4
     - 8d78aa3 (reference 5096af9)
     - placement and power after the baseline reload and the configuration copies
     - +0.17
     - 0.00
     - -0.24
     - n/a
     - n/a
     - 1,681,465 placed (49.5%); idle 16.22% of full load, 15.04% in the reference
   * - trees-2
     - da4a77c, databases of signoff-5
     - ECO round 1 (gates among their registers, scratch folder, not streamed)
     - +0.11
     - 0.00
     - +0.03 (fast and typical)
     - n/a
     - 0 (router)
     - 1,785,125
   * - route-4
     - 5c9c4ce (working folder)
     - final database; sign-off timing and layout groups
     - +0.108
     - 0.00
     - +0.010
     - 0
     - 0 (router)
     - 1,922,481
   * - signoff-6
     - 0eb0a26 (checkout laid at 3b49829)
     - final database, views, whole sign-off with --record: FAIL on electrical and clocks
     - +0.0008
     - 0.00
     - +0.031
     - 0
     - 0 (router)
     - 1,914,588
   * - views-2
     - d5daa41, database and views of signoff-6
     - the models against the block's timing: FAIL on the slow ADC and link inputs (78 ps without derates, limit 60)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - views-3
     - 6723f1a, database and views of signoff-7
     - the models against the block's timing: FAIL on the slow ADC, link and scan inputs (80 ps without derates, limit 60)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-7
     - 6723f1a (checkout laid at 7c23d9a)
     - make signoff --record: SIGNOFF PASS, own checks pass
     - +0.025
     - 0.00
     - +0.043
     - 0
     - 0
     - 1,915,145
   * - release-1
     - 999eeb8 (build of signoff-7)
     - signoff run --release: SIGNOFF PASS, 31 groups
     - +0.025
     - 0.00
     - +0.043
     - 0
     - 0
     - 1,915,145
   * - views-4
     - 30dc34f, database of signoff-7
     - models with derated checks against the block, stricter rules: 1.0 models FAIL on 51 slacks, new models FAIL on 38 with the SDC's drivers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clock-buffer-1
     - 90d994f, database of signoff-7
     - ECO of release 1.1: clock input buffer on clk, one round met, own checks pass
     - +0.022
     - 0.00
     - +0.043
     - 0
     - 0 (router)
     - 1,915,190
   * - views-5
     - f59f1b9, database of clock-buffer-1
     - models of release 1.1 against the block: PASS with the SDC's drivers and at the model's edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-8
     - 90d994f (database of clock-buffer-1), recorded at c860d79
     - signoff run of sinu_tsp_eco.toml with --record, every check but rebuilt: 30 passed, goals met
     - +0.022
     - 0.00
     - +0.043
     - 0
     - 0
     - 1,915,190
   * - release-2
     - c860d79 (checkout laid empty)
     - make signoff --release: SIGNOFF PASS for sinu_tsp (30 groups) and sinu_tsp_eco (32 groups), own checks pass
     - +0.022
     - 0.00
     - +0.043
     - 0
     - 0
     - 1,915,190
   * - power-5
     - c860d79 (database of release-2)
     - power of release 1.1 by unit and register bank from the traced activity
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - gates-1
     - 7e1d779, 01658a2, 06c57bb, 2912102
     - tree stage of the first bank gates: gates behind root gates, then gate enables from the release decision
     - +0.01 to +0.03 (tree stage), -0.34 at the sorter's held-entry gate
     - -0.34 (tree stage)
     - +0.02 to +0.04
     - n/a
     - n/a
     - n/a
   * - tree-3
     - 6b2d755, RTL of release 1.1
     - leaner clk tree: make cts and make finish from synthesis, routed and repaired
     - +0.095
     - 0.00
     - +0.019
     - 0
     - 0
     - 1,894,947
   * - route-5
     - b30f697 (flow inputs of the RTL freeze 896a6a8)
     - layout of release 1.2 from synthesis; three repair rounds
     - +0.1125
     - 0.00
     - +0.0516
     - 0
     - 0
     - 1,884,511
   * - power-6
     - b30f697 (database of route-5)
     - power of release 1.2: 39.893 mW at full load, 7.030 mW at idle (17.62%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - views-6
     - b30f697 (database of route-5)
     - views of 1.2; LEF equal to 1.1's, both model comparisons pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-9
     - 770c11d (database of route-5)
     - every check with --record, extra DRC rules included: SIGNOFF PASS sinu_tsp (30 groups), own checks pass
     - +0.112
     - 0.00
     - +0.052
     - 0
     - 0
     - 1,884,511
   * - release-3
     - e099f07 (checkout laid empty)
     - make signoff --release: SIGNOFF PASS sinu_tsp (31 groups, record 51 of 51), own checks pass
     - +0.112
     - 0.00
     - +0.052
     - 0
     - 0
     - 1,884,511
   * - measure-1
     - 117ec90 (database of route-5)
     - release 1.2 timed at 6.666 ns: sign-off timing and path classes
     - -0.722
     - -236.3
     - +0.052
     - n/a
     - n/a
     - 1,884,511
   * - flow-a
     - 117ec90, RTL of release 1.2 at 6.666 ns
     - global route
     - -0.59
     - -176.17
     - -0.13
     - 0
     - n/a
     - n/a
   * - flow-b
     - 3129186, RTL of release 1.2 at 6.666 ns
     - tree stage, with the SRAM capture registers under their pins and early SRAM clocks
     - -0.303
     - -13.95
     - +0.05
     - n/a
     - n/a
     - n/a
   * - flow-c
     - 3129186 with a sorter region, not kept
     - placement, ended by a crash of detailed placement
     - -0.848
     - -152.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-6
     - f5b8828 (flow inputs equal to c911ed8)
     - layout of release 2.0 at 6.666 ns from synthesis; one repair round
     - +0.2059
     - 0.00
     - +0.0408
     - 0
     - 0
     - 1,955,916
   * - power-7
     - f5b8828 (database of route-6)
     - power of the 150 MHz layout: 49.565 mW at full load (over 49.37), 8.041 mW at idle (16.22%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-10
     - f5b8828 (database of route-6)
     - every check, extra DRC rules included: SIGNOFF FAIL, 27 passed; mutants, one slew, views and record open
     - +0.206
     - 0.00
     - +0.041
     - 0
     - 0
     - 1,955,916
   * - power-8, trial A
     - 45aa4c0
     - global route and power estimate, 38 bank gates in the fitters and channels
     - -0.04
     - -0.09
     - -0.10
     - 0
     - n/a
     - 1,951,593
   * - power-8, trial B
     - 895982e
     - global route and power estimate, 10 bank gates of the walk multiply
     - -0.43
     - -0.90
     - -0.10
     - 0
     - n/a
     - 1,956,905
   * - route-7
     - c7a6d60
     - final layout with the walk stage gates; three repair rounds, none met (setup, one register's load, spread 0.805 ns); full load 46.717 mW
     - -0.162
     - -0.16
     - +0.052
     - 0
     - 0
     - 1,959,057
   * - route-8
     - d84765f
     - the repair of route-7 again with strong drivers, first round (stopped in the second)
     - -0.116
     - -0.12
     - +0.050
     - 0
     - 0
     - n/a
   * - route-9
     - 72b6408
     - final layout of 2.0 from the tree stage, first buffers beside their gates; two repair rounds; spread 0.679 ns
     - +0.212
     - 0.00
     - +0.050
     - 0
     - 0
     - 1,958,674
   * - views-7
     - f538fef
     - views of route-9, model comparison (both runs pass after full-precision slacks), clock edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-11
     - a7c1908 (database of route-9)
     - every check, extra DRC rules included: SIGNOFF FAIL, 26 passed; power, IR, parasitics and goals stopped by bracketed buffer names; make power 46.588 and 8.112 mW
     - +0.212
     - 0.00
     - +0.050
     - 0
     - 0
     - 1,486,975
   * - route-10
     - 65a9c4b
     - route-9's repair with the input buffers renamed; figures equal to route-9's
     - +0.212
     - 0.00
     - +0.050
     - 0
     - 0
     - 1,958,674
   * - signoff-12
     - 65a9c4b (database of route-10)
     - parasitics, power, IR, slack, electrical, goals and rebuilt: all pass; power_mw 17.098 mW, IR 0.042%
     - +0.212
     - 0.00
     - +0.050
     - 0
     - n/a
     - n/a
   * - route-11
     - 2645b22
     - the mended RTL of rows F1 and F2 from synthesis; three repair rounds, the third met
     - +0.351
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,965,030
   * - signoff-13
     - 60ca241 (database of route-11)
     - every group but drc and frozen: SIGNOFF FAIL, 27 passed; clocks failed on 8 register pins at 181 ps (limit 150 ps, typical corner); mutants open
     - +0.351
     - 0.00
     - +0.051
     - 0
     - n/a
     - 1,493,300
   * - route-12
     - 0891331
     - route-11's repair with four clock leaves strengthened, the fitters' trunk leaves among them; spread 0.854 ns over its budget, not used
     - +0.304
     - 0.00
     - +0.050
     - 0
     - 0
     - 1,965,255
   * - route-13
     - 4dba1b8
     - route-11's repair with the record register's two clock leaves strengthened; three rounds, the third met; clock slew 0.110 ns, spread 0.753 ns
     - +0.347
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,965,059
   * - views-8
     - 4dba1b8
     - views of route-13, model comparison (both runs pass), clock edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-14
     - 4dba1b8 (database of route-13)
     - every group but drc and frozen: 28 passed; record failed against 1.2's figures; mutants open; make power 46.181 and 8.147 mW
     - +0.347
     - 0.00
     - +0.051
     - 0
     - n/a
     - 1,493,360
   * - signoff-15
     - 9a77d86 (database of route-13)
     - every group but drc and frozen, with --record: 28 passed, mutants open; runs/signoff.csv renewed with route-13's figures
     - +0.347
     - 0.00
     - +0.051
     - 0
     - n/a
     - 1,493,360
   * - release-4
     - 4dba1b8
     - make signoff from an empty checkout: route-13 rebuilt exactly, every own check passes; signoff --release: 29 passed, mutants (locked bench 24 of 30, 11 of 20) and record (against 1.2's figures) failed
     - +0.347
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,493,360
   * - route-14
     - a281a22
     - the spaced-pulse RTL of row F3 from synthesis; one repair round met; clock slew 0.144 ns, spread 0.774 ns
     - +0.367
     - 0.00
     - +0.009
     - 0
     - 0
     - 1,977,268
   * - views-9
     - 26fd173
     - views of route-14, model comparison (both runs pass), clock edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-16
     - 26fd173 (database of route-14)
     - every group but drc and frozen, with --record: 28 passed, mutants open (control 10 of 20); make power 49.351 and 8.510 mW
     - +0.367
     - 0.00
     - +0.009
     - 0
     - n/a
     - 1,505,569
   * - drc-16
     - 26fd173 (GDS of route-14)
     - the drc group alone, the kit's extra rules included: 862 rules, no marker (record signoff-16)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - release-5
     - b8d526c
     - make signoff --release from an empty checkout: route-14 rebuilt exactly, every own check passes; 30 groups pass, record included; mutants failed at the release bars (locked bench 24 of 30, 9 of 20)
     - +0.367
     - 0.00
     - +0.009
     - 0
     - 0
     - 1,505,569
   * - route-15
     - 84e525d
     - the RTL of row F4 (spacing of 120 samples) from synthesis; one repair round met; clock slew 0.108 ns, spread 0.742 ns; the clk tree is two levels deeper than route-14's (806 delay buffers against 601)
     - +0.241
     - 0.00
     - +0.031
     - 0
     - 0
     - 1,979,366
   * - views-10
     - 9371418
     - views of route-15, model comparison (both runs pass), clock edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-17
     - 9371418 (database of route-15)
     - every group but drc and frozen, with --record: 27 passed, goals failed (power_mw 18.668 of 18.29), mutants open (control 13 of 20); make power 50.180 and 9.021 mW, both bounds missed
     - +0.241
     - 0.00
     - +0.031
     - 0
     - n/a
     - 1,507,667
   * - drc-17
     - 9371418 (GDS of route-15)
     - the drc group alone, the kit's extra rules included: 862 rules, no marker (record signoff-17)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ci-16
     - 9371418
     - .ci/run on a clean clone with an empty HOME: passed in 22 minutes (mutants 26 of 30, 13 of 20, open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-17
     - b157ce5
     - .ci/run on a clean clone with an empty HOME: passed in 24 minutes (mutants 26 of 30, 13 of 20, open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
