# Sinu-TSP

Sinu-TSP is the timestamp and coincidence sorting block of a 16-channel PET
detector digitizer. Each channel front end finds the leading edge of a SiPM
pulse in its ADC samples, two fitters compute the baseline crossing with skew
and walk correction, a sorter restores time order, and a coincidence unit
pairs singles from different crystals for a 64-bit readout link. The block is
hardened flat as `sinu_tsp` in IHP SG13G2, with six SRAM macros and an APB3
configuration port on its own clock. Release 1.2 runs at 133 MHz and is
signed off; release 2.0, the 150 MHz speed grade with the same function,
pins and outline, is on main and not signed off.

![floorplan of the final layout](runs/route-15.png)

The picture is drawn by `flow/picture.py` (as `make picture` runs it) from
the final DEF of release 2.0 (run route-15). `runs/floorplan.png` shows
release 1.2 (run route-5), and `runs/route.png` that layout with every
wire. Synthesis flattens the design, so only the registers,
clock gates and macros keep their unit's instance name: they are drawn in
the unit's color, and the unnamed logic in gray. The four event-buffer
banks (B0 to B3) fill the north corners with the walk SRAMs below them, the
16 front ends lie in channel order along the south edge above their ADC
pins, the fitters beside and above them, and the sorter, coincidence unit
and event-buffer logic in the centre column under the north pins. Red bars
mark the pin groups.

## Status

### Release 2.0, 150 MHz (not signed off)

Release 2.0 is the 150 MHz speed grade: the function, pins and outline of
1.2 with `clk` at 6.666 ns, under the locked limits of that grade. Release
1.2's layout timed at 6.666 ns missed setup by 0.722 ns on 1,165 endpoints
(record measure-1). The plan in the specification (section Timing at 150
MHz, design review rows T1 to T10) shortens those paths in RTL, places each
SRAM capture register under its pin and clocks the SRAMs ahead of it. No
cycle figure moves except the channel latency (3 to 4 cycles). Each
fitter's walk multiply has five stage gates, which took full load from
49.565 to 46.6 mW (records power-8 and route-7, design review rows W1 to
W4).

The RTL of 2.0 was frozen at commit f481e2a and carries the mends of
design review rows F1 to F4 (commits 2645b22, a281a22 and 84e525d). The
baseline follows a held step of the dark level whose samples straddle LOW,
and legal full-rate pulses with long tails and any heights never reload it,
because a baseline run spans pulses and ends at a spaced pulse, one that
starts 120 or more samples after the channel's previous start, which
covers a first sample up to 8 samples after the pulse's crossing
(specification, Baseline recovery). Every register that reaches a walk SRAM's inputs or its clock
gate's enable is reset at a clock edge from a clocked copy of the core
reset (specification, Resets). Every locked case keeps its
records. The extra bench `tests/sinu_tsp_extra_tb.sv` shows each fault on
the RTL before its mend and passes after it (runs `dark_step`,
`channel_steps`, `full_rate_tails`, `mixed_heights` and `walk_reset_edge`), `held_levels`
holds the straddling and returning levels that must still be followed,
`long_tails`, `close_pulses` and `reload_spacing` hold the spacing rule at
its bounds, and `make macro-reset` checks the final netlist for the walk
SRAM reset of row F2.

The layout of the mended RTL is run route-15, from synthesis at commit
84e525d, with one repair round. Its views are committed (commit 9371418),
and the LEF equals 1.2's byte for byte. No ECO script or patch was used
for it or for the layouts before it (route-13 and route-14, the latter
built from commit 3e080fa, before row F4). Release 2.0 is not signed off.
Open:

- power: the `clk` tree of route-15 came out two levels deeper than
  route-14's, with 806 balancing delay buffers against 601, so full-load
  power is 50.180 mW against the bound of 49.37, idle 9.021 mW against
  8.70, and the sign-off figure `power_mw` 18.668 against its goal of
  18.29 (records route-15 and signoff-17; pending list). The idle share is
  17.98%, under the 18% of the requirements by 0.02 points. Route-14 met
  all three with the same flow;
- the mutant bar: the control draw catches 13 of 20 (65%, bar 70%) with
  the extra bench (signoff-17), and the seven survivors cannot reach a
  record under legal traffic (pending list; design review, Open
  weaknesses). At a release the locked bench alone counts: 24 of 30 (80%,
  bar 85%) and 9 of 20 (45%, bar 70%), and `tb/` is locked;
- the coincidence window, whose clamp of 546 LSB is 3.554 ns at 6.666 ns,
  under the 4 ns of the requirements, while the locked bench holds the
  clamp at 546 (pending list; design review row T1);
