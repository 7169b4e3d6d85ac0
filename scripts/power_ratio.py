#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RATIO_LIMIT_PCT = 18.0
REGISTER_SHARE_PCT = 95.0
WINDOWS = {"workload": "workload", "idle": "idle"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
VCD_SCOPE = "power_trace/bench/dut"

SIM_MODELS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "tb/models/sg13g2_slgcp_1.v",
]

SESSION_TCL = """\
source flow/settings.tcl
read_db $::env(POWER_ODB)
read_liberty $stdcell_lib($::env(POWER_CORNER))
foreach lib $macro_libs($::env(POWER_CORNER)) {
  read_liberty $lib
}
source constraints/func.sdc
source $wire_rc_tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ports from the trace
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# RTL names onto the netlist
# A register keeps its RTL name with a _reg suffix, and a kit cell that the RTL instantiates keeps its
# instance path, so those outputs take the traced activity. Every other net takes propagated activity.
source $::env(POWER_ACTIVITY)
set register_pins [all_registers -output_pins]
set register_total 0
set register_annotated 0
foreach pin $register_pins {
  set instance [get_cells -of_objects $pin]
  set macro [expr {[get_property $instance ref_name] in $sram_macros}]
  if {$macro} {
    set key "[get_full_name $instance].[get_property $pin lib_pin_name]"
  } else {
    incr register_total
    set key [regsub {_reg$} [get_full_name $instance] {}]
  }
  if {[info exists activity($key)]} {
    set_power_activity -pins $pin -density [lindex $activity($key) 0] -duty [lindex $activity($key) 1]
    incr register_annotated [expr {!$macro}]
  }
}

set gate_total 0
set gate_annotated 0
foreach instance [get_cells -hierarchical * -filter "ref_name == $clock_gate_cell"] {
  incr gate_total
  set key "[get_full_name $instance].GCLK"
  if {[info exists activity($key)]} {
    set pin [get_pins -of_objects $instance -filter "lib_pin_name == GCLK"]
    set_power_activity -pins $pin -density [lindex $activity($key) 0] -duty [lindex $activity($key) 1]
    incr gate_annotated
  }
}

# constants
# A tie cell has no input, so the power engine gives its output the default input activity of 0.1 per
# cycle, which would toggle every tied reset pin. Tie outputs are held still at their level instead.
set_power_activity -pins [get_pins -quiet -hierarchical "*/[lindex $tie_high 1]"] -density 0 -duty 1
set_power_activity -pins [get_pins -quiet -hierarchical "*/[lindex $tie_low 1]"] -density 0 -duty 0

# Before the chains are stitched, scan pins float and would take that default too. They are held at 0,
# as scan_en holds them in functional operation, which leaves out the scan data pin power of a stitched flop.
set floating {}
set scan_nets {}
foreach pin [get_pins -quiet -hierarchical {*/SCE */SCD}] {
  # an unconnected pin gives a null net object, which get_full_name refuses
  if {[catch {get_full_name [get_nets -quiet -of_objects $pin]} name]} {
    lappend floating $pin
  } else {
    dict lappend scan_nets $name $pin
  }
}
dict for {name pins} $scan_nets {
  set net [get_nets $name]
  if {[get_pins -quiet -of_objects $net -filter "direction == output"] eq "" && [get_ports -quiet -of_objects $net] eq ""} {
    lappend floating {*}$pins
  }
}
if {[llength $floating]} {
  set_power_activity -pins $floating -density 0 -duty 0
}

# reports
report_power -digits 6 > $::env(POWER_REPORT)
set report [open $::env(POWER_REPORT) a]
puts $report "register outputs annotated $register_annotated of $register_total"
puts $report "clock gate outputs annotated $gate_annotated of $gate_total"
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power -instances [get_cells -hierarchical *] -digits 9 > $::env(POWER_INSTANCES)
"""


class ReportError(Exception):
    pass


