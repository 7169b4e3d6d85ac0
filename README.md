# Sinu-TSP

Sinu-TSP is the timestamp and coincidence sorting block of a 16-channel PET
detector digitizer. Each channel front end finds the leading edge of a SiPM
pulse in its ADC samples, two fitters compute the baseline crossing with skew
and walk correction, a sorter restores time order, and a coincidence unit
pairs singles from different crystals for a 64-bit readout link. The block is
hardened flat as `sinu_tsp` in IHP SG13G2 at 133 MHz, with six SRAM macros
and an APB3 configuration port on its own clock.

![routed layout](runs/route.png)

The picture is the routed design of release run 4 (signoff-5), with every
signal wire drawn: the four event-buffer banks in the north corners, the
walk SRAMs below them, the link and APB pins on the north edge and the ADC
pins of the 16 channels along the south edge.

## Status

The RTL is frozen at commit 55d5e75, and the outline is fixed from its
scan-inserted netlist: a die of 2,307.36 x 1,557.36 um (3,593,390 um2), the
arithmetic in the specification's Floorplan section. Two RTL changes have
followed, each with the report or test that called for it (commits 9981683
and cc646c7). The second, a coincidence history of one entry per channel,
came after release run 4. It passes the bench and coverage, has not been
through the flow beyond synthesis (70,438 logic cells). With the bench's
order run of late singles, the top-level bench alone catches 28 of 30
mutants and 13 of 20 in control logic (design review, Open weaknesses).

The design is not signed off. The release run `make signoff` from a clean
checkout of commit 9e6ddd1 (release run 4, record signoff-5) reached a
routed GDS with no router, DRC or LVS violation and ran every sign-off group
in `func` and `shift` at the slow, typical and fast corners. Every group
passed except `slack`, which misses setup by 0.023 ns on 4 endpoints and
hold by 0.046 ns on 10 endpoints. That miss stands in `signoff/pending`,
together with the cell count, which is over the specification's estimate.
The pending list was rewritten after the run, so the run's own verdict was
FAIL on those rows. Figures below are from signoff-5 unless a run is named.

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
| Static IR drop | 3% per rail | 0.044% (0.53 mV) | signoff-5 |
| Idle power | at most 18% of full load | 14.60%, 10.90 of 74.65 mW standard-cell power, final netlist with extracted parasitics (estimate) | signoff-5 |
| Size | about 32,000 cells | 64,620 logic cells (open) | signoff-5 |

Closed: scan with eight chains, clock trees with the gating checks, hold
repair in both modes, routing with no overflow on Metal1 to Metal5, antenna
repair, fill, GDS and views, the power grid fed at the chip's TopMetal2
crossings, equivalence, crossings, gate-level simulation, DRC, LVS, IR drop,
power, coverage (100% of lines, 99.7% of branches), mutants (86.7% and 70%),
the four-state reset check and the idle-power target. Open: the slack miss
above and the cell count. The idle and full-load power are estimates at the
typical corner with activity from the RTL workload. The sign-off's own power
group reads 23.5 mW for the workload window, with activity taken its own
way.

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
signoff/sinu_tsp.toml`, then the project's own checks on the final
database: scan shift through every chain, the four-state reset check, the
idle-power ratio with extracted parasitics, the floorplan check with the
chain report, and the quiet-period run. The SDC sets no clock-path
transition limit, so no own clock-slew check runs. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It takes about two hours
and runs outside CI.

Other targets: `make synth`, `make place`, `make chains`, `make cts`,
`make groute`, `make route`, `make eco`, `make finish` (each stage after the
ones before it), `make model`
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
