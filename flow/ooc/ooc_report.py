#!/usr/bin/env python3
import argparse
import json
import re
import sys

UTILISATION = (("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"))


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Check nextpnr-ecp5 timing reports against per-clock targets.")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=MHZ",
                        help="clock net and its target, repeat per clock")
    parser.add_argument("--synth-stat", metavar="FILE", help="yosys stat output")
    parser.add_argument("--detail", action="store_true",
                        help="list every step of each worst path")
    parser.add_argument("runs", nargs="+", metavar="NAME=EXIT=REPORT",
                        help="run name, nextpnr exit code and report file")
    arguments = parser.parse_args()
    targets = {}
    for clock in arguments.clock:
        name, _, value = clock.partition("=")
        try:
            targets[name] = float(value)
        except ValueError:
            parser.error(f"bad clock target {clock!r}")
    return arguments, targets


def synthesis_cells(path):
    cells = {}
    with open(path) as stat:
        for line in stat:
            match = re.fullmatch(r"\s*(\d+)\s+([A-Z][A-Z0-9_]*)\s*", line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if not cells:
        raise ValueError(f"{path}: no cell counts found")
    return cells


def path_summary(path):
    total = sum(step["delay"] for step in path)
    logic = sum(step["delay"] for step in path if step["type"] in ("clk-to-q", "logic", "setup"))
    levels = sum(1 for step in path if step["type"] == "logic")
    start = path[0]["from"]
    end = path[-1]["to"]
    return (f"{total:.2f} ns ({logic:.2f} logic, {total - logic:.2f} routing, {levels} logic steps) "
            f"from {start['cell']}.{start['port']} to {end['cell']}.{end['port']}")


def check_run(run, targets, detail):
    name, code, report_path = run.split("=", 2)
    failures = []
    rows = []
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return [f"{name}: no readable report ({error})"], rows, []
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            failures.append(f"{name}: report has no {section} section")
    if failures:
        return failures, rows, []

    utilisation = report["utilization"]
    used = []
    for label, cell in UTILISATION:
        if cell not in utilisation or "used" not in utilisation[cell]:
            failures.append(f"{name}: utilisation lacks {cell}")
            used.append("?")
        else:
            used.append(str(utilisation[cell]["used"]))

    fmax = report["fmax"]
    met = True
    for clock, target in targets.items():
        if clock not in fmax or "achieved" not in fmax[clock]:
            failures.append(f"{name}: no Fmax for clock {clock}")
            met = False
            continue
        achieved = fmax[clock]["achieved"]
        result = "PASS" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(f"{name}: {clock} reaches {achieved:.2f} MHz, target {target:.2f} MHz")
            met = False
        rows.append([name, clock, f"{target:.2f}", f"{achieved:.2f}", result] + used + [code])
    for clock in fmax:
        if clock not in targets:
            failures.append(f"{name}: clock {clock} has no target")
            met = False
    if code != "0" and met:
        failures.append(f"{name}: nextpnr exited with {code}")

    paths = []
    for critical in report["critical_paths"]:
        steps = critical.get("path", [])
        if not steps:
            failures.append(f"{name}: empty critical path")
            continue
        paths.append(f"{name} {critical['from']} -> {critical['to']}: {path_summary(steps)}")
        if detail:
            for step in steps:
                paths.append(f"    {step['type']:8} {step['delay']:5.2f}  "
                             f"{step['to']['cell']}.{step['to']['port']}")
    if not paths:
        failures.append(f"{name}: no critical path reported")
    return failures, rows, paths


def main():
    arguments, targets = parse_arguments()
    failures = []
    if arguments.synth_stat:
        try:
            cells = synthesis_cells(arguments.synth_stat)
            print("synthesis: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))
        except (OSError, ValueError) as error:
            failures.append(f"synthesis statistics: {error}")

    header = ["run", "clock", "target", "fmax", "result", "LUT", "FF", "EBR", "nextpnr exit"]
    rows = []
    paths = []
    for run in arguments.runs:
        if run.count("=") < 2:
            failures.append(f"bad run argument {run!r}")
            continue
        run_failures, run_rows, run_paths = check_run(run, targets, arguments.detail)
        failures += run_failures
        rows += run_rows
        paths += run_paths

    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for path in paths:
        print(path)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(arguments.runs)} runs meet their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