def parse_power_report(text):
    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not match:
            raise ReportError(f"no {name} row in the power report")
        try:
            groups[name] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            raise ReportError(f"unreadable {name} row: {match.group(0)}")
    annotation = {}
    for key, pattern in [("registers", r"register outputs annotated (\d+) of (\d+)"),
                         ("gates", r"clock gate outputs annotated (\d+) of (\d+)")]:
        match = re.search(pattern, text)
        if not match:
            raise ReportError(f"no count of annotated {key} in the report")
        annotation[key] = (int(match.group(1)), int(match.group(2)))
    # report_activity_annotation gives one line per origin: vcd for read_vcd, input for set_power_activity
    counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.MULTILINE)}
    if "unannotated" not in counts or "vcd" not in counts:
        raise ReportError("no vcd or unannotated line in the activity annotation report")
    pins = sum(counts.values())
    annotation["pins"] = (pins - counts["unannotated"], pins)
    return {"groups": groups, "annotation": annotation}


def standard_cell_mw(report):
    groups = report["groups"]
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def judge(reports):
    failures = []
    for name in WINDOWS:
        registers, register_total = reports[name]["annotation"]["registers"]
        gates, gate_total = reports[name]["annotation"]["gates"]
        if register_total == 0 or 100.0 * registers / register_total < REGISTER_SHARE_PCT:
            failures.append(f"{name}: {registers} of {register_total} register outputs annotated, "
                            f"below {REGISTER_SHARE_PCT:g}%")
        if gates != gate_total:
            failures.append(f"{name}: {gates} of {gate_total} clock gate outputs annotated")
    full_load = standard_cell_mw(reports["workload"])
    if full_load <= 0:
        failures.append("full-load standard-cell power is not positive")
        return None, failures
    ratio = 100.0 * standard_cell_mw(reports["idle"]) / full_load
    if ratio > RATIO_LIMIT_PCT:
        failures.append(f"idle power is {ratio:.2f}% of full load, above {RATIO_LIMIT_PCT:g}%")
    return ratio, failures


def evaluate(report_dir):
    reports = {}
    for name in WINDOWS:
        path = Path(report_dir) / f"{name}.rpt"
        if not path.is_file():
            raise ReportError(f"{path} is missing")
        reports[name] = parse_power_report(path.read_text())
    ratio, failures = judge(reports)
    return reports, ratio, failures


def unit_power(instances_report):
    units = {}
    with open(instances_report) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"[-+.\deE]+", fields[3]):
                continue
            name = fields[4].replace("\\", "")
            if "." in name:
                unit = re.sub(r"\[\d+\]$", "", name.split(".")[0])
            else:
                unit = "unnamed cells"
            units[unit] = units.get(unit, 0.0) + float(fields[3]) * 1e3
    return units


def vcd_activity(path):
    scope = VCD_SCOPE.split("/")
    stack = []
    variables = {}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if stack[:len(scope)] != scope:
                    continue
                width = int(words[2])
                code = words[3]
                prefix = ".".join(stack[len(scope):] + [words[4]])
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = min(int(bound) for bound in bounds)
                    names = [f"{prefix}[{low + bit}]" for bit in range(width)]
                else:
                    names = [prefix] if width == 1 else [f"{prefix}[{bit}]" for bit in range(width)]
                variables.setdefault(code, {"width": width, "names": []})["names"] += names
            elif words[0] == "$enddefinitions":
                break

        for code, variable in variables.items():
            variable.update(value=None, since=0, toggles=[0] * variable["width"], high=[0] * variable["width"])

        def change(code, text, now):
            variable = variables.get(code)
            if variable is None:
                return
            width = variable["width"]
            text = text.lower()
            if len(text) < width:
                text = ("0" if text[0] == "1" else text[0]) * (width - len(text)) + text
            if "x" in text or "z" in text:
                value = None
            else:
                value = int(text, 2)
            previous = variable["value"]
            if previous is not None:
                elapsed = now - variable["since"]
                bits = previous
                while bits:
                    lowest = bits & -bits
                    variable["high"][lowest.bit_length() - 1] += elapsed
                    bits ^= lowest
                if value is not None:
                    bits = previous ^ value
                    while bits:
                        lowest = bits & -bits
                        variable["toggles"][lowest.bit_length() - 1] += 1
                        bits ^= lowest
            variable["value"] = value
            variable["since"] = now

        start = None
        now = 0
        for line in trace:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif head in "01xzXZ" and head:
                change(line[1:].strip(), head, now)
            elif head in "bB":
                text, code = line[1:].split()
                change(code, text, now)

    if start is None:
        raise ReportError(f"{path} holds no time step")
    length = now - start
    if length <= 0:
        raise ReportError(f"{path} spans no time")
    activity = {}
    for variable in variables.values():
        change_time = variable["since"]
        value = variable["value"]
        for bit in range(variable["width"]):
            high = variable["high"][bit]
            if value is not None and (value >> bit) & 1:
                high += now - change_time
            entry = (variable["toggles"][bit] / length, high / length)
            for name in variable["names"][bit::variable["width"]]:
                activity[name] = entry

    # Synthesis flattens an unpacked array into one index, element 0 lowest, so each element bit also
    # gets that name.
    arrays = {}
    for name in activity:
        match = re.fullmatch(r"(.*?)((?:\[\d+\]){2,})", name)
        if match:
            indices = [int(index) for index in re.findall(r"\d+", match.group(2))]
            arrays.setdefault(match.group(1), []).append((indices, name))
    for base, elements in arrays.items():
        sizes = [max(indices[level] for indices, _ in elements) + 1 for level in range(len(elements[0][0]))]
        for indices, name in elements:
            flat = 0
            for index, size in zip(indices, sizes):
                flat = flat * size + index
            activity.setdefault(f"{base}[{flat}]", activity[name])
    return activity, start, length


