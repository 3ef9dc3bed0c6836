#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# Units of the specification's logic table, with the cell name prefixes of each
# instance in the synthesised netlist and of the parts that the instances share
UNITS = [
    ("Cable receiver and skid buffer", [
        ["gen_uploader.uploader.gen_rx[0].rx_port", "cable0_io"],
        ["gen_uploader.uploader.gen_rx[1].rx_port", "cable1_io"]], []),
    ("Change detector", [
        [f"gen_uploader.uploader.gen_coder[{port}].coder_port.gen_lane[{lane}].lane_coder.detector"]
        for port in (0, 1) for lane in (0, 1)], []),
    ("Change compactor", [
        [f"gen_uploader.uploader.gen_coder[{port}].coder_port.gen_lane[{lane}].lane_coder.compactor"]
        for port in (0, 1) for lane in (0, 1)], []),
    ("Run-length coder and bit packer", [
        [f"gen_uploader.uploader.gen_coder[{port}].coder_port.gen_lane[{lane}].lane_coder.coder"]
        for port in (0, 1) for lane in (0, 1)], []),
    ("Page stager and flush reader", [["gen_uploader.uploader.page_stager"]], []),
    ("ZBT page controller and ring", [
        ["gen_uploader.uploader.page_ring.controller0", "sram0_io"],
        ["gen_uploader.uploader.page_ring.controller1", "sram1_io"]], ["gen_uploader.uploader.page_ring"]),
    ("Upload engine, bridge, registers", [["gen_uploader.uploader.upload_unit", "bridge_io"]], []),
    ("Credit flow, link monitor, counters", [["gen_uploader.uploader.link_control"]], []),
    ("Pattern source", [
        [f"gen_uploader.uploader.gen_coder[{port}].coder_port.source"] for port in (0, 1)], []),
    ("SRAM test engine", [
        [f"gen_uploader.uploader.page_ring.gen_engine[{device}].engine"] for device in (0, 1)],
     ["gen_uploader.uploader.page_ring.test_crossing"]),
    ("Clock status, lane figures, training counts", [[
        "gen_uploader.uploader.clock_status", "gen_uploader.uploader.status_sync",
        "gen_uploader.uploader.lane_figure_copy",
        "gen_uploader.uploader.gen_rx[0].rx_port.receiver.lane_figure",
        "gen_uploader.uploader.gen_rx[1].rx_port.receiver.lane_figure"]], []),
]

# Rows of the specification's block RAM table, by the unit that holds them
RAM_USES = {
    "Page stager": "Page stager and flush reader",
    "Page headers": "Page stager and flush reader",
    "Skid buffers": "Cable receiver and skid buffer",
    "Prior-cycle stores": "Change detector",
    "Coder state": "Run-length coder and bit packer",
    "ZBT write FIFOs": "ZBT page controller and ring",
    "Drain FIFO": "ZBT page controller and ring",
}
OTHER = "Other: lane admission, synchronisers, resets"


class TableError(Exception):
    pass


def number(text, where):
    try:
        return int(text.replace(",", ""))
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")


def list_table(lines, title, path):
    # The first list-table after a section title underlined with '~'
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"~+", lines[index + 1].strip() or "x"):
            break
    else:
        raise TableError(f"{path}: no section '{title}'")
    start = next((i for i in range(index, len(lines)) if lines[i].startswith(".. list-table::")), None)
    if start is None:
        raise TableError(f"{path}: section '{title}' has no list-table")
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") or line.rstrip() == "     -":
            if not rows:
                raise TableError(f"{path}: cell before the first row in '{title}'")
            rows[-1].append(line[len("     -"):].strip())
        elif line.strip() and not line.startswith("   :"):
            break
    if len(rows) < 2:
        raise TableError(f"{path}: list-table of '{title}' has no rows")
    return rows


