# ==============================================================================
# collect_reports.py
# Hand-off reports from a final run's sign-off
# ==============================================================================
#
# Usage: collect_reports.py signoff|tests OUT [options]
#
# Exit status 0 is a complete collection, 1 a quoted result that failed, and
# 2 a file, section or line that is missing or could not be read. --damage
# names files to treat as missing and lines to take out
# (tests/cases/reports_*.txt), so that the collection must fail.

import argparse
import glob
import json
import os
import re
import shutil
import sys
import traceback

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "aclk", "tck")
RAILS = ("VDD", "VSS")
SLACK_CHECKS = ("setup", "hold", "recovery", "output_setup", "output_hold", "pulse_width", "min_period")
ELECTRICAL_CHECKS = ("slew", "capacitance")
PORT_CLASSES = (
    ("in6/in5 tdata, tvalid", r"^in[65]_t(data|valid)\b"),
    ("in6/in5 tready", r"^in[65]_tready\b"),
    ("out6/out5 tready", r"^out[65]_tready\b"),
    ("out6/out5 beats", r"^out[65]_"),
    ("est6/est5", r"^est[65]_"),
    ("s_axi_*", r"^s_axi_"),
    ("tap_*", r"^tap_"),
    ("scan_in, scan_out", r"^scan_(in|out)\b"),
    ("resets", r"^(rst_n|aresetn|trst_n)$"),
)
POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw")


