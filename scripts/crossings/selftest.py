#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_check.py")


def run(command, cwd=None, env=None):
    return subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=True, timeout=600)


def build(cases, scratch):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} not found")
    netlist = os.path.join(scratch, "case.json")
    synth = run(["yosys", "-q", "-l", os.path.join(scratch, "yosys.log"), "-p",
                 f"read_slang {os.path.join(cases, 'crossing_case.sv')} --top crossing_case; "
                 f"synth_ecp5 -top crossing_case -json {netlist}"])
    if synth.returncode != 0:
        raise RuntimeError(f"yosys failed: {synth.stderr.strip()}")
    env = dict(os.environ, OMP_NUM_THREADS="1")
    pnr = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
               "--lpf", os.path.join(cases, "crossing_case.lpf"), "--seed", "1", "--placer", "static",
               "--write", os.path.join(scratch, "routed.json"), "--sdf", os.path.join(scratch, "case.sdf"),
               "--log", os.path.join(scratch, "nextpnr.log"), "--quiet"], env=env)
    if pnr.returncode != 0:
        raise RuntimeError(f"nextpnr failed: {pnr.stderr.strip()}")

    # Both distributed RAMs must be LUT RAM cells, or the case proves nothing about them
    with open(os.path.join(scratch, "routed.json"), encoding="utf-8") as handle:
        cells = next(iter(json.load(handle)["modules"].values()))["cells"]
    for memory in ("tag_storage", "history_storage"):
        if not any(name.startswith(memory) and cell.get("parameters", {}).get("MODE") == "DPRAM"
                   for name, cell in cells.items()):
            raise RuntimeError(f"{memory} is not a LUT RAM in the routed design")


