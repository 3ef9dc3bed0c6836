#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iodb  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_PLAN = os.path.join(HERE, "wicket_tu.pins")
LPF_PATH = "constraints/wicket_tu.lpf"
DOC_PATH = "doc/pinout.rst"
GENERATOR = "scripts/pinplan/pinplan.py"

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
DIRECTIONS = {"in", "out", "inout"}


class PlanError(Exception):
    pass


# PLAN FILE

class Port:
    def __init__(self, name, width, direction, standard, attributes):
        self.name = name
        self.width = width
        self.direction = direction
        self.standard = standard
        self.attributes = attributes
        self.bits = {}

    def bit_name(self, bit):
        return self.name if self.width == 1 else f"{self.name}[{bit}]"


class Pin:
    def __init__(self, line, name, port, bit, ball, bank, special, role, section):
        self.line = line
        self.name = name
        self.port = port
        self.bit = bit
        self.ball = ball
        self.bank = bank
        self.special = special
        self.role = role
        self.section = section
        self.complement = None


class Plan:
    def __init__(self):
        self.banks = {}
        self.ports = {}
        self.free = []
        self.frequencies = []
        self.pins = []
        self.sections = []


def parse_plan(path):
    plan = Plan()
    errors = []
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        kind = fields[0]
        try:
            if kind == "bank" and len(fields) == 4:
                bank = int(fields[1])
                if fields[2] not in ("2.5", "3.3"):
                    raise ValueError
                owner = fields[3]
                if not (owner in ("-", "none") or re.fullmatch(r"(only|all):\w+", owner)):
                    raise ValueError
                plan.banks[bank] = (fields[2], owner)
            elif kind == "port" and len(fields) >= 5:
                name, width, direction, standard = fields[1], int(fields[2]), fields[3], fields[4]
                attributes = fields[5:]
                if direction not in DIRECTIONS or standard not in VCCIO or width < 1:
                    raise ValueError
                if not all(re.fullmatch(r"[A-Z_]+=[A-Z0-9_.]+", a) for a in attributes):
                    raise ValueError
                if name in plan.ports:
                    errors.append(f"line {number}: port {name} declared twice")
                plan.ports[name] = Port(name, width, direction, standard, attributes)
            elif kind == "free" and len(fields) == 4:
                plan.free.append((number, fields[1], int(fields[2]), fields[3]))
            elif kind == "frequency" and len(fields) == 4 and fields[1] in ("port", "net"):
                plan.frequencies.append((number, fields[1], fields[2], float(fields[3]), fields[3]))
            elif kind == "section" and len(fields) >= 2:
                section = " ".join(fields[1:])
                plan.sections.append(section)
            elif kind == "pin" and len(fields) >= 6 and section:
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fields[1])
                if not match:
                    raise ValueError
                plan.pins.append(Pin(number, fields[1], match.group(1),
                                     int(match.group(2)) if match.group(2) is not None else None,
                                     fields[2], int(fields[3]), fields[4], " ".join(fields[5:]), section))
            else:
                raise ValueError
        except ValueError:
            errors.append(f"line {number}: unparsed line: {raw.strip()}")
    if errors:
        raise PlanError("\n".join(errors))
    return plan


# RULES