class Missing(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading, with deliberate damage
# ------------------------------------------------------------------------------

class Reader:
    def __init__(self, damage):
        self.removed = set()
        self.dropped = {}
        if damage:
            with open(damage) as stream:
                for number, line in enumerate(stream, 1):
                    fields = line.split(None, 2)
                    if not fields or fields[0].startswith("#"):
                        continue
                    if fields[0] == "remove" and len(fields) == 2:
                        self.removed.add(os.path.normpath(fields[1]))
                    elif fields[0] == "drop" and len(fields) == 3:
                        pattern = re.compile(fields[2].strip())
                        self.dropped.setdefault(os.path.normpath(fields[1]), []).append(pattern)
                    else:
                        raise Missing(f"{damage}:{number}: unknown damage {line.strip()}")

    def exists(self, path):
        return os.path.isfile(path) and os.path.normpath(path) not in self.removed

    def text(self, path):
        if not self.exists(path):
            raise Missing(f"no file {path}")
        with open(path, errors="replace") as stream:
            text = stream.read()
        patterns = self.dropped.get(os.path.normpath(path))
        if patterns:
            text = "".join(line for line in text.splitlines(True)
                           if not any(pattern.search(line) for pattern in patterns))
        if not text.strip():
            raise Missing(f"{path} is empty")
        return text

    def lines(self, path):
        return self.text(path).splitlines()

    def copy(self, path, target):
        self.text(path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.normpath(path) in self.dropped:
            with open(target, "w") as stream:
                stream.write(self.text(path))
        else:
            shutil.copyfile(path, target)


def rule(title):
    line = "-" * 78
    return ["", line, title, line]


def heading(title, sources):
    lines = [title, "Written by scripts/collect_reports.py. Do not edit."]
    for label, path in sources:
        lines.append(f"{label:<22}{path}")
    return lines


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"collect: wrote {path}")


def signoff_report(reader, folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(reader.text(path))
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise Missing(f"{path}: {error}")
    return checks, figures, verdict


def check_items(checks, name, path):
    try:
        return {item["name"]: item for item in checks[name]["items"]}
    except (KeyError, TypeError):
        raise Missing(f"{path}: no check {name}")


def value_ns(item, name):
    found = re.match(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
    if not found:
        raise Missing(f"report.json item {name}: no value in ns in '{item.get('text')}'")
    return float(found.group(1))


# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

def path_groups(reader, path):
    worst = {}
    group = None
    count = 0
    for line in reader.lines(path):
        found = re.match(r"^Path Group:\s+(.+?)\s*$", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if group is None:
                raise Missing(f"{path}: slack before any path group")
            slack = float(found.group(1))
            worst[group] = min(slack, worst.get(group, slack))
            group = None
            count += 1
    if count == 0:
        raise Missing(f"{path}: no path")
    return worst


def port_class(name):
    for label, pattern in PORT_CLASSES:
        if re.match(pattern, name):
            return label
    return None


# Sign-off lists the worst path of each endpoint in each path group, so an
# input port shows only where it starts such a path. Output ports are
# endpoints and are complete.
def read_sta(reader, path):
    latencies = {}
    ports = {}
    for line in reader.lines(path):
        fields = line.split("\t")
        try:
            if fields[0] == "sink":
                latencies.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "slack":
                value, end, start = float(fields[4]), fields[5], fields[6]
                if "/" not in end:
                    port, direction = end, "out"
                elif "/" not in start:
                    port, direction = start, "in"
                else:
                    continue
                label = port_class(port)
                if label is None:
                    continue
                check = "hold" if fields[1] == "min" else "setup"
                key = (label, direction, check)
                ports[key] = min(value, ports.get(key, value))
        except (IndexError, ValueError):
            raise Missing(f"{path}: unreadable line {line[:120]}")
    absent = [clock for clock in CLOCKS if clock not in latencies]
    if absent:
        raise Missing(f"{path}: no sink of {', '.join(absent)}")
    if not ports:
        raise Missing(f"{path}: no path from or to a port")
    return latencies, ports


def collect_timing(reader, folder, checks, verdict, out):
    report_path = os.path.join(folder, "report.json")
    slack = check_items(checks, "slack", report_path)
    electrical = check_items(checks, "electrical", report_path)

    summary = heading("Balloch-MLS timing of every mode and corner",
                      [("sign-off output", folder), ("sign-off verdict", verdict)])
    summary += rule("Worst slack by check, from the sign-off items")
    summary.append(f"{'mode':<9}{'corner':<8}{'check':<14}{'slack ns':>10}  {'status':<8}where")
    groups = []
    latencies = {}
    port_rows = []
    for mode in MODES:
        for corner in CORNERS:
            sinks, ports = read_sta(reader, os.path.join(folder, "timing", mode, corner, "sta.tsv"))
            latencies[(mode, corner)] = sinks
            for label, _ in PORT_CLASSES:
                for direction in ("in", "out"):
                    setup = ports.get((label, direction, "setup"))
                    hold = ports.get((label, direction, "hold"))
                    if setup is not None or hold is not None:
                        port_rows.append((mode, corner, label, direction, setup, hold))
            for check in SLACK_CHECKS:
                name = f"{check}/{mode}/{corner}"
                item = slack.get(name)
                if item is None:
                    if check in ("setup", "hold"):
                        raise Missing(f"{report_path}: no item slack {name}")
                    continue
                where = item["text"].split(", ", 1)[1] if ", " in item["text"] else ""
                summary.append(f"{mode:<9}{corner:<8}{check:<14}{value_ns(item, name):>+10.4f}  "
                               f"{item['status']:<8}{where}")
            for check in ELECTRICAL_CHECKS:
                name = f"{check}/{mode}/{corner}"
                item = electrical.get(name)
                if item is None:
                    raise Missing(f"{report_path}: no item electrical {name}")
                summary.append(f"{mode:<9}{corner:<8}{check:<14}{'':>10}  {item['status']:<8}{item['text']}")
            for kind in ("setup", "hold"):
                source = os.path.join(folder, "timing", mode, corner, f"{kind}.rpt")
                worst = path_groups(reader, source)
                reader.copy(source, os.path.join(out, "timing", f"{mode}_{corner}_{kind}.rpt"))
                for group, value in sorted(worst.items()):
                    groups.append((mode, corner, kind, group, value))

    summary += rule("Worst slack by path group, from the worst-path reports in timing/")
    summary.append(f"{'mode':<9}{'corner':<8}{'check':<8}{'path group':<14}{'slack ns':>10}")
    for mode, corner, kind, group, value in groups:
        summary.append(f"{mode:<9}{corner:<8}{kind:<8}{group:<14}{value:>+10.4f}")

    summary += rule("Worst slack at the ports, from sign-off's worst path of each endpoint")
    summary.append("Input rows count only endpoints whose worst path starts at a port.")
    summary.append(f"{'mode':<9}{'corner':<8}{'ports':<24}{'dir':<5}{'setup ns':>10}{'hold ns':>10}")
    for mode, corner, label, direction, setup, hold in port_rows:
        setup_text = "" if setup is None else f"{setup:+.4f}"
        hold_text = "" if hold is None else f"{hold:+.4f}"
        summary.append(f"{mode:<9}{corner:<8}{label:<24}{direction:<5}{setup_text:>10}{hold_text:>10}")

    notes = checks["slack"].get("notes", []) + checks["electrical"].get("notes", [])
    if notes:
        summary += rule("Notes of the sign-off run")
        summary += notes
    write(os.path.join(out, "timing_summary.rpt"), summary)
    return latencies


# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

def clock_table(reader, path):
    rows = {}
    for line in reader.lines(path):
        fields = line.split()
        # The first table gives each clock over all its sinks; the branch and
        # gate tables below it have rows of the same shape.
        if len(fields) == 7 and fields[0] in CLOCKS and fields[1] in ("slow", "fast") and fields[2].isdigit():
            rows[fields[0]] = line
    absent = [clock for clock in CLOCKS if clock not in rows]
    if absent:
        raise Missing(f"{path}: no row for {', '.join(absent)}")
    return rows


def collect_clocks(reader, folder, clock_reports, latencies, out):
    lines = heading("Balloch-MLS clock insertion delay",
                    [("clock report", path) for path in clock_reports] + [("sign-off output", folder)])
    lines += rule("Project clock report (make clocks), register and SRAM clock pins")
    for path in clock_reports:
        rows = clock_table(reader, path)
        reader.copy(path, os.path.join(out, os.path.basename(path)))
        lines.append(f"{os.path.basename(path)}")
        lines += [rows[clock] for clock in CLOCKS]

    lines += rule("Sign-off timing of mode func, register clock pins")
    lines.append(f"{'clock':<7}{'corner':<8}{'sinks':>7}{'min ps':>10}{'mean ps':>10}{'max ps':>10}{'skew ps':>10}")
    for corner in CORNERS:
        for clock in CLOCKS:
            values = [1000.0 * value for value in latencies[("func", corner)][clock]]
            low, high = min(values), max(values)
            lines.append(f"{clock:<7}{corner:<8}{len(values):>7}{low:>10.1f}"
                         f"{sum(values) / len(values):>10.1f}{high:>10.1f}{high - low:>10.1f}")
    write(os.path.join(out, "clock_latency.rpt"), lines)


# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------

IR_FIELDS = (("supply", "Supply voltage"), ("worst voltage", "Worstcase voltage"),
             ("average drop", "Average IR drop"), ("worst drop", "Worstcase IR drop"),
             ("drop", "Percentage drop"), ("power", "Total power"))


def def_units(reader, folder):
    path = os.path.join(folder, "layout", "final.def")
    if not reader.exists(path):
        raise Missing(f"no file {path}")
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
            if number > 200:
                break
    raise Missing(f"{path}: no UNITS line in its header")


def ir_sources(reader, path, units):
    for line in reader.lines(path):
        if line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            if boxes:
                return [(layer, (int(x0) + int(x1)) / (2.0 * units), (int(y0) + int(y1)) / (2.0 * units),
                         (int(x1) - int(x0)) / units, (int(y1) - int(y0)) / units)
                        for layer, x0, y0, x1, y1 in boxes]
    raise Missing(f"{path}: no source points")


def collect_ir(reader, folder, checks, out):
    report_path = os.path.join(folder, "report.json")
    items = check_items(checks, "ir", report_path)
    units = def_units(reader, folder)

    lines = heading("Balloch-MLS static IR drop", [("sign-off output", folder)])
    lines += rule("Drop of each rail")
    lines.append(f"{'rail':<6}" + "".join(f"{label:>15}" for label, _ in IR_FIELDS) + "   sources")
    sources = {}
    for rail in RAILS:
        log = reader.text(os.path.join(folder, "ir", f"{rail}.log"))
        values = []
        for label, key in IR_FIELDS:
            found = re.search(rf"^{key}\s*:\s*(\S+)\s*(\S*)", log, re.MULTILINE)
            if not found:
                raise Missing(f"{folder}/ir/{rail}.log: no '{key}' line")
            values.append(f"{found.group(1)} {found.group(2)}".strip())
        sources[rail] = ir_sources(reader, os.path.join(folder, "ir", f"{rail}.tcl"), units)
        lines.append(f"{rail:<6}" + "".join(f"{value:>15}" for value in values) + f"   {len(sources[rail])}")
    lines.append("")
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{report_path}: no item ir drop/{rail}")
        lines.append(f"{rail:<6}{item['status']:<6}{item['text']}")
    lines += checks["ir"].get("notes", [])

    for rail in RAILS:
        lines += rule(f"Source points of {rail}, centres in um")
        lines.append(f"{'layer':<7}{'x':>10}{'y':>10}{'width':>8}{'height':>8}")
        for layer, x, y, width, height in sources[rail]:
            lines.append(f"{layer:<7}{x:>10.4f}{y:>10.4f}{width:>8.3f}{height:>8.3f}")
    write(os.path.join(out, "ir.rpt"), lines)


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def collect_power(reader, folder, checks, figures, out):
    report_path = os.path.join(folder, "report.json")
    items = check_items(checks, "power", report_path)
    if "total" not in items:
        raise Missing(f"{report_path}: no item power total")
    absent = [name for name in POWER_FIGURES if name not in figures]
    if absent:
        raise Missing(f"{report_path}: no figure {', '.join(absent)}")

    table = os.path.join(folder, "power", "instances.tsv")
    cells = 0
    total = 0.0
    macros = 0.0
    macro_count = 0
    for number, line in enumerate(reader.lines(table)[1:], 2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            raise Missing(f"{table}:{number}: unreadable line")
        cells += 1
        total += watts
        if fields[1].startswith("fakeram_256x64"):
            macros += watts
            macro_count += 1

    lines = heading("Balloch-MLS power", [("sign-off output", folder)])
    lines += rule("Power of the workload's peak window")
    for name in POWER_FIGURES:
        lines.append(f"{name:<26}{figures[name]:>10.2f}")
    lines.append("")
    for name, item in items.items():
        lines.append(f"{name:<26}{item['status']:<6}{item['text']}")
    lines += rule("Instance table (power/instances.tsv)")
    lines.append(f"{'instances':<26}{cells:>10}")
    lines.append(f"{'sum of instances mW':<26}{1000.0 * total:>10.2f}")
    lines.append(f"{'fakeram_256x64 macros':<26}{macro_count:>10}")
    lines.append(f"{'their Liberty power mW':<26}{1000.0 * macros:>10.2f}")
    lines += rule("Notes of the sign-off run")
    lines += checks["power"].get("notes", [])
    write(os.path.join(out, "power.rpt"), lines)


# ------------------------------------------------------------------------------
# Gate-level MBIST and scan shift
# ------------------------------------------------------------------------------

def macro_index(path):
    found = re.search(r"u_band([65])\.u_ring\.u_sram([0-3])", path)
    if not found:
        raise Missing(f"no macro in {path}")
    return (0 if found.group(1) == "6" else 4) + int(found.group(2))


def quote_mbist(reader, folder, checks, problems):
    report_path = os.path.join(folder, "report.json")
    items = check_items(checks, "gatesim", report_path)
    runs = sorted(name[len("final/"):] for name in items
                  if name.startswith("final/test=mbist"))
    if not any(run == "test=mbist" for run in runs) or not any(run.startswith("test=mbist_fault") for run in runs):
        raise Missing(f"{report_path}: gatesim has no final-netlist mbist and mbist_fault runs")

    lines = rule("MBIST on the final netlist (sign-off gate simulation)")
    for run in runs:
        item = items[f"final/{run}"]
        lines.append("")
        lines.append(f"{run}")
        lines.append(f"  sign-off item: {item['status']}, {item['text']}")
        if item["status"] != "pass":
            problems.append(f"gatesim final/{run} is {item['status']}")
        logs = sorted(path for path in glob.glob(os.path.join(folder, "gatesim", "final", f"run.{run}.*.log"))
                      if reader.exists(path))
        if not logs:
            raise Missing(f"no gate simulation log of final/{run}")
        faulty = None
        found = re.search(r"sram_stuck=([^,]+)", run)
        if found:
            faulty = macro_index(found.group(1))
        expected = "".join("0" if 7 - bit == faulty else "1" for bit in range(8))
        for log in logs:
            text = reader.lines(log)
            quoted = [line for line in text
                      if line.startswith(("MBIST pass", "fakeram_256x64:", "BENCH PASS", "BENCH ERROR", "BENCH FAIL"))]
            passes = [line.split()[2] for line in quoted if line.startswith("MBIST pass")]
            if not passes:
                raise Missing(f"{log}: no 'MBIST pass' line")
            if "BENCH PASS" not in quoted:
                raise Missing(f"{log}: no 'BENCH PASS' line")
            if faulty is not None and not any(line.startswith("fakeram_256x64:") for line in quoted):
                raise Missing(f"{log}: no line of the stuck bit")
            if any(value != expected for value in passes) or any(line.startswith("BENCH ERROR") for line in quoted):
                problems.append(f"{log}: pass {' '.join(passes)}, {expected} expected")
            lines.append(f"  {os.path.basename(log)}")
            lines += [f"    {line}" for line in quoted]
    lines.append("")
    lines.append("The bench reads all eight signatures after each run and compares them with the")
    lines.append("reference model. It prints BENCH ERROR on any difference.")
    return lines


def shift_rows(reader, path, chain_count):
    rows = {}
    header = False
    for line in reader.lines(path):
        if re.match(r"^chain\s+cells\s+latency", line):
            header = True
            continue
        found = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", line)
        if header and found:
            rows[int(found.group(1))] = (line, [int(value) for value in found.groups()])
    absent = [chain for chain in range(chain_count) if chain not in rows]
    if not header or absent:
        raise Missing(f"{path}: no result row for chains {absent if header else 'any'}")
    return rows


def quote_shift(reader, checks_folder, chains_path, problems):
    chain_numbers = set()
    for line in reader.lines(chains_path):
        if line.strip() and not line.startswith("#"):
            chain_numbers.add(line.split()[0])
    chain_count = len(chain_numbers)

    lines = rule("Scan shift of every chain on the final netlist (make scan-shift)")
    clean = os.path.join(checks_folder, "scan_shift.log")
    rows = shift_rows(reader, clean, chain_count)
    text = reader.lines(clean)
    verdict = [line for line in text if line.startswith("SCAN SHIFT")]
    if not verdict:
        raise Missing(f"{clean}: no SCAN SHIFT verdict")
    lines.append(next(line for line in text if re.match(r"^chain\s+cells\s+latency", line)))
    for chain in range(chain_count):
        line, values = rows[chain]
        lines.append(line)
        if values[3] != values[2] or values[4] or values[5]:
            problems.append(f"{clean}: chain {chain} {line.split()}")
    lines += [line for line in text if "shift cycles" in line] + verdict
    if verdict[-1] != "SCAN SHIFT PASS":
        problems.append(f"{clean}: {verdict[-1]}")

    lines += rule("Scan shift of the damaged case (make scan-shift-case)")
    case = os.path.join(checks_folder, "scan_shift_case.log")
    shift_rows(reader, case, chain_count)
    text = reader.lines(case)
    quoted = [line for line in text if line.startswith(("damage:", "SCAN SHIFT", "scan-shift simulation"))]
    if not any(line.startswith("SCAN SHIFT FAIL") for line in quoted):
        raise Missing(f"{case}: no SCAN SHIFT FAIL verdict")
    if not any(line.startswith("scan-shift simulation failed") for line in quoted):
        raise Missing(f"{case}: no line of the expected failure")
    lines += quoted
    return lines


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def run_signoff(arguments, reader):
    checks, figures, verdict = signoff_report(reader, arguments.signoff)
    latencies = collect_timing(reader, arguments.signoff, checks, verdict, arguments.out)
    collect_clocks(reader, arguments.signoff, arguments.clock_report, latencies, arguments.out)
    collect_ir(reader, arguments.signoff, checks, arguments.out)
    collect_power(reader, arguments.signoff, checks, figures, arguments.out)
    return []


def run_tests(arguments, reader):
    checks, _, _ = signoff_report(reader, arguments.signoff)
    problems = []
    lines = heading("Balloch-MLS MBIST and scan shift on the final netlist",
                    [("sign-off output", arguments.signoff), ("own checks", arguments.checks),
                     ("chain definitions", arguments.chains)])
    lines += quote_mbist(reader, arguments.signoff, checks, problems)
    lines += quote_shift(reader, arguments.checks, arguments.chains, problems)
    if problems:
        lines += rule("Failed")
        lines += problems
    write(os.path.join(arguments.out, "test_results.rpt"), lines)
    return problems


def main():
    parser = argparse.ArgumentParser(prog="collect_reports.py")
    parser.add_argument("command", choices=("signoff", "tests"))
    parser.add_argument("out")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--clock-report", action="append", default=[])
    parser.add_argument("--checks", default="build/signoff")
    parser.add_argument("--chains", default="build/balloch_mls/scan_chains.txt")
    parser.add_argument("--damage")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 2
    try:
        reader = Reader(arguments.damage)
        if arguments.command == "signoff" and not arguments.clock_report:
            raise Missing("no --clock-report given")
        os.makedirs(arguments.out, exist_ok=True)
        command = run_signoff if arguments.command == "signoff" else run_tests
        problems = command(arguments, reader)
    except (Missing, OSError) as error:
        print(f"collect: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("collect: stopped on an input it could not read", file=sys.stderr)
        return 2
    for problem in problems:
        print(f"collect: failed: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