def variants(cases, scratch):
    def text(name):
        with open(os.path.join(cases, name), encoding="utf-8") as handle:
            return handle.read()

    plan, mapping, absent = text("plan.rst"), text("crossings.map"), text("absent.txt")
    # name, file to replace, new content, text expected in the output
    yield "bound below the routed delay", "plan", plan.replace("synchroniser     5.5", "synchroniser     0.5"), \
        "flag (a, b):"
    yield "crossing missing from the plan", "plan+map", (
        plan.replace("count      b, a      Gray count, two-flop              5.5\n                     synchroniser\n", ""),
        mapping.replace("count | b, a | count_sync\n", "")), "belong to no listed crossing"
    moved = plan.replace("clk_b  133.33 MHz  pin B3      b\n", "clk_b  133.33 MHz  pin B3      b\nclk_c  50 MHz      pin A1      c\n")
    moved = moved.replace("a, b ", "a, c ").replace("b, a ", "c, a ")
    yield "pair that shares no crossing", "plan+map+absent", (
        moved, mapping.replace("a, b", "a, c").replace("b, a", "c, a"), absent.replace("a, b", "a, c")), \
        "share no crossing"
    yield "unbounded crossing with a fabric path", "plan", plan.replace("synchroniser     5.5", "synchroniser     none"), \
        "the plan says there is none"
    yield "unreadable bound", "plan", plan.replace("synchroniser     5.5", "synchroniser     five"), \
        "neither a number nor 'none'"
    yield "text between columns", "plan", plan.replace("synchroniser     5.5", "synchroniser, ok 5.5"), \
        "text outside the columns"
    yield "no crossing section", "plan", plan.replace("Crossings\n---------", "Transfers\n---------"), \
        "no table in a section titled 'Crossings'"
    yield "unknown domain", "plan", plan.replace("later      a, b", "later      a, c"), \
        "is not in the clock table"
    yield "RAM reset slower than its clock", "plan", plan.replace("clk_b  133.33 MHz", "clk_b  2000 MHz  "), \
        "exceeds the b period"
    yield "RAM missing from the plan", "plan+map", (
        plan.replace("ram        a, b      block RAM, no fabric path         none\n", ""),
        mapping.replace("ram   | a, b | ram_storage\n", "")), "1 dual-clock cells belong to no listed crossing"
    yield "LUT RAM missing from the plan", "plan+map", (
        plan.replace("tags       a, b      distributed RAM, no fabric path   none\n", ""),
        mapping.replace("tags  | a, b | tag_storage\n", "")), "LUT RAM tag_storage"
    yield "LUT RAM read in its own domain listed as a crossing", "plan+map", (
        plan.replace("later      a, b", "history    a, b      distributed RAM, no fabric path   none\nlater      a, b"),
        mapping + "history | a, b | history_storage\n"), "history (a, b): not found"

    with open(os.path.join(scratch, "routed.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]
    ram = next(name for name in sorted(cells) if name.startswith("tag_storage") and "DPRAM" in name)
    cells[ram]["connections"]["WCK"] = []
    yield "LUT RAM without a global write clock", "routed", json.dumps(design), \
        f"LUT RAM {ram} has no write clock"
    yield "absent crossing not listed", "absent", "", "later (a, b): not found"
    yield "present crossing listed absent", "absent", absent + "flag | a, b | wrongly listed\n", \
        "listed as absent"
    yield "crossing without patterns", "map", mapping.replace("count | b, a | count_sync\n", ""), \
        "no patterns for 'count | b, a'"
    yield "pattern that matches nothing", "map", mapping.replace("flag_sync", "flag_synchroniser"), \
        "belong to no listed crossing"
    yield "map row not in the plan", "map", mapping + "other | a, b | other\n", "is not a row of the crossing table"
    yield "source location that matches nothing", "map", mapping.replace("flag_sync", "src:no_such_file\\.sv"), \
        "belong to no listed crossing"
    yield "launching source location that matches nothing", "map", \
        mapping.replace("flag_sync", "fromsrc:no_such_file\\.sv"), "belong to no listed crossing"


def main():
    cases, scratch = sys.argv[1], sys.argv[2]
    os.makedirs(scratch, exist_ok=True)
    try:
        build(cases, scratch)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"crossings-selftest: {error}", file=sys.stderr)
        return 1

    inputs = {"plan": os.path.join(cases, "plan.rst"), "map": os.path.join(cases, "crossings.map"),
              "absent": os.path.join(cases, "absent.txt"), "routed": os.path.join(scratch, "routed.json"),
              "sdf": os.path.join(scratch, "case.sdf"), "log": os.path.join(scratch, "nextpnr.log")}

    def check(overrides):
        paths = dict(inputs, **overrides)
        return run([sys.executable, CHECKER] + [item for key in ("plan", "map", "absent", "routed", "sdf", "log")
                                                for item in (f"--{key}", paths[key])])

    failures = []
    passing = check({})
    print(passing.stdout.rstrip())
    if passing.returncode != 0:
        failures.append(f"the passing case fails: {passing.stdout.strip()} {passing.stderr.strip()}")

    cases_run = 0
    for name, keys, contents, expected in variants(cases, scratch):
        overrides = {}
        for key, content in zip(keys.split("+"), contents if "+" in keys else (contents,)):
            overrides[key] = os.path.join(scratch, f"variant.{key}")
            with open(overrides[key], "w", encoding="utf-8") as handle:
                handle.write(content)
        result = check(overrides)
        output = result.stdout + result.stderr
        cases_run += 1
        if result.returncode == 0:
            failures.append(f"{name}: accepted")
        elif expected not in output:
            failures.append(f"{name}: rejected, but without '{expected}': {output.strip()}")

    with open(inputs["log"], encoding="utf-8") as handle:
        log = handle.read()
    with open(inputs["sdf"], encoding="utf-8") as handle:
        sdf = handle.read()
    # The last block of pair delays is the one after routing
    pair_line = [line for line in log.splitlines() if line.startswith("Info: Max delay posedge $glbnet$clk_a")][-1]
    figure = pair_line.rsplit(":", 1)[1].strip()
    cut = log.rindex(pair_line)

    def edit(new_line):
        return log[:cut] + new_line + log[cut + len(pair_line):]

    broken = {
        "log disagrees": ("log", edit(pair_line.replace(figure, "3.99 ns"))),
        "unfinished log": ("log", log.replace("Info: Program finished normally.\n", "")),
        "unparsed log line": ("log", edit(pair_line.replace(" ns", " ps"))),
        "truncated SDF": ("sdf", sdf[:len(sdf) // 3]),
        "SDF in ns": ("sdf", sdf.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)")),
        "missing routed design": ("routed", os.path.join(scratch, "no_such_file.json")),
    }
    for name, (key, content) in broken.items():
        if key == "routed":
            path = content
        else:
            path = os.path.join(scratch, f"broken.{key}")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(content)
        result = check({key: path})
        cases_run += 1
        if result.returncode == 0:
            failures.append(f"{name}: accepted")

    # The flag crossing claimed by the RTL file of its registers instead of their names
    # passes as the name does, so a source-location pattern is read and applied
    located = os.path.join(scratch, "located.map")
    with open(inputs["map"], encoding="utf-8") as handle:
        mapping = handle.read()
    with open(located, "w", encoding="utf-8") as handle:
        handle.write(mapping.replace("flag_sync", "src:crossing_case\\.sv fromsrc:crossing_case\\.sv"))
    result = check({"map": located})
    if result.returncode != 0 or "flag (a, b)" not in result.stdout:
        failures.append(f"flag claimed by source location: rejected: {result.stdout.strip()} {result.stderr.strip()}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"crossings-selftest: passing case and {cases_run} broken cases, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
