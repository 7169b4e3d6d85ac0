# Sinu-TSP

Sinu-TSP is the timestamp and coincidence sorting block of a 16-channel PET
detector digitizer. Each channel front end finds the leading edge of a SiPM
pulse in its ADC samples, two fitters compute the baseline crossing with skew
and walk correction, a sorter restores time order, and a coincidence unit
pairs singles from different crystals for a 64-bit readout link. The block is
hardened flat as `sinu_tsp` in IHP SG13G2 at 133 MHz, with six SRAM macros
and an APB3 configuration port on its own clock.

![floorplan of the final layout](runs/floorplan.png)

The picture is drawn by `make picture` from the final DEF of release
run 4 (signoff-5). Synthesis flattens the design, so only the registers,
clock gates and macros keep their unit's instance name: they are drawn in
the unit's color, and the unnamed logic in gray. The four event-buffer
banks (B0 to B3) fill the north corners with the walk SRAMs below them, the
16 front ends lie in channel order along the south edge above their ADC
pins, the fitters beside and above them, and the sorter, coincidence unit
and event-buffer logic in the centre column under the north pins. Red bars
mark the pin groups.

## Status

The RTL is frozen at commit 55d5e75, and the outline is fixed from its
scan-inserted netlist: a die of 2,307.36 x 1,557.36 um (3,593,390 um2), the
arithmetic in the specification's Floorplan section. One RTL change
followed before release run 4 (commit 9981683), and three after it, each with
the report or test that called for it: each channel reloads its baseline
after a step of its DC level (design review row P7), every configuration
setting reaches its logic through a copy held next to that logic (row P8),
and the coincidence history holds one entry per channel, searched in both
directions of time (row P6).

The design is not signed off. The release run `make signoff` from a clean
checkout of commit 9e6ddd1 (release run 4, record signoff-5) reached a
routed GDS with no router, DRC or LVS violation and ran every sign-off group
in `func` and `shift` at the slow, typical and fast corners. Every group
passed except `slack`, which misses setup by 0.023 ns on 4 endpoints and
hold by 0.046 ns on 10 endpoints. That miss stands in `signoff/pending`,
which was rewritten after the run, so the run's own verdict was FAIL. The
planned size is now the cell count of the frozen design, given by unit in
the specification's Size section, so the count is no longer open. Figures
below are from signoff-5 unless a run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, `func` | 7.5 ns, setup slack >= 0 | -0.023 ns, 4 of 18,425 endpoints (open) | signoff-5 |
| Hold, slow, typical and fast corners | >= 0 | -0.003, -0.028 and -0.046 ns, 10 endpoints (open) | signoff-5 |
| APB clock | 20 ns | met | signoff-5 |
| Scan shift | 40 ns | setup met, hold as in `func`; 8 chains flush in the final netlist | signoff-5 |
| Port budgets (ADC 2.6 ns, link 3.75 ns, APB 8 ns) | met at the mean clock arrival | met, port skew 0.942 ns | signoff-5 |
| Throughput | 125 singles per 1,000 cycles | 125.0 | signoff-5 bench |
| Sorter latency | at most 7 cycles | 6 cycles | sorter unit test, commit f1fbb93 |
| Outline | about 1.5:1 | 2,256.48 x 1,504.44 um core, 1.4999:1 | signoff-5 |
| Utilization | 46% at RTL freeze | 45.99% scan netlist, 52.9% routed | commit 55d5e75, signoff-5 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | signoff-5 routing |
| TopMetal2 | left to the chip | no shape in the final GDS | own check on the signoff-5 GDS |
| Static IR drop | 3% per rail | 0.044% (0.53 mV) | signoff-5 |
| Idle power | at most 18% of full load | 14.83%, 9.78 of 65.93 mW standard-cell power (14.77% with macros), gate-level activity of the final netlist, typical corner | power-3 on the signoff-5 database |
| Size | the frozen design's count (corrected from the estimate of about 32,000) | 64,620 logic cells | signoff-5, units in synth-2 |

Closed: scan with eight chains, clock trees with the gating checks, hold
repair in both modes, routing with no overflow on Metal1 to Metal5, antenna
repair, fill, GDS and views, the power grid fed at the chip's TopMetal2
crossings, equivalence, crossings, gate-level simulation, DRC, LVS, IR drop,
power, coverage (100% of lines, 99.7% of branches), mutants (86.7% and 70%),
the four-state reset check and the idle-power target. Open: the slack miss
above. The idle and full-load power come from the
testbench's idle and workload runs on the final netlist, traced over each
window and read by the timing tool with the typical corner's extracted
parasitics. The sign-off's own power group reads 23.5 mW because it averages
over the whole workload run, most of which is reset and setup, and the same
method over that span gives 23.7 mW (record power-3).
The Liberty models carry no timing derate, so at the chip their input
constraints are optimistic by up to 0.22 ns at the slow corner and 0.09 ns
at the fast corner (run views-1, in the integration notes).

Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the design off. The flow uses Yosys (with its
built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT` with the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Test command

    make ci

This runs the project's pytest suites, the four-state reset check,
`signoff run signoff/sinu_tsp.toml --only lock,design,bench,coverage,mutants`,
the quiet-period bench run that needs over seven million cycles, the flow
through placement, the floorplan check and `signoff run --early` on the
placed database. `.ci/run` calls it after installing what the machine lacks.

`make signoff` builds every stage from synthesis to the GDS (`make finish`)
and the hand-off views (`make views`: GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF, SDC of each mode), runs the whole `signoff run
signoff/sinu_tsp.toml`, then the project's own checks on the final database:
scan shift through every chain, the four-state reset check, the idle-power
ratio (`make power`), the floorplan check with the chain report, the
quiet-period run, a check that the GDS draws no shape on TopMetal2, and
the clock tree report (`flow/clock_tree.tcl`) after the tree and on the
final layout at the slow and fast corners. The SDC sets no clock-path
transition limit, so no own clock-slew check runs. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It takes about two hours
and runs outside CI.

Other targets: `make synth`, `make place`, `make chains`, `make cts`,
`make groute`, `make route`, `make eco`, `make finish` (each stage after the
ones before it), `make clock-tree` (the clock tree report of the final
layout, which `make cts` also writes for the tree), `make compare-views`
(the timing models against the block's own timing, tabled in the
integration notes), `make picture` (the picture above, from the final DEF
or the one that `PICTURE_DEF` names), `make model`
(regenerates `tests/cases` from `model/gen_cases.py`), `make mutants` and
`make power`. The power check builds a gate-level simulation of
`10_final.v` in Verilator, runs the idle and workload tests on it, dumps a
VCD of each window and reads it into OpenROAD with `9_eco.typical.spef`. It
fails when fewer than 95% of the pins take their activity from the trace,
when a report line is not understood, or when idle power exceeds 18% of full
load for the standard cells or for standard cells and macros together. It
takes about 8 minutes at three threads, most of it in the Verilator build.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | pytest suites and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces and design review |
| `views/` | the LEF abstract and the timing models handed to the chip, as `make views` writes them |
| `runs/` | run table and records |
