#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import anchor  # noqa: E402
import operators  # noqa: E402
import table  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MARKER = "@PLANT_BUILD@"
CONSTRAINT_FILES = ["constraints/wicket_tu.lpf", "scripts/pinplan/wicket_tu.pins"]
FLOW_FILES = ["flow/pnr.sh", "flow/seed"]
MODEL_PATTERNS = ["model/src/*.cpp", "model/include/wtu/*.hpp"]
MODEL_CHECK = "model-test"
TIMING_CHECK = "image-pack"
PIN_CHECK = "pinplan-check"
PIN_GENERATOR = "pinplan"
BUILD_OVERRIDE = {"image-pack": ["image-synth"], "pinplan-check": []}
PACKAGE = "CABGA756"
DEVICE_DATABASES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                    "/usr/share/trellis/database"]
MAX_ATTEMPTS = 200


class DrawError(Exception):
    pass


def make(root, *arguments):
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-C", root, "--no-print-directory", f"BUILD={MARKER}", *arguments],
                            capture_output=True, text=True, env=environment)
    return result


def test_targets(root):
    result = make(root, "-s", "print-test-targets")
    if result.returncode != 0:
        raise DrawError(f"make print-test-targets failed: {result.stderr.strip()}")
    return result.stdout.split()


def prerequisites(root, target):
    # Goals that build a check's inputs: its prerequisites under the build folder or phony
    if target in BUILD_OVERRIDE:
        return list(BUILD_OVERRIDE[target])
    result = make(root, "-p", "-q", target)
    database = result.stdout.splitlines()
    phony = set()
    for line in database:
        if line.startswith(".PHONY:"):
            phony.update(line.split(":", 1)[1].split())
    for line in database:
        if line.startswith(f"{target}:") and not line.startswith(f"{target}::"):
            names = line.split(":", 1)[1].split("|")[0].split()
            return [name.replace(MARKER, "$(BUILD)") for name in names
                    if name.startswith(MARKER) or name in phony]
    raise DrawError(f"make has no rule for {target}")


def unit_coverage(root, targets):
    # RTL file -> the unit test that builds it, the one with the fewest RTL files first
    covered = {}
    for target in targets:
        if not target.startswith("unit-"):
            continue
        result = make(root, "-n", "-B", target)
        if result.returncode != 0:
            raise DrawError(f"make -n {target} failed: {result.stderr.strip()}")
        files = set(re.findall(r"(?:^|[\s=])(rtl/[\w/.-]+\.sv)\b", result.stdout, re.M))
        for path in files:
            covered.setdefault(path, []).append((len(files), target))
    return {path: sorted(checks)[0][1] for path, checks in covered.items()}


def listed_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-co", "--exclude-standard"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise DrawError(f"git ls-files failed: {result.stderr.strip()}")
    return set(result.stdout.split())


def pools(root, kinds):
    files = listed_files(root)
    targets = test_targets(root)
    pool = {}
    if "rtl" in kinds:
        for path, check in unit_coverage(root, targets).items():
            if path in files:
                pool[path] = ("rtl", check)
    if "model" in kinds:
        if MODEL_CHECK not in targets:
            raise DrawError(f"{MODEL_CHECK} is not a test target")
        for pattern in MODEL_PATTERNS:
            for path in glob.glob(os.path.join(root, pattern)):
                relative = os.path.relpath(path, root)
                if relative in files:
                    pool[relative] = ("model", MODEL_CHECK)
    for kind, paths in (("constraints", CONSTRAINT_FILES), ("flow", FLOW_FILES)):
        if kind in kinds:
            for path in paths:
                if path in files:
                    pool[path] = (kind, None)
    return pool


# DEVICE

def device_balls():
    for folder in DEVICE_DATABASES:
        path = os.path.join(folder, "ECP5", "LFE5U-85F", "iodb.json") if folder else ""
        if path and os.path.isfile(path):
            with open(path) as handle:
                data = json.load(handle)
            banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in data["pio_metadata"]}
            return {ball: (location["row"], location["col"], location["pio"],
                           banks.get((location["row"], location["col"], location["pio"])))
                    for ball, location in data["packages"][PACKAGE].items()}
    raise DrawError("Trellis device database not found; set TRELLIS_DB")


def free_ball_finder(text, balls):
    used = set(re.findall(r"\b[A-Z]{1,2}\d{1,2}\b", text))

    def nearest(ball):
        # The closest ball of the same bank and pad letter that the file does not use
        if ball not in balls:
            return None
        row, column, pio, bank = balls[ball]
        options = [(abs(r - row) + abs(c - column), name) for name, (r, c, p, b) in balls.items()
                   if b == bank and p == pio and name not in used]
        return min(options)[1] if options else None
    return nearest