- no release run (`make signoff SIGNOFF_ARGS=--release` from an empty
  checkout) has been made of route-15. The last one, release-5, rebuilt
  route-14 exactly from commit b8d526c;
- a held level whose pulses come 120 or more samples apart cannot be told
  from legal traffic and is never reloaded (specification, Baseline
  recovery; design review, Open weaknesses).

Figures are from run signoff-17 and the own checks of the same database
(route-15, views at commit 9371418), with `make power` run again after the
fix of commit 57a4d4a, unless another run is named.

| Target of 2.0 | Limit | Measured | Run |
|---|---|---|---|
| `clk`, slow corner, `func`, 225 ps uncertainty, 5% OCV | 6.666 ns, setup slack >= 0 | +0.241 ns | signoff-17 |
| Hold, every corner, both modes | >= 0 | +0.031 ns (fast), +0.083 (typical), +0.126 (slow) | signoff-17 |
| Port budgets (ADC 2.6 ns, link 3.75 ns, APB 8 ns) | met at the mean clock arrival | met, port skew 0.250 ns | signoff-17 |
| Gating checks of every clock gate | >= 0 | +1.301 ns least | route-15 |
| `clk` spread, clock tree report, slow and fast corner | 0.80 and 0.40 ns (specification), never above 0.9 ns | 0.742 and 0.263 ns | route-15 |
| Clock slew at register pins, typical corner | at most 150 ps | 108.4 ps | signoff-17 |
| Slew, capacitance, fanout | sign-off limits | met; worst 0.473 of 0.595 ns, 287.5 of 300 fF | signoff-17 |
| DRC, LVS, antennas | clean | clean, DRC with the kit's extra rules (862 rules, no marker) | signoff-17, drc-17 |
| Full-load standard-cell power, `make power` | at most 49.37 mW | **50.180 mW, missed** (route-14: 49.351) | signoff-17 |
| Idle standard-cell power, `make power` | at most 8.70 mW | **9.021 mW, missed** (route-14: 8.510) | signoff-17 |
| Idle ratio, standard cells and with macros | at most 18% | 17.98%, 17.87% | signoff-17 |
| Sign-off power figure `power_mw` | at most 18.29 mW (goal) | **18.668 mW, missed** (route-14: 18.082) | signoff-17 |
| Static IR drop | at most 3% per rail | 0.032% (VDD), 0.037% (VSS) | signoff-17 |
| Throughput, locked bench | at least 125 singles per 1,000 cycles | 125.0 | signoff-17 |
| Sorter latency, locked sorter bench | at most 7 cycles | 6 cycles; the sorter is unchanged since | signoff-16 (coverage check) |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30), 65% (13 of 20, open) with the extra bench; locked bench alone 80% and 45% | signoff-17 |
| Outline, pins, pin order, sides | equal to 1.2 | LEF equal to 1.2's byte for byte | route-15 |
| Models | `make compare-views` passes | passes, both runs | signoff-17 |
| Own checks | pass | scan shift, reset x-check, floorplan (59 checks), quiet-period run, TopMetal2, clock reports, `make macro-reset` pass; `make power` fails its two bounds | signoff-17 |

The models' sensitivity to the chip's clock edge is in the integration
notes (`make clock-edges`, record views-9): the registers' mean `clk`
arrival moves 34 ps between an ideal edge and the SDC driver's at the slow
corner, and about 0.4 ns per ns of slower edge.

### Release 1.2, 133 MHz (signed off)

Release 1.2 recovers power at full load with the function, pins and
outline of release 1.1. The power record of 1.1 (power-5) showed that most
registers behind the unit-level clock gates took a clock edge in every
cycle and held their value; 57 bank gates now open only for the cycles in
which their banks load (specification, Bank gates; design review rows G1
to G8), and the tree stage builds a leaner `clk` tree with the clock input
buffer of 1.1 placed there (records tree-3 and gates-1). The RTL of 1.2 was
frozen at commit 896a6a8. Its final layout is run route-5 (`make finish`
from synthesis), and its sign-off is run signoff-9: `SIGNOFF PASS
sinu_tsp: 30 passed`, with the kit's extra DRC rules, and every own check
passed on the same database. Full-load
standard-cell power fell from 68.181 to 39.893 mW and idle from 10.273 to
7.030 mW (record power-6).

Release 1.2 is signed off. Run release-3, one `make signoff
SIGNOFF_ARGS=--release` from a checkout of commit e099f07 laid empty, ended
in `SIGNOFF PASS sinu_tsp: 31 passed` with the release bars (nothing open,
the committed views rebuilt equal, every figure within 2% of
`runs/signoff.csv`), and every own check passed, `make power` and `make
compare-views` included. Its figures equal those of signoff-9 to the last
digit. Commits after e099f07 change only documents, records and tests.