def check_plan(plan, database):
    errors = []

    def error(message):
        errors.append(message)

    # ports and bits
    for pin in plan.pins:
        port = plan.ports.get(pin.port)
        if port is None:
            error(f"line {pin.line}: pin {pin.name} belongs to no declared port")
            continue
        if port.width == 1 and pin.bit is not None or port.width > 1 and pin.bit is None:
            error(f"line {pin.line}: pin {pin.name} does not match the width of port {port.name}")
            continue
        bit = pin.bit or 0
        if bit >= port.width:
            error(f"line {pin.line}: pin {pin.name} is outside port {port.name}[{port.width - 1}:0]")
            continue
        if bit in port.bits:
            error(f"line {pin.line}: pin {pin.name} placed twice")
            continue
        port.bits[bit] = pin
    for port in plan.ports.values():
        for bit in range(port.width):
            if bit not in port.bits:
                error(f"port {port.bit_name(bit)} has no pin")

    # balls, banks and special functions
    used = {}

    def claim(ball, owner):
        if ball in used:
            error(f"ball {ball} used twice ({used[ball]} and {owner})")
        else:
            used[ball] = owner

    for pin in plan.pins:
        site = database.site(pin.ball)
        if site is None:
            error(f"line {pin.line}: ball {pin.ball} of {pin.name} is not a user pin of {database.package}")
            continue
        claim(pin.ball, pin.name)
        if site.bank != pin.bank:
            error(f"line {pin.line}: ball {pin.ball} of {pin.name} is in bank {site.bank}, plan says bank {pin.bank}")
        if pin.special != "-" and site.function != pin.special:
            error(f"line {pin.line}: ball {pin.ball} of {pin.name} has function {site.function or 'none'}, "
                  f"plan says {pin.special}")
        port = plan.ports.get(pin.port)
        if port is None:
            continue
        if port.direction == "in" and pin.port.endswith("_clk") and pin.special == "-":
            error(f"line {pin.line}: clock input {pin.name} is not on a named clock or PLL input pin")
        if port.standard == "LVDS":
            if site.pio not in ("A", "C"):
                error(f"line {pin.line}: LVDS port {pin.name} on pio {site.pio} of ball {pin.ball}, "
                      "not the true pin of a pair")
                continue
            if port.direction != "in" and (site.pio != "A" or site.bank not in SIDE_BANKS):
                error(f"line {pin.line}: LVDS output {pin.name} on ball {pin.ball} is not on an A/B pair "
                      "of a left or right bank")
            if site.bank not in SIDE_BANKS:
                error(f"line {pin.line}: LVDS input {pin.name} on ball {pin.ball} is not in a left or right bank "
                      "(IDDRX2F and DELAYF)")
            pin.complement = database.complement(pin.ball)
            if pin.complement is None:
                error(f"line {pin.line}: LVDS port {pin.name} on ball {pin.ball} has no complement ball")
    for pin in plan.pins:
        if pin.complement:
            claim(pin.complement, f"complement of {pin.name}")
    for number, ball, bank, owner in plan.free:
        site = database.site(ball)
        if site is None:
            error(f"line {number}: free ball {ball} is not a user pin of {database.package}")
            continue
        if site.bank != bank:
            error(f"line {number}: free ball {ball} is in bank {site.bank}, plan says bank {bank}")
        claim(ball, f"kept free beside {owner}")

    # banks
    for pin in plan.pins:
        port = plan.ports.get(pin.port)
        if pin.bank not in plan.banks:
            error(f"line {pin.line}: bank {pin.bank} of {pin.name} has no bank line")
            continue
        vccio, owner = plan.banks[pin.bank]
        if port and VCCIO[port.standard] != vccio:
            error(f"line {pin.line}: {pin.name} ({port.standard}) needs VCCIO {VCCIO[port.standard]} V, "
                  f"bank {pin.bank} is at {vccio} V")
        if owner == "none":
            error(f"line {pin.line}: {pin.name} placed in bank {pin.bank}, which is kept for configuration")
        elif owner != "-" and not pin.port.startswith(owner.split(":", 1)[1]):
            error(f"line {pin.line}: {pin.name} placed in bank {pin.bank}, which is kept for "
                  f"{owner.split(':', 1)[1]}* ports")
    for bank, (vccio, owner) in plan.banks.items():
        if owner.startswith("all:"):
            prefix = owner[4:]
            for pin in plan.pins:
                if pin.port.startswith(prefix) and pin.bank != bank:
                    error(f"line {pin.line}: {pin.name} is outside bank {bank}, which holds all {prefix}* ports")

    # clocks
    for number, kind, name, mhz, text in plan.frequencies:
        if kind == "port" and (name not in plan.ports or plan.ports[name].direction != "in"):
            error(f"line {number}: frequency for {name}, which is not an input port")
        if mhz <= 0:
            error(f"line {number}: frequency of {name} must be positive")

    if errors:
        raise PlanError("\n".join(errors))


# OUTPUTS

def render_lpf(plan):
    lines = [f"# generated by {GENERATOR} from scripts/pinplan/wicket_tu.pins; do not edit", ""]
    for section in plan.sections:
        lines.append(f"# {section}")
        for pin in plan.pins:
            if pin.section != section:
                continue
            port = plan.ports[pin.port]
            attributes = " ".join([f"IO_TYPE={port.standard}"] + port.attributes)
            lines.append(f'LOCATE COMP "{pin.name}" SITE "{pin.ball}";')
            lines.append(f'IOBUF PORT "{pin.name}" {attributes};')
        lines.append("")
    lines.append("# CLOCKS")
    for number, kind, name, mhz, text in plan.frequencies:
        lines.append(f'FREQUENCY {kind.upper()} "{name}" {text} MHZ;')
    return "\n".join(lines) + "\n"


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


PIN_HEADER = ["Port", "Ball", "Bank", "Pad", "Dir", "Standard", "Complement", "Function"]
BANK_HEADER = ["Bank", "Side", "Balls", "Signals", "Complements", "Reserved", "Spare", "VCCIO", "Use"]