# DRAW

def constraint_check(line, kind):
    if kind == "flow" or re.match(r"\s*(FREQUENCY|frequency)\b", line):
        return TIMING_CHECK
    return PIN_CHECK


def anchor_for(lines, index):
    for count in range(anchor.CONTEXT_LINES, 7):
        before, after = anchor.context_of(lines, index, count)
        entry = {"text": lines[index], "before": before, "after": after}
        try:
            if anchor.locate(lines, entry)[0] == index:
                return entry
        except anchor.LocateError:
            continue
    return None


def head_commit(root):
    result = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "none"


def committed_text(root, path):
    result = subprocess.run(["git", "-C", root, "show", f"HEAD:{path}"], capture_output=True)
    return result.stdout if result.returncode == 0 else None


def draw_rows(root, data, kinds, count, seed):
    pool = pools(root, kinds)
    if not pool:
        raise DrawError(f"no eligible files for {', '.join(kinds)}")
    names = sorted(pool)
    random_source = random.Random(seed)
    balls = None
    taken = {(row["file"], row["anchor"]["text"]) for row in data["faults"]}
    numbers = [int(row["id"][1:]) for row in data["faults"]]
    next_number = max(numbers, default=0) + 1
    commit = head_commit(root)
    drawn = []
    attempts = 0
    while len(drawn) < count:
        attempts += 1
        if attempts > MAX_ATTEMPTS:
            raise DrawError(f"no usable line found in {MAX_ATTEMPTS} attempts")
        path = random_source.choice(names)
        kind, check = pool[path]
        with open(os.path.join(root, path), "rb") as handle:
            raw = handle.read()
        text = raw.decode("utf-8")
        lines = text.split("\n")
        context = {}
        if kind == "constraints":
            balls = balls or device_balls()
            context["free_ball"] = free_ball_finder(text, balls)
        sites = operators.line_sites(path, lines, context)
        choices = sorted(index for index in sites if (path, lines[index]) not in taken)
        if not choices:
            continue
        index = random_source.choice(choices)
        names_here = sorted({entry["operator"] for entry in sites[index]})
        operator = random_source.choice(names_here)
        fault = random_source.choice([entry for entry in sites[index] if entry["operator"] == operator])
        located = anchor_for(lines, index)
        if located is None:
            continue
        if kind in ("constraints", "flow"):
            check = constraint_check(lines[index], kind)
        row = {
            "id": f"P{next_number:03d}",
            "file": path,
            "kind": kind,
            "anchor": located,
            "fault": fault,
            "replacement": operators.apply_site(lines[index], fault),
            "check": check,
            "build": prerequisites(root, check),
            "regenerate": [PIN_GENERATOR] if path.endswith(".pins") else [],
            "status": "active",
            "reason": "",
            "drawn": {
                "seed": seed,
                "attempt": attempts,
                "commit": commit,
                "file_committed": committed_text(root, path) == raw,
                "sha256": hashlib.sha256(raw).hexdigest(),
                "line": index + 1,
                "kinds": sorted(kinds),
                "pool": len(names),
            },
        }
        errors = table.row_errors(row)
        if errors:
            raise DrawError(f"drawn row is malformed: {'; '.join(errors)}")
        taken.add((path, lines[index]))
        drawn.append(row)
        next_number += 1
    return drawn


def main():
    parser = argparse.ArgumentParser(description="append randomly drawn faults to the planted-fault table")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "planted", "faults.json"))
    parser.add_argument("--kind", default="rtl",
                        help="comma-separated file kinds to draw from: rtl, model, constraints, flow")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=int, default=None, help="recorded in every row; random if not given")
    parser.add_argument("--root", default=ROOT)
    args = parser.parse_args()

    kinds = [kind.strip() for kind in args.kind.split(",") if kind.strip()]
    unknown = [kind for kind in kinds if kind not in operators.OPERATORS]
    if unknown or not kinds:
        print(f"draw: unknown kind {', '.join(unknown) or '(none)'}", file=sys.stderr)
        return 1
    seed = args.seed if args.seed is not None else random.SystemRandom().randrange(1, 1 << 31)
    try:
        data = table.load(args.table) if os.path.exists(args.table) else {"faults": []}
        rows = draw_rows(os.path.abspath(args.root), data, kinds, args.count, seed)
        data["faults"].extend(rows)
        table.save(args.table, data)
    except (DrawError, table.TableError, OSError) as error:
        print(f"draw: {error}", file=sys.stderr)
        return 1
    for row in rows:
        fault = row["fault"]
        print(f"{row['id']} {row['file']}:{row['drawn']['line']} {fault['operator']} "
              f"'{fault['original']}' -> {json.dumps(fault['replacement'])} check {row['check']} (seed {seed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
