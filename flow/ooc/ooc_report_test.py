#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = os.path.join(here, "ooc_report.py")
case = os.path.join(here, "..", "..", "tests", "cases", "ooc_report", "pass.json")
work = sys.argv[1]
os.makedirs(work, exist_ok=True)

with open(case) as file:
    good = json.load(file)


def variant(name, change):
    report = copy.deepcopy(good)
    change(report)
    path = os.path.join(work, name + ".json")
    with open(path, "w") as file:
        json.dump(report, file)
    return path


def set_fmax(report, value):
    report["fmax"]["core_clk"]["achieved"] = value


def add_clock(report):
    report["fmax"]["rx_clk"] = {"achieved": 210.0, "constraint": 133.0}


truncated = os.path.join(work, "truncated.json")
with open(truncated, "w") as file:
    file.write('{"fmax": ')

# CASES
# Each is a target, a run argument and the exit code the parser must give.
cases = [
    ("good report", "core_clk=133", f"seed1=0={case}", 0),
    ("target just met", "core_clk=133", "seed1=0=" + variant("met", lambda r: set_fmax(r, 133.0)), 0),
    ("target just missed", "core_clk=133", "seed1=0=" + variant("slow", lambda r: set_fmax(r, 132.9)), 1),
    ("target missed", "core_clk=133", "seed1=1=" + variant("slower", lambda r: set_fmax(r, 120.0)), 1),
    ("target raised", "core_clk=160", f"seed1=0={case}", 1),
    ("no fmax section", "core_clk=133", "seed1=0=" + variant("no_fmax", lambda r: r.pop("fmax")), 1),
    ("no utilisation", "core_clk=133", "seed1=0=" + variant("no_use", lambda r: r.pop("utilization")), 1),
    ("no LUT count", "core_clk=133",
     "seed1=0=" + variant("no_lut", lambda r: r["utilization"].pop("TRELLIS_COMB")), 1),
    ("no critical path", "core_clk=133",
     "seed1=0=" + variant("no_path", lambda r: r.__setitem__("critical_paths", [])), 1),
    ("unlisted clock", "core_clk=133", "seed1=0=" + variant("extra_clock", add_clock), 1),
    ("clock missing", "sram_clk=133", f"seed1=0={case}", 1),
    ("truncated report", "core_clk=133", f"seed1=0={truncated}", 1),
    ("no report", "core_clk=133", f"seed1=0={work}/absent.json", 1),
    ("nextpnr crashed", "core_clk=133", f"seed1=139={case}", 1),
]

failures = 0
for name, clock, run, expected in cases:
    result = subprocess.run([sys.executable, parser, "--clock", clock, run],
                            capture_output=True, text=True)
    verdict = "ok" if result.returncode == expected else "WRONG"
    failures += verdict != "ok"
    print(f"{verdict:5} {name}: exit {result.returncode}, expected {expected}")
if failures:
    print(f"FAIL {failures} of {len(cases)} parser cases")
    sys.exit(1)
print(f"PASS {len(cases)} parser cases")