Release 1.1 is signed off by run release-2, one `make signoff
SIGNOFF_ARGS=--release` from a checkout of commit c860d79 laid empty, and
is rebuilt from that commit: its ECO configuration and scripts are no
longer on main. Release 1.0 is run signoff-7 (commit 6723f1a, record
release-1). The outline was fixed at the first RTL freeze (commit 55d5e75)
and is a locked goal: a die of 2,307.36 x 1,557.36 um (3,593,390 um2).

Figures are from signoff-9 (the database of route-5, built from commit
b30f697, recorded in `runs/signoff.csv` at commit 770c11d) and the
project's own checks on it, equal to those of release-3 (commit e099f07),
unless a run is named.

| Target | Limit | Measured, 1.2 | 1.1 (release-2) | Run |
|---|---|---|---|---|
| Full-load standard-cell power, `make power`, typical corner | at most 57.95 mW (85% of 1.1) | 39.893 mW | 68.181 mW | power-6 |
| Idle standard-cell power, `make power` | at most 10.273 mW | 7.030 mW | 10.273 mW | power-6 |
| Idle ratio (specification) | at most 18%, standard cells and with macros | 17.62%, 17.51% | 15.07%, 15.01% | power-6 |
| Sign-off power figure `power_mw` | at most 24.3989 mW (goal) | 14.776 mW | 24.3989 mW | signoff-9 |
| Core clock, slow corner, `func` | 7.5 ns, setup slack >= 0 | +0.112 ns | +0.022 ns | signoff-9 |
| Hold, every corner, both modes | >= 0 | +0.052 ns (fast), +0.082 (typical), +0.114 (slow), both modes | +0.043 ns (fast) | signoff-9 |
| APB clock, scan shift | 20 ns, 40 ns | met; 8 chains flush in the final netlist | met | signoff-9, own check |
| `clk` spread of arrivals, clock tree report, slow corner | 0.9 ns (specification, Clock trees) | 0.717 ns (fast 0.248) | 0.663 ns | route-5 |
| Clock skew and insertion delay (sign-off) | 0.9 ns budget, slow corner | skew 0.683 ns, insertion 2.461 ns | skew 0.632, insertion 2.418 ns | signoff-9 |
| Clock slew at register pins | 150 ps, typical corner | 108.2 ps | 93.9 ps | signoff-9 |
| Port budgets (ADC 2.6 ns, link 3.75 ns, APB 8 ns) | met at the mean clock arrival | met, port skew 0.354 ns | met, port skew 0.372 ns | signoff-9 |
| Throughput | 125 singles per 1,000 cycles | 125.0 | 125.0 | bench, signoff-9 |
| Sorter latency | at most 7 cycles | 6 cycles | 6 cycles | sorter bench `+test=latency`, run by signoff-9's coverage check |
| Pairs at the full rate | none lost | none lost in the six order cases | none lost | bench, signoff-9 |
| Outline, pins, pin order, sides | equal to 1.1 | LEF equal to 1.1's byte for byte | | views-6 |
| Utilization | 46% at RTL freeze | 45.99% frozen scan netlist, 55.5% final | 56.4% final | signoff-9 |
| Signal layers, TopMetal2 | Metal1 to Metal5; TopMetal2 left to the chip | Metal2 to Metal5, Metal1 for pin access; no TopMetal2 shape | same | signoff-9, own check |
| Static IR drop | 3% per rail | 0.035% (0.421 mV) | 0.032% (0.38 mV) | signoff-9 |
| Timing models | never more than 10 ps optimistic, within 60 ps of the block | largest optimism 10 ps (slow APB input setup, printed to 10 ps) | 5 ps | views-6 |
| Size | the frozen design's count | 69,835 logic cells, 90,662 placed, 9,775 flops, 118 clock gates | 73,388 logic cells, 93,961 placed | signoff-9 |

Closed for 1.2: the release run (release-3); every sign-off group (signoff-9: DRC with the kit's extra
rules, LVS, IR drop, antennas, timing in every corner and mode, clocks,
bench, coverage 100% of lines and 99.7% of branches, mutants 28 of 30 and
17 of 20 by the top-level bench alone, and the goals, `power_mw` among
them); the power targets of release 1.2 (`make power`, record power-6);
setup and hold at every corner in both modes; the `clk` spread within the
budget; the outline and pins of 1.1 (the LEF is equal byte for byte, run
views-6); the locked testbench unchanged and passing; `make compare-views`;
scan shift through every chain, the four-state reset check, the floorplan
check and the TopMetal2 check on the final database.

