#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def points(path):
    with open(path, encoding="latin-1") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            raise SystemExit(f"{path}: not a Verilator coverage file")
        for number, line in enumerate(handle, 2):
            match = re.fullmatch(r"C '(.*)' (\d+)\n?", line)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot parse the line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            yield fields, int(match.group(2))


def lines_of(fields):
    spans = fields.get("S") or fields.get("l")
    result = set()
    for span in spans.split(","):
        low, _, high = span.partition("-")
        result.update(range(int(low), int(high or low) + 1))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", default="rtl/", help="source files counted")
    parser.add_argument("--sources", help="file list whose RTL files must all appear")
    parser.add_argument("--report", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    hits = collections.defaultdict(int)
    for path in args.files:
        for fields, count in points(path):
            if fields.get("t") != "line" and not fields.get("page", "").startswith("v_line"):
                continue
            source = fields.get("f", "")
            if not source.startswith(args.prefix):
                continue
            for line in lines_of(fields):
                hits[(source, line)] += count

    if not hits:
        raise SystemExit(f"no line coverage points in files under {args.prefix}")

    per_file = collections.defaultdict(lambda: [0, 0])
    for (source, _), count in hits.items():
        per_file[source][0] += 1
        per_file[source][1] += count > 0
    missing = []
    if args.sources:
        with open(args.sources) as handle:
            wanted = [line.strip() for line in handle if line.strip().startswith(args.prefix)]
        missing = [source for source in wanted if source not in per_file]

    total = sum(value[0] for value in per_file.values())
    covered = sum(value[1] for value in per_file.values())
    rows = ["| File | Lines | Covered | % |", "|---|---|---|---|"]
    for source in sorted(per_file):
        lines, hit = per_file[source]
        rows.append(f"| {source} | {lines} | {hit} | {100.0 * hit / lines:.1f} |")
    for source in missing:
        rows.append(f"| {source} | no coverage points | | |")
    rows.append(f"| all | {total} | {covered} | {100.0 * covered / total:.1f} |")
    uncovered = sorted(key for key, count in hits.items() if count == 0)
    text = "\n".join(rows) + "\n\nLines never reached:\n\n" + "\n".join(f"    {s}:{l}" for s, l in uncovered) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print("\n".join(rows))
    print(f"line coverage {100.0 * covered / total:.1f} % ({covered} of {total} lines in {len(per_file)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
