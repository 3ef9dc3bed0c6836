#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def read_table(path, check):
    # Rows: check | name | file | original | replacement | error pattern
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            if fields[1] == "unplanted":
                raise ValueError(f"{path}:{number}: the name unplanted is kept for the sources as they are")
            if fields[0] == check:
                rows.append(dict(zip(("check", "name", "file", "original", "replacement", "error"), fields),
                                 line=number))
    if not rows:
        raise ValueError(f"{path}: no rows for {check}")
    return rows


def plant(row, sources, folder):
    # Copies of the sources, with the fault in exactly one place of its file, or none without a row
    if row is not None and row["file"] not in sources:
        raise ValueError(f"{row['file']} is not among the testbench sources")
    copies = []
    for source in sources:
        target = os.path.join(folder, "src", source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(os.path.join(ROOT, source)) as original:
            text = original.read()
        if row is not None and source == row["file"]:
            found = text.count(row["original"])
            if found != 1:
                raise ValueError(f"{source} holds the original text {found} times, not once")
            text = text.replace(row["original"], row["replacement"])
        with open(target, "w") as copy:
            copy.write(text)
        copies.append(target)
    return copies


def build_and_run(row, args, folder):
    # Returns the exit code and the ERROR lines, or None and the reason
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log_path = os.path.join(folder, "log.txt")
    try:
        copies = plant(row, args.sources, folder)
    except (OSError, ValueError) as error:
        return None, f"cannot plant: {error}"
    objects = os.path.join(folder, "obj")
    build = args.build.format(dir=objects, sources=" ".join(copies))
    run = args.run.format(dir=objects)
    with open(log_path, "w") as log:
        log.write(f"### {build}\n")
        log.flush()
        if subprocess.run(build, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            return None, f"does not build, see {log_path}"
        log.write(f"### {run}\n")
        log.flush()
        try:
            result = subprocess.run(run, shell=True, cwd=ROOT, capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"timed out, see {log_path}"
        log.write(result.stdout + result.stderr)
    output = result.stdout + result.stderr
    return result.returncode, [line for line in output.splitlines() if " ERROR " in line]


def message(line):
    return line.split(" ERROR ", 1)[1]


def judge(row, args, outcome, known):
    # An ERROR line counts only where the unplanted sources do not give the same message
    log_path = os.path.join(args.out, row["name"], "log.txt")
    code, errors = outcome
    if code is None:
        return errors, False
    if code == 0:
        return f"NOT CAUGHT, the run passed, see {log_path}", False
    new = [line for line in errors if message(line) not in known]
    matching = [line for line in new if re.search(row["error"], line)]
    if not matching:
        return f"NOT CAUGHT by its check, no new ERROR line matches '{row['error']}', see {log_path}", False
    return f"caught, {len(new)} new errors, first of its kind: {message(matching[0])}", True


def main():
    parser = argparse.ArgumentParser(description="build a testbench on copies of its sources with one "
                                                 "planted fault each; every copy must fail by the check "
                                                 "that its row names")
    parser.add_argument("--table", required=True)
    parser.add_argument("--check", required=True, help="rows of this make target")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="command, {dir} is the object folder, {sources} the copies")
    parser.add_argument("--run", required=True, help="command, {dir} is the object folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    try:
        rows = read_table(args.table, args.check)
    except (OSError, ValueError) as error:
        print(f"planted: {error}")
        return 1

    # The sources as they are must pass, or no fault can be shown caught by its check
    jobs = max(1, args.jobs)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        unplanted = pool.submit(build_and_run, None, args, os.path.join(args.out, "unplanted"))
        outcomes = list(pool.map(lambda row: build_and_run(row, args, os.path.join(args.out, row["name"])), rows))
    code, errors = unplanted.result()
    if code is None:
        print(f"unplanted: {errors}")
        return 1
    known = {message(line) for line in errors}
    if code != 0:
        print(f"unplanted: the run fails with {len(errors)} errors, only new ones count below")

    caught = 0
    for row, outcome in zip(rows, outcomes):
        verdict, good = judge(row, args, outcome, known)
        print(f"{row['name']} ({row['file']}): {verdict}")
        caught += good
    print(f"{args.check}: {caught} of {len(rows)} planted faults caught")
    return 0 if caught == len(rows) and code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
