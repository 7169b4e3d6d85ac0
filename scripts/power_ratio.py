#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import scan_shift

REPOSITORY = Path(__file__).resolve().parent.parent
RATIO_LIMIT_PCT = 18.0
# release 2.0 bounds at 150 MHz: release 1.2's energy per cycle plus 10%
FULL_LOAD_LIMIT_MW = 49.37
IDLE_LIMIT_MW = 8.70
ANNOTATED_LIMIT_PCT = 95.0
WINDOWS = {"workload": "workload", "idle": "idle"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
VCD_SCOPE = "power_trace/bench/dut"
BENCH = ["tb/sinu_tsp_tb.sv", "tb/power_trace.sv"]

SESSION_TCL = """\
source flow/settings.tcl
read_db $::env(POWER_ODB)
read_liberty $stdcell_lib($::env(POWER_CORNER))
foreach lib $macro_libs($::env(POWER_CORNER)) {
  read_liberty $lib
}
source constraints/func.sdc
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

report_activity_annotation > $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
"""

# report lines
ORIGIN_LINE = re.compile(r"([a-z_]+)\s+(\d+)")
GROUP_LINE = re.compile(r"([A-Z][a-z]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%")
SHARE_LINE = re.compile(r"(?:[\d.]+%\s*){3}")
RULE_LINE = re.compile(r"-+")
HEADER_LINES = {"Group Internal Switching Leakage Total", "Power Power Power Power (Watts)"}


class ReportError(Exception):
    pass


def parse_power_report(text):
    groups = {}
    origins = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or RULE_LINE.fullmatch(line) or SHARE_LINE.fullmatch(line):
            continue
        if " ".join(line.split()) in HEADER_LINES:
            continue
        match = ORIGIN_LINE.fullmatch(line)
        if match:
            origins[match.group(1)] = int(match.group(2))
            continue
        match = GROUP_LINE.fullmatch(line)
        if match and match.group(1) in GROUPS:
            try:
                groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
            except ValueError:
                raise ReportError(f"unreadable {match.group(1)} row: {line}")
            continue
        raise ReportError(f"unparsed report line: {line}")
    for name in GROUPS:
        if name not in groups:
            raise ReportError(f"no {name} row in the power report")
    if "vcd" not in origins or "unannotated" not in origins:
        raise ReportError("no vcd or unannotated line in the activity annotation report")
    return {"groups": groups, "annotation": (origins["vcd"], sum(origins.values()))}


def standard_cell_mw(report):
    groups = report["groups"]
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def with_macros_mw(report):
    return report["groups"]["Total"][3] - report["groups"]["Pad"][3]


def annotated_pct(report):
    annotated, total = report["annotation"]
    return 100.0 * annotated / total if total else 0.0


def judge(reports):
    failures = []
    for name in WINDOWS:
        annotated, total = reports[name]["annotation"]
        if annotated_pct(reports[name]) < ANNOTATED_LIMIT_PCT:
            failures.append(f"{name}: {annotated} of {total} pins annotated from the trace, "
                            f"below {ANNOTATED_LIMIT_PCT:g}%")
    full_load = standard_cell_mw(reports["workload"])
    if full_load > FULL_LOAD_LIMIT_MW:
        failures.append(f"full-load standard-cell power is {full_load:.3f} mW, above {FULL_LOAD_LIMIT_MW:g} mW")
    idle = standard_cell_mw(reports["idle"])
    if idle > IDLE_LIMIT_MW:
        failures.append(f"idle standard-cell power is {idle:.3f} mW, above {IDLE_LIMIT_MW:g} mW")
    ratios = {}
    for key, measure in [("standard cells", standard_cell_mw), ("with macros", with_macros_mw)]:
        full_load = measure(reports["workload"])
        if full_load <= 0:
            failures.append(f"full-load power ({key}) is not positive")
            continue
        ratios[key] = 100.0 * measure(reports["idle"]) / full_load
        if ratios[key] > RATIO_LIMIT_PCT:
            failures.append(f"idle power ({key}) is {ratios[key]:.2f}% of full load, above {RATIO_LIMIT_PCT:g}%")
    return ratios, failures


def evaluate(report_dir):
    reports = {}
    for name in WINDOWS:
        path = Path(report_dir) / f"{name}.rpt"
        if not path.is_file():
            raise ReportError(f"{path} is missing")
        try:
            reports[name] = parse_power_report(path.read_text())
        except ReportError as error:
            raise ReportError(f"{path}: {error}")
    ratios, failures = judge(reports)
    return reports, ratios, failures


def instance_power(instances_report):
    rows = []
    with open(instances_report) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"[-+.\deE]+", fields[3]):
                continue
            rows.append((fields[4].replace("\\", ""), float(fields[3]) * 1e3))
    return rows


