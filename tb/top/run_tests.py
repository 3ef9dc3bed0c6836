#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def read_list(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if not re.fullmatch(r"[a-z0-9_]+", fields[0]) or not all(f.startswith("+") for f in fields[1:]):
                raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
            runs.append((fields[0], fields[1:]))
    if not runs:
        raise SystemExit(f"{path}: no runs")
    return runs


def run_one(binary, out, name, plusargs, timeout, extra):
    log_path = os.path.join(out, name + ".log")
    seed = next((a.split("=", 1)[1] for a in plusargs if a.startswith("+seed=")), "1")
    command = [binary] + plusargs + [a.replace("{name}", name) for a in extra] + [f"+verilator+seed+{seed}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    wall = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    passed = code == 0 and re.search(r": PASSED$", text, re.M) is not None and "FAILED" not in text
    simulated = re.search(r"\$finish at (\S+);", text)
    reason = ""
    if not passed:
        errors = [line for line in text.splitlines() if "ERROR" in line or "FAILED" in line or "%Error" in line]
        reason = errors[0] if errors else f"exit {code}, no PASSED line"
    return name, passed, code, wall, simulated.group(1) if simulated else "-", reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--list", required=True, action="append", help="run list, may be given more than once")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", default="", help="comma-separated run names")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE, replaces {NAME} in the list")
    parser.add_argument("extra", nargs="*", help="plusargs added to every run, {name} is the run name")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        raise SystemExit(f"{args.binary}: not built")
    runs = [run for path in args.list for run in read_list(path)]
    names = [name for name, _ in runs]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise SystemExit(f"runs named more than once: {', '.join(repeated)}")
    for setting in args.set:
        key, _, value = setting.partition("=")
        runs = [(name, [a.replace("{" + key + "}", value) for a in plusargs]) for name, plusargs in runs]
    unset = sorted({a for _, plusargs in runs for a in plusargs if re.search(r"\{[a-z]+\}", a)})
    if unset:
        raise SystemExit(f"{', '.join(args.list)}: no value for {', '.join(unset)}")
    if args.only:
        wanted = set(args.only.split(","))
        unknown = wanted - {name for name, _ in runs}
        if unknown:
            raise SystemExit(f"unknown runs: {', '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in wanted]
    os.makedirs(args.out, exist_ok=True)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.binary, args.out, name, plusargs, args.timeout, args.extra)
                   for name, plusargs in runs]
        results = [future.result() for future in futures]

    lines = [f"{'run':16} {'result':7} {'wall s':>7} {'simulated':>10}  first error"]
    for name, passed, code, wall, simulated, reason in results:
        lines.append(f"{name:16} {'pass' if passed else 'FAIL':7} {wall:7.1f} {simulated:>10}  {reason[:110]}")
    failed = sum(1 for result in results if not result[1])
    lines.append(f"{len(results) - failed} passed, {failed} failed, {time.monotonic() - start:.0f} s")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
