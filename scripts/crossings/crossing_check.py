#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CROSSING_HEADER = ["Crossing", "From, to", "Kind", "Bound (ns)"]
CLOCK_HEADER = ["Net", "Frequency", "Source", "Domain"]
AGREEMENT_NS = 0.02
MAX_DELAY_LINE = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+)\s+-> (<async>|(?:posedge|negedge) \S+)\s*: ([0-9.]+) ns$")
TRIPLE = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")
EDGE_PIN = re.compile(r"^\((posedge|negedge) (\S+)\)$")


class CheckError(Exception):
    pass


# RST TABLES

def simple_table(lines, start, path):
    # A simple table is a border of '=' runs, a header, a border, rows and a closing
    # border. A row whose first column is blank continues the row above.
    index = start
    while index < len(lines) and not lines[index].strip():
        index += 1
    border = lines[index] if index < len(lines) else ""
    if not re.fullmatch(r"=+( +=+)+ *", border):
        raise CheckError(f"{path}:{index + 1}: expected a table border, found '{border.strip()}'")
    spans = [match.span() for match in re.finditer(r"=+", border)]

    def cells(line):
        if any(line[spans[i][1]:spans[i + 1][0]].strip() for i in range(len(spans) - 1)):
            raise CheckError(f"{path}: text outside the columns in '{line.rstrip()}'")
        values = [line[a:b].strip() for a, b in spans[:-1]]
        values.append(line[spans[-1][0]:].strip())
        return values

    header = cells(lines[index + 1])
    if lines[index + 2].rstrip() != border.rstrip():
        raise CheckError(f"{path}:{index + 3}: expected the border under the header")
    rows = []
    index += 3
    while True:
        if index >= len(lines):
            raise CheckError(f"{path}: table starting at line {start + 1} is not closed")
        line = lines[index]
        if line.rstrip() == border.rstrip():
            break
        if not line.strip():
            raise CheckError(f"{path}:{index + 1}: blank line inside a table")
        values = cells(line)
        if values[0]:
            rows.append((index + 1, values))
        else:
            if not rows:
                raise CheckError(f"{path}:{index + 1}: continuation line before the first row")
            previous = rows[-1][1]
            for column, value in enumerate(values):
                if value:
                    previous[column] = f"{previous[column]} {value}".strip()
        index += 1
    return header, rows


def section_table(lines, title, path):
    # The first table between the section heading and the next heading
    def heading(index):
        return (index + 1 < len(lines) and lines[index].strip() and not lines[index].startswith(" ")
                and re.fullmatch(r"([-=~])\1{2,}", lines[index + 1].strip()) is not None
                and not re.fullmatch(r"=+( +=+)+ *", lines[index + 1]))

    for index in range(len(lines)):
        if lines[index].strip() == title and heading(index):
            end = index + 2
            while end < len(lines) and not heading(end):
                if re.fullmatch(r"=+( +=+)+ *", lines[end]):
                    return simple_table(lines, end, path)
                end += 1
            break
    raise CheckError(f"{path}: no table in a section titled '{title}'")


def domain_list(text, line, path):
    parts = [part.strip() for part in text.split(",")]
    if len(parts) != 2 or not all(re.fullmatch(r"[a-z]+[0-9N]?", part) for part in parts):
        raise CheckError(f"{path}:{line}: cannot read the domains '{text}'")
    return parts


def expand(domain):
    return [domain.replace("N", str(port)) for port in (0, 1)] if domain.endswith("N") else [domain]


