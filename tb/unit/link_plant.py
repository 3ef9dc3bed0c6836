#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def run_row(row, sources, testbench, out):
    folder = os.path.join(out, row["id"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # PLANT
    planted = []
    for name in sources:
        target = os.path.join(folder, os.path.basename(name))
        with open(os.path.join(ROOT, name), encoding="utf-8") as handle:
            text = handle.read()
        if name == row["file"]:
            count = text.count(row["original"])
            if count != 1:
                return row, "not planted", f"the original text occurs {count} times in {name}"
            text = text.replace(row["original"], row["replacement"])
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(text)
        planted.append(target)

    # BUILD AND RUN
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ps/1ps", "-Wno-fatal",
         "-Wno-DECLFILENAME", "-O2", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--top-module", "link_tb",
         "-Mdir", os.path.join(folder, "obj"), "-o", "link_tb"] + planted
        + [os.path.join(ROOT, name) for name in testbench],
        capture_output=True, text=True)
    if build.returncode != 0:
        return row, "not built", build.stderr.strip().splitlines()[-1:] or ""
    try:
        result = subprocess.run([os.path.join(folder, "obj", "link_tb"), "+verilator+seed+1"],
                                capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        failed = result.returncode != 0 and "link_tb: PASS" not in output
    except subprocess.TimeoutExpired:
        return row, "caught", "timeout"
    with open(os.path.join(folder, "run.log"), "w", encoding="utf-8") as handle:
        handle.write(output)
    errors = [line for line in output.splitlines() if "ERROR" in line]
    return row, "caught" if failed else "missed", errors[0] if errors else ""


def main():
    parser = argparse.ArgumentParser(description="plant each fault of the table in a copy of the link RTL "
                                                 "and require link_tb to fail on it")
    parser.add_argument("--table", required=True)
    parser.add_argument("--sources", required=True, help="space-separated RTL files of link_tb")
    parser.add_argument("--testbench", required=True, help="space-separated testbench files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    with open(arguments.table, encoding="utf-8") as handle:
        rows = json.load(handle)["faults"]
    if not rows:
        print("FAIL: no planted faults in the table")
        return 1
    sources = arguments.sources.split()
    testbench = arguments.testbench.split()
    os.makedirs(arguments.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda row: run_row(row, sources, testbench, arguments.out), rows))

    missed = 0
    for row, verdict, detail in results:
        print(f"{row['id']:<5} {verdict:<12} {row['check']:<40} {detail}")
        missed += verdict != "caught"
    if missed:
        print(f"FAIL: {missed} of {len(rows)} planted faults not caught")
        return 1
    print(f"PASS: {len(rows)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
