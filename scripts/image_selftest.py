#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

CLOCKS = ["--clock", "core_clk=100", "--clock", "sram_clk=133.33"]


def report_cases(report):
    def slow(r):
        r["fmax"]["$glbnet$sram_clk"]["achieved"] = 126.01

    def no_fmax(r):
        del r["fmax"]

    def no_ebr(r):
        del r["utilization"]["DP16KD"]

    def default_target(r):
        r["fmax"]["$glbnet$core_clk"]["constraint"] = 12

    def text_value(r):
        r["fmax"]["$glbnet$core_clk"]["achieved"] = "203.09"

    def missing_clock(r):
        del r["fmax"]["$glbnet$core_clk"]

    for mutate in (slow, no_fmax, no_ebr, default_target, text_value, missing_clock):
        case = copy.deepcopy(report)
        mutate(case)
        yield mutate.__name__, case


def log_cases(log):
    yield "unparsed", log.replace("169.84 MHz (PASS", "169.84 MHz  (PASS")
    yield "dropped constraint", "Warning: net 'rx0_eclk' does not exist in design, ignoring clock constraint\n" + log
    yield "unfinished", log.replace("Info: Program finished normally.\n", "")
    yield "disagrees with report", log.replace("169.84 MHz (PASS", "160.00 MHz (PASS")
    yield "error line", log + "ERROR: Max frequency for clock 'sram_clk' failed\n"


def run(arguments):
    return subprocess.run([sys.executable] + arguments, capture_output=True, text=True).returncode


def main():
    cases, scratch = sys.argv[1], sys.argv[2]
    os.makedirs(scratch, exist_ok=True)
    report_path = os.path.join(cases, "report_pass.json")
    log_path = os.path.join(cases, "log_pass.txt")
    routed_path = os.path.join(cases, "routed_pass.json")
    with open(report_path, encoding="utf-8") as handle:
        report = json.load(handle)
    with open(log_path, encoding="utf-8") as handle:
        log = handle.read()
    with open(routed_path, encoding="utf-8") as handle:
        routed = json.load(handle)

    failures = []
    checker = "scripts/nextpnr_report.py"
    drawer = "scripts/placement_png.py"
    if run([checker, report_path, "--log", log_path] + CLOCKS) != 0 or run([checker, report_path] + CLOCKS) != 0:
        failures.append("report check rejects the passing case")
    if run([drawer, routed_path, os.path.join(scratch, "pass.png")]) != 0:
        failures.append("placement drawing rejects the passing case")

    with tempfile.TemporaryDirectory(dir=scratch) as work:
        for name, case in report_cases(report):
            path = os.path.join(work, "report.json")
            with open(path, "w", encoding="utf-8") as handle:
                json.dump(case, handle)
            if run([checker, path] + CLOCKS) == 0:
                failures.append(f"report check accepts a report with {name.replace('_', ' ')}")
        for name, case in log_cases(log):
            path = os.path.join(work, "log.txt")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(case)
            if run([checker, report_path, "--log", path] + CLOCKS) == 0:
                failures.append(f"report check accepts a log with {name}")
        if run([checker, report_path, "--clock", "core_clk=100"]) == 0:
            failures.append("report check accepts a reported clock without a target")
        unplaced = copy.deepcopy(routed)
        first = next(iter(unplaced["modules"]["top"]["cells"].values()))
        del first["attributes"]["NEXTPNR_BEL"]
        path = os.path.join(work, "routed.json")
        with open(path, "w", encoding="utf-8") as handle:
            json.dump(unplaced, handle)
        if run([drawer, path, os.path.join(work, "unplaced.png")]) == 0:
            failures.append("placement drawing accepts an unplaced cell")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"image_selftest: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