def read_plan(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    header, rows = section_table(lines, "Clocks", path)
    if header != CLOCK_HEADER:
        raise CheckError(f"{path}: clock table header {header}, expected {CLOCK_HEADER}")
    clock_domains = {}
    periods = {}
    for line, (net, frequency, _, domain) in rows:
        match = re.fullmatch(r"([0-9.]+) MHz", frequency)
        if not re.fullmatch(r"[a-z0-9_]+", net) or not domain or not match:
            raise CheckError(f"{path}:{line}: cannot read clock row '{net}'")
        clock_domains[net] = domain
        periods[domain] = min(periods.get(domain, float("inf")), 1000.0 / float(match.group(1)))

    header, rows = section_table(lines, "Crossings", path)
    if header != CROSSING_HEADER:
        raise CheckError(f"{path}: crossing table header {header}, expected {CROSSING_HEADER}")
    crossings = []
    for line, (name, domains, kind, bound) in rows:
        source, target = domain_list(domains, line, path)
        if bound == "none":
            value = None
        elif re.fullmatch(r"[0-9]+(\.[0-9]+)?", bound):
            value = float(bound)
        else:
            raise CheckError(f"{path}:{line}: bound '{bound}' of '{name}' is neither a number nor 'none'")
        if not kind:
            raise CheckError(f"{path}:{line}: crossing '{name}' has no kind")
        # An rxN row stands for one crossing per port
        port_sources, port_targets = expand(source), expand(target)
        count = max(len(port_sources), len(port_targets))
        for index in range(count):
            first = port_sources[min(index, len(port_sources) - 1)]
            second = port_targets[min(index, len(port_targets) - 1)]
            crossings.append({
                "name": name, "row": f"{source}, {target}", "domains": (first, second),
                "bound": value, "line": line, "found": [], "memories": [],
            })
    if not crossings:
        raise CheckError(f"{path}: the crossing table has no rows")
    known = {domain for domain in clock_domains.values()}
    for crossing in crossings:
        for domain in crossing["domains"]:
            if domain not in known:
                raise CheckError(f"{path}:{crossing['line']}: domain '{domain}' of '{crossing['name']}' "
                                 f"is not in the clock table")
    return clock_domains, periods, crossings


# CROSSING MAP AND ABSENT LIST

def read_entries(path, kind):
    entries = []
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|", 2)]
            if len(fields) != 3 or not all(fields):
                raise CheckError(f"{path}:{number}: expected 'crossing | from, to | {kind}'")
            entries.append((number, fields[0], fields[1], fields[2]))
    return entries


def match_rows(crossings, name, row, where):
    found = [crossing for crossing in crossings if crossing["name"] == name and crossing["row"] == row]
    if not found:
        raise CheckError(f"{where}: '{name} | {row}' is not a row of the crossing table")
    return found


def read_map(path, crossings):
    for number, name, row, text in read_entries(path, "patterns"):
        rows = match_rows(crossings, name, row, f"{path}:{number}")
        # A pattern names the capturing register, or with from: the launching one.
        # With src: or fromsrc: it matches the register's source location instead
        # (file:line of the RTL, as Yosys records it), for registers whose cell names
        # synthesis took from other nets.
        patterns = []
        for pattern in text.split():
            key = "cell"
            for prefix, prefix_key in (("fromsrc:", "source_src"), ("from:", "source"), ("src:", "cell_src")):
                if pattern.startswith(prefix):
                    key, pattern = prefix_key, pattern[len(prefix):]
                    break
            try:
                patterns.append((key, re.compile(pattern)))
            except re.error as error:
                raise CheckError(f"{path}:{number}: bad pattern: {error}")
        for crossing in rows:
            crossing.setdefault("patterns", []).extend(patterns)
    for crossing in crossings:
        if "patterns" not in crossing:
            raise CheckError(f"{path}: no patterns for '{crossing['name']} | {crossing['row']}'")


def read_absent(path, crossings):
    for number, name, row, reason in read_entries(path, "reason"):
        for crossing in match_rows(crossings, name, row, f"{path}:{number}"):
            crossing["absent"] = reason


# ROUTED DESIGN

def read_routed(path, clock_domains, crossing_domains):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    global_bits = {}
    for name, net in module.get("netnames", {}).items():
        if "ECP5_IS_GLOBAL" in net.get("attributes", {}):
            for bit in net["bits"]:
                global_bits[bit] = name

    def domain_of(net):
        base = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
        for candidate in (base, base.split("$", 1)[0]):
            if candidate in clock_domains:
                return clock_domains[candidate]
        return f"unknown clock {net}"

    clock_pins = {}
    memories = []
    lut_rams = []
    types = {}
    sources = {}
    for name, cell in module.get("cells", {}).items():
        types[name] = cell.get("type")
        # The first location of the src attribute is the RTL's, the rest the cell library's
        sources[name] = cell.get("attributes", {}).get("src", "").split("|")[0]
        pins = {}
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input" and len(bits) == 1 and bits[0] in global_bits:
                pins[port] = domain_of(global_bits[bits[0]])
        if pins:
            clock_pins[name] = pins
            # The edge clock and its divided clock meet in the I/O logic, which is no crossing
            domains = sorted(set(pins.values()) & crossing_domains)
            if len(domains) > 1:
                memories.append((name, cell["type"], domains))
        if cell.get("type") == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            if "WCK" not in pins:
                raise CheckError(f"{path}: LUT RAM {name} has no write clock on a global clock net")
            lut_rams.append((name, pins["WCK"]))
    if not clock_pins:
        raise CheckError(f"{path}: no cell has a pin on a global clock net")
    return clock_pins, memories, lut_rams, types, sources


# SDF TIMING GRAPH

def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # The hierarchy divider is '/', escaped inside names
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return sdf_name(text[:index]), sdf_name(text[index + 1:])
    raise CheckError(f"cannot split SDF pin '{text}'")


def worst(text, where):
    # The slow corner is the last value of a triple, and nextpnr sometimes writes a
    # first value above it, so the largest of the three would not match its report
    values = [float(triple[2]) for triple in TRIPLE.findall(text) if triple[2] != ""]
    if not values:
        raise CheckError(f"{where}: no delay value")
    return max(values) / 1000.0


def read_sdf(path):
    arcs = []          # (cell, input pin, output pin, delay)
    wires = []         # (driver cell, pin, sink cell, pin, delay)
    checks = []        # (cell, data pin, clock pin, setup)
    cell = None
    timescale = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if text.startswith("(TIMESCALE"):
                timescale = text
            elif text.startswith("(INSTANCE"):
                cell = sdf_name(text[len("(INSTANCE"):-1].strip())
            elif text.startswith("(INTERCONNECT"):
                parts = text[len("(INTERCONNECT"):].split(None, 2)
                source, sink = split_pin(parts[0]), split_pin(parts[1])
                wires.append((source[0], source[1], sink[0], sink[1], worst(parts[2], where)))
            elif text.startswith("(IOPATH"):
                body = text[len("(IOPATH"):].strip()
                match = re.match(r"(\((?:posedge|negedge) \S+\)|\S+)\s+(\S+)\s+(.*)$", body)
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}'")
                edge = EDGE_PIN.match(match.group(1))
                source = edge.group(2) if edge else match.group(1)
                arcs.append((cell, sdf_name(source), sdf_name(match.group(2)), worst(match.group(3), where)))
            elif text.startswith("(SETUPHOLD") or text.startswith("(SETUP "):
                match = re.match(r"\((?:SETUPHOLD|SETUP) (\((?:posedge|negedge) \S+\)|\S+) (\((?:posedge|negedge) \S+\)|\S+) (\([^)]*\))", text)
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}'")
                data = EDGE_PIN.match(match.group(1))
                clock = EDGE_PIN.match(match.group(2))
                checks.append((cell, sdf_name(data.group(2) if data else match.group(1)),
                               sdf_name(clock.group(2) if clock else match.group(2)), worst(match.group(3), where)))
            elif text.startswith("(HOLD") or text.startswith("(RECOVERY") or text.startswith("(REMOVAL"):
                raise CheckError(f"{where}: timing check kind not handled: '{text}'")
    if timescale != "(TIMESCALE 1ps)":
        raise CheckError(f"{path}: expected (TIMESCALE 1ps), found {timescale}")
    if not arcs or not wires or not checks:
        raise CheckError(f"{path}: SDF lacks cell delays, interconnect or timing checks")
    return arcs, wires, checks