def tcl_word(text):
    return "{" + text + "}"


def write_activity_tcl(activity, timescale_ps, path):
    lines = []
    for name, (toggles_per_step, duty) in sorted(activity.items()):
        density_per_ns = toggles_per_step * 1000.0 / timescale_ps
        lines.append(f"set {tcl_word('activity(' + name + ')')} {{{density_per_ns:.6g} {duty:.6g}}}")
    path.write_text("\n".join(lines) + "\n")


def vcd_timescale_ps(path):
    with open(path) as trace:
        header = ""
        for line in trace:
            header += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", header)
    if not match:
        raise ReportError(f"{path} has no timescale")
    return int(match.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[match.group(2)]


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ReportError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def build_simulation(work, threads, timeout):
    design = json.loads((REPOSITORY / "design.json").read_text())
    sources = [os.path.expandvars(model) for model in SIM_MODELS] + design["files"]
    sources += design["bench"]["files"] + ["tb/power_trace.sv"]
    for source in sources:
        if not (REPOSITORY / source).is_file():
            raise ReportError(f"{source} is missing")
    binary = work / "sim" / "trace"
    if binary.is_file():
        built = binary.stat().st_mtime
        if all((REPOSITORY / source).stat().st_mtime < built for source in sources):
            return binary
    (work / "sim").mkdir(parents=True, exist_ok=True)
    command = [os.environ.get("VERILATOR", "verilator"), "--binary", "--timing", "--trace",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--trace-max-array", "64", "-DFUNCTIONAL", "--top-module", "power_trace", "-o", "trace", "--Mdir", str(work / "sim"),
               "-j", str(threads)] + sources
    run(command, work / "sim" / "build.log", timeout)
    return binary


def trace_window(binary, name, period_ns, work, timeout):
    test = WINDOWS[name]
    plusargs = [f"+test={test}", f"+period_ns={period_ns}"]
    output = run([str(binary)] + plusargs, work / f"{name}_bench.log", timeout)
    if "BENCH PASS" not in output.splitlines() or "BENCH FAIL" in output:
        raise ReportError(f"the {test} run did not pass, see {work / (name + '_bench.log')}")
    window = {}
    for edge in ["start", "end"]:
        match = re.search(rf"^FIGURE {test}_{edge}_ns (\S+)", output, re.MULTILINE)
        if not match:
            raise ReportError(f"the {test} run printed no FIGURE {test}_{edge}_ns")
        window[edge] = float(match.group(1))
    vcd = work / f"{name}.vcd"
    run([str(binary)] + plusargs + [f"+power_vcd={vcd}", f"+power_from_ns={window['start']}",
                                     f"+power_to_ns={window['end']}"], work / f"{name}_trace.log", timeout)
    if not vcd.is_file():
        raise ReportError(f"the {test} run wrote no {vcd}")
    return vcd, window


def power_session(name, odb, spef, corner, work, threads, timeout):
    script = work / "session.tcl"
    environment = dict(os.environ, POWER_ODB=str(Path(odb).resolve()), POWER_CORNER=corner,
                       POWER_SPEF=str(Path(spef).resolve()) if spef else "",
                       POWER_SCOPE=VCD_SCOPE, POWER_VCD=str(work / f"{name}.vcd"),
                       POWER_ACTIVITY=str(work / f"{name}_activity.tcl"),
                       POWER_REPORT=str(work / f"{name}.rpt"),
                       POWER_INSTANCES=str(work / f"{name}_instances.rpt"))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", str(threads),
               "-exit", str(script)]
    run(command, work / f"{name}_openroad.log", timeout, environment)


