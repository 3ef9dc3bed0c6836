#!/usr/bin/env python3
"""Check which asynchronous reset each flop behind a set of output ports takes."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


def elaborate(source, top, json_path):
    script = (f"read_slang {source} --top {top}; hierarchy -top {top}; proc; "
              f"opt_clean; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"reset_fanin: yosys failed on {source}\n{result.stderr[-2000:]}")


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        sys.exit(f"reset_fanin: no port {name}")
    return port["bits"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", action="append", required=True,
                        help="OUTPUT_REGEX=RESET_PORT or OUTPUT_REGEX=none")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp()
    os.makedirs(work, exist_ok=True)
    json_path = os.path.join(work, f"{args.top}.json")
    elaborate(args.source, args.top, json_path)
    with open(json_path) as handle:
        module = json.load(handle)["modules"][args.top]

    # Net bit to the flop that drives it
    driver = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$aldff"):
            for bit in cell["connections"]["Q"]:
                driver[bit] = (name, cell)

    reset_ports = {}
    for name in module["ports"]:
        bits = port_bits(module, name)
        if len(bits) == 1:
            reset_ports[bits[0]] = name

    failures = 0
    checked = 0
    for rule in args.rule:
        pattern, expected = rule.split("=", 1)
        outputs = [name for name, port in module["ports"].items()
                   if port["direction"] == "output" and re.fullmatch(pattern, name)]
        if not outputs:
            print(f"FAIL {pattern}: no output port matches")
            failures += 1
            continue
        for output in outputs:
            for index, bit in enumerate(port_bits(module, output)):
                if bit not in driver:
                    print(f"FAIL {output}[{index}]: not driven by a flop")
                    failures += 1
                    continue
                cell_name, cell = driver[bit]
                # read_slang leaves an asynchronous reset as an async load
                arst = cell["connections"].get("ARST") or cell["connections"].get("ALOAD")
                taken = "none" if arst is None else reset_ports.get(arst[0], f"net {arst[0]}")
                checked += 1
                if taken != expected:
                    print(f"FAIL {output}[{index}]: reset {taken}, expected {expected}")
                    failures += 1
    print(f"reset_fanin: {checked} flop outputs checked, {failures} failures")
    sys.exit(1 if failures or not checked else 0)


if __name__ == "__main__":
    main()
