#!/usr/bin/env python3
import argparse
import json
import re
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("I/O", "TRELLIS_IO"),
    ("I/O logic, sides", "IOLOGIC"),
    ("I/O logic, top and bottom", "SIOLOGIC"),
    ("PLL", "EHXPLLL"),
]
TOLERANCE = 1e-3
FMAX_LINE = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")


class ReportError(Exception):
    pass


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def number(section, key, value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{section} '{key}': value {value!r} is not a number")
    return float(value)


def parse_args():
    parser = argparse.ArgumentParser(description="Check a nextpnr-ecp5 report for utilisation and clock targets.")
    parser.add_argument("report", help="JSON written by nextpnr --report")
    parser.add_argument("--log", help="nextpnr log, cross-checked against the report")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="clock that must be reported with this target")
    return parser.parse_args()


def expected_clocks(specs):
    clocks = {}
    for spec in specs:
        name, _, target = spec.partition("=")
        try:
            clocks[name] = float(target)
        except ValueError:
            raise ReportError(f"bad --clock value '{spec}', expected NAME=MHZ")
    return clocks


def utilisation_lines(report):
    if not isinstance(report.get("utilization"), dict):
        raise ReportError("report has no 'utilization' section")
    lines = []
    for label, bel in RESOURCES:
        entry = report["utilization"].get(bel)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            raise ReportError(f"utilization has no usable entry for {bel}")
        used = number("utilization", bel, entry["used"])
        available = number("utilization", bel, entry["available"])
        share = 100.0 * used / available if available else 0.0
        lines.append(f"  {label:<27} {bel:<13} {used:>7.0f} / {available:<7.0f} {share:5.1f} %")
    return lines


def clock_results(report):
    if not isinstance(report.get("fmax"), dict) or not report["fmax"]:
        raise ReportError("report has no 'fmax' section or it is empty")
    results = {}
    for net, entry in report["fmax"].items():
        if not isinstance(entry, dict) or "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"fmax entry '{net}' lacks 'achieved' or 'constraint'")
        results[clock_name(net)] = (number("fmax", net, entry["achieved"]), number("fmax", net, entry["constraint"]))
    return results


def log_clocks(path):
    # The log repeats the Fmax table after placement and after routing,
    # so the last value of each clock is the routed one.
    with open(path, encoding="utf-8", errors="replace") as log:
        lines = log.read().splitlines()
    if not any("Program finished normally" in line for line in lines):
        raise ReportError(f"{path}: nextpnr did not finish normally")
    errors = [line for line in lines if line.startswith("ERROR") or "ignoring clock constraint" in line]
    if errors:
        raise ReportError(f"{path}: {errors[0]}")
    clocks = {}
    for line in lines:
        if "Max frequency for clock" not in line:
            continue
        match = FMAX_LINE.match(line)
        if not match:
            raise ReportError(f"{path}: cannot parse '{line}'")
        clocks[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    if not clocks:
        raise ReportError(f"{path}: no Fmax lines")
    warnings = sum(1 for line in lines if line.startswith("Warning:"))
    return clocks, warnings


def main():
    args = parse_args()
    failures = []
    try:
        expected = expected_clocks(args.clock)
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
        if not isinstance(report, dict):
            raise ReportError("report is not a JSON object")
        lines = ["utilisation"] + utilisation_lines(report)
        results = clock_results(report)
        logged, warnings = log_clocks(args.log) if args.log else (None, None)
    except (OSError, ValueError, ReportError) as error:
        print(f"nextpnr_report: {error}", file=sys.stderr)
        return 1

    lines.append("clocks")
    for name in sorted(results):
        achieved, target = results[name]
        verdict = "PASS" if achieved >= target else "FAIL"
        lines.append(f"  {name:<18} {achieved:8.2f} MHz  target {target:7.2f} MHz  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
        # Every reported clock needs its own target, so that a dropped --clock cannot
        # hide an eased constraint.
        if name not in expected:
            failures.append(f"{name} is in the report but has no --clock target")
        elif abs(target - expected[name]) > TOLERANCE * expected[name]:
            failures.append(f"{name} is constrained to {target:.2f} MHz, expected {expected[name]:.2f} MHz")
        if logged is not None:
            if name not in logged:
                failures.append(f"{name} is in the report but not in the log")
            elif abs(logged[name][0] - achieved) > 0.01 or abs(logged[name][1] - target) > 0.01:
                failures.append(f"{name}: log says {logged[name][0]:.2f} MHz at {logged[name][1]:.2f} MHz")
    for name in sorted(expected):
        if name not in results:
            failures.append(f"{name} has no Fmax in the report")
    if logged is not None:
        for name in sorted(set(logged) - set(results)):
            failures.append(f"{name} is in the log but not in the report")

    if warnings is not None:
        lines.append(f"log: {warnings} warnings")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
