#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def read_table(path):
    # Rows: name | file | original | replacement | tests that must fail
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, 5 expected")
            name, source, original, replacement, tests = fields
            if not re.fullmatch(r"model/src/\w+\.cpp", source):
                raise ValueError(f"{path}:{number}: {source} is not a model source")
            rows.append({"name": name, "file": source, "original": original, "replacement": replacement,
                         "tests": tests.split(), "line": number})
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def test_names(runner):
    listing = subprocess.run([runner, "--list"], capture_output=True, text=True, check=True).stdout
    return {line.split()[0] for line in listing.splitlines() if line and "(planted)" not in line}


def covered_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names |= set(re.findall(r"^TEST\((\w+)\)", source.read(), re.MULTILINE))
    return names


def run(command, log, timeout=None):
    log.write("### " + " ".join(command) + "\n")
    log.flush()
    return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode


def plant_row(row, args):
    folder = os.path.join(args.out, row["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(ROOT, row["file"])) as original:
        text = original.read()
    found = text.count(row["original"])
    if found != 1:
        return row, f"cannot plant, the original text is found {found} times", False
    base = os.path.splitext(os.path.basename(row["file"]))[0]
    copy = os.path.join(folder, base + ".cpp")
    with open(copy, "w") as planted:
        planted.write(text.replace(row["original"], row["replacement"]))

    # The planted object replaces its own member in a copy of the library
    log_path = os.path.join(folder, "log.txt")
    library = os.path.join(folder, "libwtu.a")
    runner = os.path.join(folder, "model_tests")
    with open(log_path, "w") as log:
        shutil.copyfile(args.library, library)
        steps = [[args.cxx, *args.flags.split(), "-c", copy, "-o", os.path.join(folder, base + ".o")],
                 ["ar", "rcs", library, os.path.join(folder, base + ".o")],
                 [args.cxx, *args.objects, library, "-o", runner]]
        for step in steps:
            if run(step, log):
                return row, f"does not build, see {log_path}", False
        run(["timeout", "300", runner, *row["tests"]], log)
    with open(log_path) as log:
        output = log.read()
    failed = set(re.findall(r"^FAIL (\w+)", output, re.MULTILINE))
    passed = set(re.findall(r"^PASS (\w+)", output, re.MULTILINE))
    missed = [test for test in row["tests"] if test not in failed]
    if missed:
        state = ", ".join(f"{test} {'passed' if test in passed else 'did not run'}" for test in missed)
        return row, f"NOT CAUGHT: {state}, see {log_path}", False
    return row, f"caught by {len(failed)} of {len(row['tests'])} tests", True


def main():
    parser = argparse.ArgumentParser(description="Model tests against copies of the model, one planted fault each")
    parser.add_argument("--table", required=True)
    parser.add_argument("--library", required=True, help="the model library built from the real sources")
    parser.add_argument("--runner", required=True, help="the real test runner, for the test names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cxx", default="g++")
    parser.add_argument("--flags", required=True, help="compile flags of the model sources")
    parser.add_argument("--cover", action="append", default=[], help="test file whose every test must catch a fault")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("objects", nargs="+", help="objects of the test runner")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.library = os.path.abspath(args.library)
    args.objects = [os.path.abspath(name) for name in args.objects]

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"model plants: {error}")
        return 1

    # Every listed test exists, and every test of the covered files is listed
    known = test_names(args.runner)
    listed = {test for row in rows for test in row["tests"]}
    unknown = sorted(listed - known)
    uncovered = sorted(covered_names(args.cover) - listed)
    if unknown or uncovered:
        if unknown:
            print(f"model plants: no such test: {' '.join(unknown)}")
        if uncovered:
            print(f"model plants: tests that no planted fault is listed against: {' '.join(uncovered)}")
        return 1

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max(1, min(args.jobs, 4))) as pool:
        for row, verdict, good in pool.map(lambda row: plant_row(row, args), rows):
            print(f"{row['name']} ({row['file']}): {verdict}")
            caught += good
    print(f"model plants: {caught} of {len(rows)} planted faults caught")
    return 0 if caught == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