def read_estimates(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    logic = list_table(lines, "Logic", path)
    if logic[0] != ["Unit", "Count", "LUTs each", "LUTs"]:
        raise TableError(f"{path}: unexpected logic table header {logic[0]}")
    luts = {}
    for row in logic[1:]:
        if row[0] == "Total":
            continue
        if len(row) != 4:
            raise TableError(f"{path}: logic row {row} does not have four cells")
        luts[row[0]] = (number(row[1], path), number(row[2], path))
    ram = list_table(lines, "Block RAM", path)
    if ram[0][:2] != ["Use", "EBRs"]:
        raise TableError(f"{path}: unexpected block RAM table header {ram[0]}")
    ebrs = Counter()
    for row in ram[1:]:
        if row[0] == "Total":
            continue
        if row[0] not in RAM_USES:
            raise TableError(f"{path}: block RAM use '{row[0]}' belongs to no unit here")
        ebrs[RAM_USES[row[0]]] += number(row[1], path)
    names = [name for name, _, _ in UNITS]
    for name in luts:
        if name not in names:
            raise TableError(f"{path}: unit '{name}' of the logic table has no cell prefixes here")
    for name, instances, _ in UNITS:
        if name not in luts:
            raise TableError(f"{path}: unit '{name}' is not in the logic table")
        if luts[name][0] != len(instances):
            raise TableError(f"{path}: '{name}' counts {luts[name][0]} in the table and {len(instances)} here")
    return luts, ebrs


def cell_counts(kind):
    # LUT4 equivalents as the synthesis summary counts them
    return {"LUT4": ("luts", 1), "CCU2C": ("luts", 2), "TRELLIS_DPR16X4": ("luts", 4),
            "TRELLIS_FF": ("flops", 1), "DP16KD": ("ebrs", 1)}.get(kind)


def count_units(path):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise TableError(f"{path}: expected one top module, found {len(tops)}")
    cells = tops[0].get("cells", {})
    if not cells:
        raise TableError(f"{path}: the top module has no cells")
    # The longest prefix wins, so that a unit inside another (the lane figures inside a
    # receiver, an engine inside the ring) and the instances inside a shared part take
    # their own cells
    prefixes = []
    for name, instances, shared in UNITS:
        for index, instance in enumerate(instances):
            for prefix in instance:
                prefixes.append((prefix + ".", name, index))
        for prefix in shared:
            prefixes.append((prefix + ".", name, "shared"))
    prefixes.sort(key=lambda item: -len(item[0]))
    counts = {}
    total = Counter()
    for cell_name, cell in cells.items():
        kind = cell_counts(cell.get("type"))
        if kind is None:
            continue
        owner = next(((name, index) for prefix, name, index in prefixes if cell_name.startswith(prefix)),
                     (OTHER, 0))
        counts.setdefault(owner, Counter())[kind[0]] += kind[1]
        total[kind[0]] += kind[1]
    for name, instances, shared in UNITS:
        for index in range(len(instances)):
            if (name, index) not in counts:
                raise TableError(f"{path}: no cell of '{name}' instance {index + 1} ({instances[index][0]})")
        if shared and (name, "shared") not in counts:
            raise TableError(f"{path}: no cell of the shared part of '{name}' ({shared[0]})")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description="Count LUTs, flip-flops and EBRs per unit against the specification.")
    parser.add_argument("netlist", help="synthesised JSON netlist")
    parser.add_argument("specification", help="specification (RST) with the logic and block RAM tables")
    args = parser.parse_args()
    try:
        luts, ebrs = read_estimates(args.specification)
        counts, total = count_units(args.netlist)
    except (OSError, ValueError, TableError) as error:
        print(f"unit_table: {error}", file=sys.stderr)
        return 1

    lines = ["| Unit | Count | LUTs | LUTs each | Estimate | FFs | EBRs | Estimate |", "|---|---|---|---|---|---|---|---|"]
    for name, instances, shared in UNITS + [(OTHER, [[]], [])]:
        found = [counts.get((name, index), Counter()) for index in range(len(instances))]
        each = [item["luts"] for item in found]
        found.append(counts.get((name, "shared"), Counter()))
        unit_luts = sum(item["luts"] for item in found)
        spread = f"{min(each):,}" if min(each) == max(each) else f"{min(each):,} to {max(each):,}"
        if name == OTHER:
            estimate_luts, estimate_ebrs, spread, count = "", "", "", ""
        else:
            estimate_luts = f"{luts[name][0] * luts[name][1]:,}"
            estimate_ebrs = f"{ebrs.get(name, 0)}"
            count = len(instances)
        lines.append(f"| {name} | {count} | {unit_luts:,} | {spread} | {estimate_luts} | "
                     f"{sum(item['flops'] for item in found):,} | {sum(item['ebrs'] for item in found)} | {estimate_ebrs} |")
    lines.append(f"| Total | | {total['luts']:,} | | {sum(c * e for c, e in luts.values()):,} | {total['flops']:,} | "
                 f"{total['ebrs']} | {sum(ebrs.values())} |")
    lines.append("")
    lines.append("LUTs count LUT4s, two per CCU2C and four per TRELLIS_DPR16X4. The ring's reader, writer "
                 "and drain FIFO count with the ZBT controllers but not in their LUTs each.")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