def unit_of(name):
    if re.match(r"(clkbuf|clock_split|delaybuf)_", name):
        return "gated clock trees" if "." in name else "free clock tree"
    match = re.match(r"(g_\w+|u_\w+)(\[\d+\])?\.", name)
    return match.group(1) if match else "other cells"


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise ReportError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise ReportError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


# gate-level simulation

def cell_models(netlist_text):
    """Models of the netlist's kit cells from the Liberty functions, with their internal state untraced."""
    cells = scan_shift.liberty_cells(scan_shift.STDCELL_LIBERTY)
    modelled = set()
    for model in scan_shift.MODELS:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    masters = {master for master, _, _ in scan_shift.netlist_instances(netlist_text)}
    missing = sorted(masters - modelled - set(cells))
    if missing:
        raise ReportError(f"no model for {', '.join(missing)}")
    lines = []
    for line in "".join(scan_shift.cell_model(cells[name]) for name in sorted(masters - modelled)).splitlines():
        if re.match(r"\s*(reg|wire) ", line):
            line = f"  /*verilator tracing_off*/ {line.strip()} /*verilator tracing_on*/"
        lines.append(line)
    return "\n".join(lines) + "\n"


def build_simulation(netlist, work, threads, timeout):
    folder = work / "sim"
    models = folder / "cells.v"
    sources = [models, *map(Path, scan_shift.MODELS), netlist] + [REPOSITORY / source for source in BENCH]
    for source in sources[1:] + [scan_shift.STDCELL_LIBERTY]:
        if not source.is_file():
            raise ReportError(f"{source} is missing")
    folder.mkdir(parents=True, exist_ok=True)
    models.write_text(cell_models(netlist.read_text()))
    binary = folder / "trace"
    stamp = folder / "sources.sha256"
    digests = "".join(f"{hashlib.sha256(source.read_bytes()).hexdigest()}  {source.name}\n" for source in sources)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digests:
        return binary
    stamp.unlink(missing_ok=True)

    # Netlist names that begin with an underscore are traced only with --trace-underscore.
    command = [os.environ.get("VERILATOR", "verilator"), "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "--top-module", "power_trace", "-o", "trace", "--Mdir", str(folder),
               "-j", str(threads)] + [str(source) for source in sources]
    run(command, folder / "build.log", timeout)
    stamp.write_text(digests)
    return binary


def trace_window(binary, name, period_ns, work, timeout):
    test = WINDOWS[name]
    plusargs = [f"+test={test}", f"+period_ns={period_ns}"]
    log = work / f"{name}_bench.log"
    output = run([str(binary)] + plusargs, log, timeout)
    if "BENCH PASS" not in output.splitlines() or "BENCH FAIL" in output:
        raise ReportError(f"the {test} run on the netlist did not pass, see {log}")
    window = {}
    for edge in ["start", "end"]:
        match = re.search(rf"^FIGURE {test}_{edge}_ns (\S+)", output, re.MULTILINE)
        if not match:
            raise ReportError(f"the {test} run printed no FIGURE {test}_{edge}_ns")
        window[edge] = float(match.group(1))
    vcd = work / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    run([str(binary)] + plusargs + [f"+power_vcd={vcd}", f"+power_from_ns={window['start']}",
                                     f"+power_to_ns={window['end']}"], work / f"{name}_trace.log", timeout)
    if not vcd.is_file():
        raise ReportError(f"the {test} run wrote no {vcd}")
    rename_hash_codes(vcd)
    return vcd, window


def rename_hash_codes(vcd):
    """Renames every identifier code that begins with '#', which is legal VCD."""
    # OpenSTA's reader takes such a code after a vector or real value for a time stamp and stops
    # (stoll), so each one gets a code of its own that begins with '~'.
    codes = set()
    renamed = {}
    with vcd.open() as source:
        for line in source:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if len(words) >= 5 and words[0] == "$var":
                codes.add(words[3])
    for code in sorted(code for code in codes if code.startswith("#")):
        new = "~" + code
        while new in codes:
            new = "~" + new
        codes.add(new)
        renamed[code] = new
    if not renamed:
        return 0
    temporary = vcd.with_suffix(".renamed")
    with vcd.open() as source, temporary.open("w") as target:
        header = True
        for line in source:
            if header:
                words = line.split()
                if len(words) >= 5 and words[0] == "$var" and words[3] in renamed:
                    words[3] = renamed[words[3]]
                    line = " ".join(words) + "\n"
                elif line.startswith("$enddefinitions"):
                    header = False
            elif "#" in line[1:]:
                body = line.rstrip("\n")
                if line[0] in "bBrR":
                    value, _, code = body.rpartition(" ")
                    if code in renamed:
                        line = f"{value} {renamed[code]}\n"
                elif line[0] != "#" and body[1:] in renamed:
                    line = f"{body[0]}{renamed[body[1:]]}\n"
            target.write(line)
    temporary.replace(vcd)
    return len(renamed)


