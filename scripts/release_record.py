#!/usr/bin/env python3
"""Gather the release runs' results and figures into one record."""
import argparse
import pathlib
import subprocess
import sys


class RecordError(Exception):
    pass


def read_status(path):
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("pass", "fail") or not fields[2].isdigit():
            raise RecordError(f"{path}:{number}: cannot read '{line}'")
        runs.append((fields[0], fields[1], int(fields[2])))
    if not runs:
        raise RecordError(f"{path}: no runs")
    return runs


def section(title, path, required):
    if not path.is_file():
        if required:
            raise RecordError(f"{path} is missing")
        return [f"## {title}", "", f"No output: {path} was not written.", ""]
    text = path.read_text().rstrip()
    if path.suffix == ".log":
        text = "\n".join(text.splitlines()[-12:])
    return [f"## {title}", "", "```", text, "```", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--status", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--full-run", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        runs = read_status(args.status)
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        passed = {name for name, result, _ in runs if result == "pass"}
        lines = [f"# Release runs of commit {commit}", "",
                 "Written by scripts/release_record.py from the outputs of `make release`.", "",
                 "| Run | Result | Minutes |", "|---|---|---|"]
        lines += [f"| {name} | {result} | {seconds / 60:.0f} |" for name, result, seconds in runs]
        lines.append("")
        # A run that passed must have left its figures; a failed one may not have
        outputs = [
            ("Whole design, four seeds", "full-record", args.full_run / "record.md"),
            ("Long runs, results", "tb-top-full", args.build / "tb_top/top/full/summary.txt"),
            ("Long runs, figures", "tb-top-full", args.build / "tb_top/top/full/figures.txt"),
            ("Line coverage", "tb-top-coverage", args.build / "tb_top/coverage/line_coverage.md"),
            ("Netlist smoke runs", "tb-top-netlist", args.build / "netlist/clean/runs/summary.txt"),
            ("Planted netlist", "tb-top-netlist-plant", args.build / "netlist/plant/runs/summary.txt"),
            ("Four-state run, end of log", "fourstate", args.build / "fourstate/clean/run.log"),
            ("Planted four-state copy, end of log", "fourstate-plant", args.build / "fourstate/plant/run.log"),
        ]
        for title, run, path in outputs:
            lines += section(title, path, run in passed)
        args.out.write_text("\n".join(lines) + "\n")
    except (RecordError, OSError, subprocess.CalledProcessError) as error:
        print(f"release_record: {error}", file=sys.stderr)
        return 2
    print(args.out.read_text())
    failed = [name for name, result, _ in runs if result == "fail"]
    if failed:
        print(f"release_record: failed runs: {' '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
