#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COMMANDS = {
    "plan": [os.path.join(HERE, "pinplan.py"), "rules", "--plan"],
    "lpf": [os.path.join(HERE, "check_freeze.py"), "--lpf"],
    "doc": [os.path.join(HERE, "check_freeze.py"), "--doc"],
    "rtl": [os.path.join(HERE, "check_freeze.py"), "--rtl"],
}


def main():
    parser = argparse.ArgumentParser(description="run the pin plan checks on bad inputs; each must fail as expected")
    parser.add_argument("cases", help="case list: file, check kind, expected message")
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.cases))
    cases = []
    with open(args.cases) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) != 3 or fields[1] not in COMMANDS:
                print(f"pinplan selftest: {args.cases}:{number}: case line not parsed", file=sys.stderr)
                return 1
            cases.append(fields)
    if not cases:
        print(f"pinplan selftest: {args.cases}: no cases", file=sys.stderr)
        return 1

    failed = 0
    for name, kind, expected in cases:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"pinplan selftest: {name}: case file missing", file=sys.stderr)
            failed += 1
            continue
        run = subprocess.run([sys.executable] + COMMANDS[kind] + [path], capture_output=True, text=True, timeout=120)
        output = run.stdout + run.stderr
        if run.returncode == 0:
            print(f"pinplan selftest: {name}: the {kind} check passed a bad input", file=sys.stderr)
            failed += 1
        elif expected not in output:
            print(f"pinplan selftest: {name}: the {kind} check failed without the expected message "
                  f"'{expected}'; it said:\n{output}", file=sys.stderr)
            failed += 1
        else:
            print(f"pinplan selftest: {name}: caught ({expected})")
    if failed:
        print(f"pinplan selftest: FAIL, {failed} of {len(cases)} cases", file=sys.stderr)
        return 1
    print(f"pinplan selftest: all {len(cases)} bad inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