def power_session(name, odb, spef, corner, work, threads, timeout):
    report = work / f"{name}.rpt"
    instances = work / f"{name}_instances.rpt"
    for path in [report, instances]:
        path.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_CORNER=corner, POWER_SPEF=str(spef),
                       POWER_SCOPE=VCD_SCOPE, POWER_VCD=str(work / f"{name}.vcd"),
                       POWER_REPORT=str(report), POWER_INSTANCES=str(instances))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", str(threads),
               "-exit", str(work / "session.tcl")]
    run(command, work / f"{name}_openroad.log", timeout, environment)


def measure(arguments, work):
    odb = (REPOSITORY / arguments.odb).resolve()
    netlist = (REPOSITORY / (arguments.netlist or odb.with_suffix(".v"))).resolve()
    spef = (REPOSITORY / (arguments.spef or odb.parent / f"9_eco.{arguments.corner}.spef")).resolve()
    for path in [odb, netlist, spef]:
        if not path.is_file():
            raise ReportError(f"{path} is missing")
    design = json.loads((REPOSITORY / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    binary = build_simulation(netlist, work, arguments.threads, arguments.timeout)
    for name in WINDOWS:
        vcd, window = trace_window(binary, name, period_ns, work, arguments.timeout)
        print(f"{name}: {window['start']:.1f} to {window['end']:.1f} ns traced, {vcd.stat().st_size >> 20} MB")
    (work / "session.tcl").write_text(SESSION_TCL)

    # both windows at once, each session on its share of the threads
    session_threads = max(1, arguments.threads // len(WINDOWS))
    with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
        sessions = [pool.submit(power_session, name, odb, spef, arguments.corner, work, session_threads,
                                arguments.timeout) for name in WINDOWS]
        for session in sessions:
            session.result()
    return f"{netlist.name}, {spef.name}"


def print_dominant(report_dir):
    tables = {name: Path(report_dir) / f"{name}_instances.rpt" for name in WINDOWS}
    if not all(table.is_file() for table in tables.values()):
        return
    rows = {name: instance_power(table) for name, table in tables.items()}
    units = {name: {} for name in WINDOWS}
    for name in WINDOWS:
        for instance, power in rows[name]:
            units[name][unit_of(instance)] = units[name].get(unit_of(instance), 0.0) + power
    print(f"{'unit':<18}{'workload':>10}{'idle':>10}   mW, macros included")
    for unit in sorted(units["workload"], key=lambda key: -units["idle"].get(key, 0.0)):
        print(f"{unit:<18}{units['workload'][unit]:>10.3f}{units['idle'].get(unit, 0.0):>10.3f}")
    print("largest idle instances (mW):")
    for instance, power in sorted(rows["idle"], key=lambda row: -row[1])[:10]:
        print(f"  {power:9.4f}  {instance}")


def main():
    parser = argparse.ArgumentParser(description="idle over full-load power from gate-level activity")
    parser.add_argument("odb", nargs="?", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"),
                                                               "10_final.odb"))
    parser.add_argument("--netlist", help="netlist of the database (default: the .v beside it)")
    parser.add_argument("--spef", help="extracted parasitics (default: 9_eco.CORNER.spef beside the database)")
    parser.add_argument("--corner", default="typical", choices=["slow", "typical", "fast"])
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reports", help="judge the reports in this folder and run nothing")
    arguments = parser.parse_args()

    started = time.time()
    source = "reports in " + str(arguments.reports)
    try:
        if arguments.reports:
            report_dir = Path(arguments.reports)
        else:
            report_dir = (REPOSITORY / arguments.work).resolve()
            report_dir.mkdir(parents=True, exist_ok=True)
            source = measure(arguments, report_dir)
        reports, ratios, failures = evaluate(report_dir)
    except ReportError as error:
        print(f"FAIL {error}")
        print("POWER FAIL")
        return 1

    print(f"{'window':<10}{'sequential':>12}{'combin.':>10}{'clock':>10}{'std cell':>10}{'macro':>10}"
          f"{'total':>10}   mW")
    for name in WINDOWS:
        groups = reports[name]["groups"]
        print(f"{name:<10}{groups['Sequential'][3]:>12.3f}{groups['Combinational'][3]:>10.3f}"
              f"{groups['Clock'][3]:>10.3f}{standard_cell_mw(reports[name]):>10.3f}"
              f"{groups['Macro'][3]:>10.3f}{groups['Total'][3]:>10.3f}")
    for name in WINDOWS:
        annotated, total = reports[name]["annotation"]
        print(f"{name} annotated: {annotated} of {total} pins from the trace ({annotated_pct(reports[name]):.2f}%)")
    print_dominant(report_dir)
    print(f"activity of every pin from a zero-delay simulation of the netlist ({source}), "
          f"{arguments.corner} corner, without glitches")
    for key, figure in [("standard cells", "idle_power_ratio_pct"), ("with macros", "idle_power_ratio_macros_pct")]:
        if key in ratios:
            print(f"FIGURE {figure} {ratios[key]:.2f}")
    print(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