def pin_rows(plan, database):
    free_by_owner = {owner: ball for _, ball, _, owner in plan.free}
    rows = []
    for pin in plan.pins:
        port = plan.ports[pin.port]
        complement = pin.complement or free_by_owner.get(pin.name, "-")
        role = pin.role if pin.special == "-" else f"{pin.role} ({pin.special})"
        rows.append([pin.name, pin.ball, pin.bank, database.site(pin.ball).pad, port.direction,
                     port.standard, complement, role])
    return rows


def bank_rows(plan, database):
    rows = []
    totals = [0, 0, 0, 0, 0]
    for bank in sorted(plan.banks):
        vccio, owner = plan.banks[bank]
        balls = database.bank_size(bank)
        pins = [p for p in plan.pins if p.bank == bank]
        complements = sum(1 for p in pins if p.complement)
        free = sum(1 for f in plan.free if f[2] == bank)
        if owner == "none":
            free = balls - len(pins) - complements
        spare = balls - len(pins) - complements - free
        uses = []
        for pin in pins:
            if pin.section.lower() not in uses:
                uses.append(pin.section.lower())
        use = ", ".join(uses) if uses else ("configuration" if owner == "none" else "spare")
        use = use.replace("sram", "SRAM")
        rows.append([bank, database.bank_side(bank), balls, len(pins), complements, free, spare, f"{vccio} V", use])
        for i, value in enumerate([balls, len(pins), complements, free, spare]):
            totals[i] += value
    rows.append(["all", "-"] + totals + ["-", "-"])
    return rows


INTERFACE_HEADER = ["Interface", "Ports", "Balls", "Banks"]


def interface_rows(plan):
    rows = []
    for section in plan.sections:
        pins = [p for p in plan.pins if p.section == section]
        balls = len(pins) + sum(1 for p in pins if p.complement)
        banks = []
        for pin in pins:
            if pin.bank not in banks:
                banks.append(pin.bank)
        name = section.lower().replace("sram", "SRAM")
        rows.append([name, len(pins), balls, ", ".join(str(b) for b in banks)])
    rows.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), "-"])
    return rows


def render_region(lines, marker):
    return ([f".. {marker} table generated by {GENERATOR}; do not edit", ""] + lines +
            ["", f".. end of generated {marker} table"])


def replace_region(text, marker, body):
    pattern = re.compile(rf"^\.\. {marker} table generated by .*?^\.\. end of generated {marker} table$",
                         re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise PlanError(f"{DOC_PATH}: expected exactly one generated {marker} table region")
    return pattern.sub(lambda _: "\n".join(body), text)


def render_doc(plan, database, text):
    text = replace_region(text, "bank", render_region(simple_table(BANK_HEADER, bank_rows(plan, database)), "bank"))
    text = replace_region(text, "interface",
                          render_region(simple_table(INTERFACE_HEADER, interface_rows(plan)), "interface"))
    text = replace_region(text, "pin", render_region(simple_table(PIN_HEADER, pin_rows(plan, database)), "pin"))
    return text


# MAIN

def main():
    parser = argparse.ArgumentParser(description="check the pin plan and write the LPF and the pinout tables")
    parser.add_argument("mode", choices=["check", "write", "rules"],
                        help="check: rules and generated files up to date; write: rewrite them; rules: plan only")
    parser.add_argument("--plan", default=DEFAULT_PLAN)
    parser.add_argument("--root", default=os.path.normpath(os.path.join(HERE, "..", "..")))
    parser.add_argument("--iodb", default=None)
    args = parser.parse_args()

    try:
        database = iodb.load(args.iodb)
        plan = parse_plan(args.plan)
        check_plan(plan, database)
        if args.mode == "rules":
            print(f"pinplan: {args.plan}: {len(plan.pins)} pins, rules pass")
            return 0

        lpf_path = os.path.join(args.root, LPF_PATH)
        doc_path = os.path.join(args.root, DOC_PATH)
        lpf = render_lpf(plan)
        with open(doc_path) as handle:
            doc_old = handle.read()
        doc = render_doc(plan, database, doc_old)
        if args.mode == "write":
            with open(lpf_path, "w") as handle:
                handle.write(lpf)
            with open(doc_path, "w") as handle:
                handle.write(doc)
            print(f"pinplan: wrote {LPF_PATH} and the tables of {DOC_PATH}")
            return 0

        stale = []
        lpf_old = open(lpf_path).read() if os.path.exists(lpf_path) else ""
        if lpf_old != lpf:
            stale.append(LPF_PATH)
        if doc_old != doc:
            stale.append(DOC_PATH)
        if stale:
            raise PlanError(f"generated files out of date: {', '.join(stale)} (run {GENERATOR} write)")
        print(f"pinplan: {len(plan.pins)} pins, rules pass, {LPF_PATH} and {DOC_PATH} up to date")
        return 0
    except (PlanError, iodb.DatabaseError, OSError) as failure:
        for line in str(failure).splitlines():
            print(f"pinplan: error: {line}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