def timing_graph(arcs, wires, clock_pins):
    # A cell arc from a clock pin starts a path, so the graph stops at every register
    successors = defaultdict(list)
    indegree = defaultdict(int)
    starts = []
    for cell, source, output, delay in arcs:
        domain = clock_pins.get(cell, {}).get(source)
        if domain is not None:
            starts.append(((cell, output), domain, delay, cell))
        else:
            successors[(cell, source)].append(((cell, output), delay))
            indegree[(cell, output)] += 1
    for driver, pin, sink, sink_pin, delay in wires:
        if sink_pin in clock_pins.get(sink, {}):
            continue
        successors[(driver, pin)].append(((sink, sink_pin), delay))
        indegree[(sink, sink_pin)] += 1
    return successors, indegree, starts


def setup_checks(checks, clock_pins, types):
    setups = {}
    for cell, data, clock, setup in checks:
        domain = clock_pins.get(cell, {}).get(clock)
        if domain is None:
            continue
        # nextpnr 0.11.1 checks a block RAM's RSTB against CLKA, but the yosys
        # mapping makes RSTB the reset of the read port on CLKB, so we take the
        # port's own clock and keep nextpnr's for the comparison with its log.
        actual = domain
        if types.get(cell) == "DP16KD" and data in ("RSTA", "RSTB"):
            actual = clock_pins.get(cell, {}).get("CLK" + data[-1], domain)
        key = (cell, data, domain, actual)
        setups[key] = max(setups.get(key, 0.0), setup)
    return setups