def main():
    parser = argparse.ArgumentParser(description="idle over full-load standard-cell power")
    parser.add_argument("odb", nargs="?", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"),
                                                               "5_place.odb"))
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--corner", default="typical", choices=["slow", "typical", "fast"])
    parser.add_argument("--spef", help="extracted parasitics of the corner, in place of placement estimates")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reports", help="judge the reports in this folder and run nothing")
    arguments = parser.parse_args()

    started = time.time()
    try:
        if arguments.reports:
            report_dir = Path(arguments.reports)
        else:
            work = (REPOSITORY / arguments.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            odb = Path(arguments.odb)
            if not (REPOSITORY / odb).is_file():
                raise ReportError(f"{odb} is missing")
            if arguments.spef and not (REPOSITORY / arguments.spef).is_file():
                raise ReportError(f"{arguments.spef} is missing")
            design = json.loads((REPOSITORY / "design.json").read_text())
            period_ns = design["clocks"][0]["period_ns"]
            binary = build_simulation(work, arguments.threads, arguments.timeout)
            for name in WINDOWS:
                vcd, window = trace_window(binary, name, period_ns, work, arguments.timeout)
                activity, _, _ = vcd_activity(vcd)
                write_activity_tcl(activity, vcd_timescale_ps(vcd), work / f"{name}_activity.tcl")
                print(f"{name}: {window['start']:.1f} to {window['end']:.1f} ns, "
                      f"{len(activity)} traced bits")
            (work / "session.tcl").write_text(SESSION_TCL)

            # both windows at once, each session on half of the threads
            session_threads = max(1, arguments.threads // len(WINDOWS))
            with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
                sessions = [pool.submit(power_session, name, REPOSITORY / odb,
                                        arguments.spef and REPOSITORY / arguments.spef, arguments.corner, work,
                                        session_threads, arguments.timeout) for name in WINDOWS]
                for session in sessions:
                    session.result()
            report_dir = work
        reports, ratio, failures = evaluate(report_dir)
    except ReportError as error:
        print(f"FAIL {error}")
        print("POWER FAIL")
        return 1

    print(f"{'window':<10}{'sequential':>12}{'combin.':>10}{'clock':>10}{'macro':>10}{'total':>10}"
          f"{'std cell':>10}   mW")
    for name in WINDOWS:
        groups = reports[name]["groups"]
        print(f"{name:<10}{groups['Sequential'][3]:>12.3f}{groups['Combinational'][3]:>10.3f}"
              f"{groups['Clock'][3]:>10.3f}{groups['Macro'][3]:>10.3f}{groups['Total'][3]:>10.3f}"
              f"{standard_cell_mw(reports[name]):>10.3f}")
    for name in WINDOWS:
        annotation = reports[name]["annotation"]
        shares = ", ".join(f"{key} {done} of {total} ({100.0 * done / max(total, 1):.1f}%)"
                           for key, (done, total) in annotation.items())
        print(f"{name} annotated: {shares}")
    instance_tables = [Path(report_dir) / f"{name}_instances.rpt" for name in WINDOWS]
    if all(table.is_file() for table in instance_tables):
        units = [unit_power(table) for table in instance_tables]
        print(f"{'unit':<18}{'workload':>10}{'idle':>10}   mW, macros included")
        for unit in sorted(units[0], key=lambda key: -units[1].get(key, 0.0)):
            print(f"{unit:<18}{units[0][unit]:>10.3f}{units[1].get(unit, 0.0):>10.3f}")
    print(f"estimate: register, clock gate and macro outputs take RTL activity by name, combinational "
          f"nets take propagated activity, {arguments.corner} corner, "
          f"{'extracted parasitics from ' + arguments.spef if arguments.spef else 'placement parasitics'}")
    if ratio is not None:
        print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    print(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
