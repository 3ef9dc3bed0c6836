#!/usr/bin/env python3
"""List every flop that takes an asynchronously asserted reset as data without being reset by it."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import traceback


def fail(message):
    print(f"reset_as_data: {message}", file=sys.stderr)
    sys.exit(2)


# ELABORATION
def elaborate(source_list, top, json_path, log_path):
    if os.path.exists(json_path):
        os.remove(json_path)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        fail("yosys-config failed")
    blackboxes = os.path.join(datdir.stdout.strip(), "lattice", "cells_bb_ecp5.v")

    # The ECP5 cells are read as synthesis reads them, so their port directions
    # are known. Only the top module is written, because the cell library's
    # own modules keep their processes.
    script = (f"read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; "
              f"read_slang --empty-blackboxes {blackboxes} -f {source_list} --top {top}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; "
              f"select -module {top}; write_json -selected {json_path}")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        fail(f"yosys failed on {source_list}, see {log_path}\n{result.stderr[-2000:]}")
    with open(json_path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"no module {top} in {json_path}")
    return modules[top]


def substituted_list(source_list, replacements, path):
    lines = open(source_list).read().split()
    for original, copy in replacements.items():
        if original not in lines:
            fail(f"{original} is not in {source_list}")
        lines = [copy if line == original else line for line in lines]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# CELL MODELS
# Clock and asynchronous pins of each sequential cell. Every other input pin
# is on the data side.
INTERNAL_FLOPS = {
    "$dff":    ("CLK", ()),
    "$dffe":   ("CLK", ()),
    "$sdff":   ("CLK", ()),
    "$sdffe":  ("CLK", ()),
    "$sdffce": ("CLK", ()),
    "$adff":   ("CLK", ("ARST",)),
    "$adffe":  ("CLK", ("ARST",)),
    "$aldff":  ("CLK", ("ALOAD",)),
    "$aldffe": ("CLK", ("ALOAD",)),
    "$dffsr":  ("CLK", ("SET", "CLR")),
    "$dffsre": ("CLK", ("SET", "CLR")),
}
PER_BIT_PINS = ("D", "AD", "SET", "CLR")

# Clock pins, asynchronous pins with the value they load, output pins
PRIMITIVE_FLOPS = {
    "OFS1P3DX":  (("SCLK",), {"CD": 0}, ("Q",)),
    "OFS1P3BX":  (("SCLK",), {"PD": 1}, ("Q",)),
    "IFS1P3DX":  (("SCLK",), {"CD": 0}, ("Q",)),
    "IFS1P3BX":  (("SCLK",), {"PD": 1}, ("Q",)),
    "IDDRX2F":   (("SCLK", "ECLK"), {"RST": 0}, ("Q0", "Q1", "Q2", "Q3")),
    "ODDRX1F":   (("SCLK",), {"RST": 0}, ("Q",)),
    "CLKDIVF":   (("CLKI",), {"RST": None}, ("CDIVX",)),
    "ECLKSYNCB": (("ECLKI",), {}, ("ECLKO",)),
    "EHXPLLL":   (("CLKI", "CLKFB"), {"RST": None},
                  ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK")),
}

# Cells whose output follows an input without a register
PRIMITIVE_PATHS = {
    "DELAYG": {"Z": ("A",)},
    "DELAYF": {"Z": ("A",)},
}
# Pad buffers, whose output comes from the pad
PRIMITIVE_PADS = {"BB"}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
CARRY = {"$add", "$sub", "$neg", "$mul"}
IGNORED = {"$scopeinfo", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}
WHOLE_WORD = {
    "$pmux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr",
    "$shift", "$shiftx", "$bmux", "$demux", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$lut", "$sop", "$tribuf",
}


def bits_of(connections, pin):
    return [bit for bit in connections.get(pin, []) if isinstance(bit, int)]


def level(value):
    return int(value, 2) if isinstance(value, str) and set(value) <= {"0", "1"} else int(value)


def extended(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


class Flop:
    def __init__(self, name, clocks, data, outputs, active=None, load=None,
                 direct=None, synchroniser=False, settle=None, constant=None):
        self.name = name
        self.clocks = tuple(sorted(set(clocks)))
        self.active = active or {}        # asynchronous pin bit to its asserted level
        self.asyncs = sorted(self.active)
        self.data = data
        self.outputs = outputs
        self.load = load or {}            # output bit to its value while a pin is asserted
        self.direct = direct              # net bit straight on D, if any
        self.synchroniser = synchroniser  # register carries async_reg
        self.settle = settle              # bits that must be constant, or zero, in reset
        self.constant = constant          # level that D is tied to, or "net"


class Netlist:
    def __init__(self, module):
        self.fanin = {}                   # driven bit to the bits it follows
        self.gate = {}                    # driven bit to its cell and output index
        self.flops = []
        self.ports = {bit for port in module["ports"].values() for bit in port["bits"]
                      if isinstance(bit, int)}
        self.name_nets(module)
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)

    # NET NAMES
    def name_nets(self, module):
        self.names = {}
        self.aliases = {}                 # bit to every (net name, index, net) on it
        ranked = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = self.label(name, index, net)
                # A public name, a top-level wire, then the shortest
                top_level = "." not in name
                rank = (name.startswith("$"), top_level and bit in self.ports, not top_level,
                        len(label))
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.names[bit] = label
                self.aliases.setdefault(bit, []).append((name, index, net))

    @staticmethod
    def label(name, index, net):
        if len(net["bits"]) == 1:
            return name
        offset = net.get("offset", 0)
        position = offset + (len(net["bits"]) - 1 - index if net.get("upto") else index)
        return f"{name}[{position}]"

    def net_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register_name(self, cell_name, cell, bit):
        # read_slang names a flop after the signal it drives
        stem = re.sub(r"^\$flatten\\(.*?)\$driver\$", r"\1", cell_name)
        stem = re.sub(r"^\$driver\$", "", stem)
        stem = re.sub(r"\[[0-9:]+\]$", "", stem)
        candidates = self.aliases.get(bit, [])
        for name, index, net in candidates:
            if name == stem:
                return self.label(name, index, net), net
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        for name, index, net in sorted(candidates, key=lambda item: len(item[0])):
            if source and net["attributes"].get("src", "").split(":")[0] == source:
                return self.label(name, index, net), net
        if candidates:
            name, index, net = min(candidates, key=lambda item: len(item[0]))
            return self.label(name, index, net), net
        return f"{stem} bit {bit}", None

    # CELLS
    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in INTERNAL_FLOPS:
            self.add_internal_flop(name, cell)
        elif kind == "$memwr_v2":
            # A write port is checked as a flop without a reset
            memory = parameters.get("MEMID", name).lstrip("\\")
            data = [bit for pin in ("EN", "ADDR", "DATA") for bit in bits_of(connections, pin)]
            self.flops.append(Flop(f"{memory} write port", bits_of(connections, "CLK"), data, [],
                                   settle=("zero", bits_of(connections, "EN"))))
        elif kind == "$memrd_v2":
            memory = parameters.get("MEMID", name).lstrip("\\")
            inputs = [bit for pin in ("EN", "ADDR") for bit in bits_of(connections, pin)]
            if level(parameters.get("CLK_ENABLE", "0")):
                active = {bit: level(parameters.get("ARST_POLARITY", "1"))
                          for bit in bits_of(connections, "ARST")}
                self.flops.append(Flop(f"{memory} read port", bits_of(connections, "CLK"),
                                       inputs + bits_of(connections, "SRST"),
                                       bits_of(connections, "DATA"), active))
            else:
                for bit in bits_of(connections, "DATA"):
                    self.fanin[bit] = inputs
        elif kind == "DP16KD":
            self.add_block_ram(name, cell)
        elif kind in PRIMITIVE_FLOPS:
            clocks, asyncs, outputs = PRIMITIVE_FLOPS[kind]
            inputs = [pin for pin, direction in cell["port_directions"].items()
                      if direction == "input" and pin not in clocks and pin not in asyncs]
            values = {value for value in asyncs.values()}
            value = values.pop() if len(values) == 1 else None
            output_bits = [bit for pin in outputs for bit in bits_of(connections, pin)]
            settle = None
            if connections.get("SP") == ["1"]:
                settle = ("constant", bits_of(connections, "D"))
            self.flops.append(Flop(
                name,
                [bit for pin in clocks for bit in bits_of(connections, pin)],
                [bit for pin in inputs for bit in bits_of(connections, pin)],
                output_bits,
                {bit: 1 for pin in asyncs for bit in bits_of(connections, pin)},
                {bit: value for bit in output_bits}, settle=settle))
        elif kind in PRIMITIVE_PATHS:
            for output, inputs in PRIMITIVE_PATHS[kind].items():
                for bit in bits_of(connections, output):
                    self.fanin[bit] = [b for pin in inputs for b in bits_of(connections, pin)]
        elif kind in PRIMITIVE_PADS or kind in IGNORED:
            pass
        elif kind in BITWISE or kind in CARRY or kind in WHOLE_WORD:
            self.add_combinational(name, cell)
        else:
            fail(f"cell {name} of type {kind} has no model")

    def add_internal_flop(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        clock, asyncs = INTERNAL_FLOPS[kind]
        shared = [pin for pin, direction in cell["port_directions"].items()
                  if direction == "input" and pin != clock and pin not in asyncs
                  and pin not in PER_BIT_PINS]
        width = len(connections["Q"])
        for index, q in enumerate(connections["Q"]):
            if not isinstance(q, int):
                continue
            label, net = self.register_name(name, cell, q)
            active = {}
            for pin in asyncs:
                polarity = level(parameters.get(f"{pin}_POLARITY", "1"))
                pin_bits = connections[pin][index:index + 1] if pin in PER_BIT_PINS else connections[pin]
                for bit in pin_bits:
                    if isinstance(bit, int):
                        active[bit] = polarity
            load = None
            if kind.startswith("$aldff"):
                value = connections["AD"][index]
                load = int(value) if value in ("0", "1") else None
            elif kind.startswith("$adff"):
                value = parameters["ARST_VALUE"]
                value = value[len(value) - 1 - index] if len(value) == width else "x"
                load = int(value) if value in ("0", "1") else None
            data = [bit for pin in shared for bit in bits_of(connections, pin)]
            for pin in ("D", "AD"):
                if pin in connections and isinstance(connections[pin][index], int):
                    data.append(connections[pin][index])
            direct = connections["D"][index] if isinstance(connections["D"][index], int) else None
            synchroniser = net is not None and "async_reg" in net["attributes"]
            settle = ("constant", [direct]) if direct is not None else None
            tied = connections["D"][index]
            constant = "net" if isinstance(tied, int) else int(tied) if tied in ("0", "1") else None
            self.flops.append(Flop(label, bits_of(connections, clock), data, [q], active,
                                   {q: load}, direct, synchroniser, settle, constant))

    def add_block_ram(self, name, cell):
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        asynchronous = str(parameters.get("RESETMODE", "SYNC")).strip() == "ASYNC"
        for side in ("A", "B"):
            # The write pins of a port are data of that port's read register
            pins = [pin for pin, direction in cell["port_directions"].items()
                    if direction == "input"
                    and re.fullmatch(rf"(CE|OCE|WE|RST){side}|(CS|AD|DI){side}[0-9]+", pin)]
            reset_pin = f"RST{side}"
            active = {bit: 1 for bit in bits_of(connections, reset_pin)} if asynchronous else {}
            data = [bit for pin in pins if not (asynchronous and pin == reset_pin)
                    for bit in bits_of(connections, pin)]
            outputs = [bit for pin in cell["port_directions"] if re.fullmatch(rf"DO{side}[0-9]+", pin)
                       for bit in bits_of(connections, pin)]
            self.flops.append(Flop(f"{name} port {side}", bits_of(connections, f"CLK{side}"),
                                   data, outputs, active, {bit: 0 for bit in outputs}))

    def add_combinational(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        signed = {pin: level(parameters.get(f"{pin}_SIGNED", "0")) for pin in ("A", "B")}
        everything = [bit for pin in inputs for bit in bits_of(connections, pin)]
        for pin in outputs:
            for index, bit in enumerate(connections[pin]):
                if not isinstance(bit, int):
                    continue
                self.gate[bit] = (cell, index)
                if kind in BITWISE:
                    sources = []
                    for operand in ("A", "B"):
                        sources += extended(connections.get(operand, []), index,
                                            signed.get(operand, 0))
                    select = connections.get("S", [])
                    sources += select[index:index + 1] if kind == "$bwmux" else select
                elif kind in CARRY:
                    sources = []
                    for operand in ("A", "B"):
                        operand_bits = connections.get(operand, [])
                        sources += operand_bits[:index + 1]
                        if index >= len(operand_bits) and signed.get(operand, 0):
                            sources += operand_bits
                else:
                    sources = everything
                self.fanin[bit] = [b for b in sources if isinstance(b, int)]


# THREE-VALUE EVALUATION
EVALUATION_DEPTH = 200

# A cell without a model here gives an unknown, so a reset behind it is
# never taken as implied and a flop behind it never as settled.
def evaluate(netlist, bit, known, pending):
    if not isinstance(bit, int):
        return int(bit) if bit in ("0", "1") else None
    if bit in known:
        return known[bit]
    if bit not in netlist.gate or bit in pending or len(pending) > EVALUATION_DEPTH:
        return None
    pending.add(bit)
    cell, index = netlist.gate[bit]
    kind = cell["type"]
    connections = cell["connections"]

    def value(pin, position):
        bits = connections.get(pin, [])
        return evaluate(netlist, bits[position], known, pending) if position < len(bits) else 0

    def word(pin):
        return [evaluate(netlist, b, known, pending) for b in connections.get(pin, [])]

    def any_one(values):
        values = list(values)
        if 1 in values:
            return 1
        return 0 if all(v == 0 for v in values) else None

    def all_one(values):
        values = list(values)
        if 0 in values:
            return 0
        return 1 if all(v == 1 for v in values) else None

    def negate(v):
        return None if v is None else 1 - v

    def parity(values):
        return None if None in values else sum(values) % 2

    result = None
    if kind in ("$pos", "$buf"):
        result = value("A", index)
    elif kind == "$not":
        result = negate(value("A", index))
    elif kind == "$and":
        first = value("A", index)
        result = 0 if first == 0 else all_one([first, value("B", index)])
    elif kind == "$or":
        first = value("A", index)
        result = 1 if first == 1 else any_one([first, value("B", index)])
    elif kind in ("$xor", "$xnor"):
        result = parity([value("A", index), value("B", index)])
        result = negate(result) if kind == "$xnor" else result
    elif kind == "$mux":
        select = value("S", 0)
        if select in (0, 1):
            result = value("B" if select else "A", index)
        else:
            a, b = value("A", index), value("B", index)
            result = a if a == b else None
    elif kind == "$pmux":
        selects = word("S")
        width = len(connections["A"])
        if None not in selects and sum(selects) <= 1:
            result = (value("B", selects.index(1) * width + index) if 1 in selects
                      else value("A", index))
    elif index > 0:
        result = 0
    elif kind == "$logic_not":
        result = negate(any_one(word("A")))
    elif kind == "$logic_and":
        first = any_one(word("A"))
        result = 0 if first == 0 else all_one([first, any_one(word("B"))])
    elif kind == "$logic_or":
        first = any_one(word("A"))
        result = 1 if first == 1 else any_one([first, any_one(word("B"))])
    elif kind in ("$reduce_or", "$reduce_bool"):
        result = any_one(word("A"))
    elif kind == "$reduce_and":
        result = all_one(word("A"))
    elif kind == "$reduce_xor":
        result = parity(word("A"))
    elif kind in ("$eq", "$ne"):
        a, b = word("A"), word("B")
        width = max(len(a), len(b))
        a, b = a + [0] * (width - len(a)), b + [0] * (width - len(b))
        if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
            result = 0
        elif None not in a and None not in b:
            result = 1
        if kind == "$ne":
            result = negate(result)
    pending.discard(bit)
    known[bit] = result
    return result


# CONES
def backward_cone(netlist, start_bits):
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        stack.extend(netlist.fanin.get(bit, ()))
    return seen


def roots_of(netlist, cone):
    return {bit for bit in cone if bit not in netlist.fanin}


def path_to(netlist, start_bits, targets):
    parent = {bit: None for bit in start_bits}
    queue = collections.deque(start_bits)
    while queue:
        bit = queue.popleft()
        if bit in targets:
            chain = []
            while bit is not None:
                chain.append(bit)
                bit = parent[bit]
            return chain
        for source in netlist.fanin.get(bit, ()):
            if source not in parent:
                parent[source] = bit
                queue.append(source)
    return []


def named_path(netlist, chain):
    labels = []
    for bit in chain:
        label = netlist.names.get(bit)
        if label and not label.startswith("$") and (not labels or labels[-1] != label):
            labels.append(label)
    return " > ".join(labels)


# CHECK
class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = [flop for flop in netlist.flops if flop.outputs or flop.data]
        if not any(flop.asyncs for flop in self.flops):
            fail("no flop with an asynchronous reset found")
        self.driver = {bit: flop for flop in self.flops for bit in flop.outputs}

        # Reset trees and their roots
        cones = {}
        self.roots = {}
        self.sources = set()
        for flop in self.flops:
            key = tuple(flop.asyncs)
            if key not in cones:
                cones[key] = backward_cone(netlist, key)
            self.sources |= cones[key]
            self.roots[id(flop)] = roots_of(netlist, cones[key])
        self.reset_roots = roots_of(netlist, self.sources)
        self.pins = sorted({bit for flop in self.flops for bit in flop.asyncs})

        # Pin levels under each root level, through reset synchronisers too
        self.flops_on_pin = collections.defaultdict(list)
        for flop in self.flops:
            for pin in flop.asyncs:
                self.flops_on_pin[pin].append(flop)
        self.levels = {}
        self.asserts = {}
        self.known = {}
        for root in self.reset_roots:
            for value in (0, 1):
                self.levels[root, value], self.asserts[root, value], self.known[root, value] = \
                    self.pin_levels(root, value)

    def pin_levels(self, root, value):
        # A flop whose reset is asserted holds its load value, which can
        # assert the resets behind it in turn.
        known = {root: value}
        levels = {}
        asserted = set()
        changed = True
        while changed:
            changed = False
            for pin in self.pins:
                levels[pin] = evaluate(self.netlist, pin, dict(known), set())
                for flop in self.flops_on_pin[pin]:
                    if levels[pin] != flop.active[pin] or id(flop) in asserted:
                        continue
                    asserted.add(id(flop))
                    for output, load in flop.load.items():
                        if load is not None and output not in known:
                            known[output] = load
                            changed = True
        return levels, bool(asserted), known

    def reset_levels(self, root):
        levels = {value for value in (0, 1) if self.asserts[root, value]}
        return levels or {0, 1}

    def cleared(self, root, value, flop):
        levels = self.levels[root, value]
        return any(levels[pin] == flop.active[pin] for pin in flop.asyncs)

    def off_edge(self, root, value, clocks):
        # A pin, a cell output or a flop on another clock. A flop on this
        # clock changes off its edge only through its own reset, and a reset
        # synchroniser reaches its asserted level only through its own reset,
        # so those changes are the events further up.
        upstream = self.driver.get(root)
        if upstream is None:
            return True
        if upstream.clocks == clocks:
            return False
        return not (self.set_by_reset_only(upstream) and upstream.load.get(root) == value)

    def set_by_reset_only(self, flop, depth=0):
        # A chain that shifts in the released level from a constant, as a
        # reset synchroniser does
        load = set(flop.load.values())
        if not flop.asyncs or len(load) != 1 or None in load or flop.constant is None:
            return False
        value = load.pop()
        if flop.constant in (0, 1):
            return flop.constant != value
        upstream = self.driver.get(flop.direct)
        return (upstream is not None and depth < 8 and upstream.active == flop.active
                and set(upstream.load.values()) == {value}
                and self.set_by_reset_only(upstream, depth + 1))

    def whole_clock(self, event, clocks):
        # An event that clears every reset flop on a clock leaves nothing
        # there to use what an unreset flop took at the arrival, and after it
        # the unreset flop holds a value that it could hold anyway.
        key = (event, clocks)
        if key not in self.whole_cache:
            self.whole_cache[key] = all(self.cleared(*event, flop) for flop in self.flops
                                        if flop.asyncs and flop.clocks == clocks)
        return self.whole_cache[key]

    def events(self, flop, clocks):
        key = (tuple(sorted(flop.active.items())), clocks)
        if key not in self.event_cache:
            self.event_cache[key] = {(root, value) for root in self.reset_roots
                                     for value in (0, 1)
                                     if self.off_edge(root, value, clocks)
                                     and self.cleared(root, value, flop)}
        return self.event_cache[key]

    def run(self):
        fanout = collections.defaultdict(list)
        for bit, inputs in self.netlist.fanin.items():
            for source in set(inputs):
                fanout[source].append(bit)
        sinks = collections.defaultdict(list)
        for number, flop in enumerate(self.flops):
            for bit in set(flop.data):
                sinks[bit].append(number)

        def reach(start_bits):
            seen = set(start_bits)
            stack = list(start_bits)
            found = set()
            while stack:
                bit = stack.pop()
                found.update(sinks.get(bit, ()))
                for next_bit in fanout.get(bit, ()):
                    if next_bit not in seen:
                        seen.add(next_bit)
                        stack.append(next_bit)
            return found

        self.hits = {}
        self.event_cache = {}
        self.whole_cache = {}

        # Class A: a reset root reaches a data pin and changes off the flop's
        # clock edge without clearing the flop
        for root in sorted(self.reset_roots):
            upstream = self.driver.get(root)
            for number in reach([root]):
                flop = self.flops[number]
                if flop.synchroniser and flop.direct in self.sources:
                    continue
                causes = {(root, value) for value in self.reset_levels(root)
                           if self.off_edge(root, value, flop.clocks)
                           and not self.cleared(root, value, flop)}
                if upstream is not None and upstream.asyncs:
                    causes |= {(cause, value) for cause, value in self.events(upstream, flop.clocks)
                               if cause != root and not self.cleared(cause, value, flop)}
                if not flop.asyncs:
                    causes = {event for event in causes if not self.whole_clock(event, flop.clocks)}
                if causes:
                    self.hit(flop, "A", frozenset([root]), causes)

        # Class B: a flop cleared asynchronously reaches a reset flop on its
        # clock that the same event does not clear. A reset synchroniser's
        # output is a reset root, which class A covers.
        groups = collections.defaultdict(list)
        for flop in self.flops:
            if flop.asyncs and flop.outputs and not set(flop.outputs) <= self.reset_roots:
                groups[flop.clocks, tuple(sorted(flop.active.items()))].append(flop)
        for (clocks, _), members in groups.items():
            starts = {bit for member in members for bit in member.outputs}
            group_events = self.events(members[0], clocks)
            for number in reach(starts):
                flop = self.flops[number]
                if not flop.asyncs or flop.clocks != clocks:
                    continue
                if flop.synchroniser and flop.direct in starts:
                    continue
                causes = {(cause, value) for cause, value in group_events
                          if not self.cleared(cause, value, flop)}
                if causes:
                    self.hit(flop, "B", frozenset(self.roots[id(members[0])]), causes,
                             starts)
        return self.hits

    def settles(self, flop, causes):
        # The flop's next value is decided by the reset alone, so a wrong
        # capture at the arrival lasts one cycle
        if flop.settle is None:
            return False
        kind, bits = flop.settle
        for cause in causes:
            values = [evaluate(self.netlist, bit, dict(self.known[cause]), set()) for bit in bits]
            if kind == "zero" and any(value != 0 for value in values):
                return False
            if kind == "constant" and any(value is None for value in values):
                return False
        return True

    def hit(self, flop, kind, through, causes, origins=None):
        entry = self.hits.setdefault(id(flop), {"flop": flop, "findings": {}})
        finding = entry["findings"].setdefault((kind, through), {"causes": set(), "origins": set()})
        finding["causes"] |= causes
        finding["origins"] |= set(origins) if origins else set(through)


# REPORT
def compress(names):
    grouped = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        stem, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(stem, []).append(index)
    labels = []
    for stem, indices in grouped.items():
        numbered = sorted(index for index in indices if index is not None)
        if not numbered:
            labels.append(stem)
            continue
        spans = []
        for index in numbered:
            if spans and index == spans[-1][1] + 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        text = ",".join(f"{low}" if low == high else f"{high}:{low}" for low, high in reversed(spans))
        labels.append(f"{stem}[{text}]")
    return labels


def read_waivers(path):
    if not os.path.exists(path):
        fail(f"no waiver file {path}")
    waivers = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            fail(f"{path}:{number}: a waiver needs a pattern and a reason")
        try:
            pattern = re.compile(fields[0])
        except re.error as error:
            fail(f"{path}:{number}: bad pattern: {error}")
        waivers.append({"pattern": pattern, "line": number, "used": 0})
    return waivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="file list as read_slang -f reads it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="ORIGINAL=COPY, a file of the list to read from a copy")
    parser.add_argument("--hits", help="write every finding here, one a line")
    parser.add_argument("--baseline", help="count only findings missing from this --hits file")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    waivers = read_waivers(args.waivers)
    baseline = None
    if args.baseline:
        if not os.path.exists(args.baseline):
            fail(f"no baseline {args.baseline}")
        baseline = {line.rstrip("\n") for line in open(args.baseline) if line.strip()}
    source_list = args.sources
    if args.replace:
        replacements = dict(item.split("=", 1) for item in args.replace)
        source_list = substituted_list(args.sources, replacements,
                                       os.path.join(args.work, "sources.f"))

    module = elaborate(source_list, args.top, os.path.join(args.work, f"{args.top}.json"),
                       os.path.join(args.work, "yosys.log"))
    netlist = Netlist(module)
    check = Check(netlist)
    hits = check.run()

    def names(bits):
        return " ".join(compress(sorted(netlist.net_name(bit) for bit in bits))) or "none"

    # One entry a register, its bits together
    rows = collections.defaultdict(list)
    for entry in hits.values():
        flop = entry["flop"]
        stem = re.sub(r"\[\d+\]$", "", flop.name)
        findings = []
        for (kind, through), finding in sorted(entry["findings"].items(),
                                               key=lambda item: (item[0][0], names(item[0][1]))):
            causes = names({cause for cause, _ in finding["causes"]})
            settled = check.settles(flop, finding["causes"])
            chain = path_to(netlist, flop.data, finding["origins"])
            findings.append((kind, names(through), causes, settled,
                             f"{named_path(netlist, chain)} > {flop.name}"))
        rows[stem, names(flop.clocks), names(check.roots[id(flop)])].append((flop, findings))

    failures = 0
    listed = set()
    for key in sorted(rows):
        stem, clock, own = key
        keys = {f"{stem}\t{kind}\t{through}" for _, findings in rows[key]
                for kind, through, *_ in findings}
        listed |= keys
        matched = [waiver for waiver in waivers if waiver["pattern"].fullmatch(stem)]
        for waiver in matched:
            waiver["used"] += 1
        new = baseline is None or not keys <= baseline
        failing = new and not matched
        failures += failing
        status = "FAIL" if failing else "waived" if matched else "known"
        print(f"{status} {' '.join(compress(flop.name for flop, _ in rows[key]))}")
        print(f"    clock {clock}, reset {own}")
        shown = set()
        for _, findings in rows[key]:
            for kind, through, causes, settled, path in findings:
                if (kind, through, causes, settled) in shown:
                    continue
                shown.add((kind, through, causes, settled))
                source = "takes" if kind == "A" else "takes flops reset by"
                outcome = "next value set by the reset" if settled else "can keep what it took"
                print(f"    class {kind}: {source} {through}, asserted apart from this flop's "
                      f"reset by {causes}; {outcome}")
                print(f"      path {path}")

    # A waiver that matches nothing fails, so the list stays true
    if baseline is None:
        for waiver in waivers:
            if not waiver["used"]:
                print(f"FAIL waiver on line {waiver['line']} ({waiver['pattern'].pattern}) "
                      f"matches no flop")
                failures += 1

    if args.hits:
        with open(args.hits, "w") as handle:
            handle.writelines(f"{key}\n" for key in sorted(listed))

    reset_flops = sum(1 for flop in check.flops if flop.asyncs)
    print(f"reset_as_data: {len(check.flops)} flops and ports, {reset_flops} with an "
          f"asynchronous reset, {len(check.reset_roots)} reset roots, {len(rows)} registers "
          f"listed, {failures} failures, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    # Status 1 means findings, so a crash must not end with it
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