Open: nothing of the targets of release 1.2. Against the aim of fewer tree levels and delay buffers: the
`clk` tree has fewer levels (12 to 17 against 11 to 19) but more delay
buffers than 1.1 (650 against 95), because the balancing delay now stands
below the gates so that it stops at idle, which the idle ratio needs (run
route-5, design review row G2); the tree's power at full load fell from
26.835 to 13.700 mW, and its area grew by 4.8%. The `clk` spread grew from
0.663 to 0.717 ns at the slow corner, within the 0.9 ns budget. The idle
ratio is 17.62%, 0.38 points under the 18% bound. The fitters' banks are
left ungated (design review row G6). Left to the chip, as in 1.1: metal
density and fill, the TopMetal2 layer, antenna protection on long nets into
the block's inputs.

Density is left to the chip's fill: the block draws filler cells but no
metal fill, because fill must be placed and checked over the whole chip,
and the sign-off's DRC does not check density. The kit's TopMetal2 spacing
rule TM2.bR does not apply to the block, because the block draws nothing on
TopMetal2, which `make check-topmetal2` shows on the final GDS.

The idle and full-load power come from the testbench's idle and workload
runs on the final netlist, traced over each window and read by the timing
tool with the typical corner's extracted parasitics. The sign-off's own
power group reads less because it averages over the whole workload run,
most of which is reset and setup (record power-3). The Liberty models take
their checks from the block's derated timing and are written at the edges
that the SDC's drivers give at the pins.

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
through placement, the floorplan check, `signoff run --early` on the
placed database and the walk SRAM reset check on the scan netlist (`make
macro-reset-scan`). `.ci/run` calls it after installing what the machine lacks.

`make signoff` builds every stage from synthesis to the GDS of the release
on main, 2.0 (`make finish`) and the hand-off views (`make views`: GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF, SDC of each mode). It then runs
`signoff run signoff/sinu_tsp.toml` and, beside it, the project's own
checks on the final database: scan shift through every chain, the
four-state reset check, the power check (`make power`), the floorplan check
with the chain report, the quiet-period run, a check that the GDS draws no
shape on TopMetal2, the clock tree reports (`flow/clock_tree.tcl`) after the
tree and on the final layout at the slow and fast corners, the model
comparison (`make compare-views`) and the walk SRAM reset check on the
final netlist (`make macro-reset`: no asynchronous clear or set reaches a
walk SRAM's inputs or its clock gate's enable). The SDC sets no clock-path transition
limit, so no own clock-slew check runs. `make signoff
SIGNOFF_ARGS=--release` applies the release bars. It took 1 hour
45 minutes in release-5 and runs outside CI. The figures of `runs/signoff.csv` are
written by `signoff run signoff/sinu_tsp.toml --record` in a run of its
own, since a release run only compares with them. `.ci/run` passed on a
clean clone of commit b157ce5 with an empty `HOME` in 24 minutes (run
ci-17, and ci-16 on commit 9371418 in 22), with the mutant check at 26 of
30 and 13 of 20. The commits after b157ce5 change documents and records. Release 1.2 is built by the
same command from a checkout of commit e099f07, with the 133 MHz limits that
it holds, and release 1.1 from commit c860d79.

Other targets: `make synth`, `make place`, `make chains`, `make cts`,
`make groute`, `make route`, `make eco`, `make finish` (each stage after
the ones before it), `make clock-tree` (the clock tree reports of the final
layout, which `make cts` also writes for the tree), `make clock-edges`
(the registers' clock arrivals at an ideal edge, the SDC driver's edge and
slower ones, at each corner), `make compare-views`
(the timing models against the block's own timing, tabled in the
integration notes), `make picture` (the picture above, from the final DEF
or the one that `PICTURE_DEF` names), `make model` (regenerates
`tests/cases` from `model/gen_cases.py`), `make mutants`, `make power` and
`make power-estimate`. The power check builds a gate-level simulation of
`10_final.v` in Verilator, runs the idle and workload tests on it, dumps a
VCD of each window and reads it into OpenROAD with `9_eco.typical.spef`. It
fails when fewer than 95% of the pins take their activity from the trace,
when a report line is not understood, when idle power exceeds 18% of full
load for the standard cells or for standard cells and macros together, or
when the standard cells draw more than 49.37 mW at full load or 8.70 mW
at idle (the bounds of release 2.0, 1.2's energy per cycle plus 10%). It took 327 s at four threads in
power-6, most of it in the Verilator build. `make power-estimate` runs the
same measurement on the global-route database with estimated wires
(`ESTIMATE_STAGE` names another stage); its figures judge a change early
and bind nothing. `scripts/compare_lef.py OLD NEW` compares two LEF
abstracts' size, pins, layers and rectangles, and
`scripts/register_activity.py` tables each register bank's clock edges and
power from a power run's trace (records power-5 and power-6).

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