def analyse(arcs, wires, checks, clock_pins, types):
    # Arrival times per launch domain, as nextpnr computes them: clock-to-output at a
    # register, then cell and routing delays to the data pin of a register, plus setup.
    successors, indegree, starts = timing_graph(arcs, wires, clock_pins)

    arrival = defaultdict(dict)
    for node, domain, delay, cell in starts:
        if delay > arrival[node].get(domain, (-1.0, None))[0]:
            arrival[node][domain] = (delay, cell)

    nodes = set(successors) | set(indegree)
    ready = [node for node in nodes if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        times = arrival.get(node)
        for target, delay in successors.get(node, ()):
            if times:
                slot = arrival[target]
                for domain, (time, launch) in times.items():
                    if time + delay > slot.get(domain, (-1.0, None))[0]:
                        slot[domain] = (time + delay, launch)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if visited != len(nodes):
        raise CheckError(f"timing graph has a combinational loop ({len(nodes) - visited} pins left)")

    endpoints = []
    for (cell, data, modelled, capture), setup in setup_checks(checks, clock_pins, types).items():
        for launch, (time, source) in arrival.get((cell, data), {}).items():
            endpoints.append({"cell": cell, "pin": data, "launch": launch, "capture": capture,
                              "modelled": modelled, "delay": time + setup, "source": source})
    return endpoints


def lut_ram_memories(lut_rams, arcs, wires, checks, clock_pins, types, crossing_domains):
    # nextpnr has no arc from WCK to the read data of a DPR16X4, so a LUT RAM written
    # in one domain and read in another shows no cross-domain path. We follow its read
    # data through logic to the registers it reaches and take their domains as read ports.
    successors, _, _ = timing_graph(arcs, wires, clock_pins)
    captures = defaultdict(set)
    for cell, data, _, capture in setup_checks(checks, clock_pins, types):
        captures[(cell, data)].add(capture)
    outputs = defaultdict(set)
    for cell, _, output, _ in arcs:
        outputs[cell].add(output)

    memories = []
    for name, write in lut_rams:
        reached = set()
        pending = [(name, output) for output in outputs[name]]
        seen = set(pending)
        while pending:
            node = pending.pop()
            reached |= captures.get(node, set())
            for target, _ in successors.get(node, ()):
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
        domains = sorted(({write} | reached) & crossing_domains)
        if len(domains) > 1:
            memories.append((name, "LUT RAM", domains))
    return memories


# NEXTPNR LOG

def log_pairs(path, clock_domains):
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any("Program finished normally" in line for line in lines):
        raise CheckError(f"{path}: nextpnr did not finish normally")
    blocks = []
    current = None
    for line in lines:
        if line.startswith("Info: Max delay"):
            match = MAX_DELAY_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: cannot parse '{line}'")
            if current is None:
                current = []
                blocks.append(current)
            current.append(match.groups())
        else:
            current = None
    pairs = {}
    if not blocks:
        return pairs
    # The last block is the one after routing
    for source, target, delay in blocks[-1]:
        if source == "<async>" or target == "<async>":
            continue
        names = []
        for event in (source, target):
            net = event.split(" ", 1)[1]
            net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
            names.append(clock_domains.get(net, clock_domains.get(net.split("$", 1)[0], f"unknown clock {net}")))
        key = tuple(names)
        pairs[key] = max(pairs.get(key, 0.0), float(delay))
    return pairs


# CHECK

def attribute(endpoints, memories, crossings):
    by_pair = defaultdict(list)
    for crossing in crossings:
        by_pair[frozenset(crossing["domains"])].append(crossing)
    unlisted = []
    for endpoint in endpoints:
        if endpoint["launch"] == endpoint["capture"]:
            continue
        # Rows in the direction of the path come first, then the table order
        candidates = sorted(by_pair.get(frozenset((endpoint["launch"], endpoint["capture"])), []),
                            key=lambda crossing: crossing["domains"] != (endpoint["launch"], endpoint["capture"]))
        owner = next((crossing for crossing in candidates
                      if any(pattern.search(endpoint[key]) for key, pattern in crossing["patterns"])), None)
        if owner is None:
            unlisted.append(endpoint)
        else:
            owner["found"].append(endpoint)
    unlisted_memories = []
    for name, kind, domains in memories:
        if len(domains) != 2:
            unlisted_memories.append((name, kind, domains))
            continue
        candidates = by_pair.get(frozenset(domains), [])
        owner = next((crossing for crossing in candidates
                      if any(pattern.search(name) for key, pattern in crossing["patterns"] if key == "cell")), None)
        if owner is None:
            unlisted_memories.append((name, kind, domains))
        else:
            owner["memories"].append(kind)
    return unlisted, unlisted_memories


def parse_args():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock crossing of the clock plan.")
    parser.add_argument("--plan", required=True, help="clock and reset plan (RST) with the clock and crossing tables")
    parser.add_argument("--map", required=True, help="cell name patterns of each crossing")
    parser.add_argument("--absent", required=True, help="crossings of blocks not yet in the design, with reasons")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--log", required=True, help="nextpnr log")
    return parser.parse_args()


def main():
    args = parse_args()
    try:
        clock_domains, periods, crossings = read_plan(args.plan)
        read_map(args.map, crossings)
        read_absent(args.absent, crossings)
        crossing_domains = {domain for crossing in crossings for domain in crossing["domains"]}
        clock_pins, memories, lut_rams, types, sources = read_routed(args.routed, clock_domains, crossing_domains)
        arcs, wires, checks = read_sdf(args.sdf)
        endpoints = analyse(arcs, wires, checks, clock_pins, types)
        for endpoint in endpoints:
            endpoint["cell_src"] = sources.get(endpoint["cell"], "")
            endpoint["source_src"] = sources.get(endpoint["source"], "")
        memories += lut_ram_memories(lut_rams, arcs, wires, checks, clock_pins, types, crossing_domains)
        logged = log_pairs(args.log, clock_domains)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossing_check: {error}", file=sys.stderr)
        return 1

    failures = []

    # Timing model, against nextpnr's own figures
    modelled = {}
    for endpoint in endpoints:
        key = (endpoint["launch"], endpoint["modelled"])
        if key[0] != key[1]:
            modelled[key] = max(modelled.get(key, 0.0), endpoint["delay"])
    for key in sorted(set(modelled) | set(logged)):
        if key not in logged:
            failures.append(f"{key[0]} -> {key[1]}: found here ({modelled[key]:.2f} ns) but not in the nextpnr log")
        elif key not in modelled:
            failures.append(f"{key[0]} -> {key[1]}: in the nextpnr log ({logged[key]:.2f} ns) but not found here")
        elif abs(modelled[key] - logged[key]) > AGREEMENT_NS:
            failures.append(f"{key[0]} -> {key[1]}: {modelled[key]:.3f} ns here, {logged[key]:.2f} ns in the nextpnr log")

    pairs = {}
    for endpoint in endpoints:
        key = (endpoint["launch"], endpoint["capture"])
        if key[0] != key[1]:
            pairs[key] = max(pairs.get(key, 0.0), endpoint["delay"])

    lines = ["clock pairs (largest routed delay, smallest bound of the pair's crossings)"]
    for key in sorted(pairs):
        shared = [crossing for crossing in crossings if frozenset(crossing["domains"]) == frozenset(key)]
        bounds = [crossing["bound"] for crossing in shared if crossing["bound"] is not None]
        for domain in key:
            if domain.startswith("unknown clock") or domain not in crossing_domains:
                failures.append(f"{key[0]} -> {key[1]}: '{domain}' is not a domain of the crossing table")
        if not shared:
            verdict = "FAIL, no crossing listed"
            failures.append(f"{key[0]} -> {key[1]}: path of {pairs[key]:.2f} ns between clocks that share no crossing")
        elif not bounds:
            verdict = "FAIL, only unbounded crossings listed"
            failures.append(f"{key[0]} -> {key[1]}: fabric path of {pairs[key]:.2f} ns, but the pair's crossings have no bound")
        else:
            verdict = "PASS" if pairs[key] <= min(bounds) else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{key[0]} -> {key[1]}: {pairs[key]:.2f} ns exceeds {min(bounds):.1f} ns")
        bound_text = f"{min(bounds):4.1f}" if bounds else "   -"
        lines.append(f"  {key[0]:>7} -> {key[1]:<7} {pairs[key]:6.2f} ns  bound {bound_text} ns  {verdict}")

    # Crossings
    unlisted, unlisted_memories = attribute(endpoints, memories, crossings)
    lines.append("crossings")
    for crossing in crossings:
        label = f"{crossing['name']} ({crossing['domains'][0]}, {crossing['domains'][1]})"
        found = crossing["found"]
        delay = max((endpoint["delay"] for endpoint in found), default=None)
        bound = crossing["bound"]
        bound_text = f"{bound:4.1f}" if bound is not None else "none"
        exists = bool(found or crossing["memories"])
        block_rams = sum(1 for kind in crossing["memories"] if kind != "LUT RAM")
        lut_ram_count = len(crossing["memories"]) - block_rams
        detail = (f"{len(found)} endpoints" + (f", {block_rams} RAMs" if block_rams else "")
                  + (f", {lut_ram_count} LUT RAMs" if lut_ram_count else ""))
        if "absent" in crossing:
            if exists:
                verdict = "FAIL, listed absent but found"
                failures.append(f"{label}: listed as absent ({crossing['absent']}) but found ({detail})")
            else:
                verdict = f"absent: {crossing['absent']}"
        elif not exists:
            verdict = "FAIL, not found"
            failures.append(f"{label}: not found in the routed design")
        elif bound is None and found:
            verdict = "FAIL, fabric path on an unbounded crossing"
            failures.append(f"{label}: {len(found)} fabric paths, but the plan says there is none")
        elif bound is not None and delay is not None and delay > bound:
            verdict = "FAIL"
            worst_endpoint = max(found, key=lambda endpoint: endpoint["delay"])
            failures.append(f"{label}: {delay:.2f} ns exceeds {bound:.1f} ns "
                            f"({worst_endpoint['source']} -> {worst_endpoint['cell']}.{worst_endpoint['pin']})")
        else:
            verdict = "PASS"
        delay_text = f"{delay:6.2f} ns" if delay is not None else "     - ns"
        lines.append(f"  {label:<46} {delay_text}  bound {bound_text}  {detail:<18} {verdict}")

    if unlisted or unlisted_memories:
        lines.append("cross-domain paths that no crossing claims")
        for endpoint in sorted(unlisted, key=lambda endpoint: -endpoint["delay"]):
            lines.append(f"  {endpoint['launch']:>7} -> {endpoint['capture']:<7} {endpoint['delay']:6.2f} ns  "
                         f"{endpoint['source']} -> {endpoint['cell']}.{endpoint['pin']}"
                         f"  [{endpoint['source_src'] or '?'} -> {endpoint['cell_src'] or '?'}]")
        for name, kind, domains in unlisted_memories:
            lines.append(f"  {kind} {name} on {', '.join(domains)}")
        failures.append(f"{len(unlisted)} cross-domain endpoints and {len(unlisted_memories)} dual-clock cells "
                        f"belong to no listed crossing")

    # Paths that nextpnr times against the other port's clock
    moved = [endpoint for endpoint in endpoints if endpoint["modelled"] != endpoint["capture"]]
    if moved:
        lines.append("block RAM resets that nextpnr times against the other port's clock")
        for capture in sorted({endpoint["capture"] for endpoint in moved}):
            group = [endpoint for endpoint in moved if endpoint["capture"] == capture]
            same = [endpoint for endpoint in group if endpoint["launch"] == capture]
            period = periods.get(capture)
            if same and period is not None:
                worst_endpoint = max(same, key=lambda endpoint: endpoint["delay"])
                verdict = "PASS" if worst_endpoint["delay"] <= period else "FAIL"
                lines.append(f"  {len(group)} RAM resets on {capture}, worst {worst_endpoint['delay']:.2f} ns "
                             f"against the {period:.2f} ns period  {verdict}")
                if verdict == "FAIL":
                    failures.append(f"{worst_endpoint['source']} -> {worst_endpoint['cell']}.{worst_endpoint['pin']}: "
                                    f"{worst_endpoint['delay']:.2f} ns exceeds the {capture} period")
            else:
                lines.append(f"  {len(group)} RAM resets on {capture}")

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"crossing_check: {len(crossings)} crossings, {len(pairs)} clock pairs, pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
