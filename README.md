# Sinu-TSP

Sinu-TSP is the timestamp and coincidence sorting block of a 16-channel PET
detector digitizer. Each channel front end finds the leading edge of a SiPM
pulse in its ADC samples, two fitters compute the baseline crossing with skew
and walk correction, a sorter restores time order, and a coincidence unit
pairs singles from different crystals for a 64-bit readout link. The block is
hardened flat as `sinu_tsp` in IHP SG13G2 at 133 MHz, with six SRAM macros
and an APB3 configuration port on its own clock.

![routed layout](runs/route.png)

The picture is the routed design of run route-2: the four event-buffer banks
in the north corners, the walk SRAMs below them, and the front ends above the
ADC pins on the south edge.

## Status

The design is not signed off, and the RTL is not frozen. The RTL, reference
model and testbench are complete, and the full bench set, coverage and
mutants pass. The flow reaches a routed GDS with no overflow and no router
or antenna violation (route-2). A sign-off run of its layout and timing
groups (signoff-1) passed placement, macros, grid, routing, antennas,
corners, parasitics, SDC, constraints and exceptions, and failed on setup
and hold slack, clock-pin slew and electrical limits. The idle-power target
is met on the placed netlist but not yet measured with a clock tree, and
gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS
have not been run on the routed design. Open items stand
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, `func` | 7.5 ns, setup slack >= 0 | -0.291 ns in sign-off (+1.02 ns in the flow's own extraction; open) | signoff-1 |
| Hold, slow and fast corners | >= 0 | -0.313 ns slow, -0.181 ns fast in sign-off (open) | signoff-1 |
| APB clock | 20 ns | +10.77 ns routed | route-2 |
| Scan shift | 40 ns | setup +1.709 ns in sign-off, hold as in `func` (open); 8 chains flush in simulation | signoff-1, chains-1 |
| ADC input budget | 2.6 ns | +3.98 ns placed | place-2 |
| Link budgets | 3.75 ns | +0.99 ns in, +2.59 ns out, placed | place-2 |
| APB budgets | 8 ns | +10.38 ns in, +11.07 ns out, placed | place-2 |
| Throughput | 125 singles per 1,000 cycles | 125.0 | bench, commit 34307e2 |
| Sorter latency | at most 7 cycles | 6 cycles | sorter unit test, commit f1fbb93 |
| Outline | about 1.5:1 | 2,218.08 x 1,477.98 um core, 1.5007:1 | place-2 |
| Utilization | 46% | 46.0% scan netlist, 47% placed | place-2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 for pin access | route-2 |
| Static IR drop | 3% per rail | not measured | |
| Idle power | at most 18% of full load | 14.64% (estimate, placed netlist, no clock tree; open until measured on the final netlist) | power-2 |
| Size | about 32,000 cells | 59,492 logic cells (open) | synth-1 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures of bench,
coverage and mutants are from `make mutants` at commit 34307e2: coverage
100% of lines and 99.7% of branches, mutants 26 of 30 and 14 of 20 caught.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the design off. The flow uses Yosys (with its
built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT` with the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Test command

    make ci

This runs the project's pytest suites, `signoff run signoff/sinu_tsp.toml
--only lock,design,bench,coverage,mutants`, the quiet-period bench run that
needs over seven million cycles, the flow through placement, the floorplan
check and `signoff run --early` on the placed database. `.ci/run` calls it
after installing what the machine lacks.

`make signoff` builds every stage from synthesis to the GDS (`make finish`)
and runs the whole `signoff run signoff/sinu_tsp.toml`, then the project's
own checks on the final database: scan shift through every chain, the
four-state reset check, the idle-power ratio, the floorplan check with the
chains, and the quiet-period run. It takes hours and runs outside CI.

Other targets: `make synth`, `make place`, `make chains`, `make cts`,
`make route` (each stage after the ones before it), `make model`
(regenerates `tests/cases` from `model/gen_cases.py`), `make mutants` and
`make power`.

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
| `runs/` | run table and records |
