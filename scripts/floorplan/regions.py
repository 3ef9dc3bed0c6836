import re

# UNITS
# Region, then the patterns of its cells (Python regular expressions searched in the
# cell name, first match wins). {n} stands for the port number.
UNITS = [
    ("receiver {n}", [r"\.gen_rx\[{n}\]\.rx_port\.", r"(^|\.)rx{n}_(fifo_)?reset_sync\."]),
    ("zbt {n}", [r"\.page_ring\.controller{n}\."]),
    ("top centre", [r"\.upload_unit\.", r"\.page_stager\.reader\.", r"\.page_ring\."]),
    ("half {n}", [r"\.gen_coder\[{n}\]\.coder_port\.", r"\.link_control\.gen_port\[{n}\]\.",
                  r"\.page_stager\.lanes\[{lanes}\]\.", r"\.page_stager\.headers\[{lanes}\]\.",
                  r"\.page_stager\.pages\[{banks}\]\."]),
]

# Numbers that choose the port of a stager lane or page RAM
PORT_LANES = {0: "[01]", 1: "[23]"}
PORT_BANKS = {0: r"([0-9]|[1-5][0-9]|6[0-3])", 1: r"(6[4-9]|[7-9][0-9]|1[01][0-9]|12[0-7])"}

# Sizes in tiles
RECEIVER_DEPTH = 20         # from the side edge inward
RECEIVER_MARGIN = 4         # above and below the cable pins
RECEIVER_EBRS = 4           # skid buffer
CORNER_DEPTH = 16           # ZBT controller, inward from its pins
TOP_CENTRE_DEPTH = 24       # upload unit and flush reader, down from the top edge
FILL_LIMIT = 0.85           # largest share of a region's sites that its cells may take


def items(mapping):
    # The map iterators of the nextpnr bindings cannot be used in a for loop directly
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def site(text):
    match = re.match(r"X(\d+)/Y(\d+)/", text)
    if not match:
        raise RuntimeError(f"floorplan: cannot read bel '{text}'")
    return int(match.group(1)), int(match.group(2))


# DEVICE
bels = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bels.setdefault(ctx.getBelType(bel), []).append((location.x, location.y))
width = max(x for kind in bels.values() for x, _ in kind)
height = max(y for kind in bels.values() for _, y in kind)
middle = (width + 1) // 2
ebr_sites = bels["DP16KD"]
print(f"floorplan: {width + 1} x {height + 1} tiles, {len(ebr_sites)} EBR sites, "
      f"{sum(1 for x, _ in ebr_sites if x < middle)} left of column {middle}, "
      f"{sum(1 for x, _ in ebr_sites if x >= middle)} right")

# PINS
cells = {}
for name, cell in items(ctx.cells):
    cells[name] = cell
pins = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_IO":
        try:
            bel = cell.attrs["BEL"]
        except (KeyError, IndexError):
            raise RuntimeError(f"floorplan: pin {name} has no BEL, is it in the LPF?")
        pins[name] = site(str(bel))


def pin_box(prefix, exclude=()):
    found = [location for name, location in pins.items() if name.startswith(prefix) and not name.startswith(exclude)]
    if not found:
        raise RuntimeError(f"floorplan: no pins named {prefix}*")
    xs, ys = [x for x, _ in found], [y for _, y in found]
    return min(xs), min(ys), max(xs), max(ys)


def clip(box):
    x0, y0, x1, y1 = box
    return max(0, x0), max(0, y0), min(width, x1), min(height, y1)


def count(kind, box):
    x0, y0, x1, y1 = box
    return sum(1 for x, y in bels[kind] if x0 <= x <= x1 and y0 <= y <= y1)


# REGIONS
regions = {}
for port, prefix in ((0, "cable0_"), (1, "cable1_")):
    x0, y0, x1, y1 = pin_box(prefix)
    left = x0 < middle
    depth = RECEIVER_DEPTH
    while True:
        box = clip((0 if left else width - depth, y0 - RECEIVER_MARGIN,
                    depth if left else width, y1 + RECEIVER_MARGIN))
        if count("DP16KD", box) >= RECEIVER_EBRS or depth >= middle:
            break
        depth += 2
    regions[f"receiver {port}"] = box
    regions[f"half {port}"] = (0, 0, middle - 1, height) if left else (middle, 0, width, height)

for port, prefix in ((0, "sram0_"), (1, "sram1_")):
    x0, y0, x1, y1 = pin_box(prefix)
    left = x0 < middle
    regions[f"zbt {port}"] = clip((0 if left else x0 - CORNER_DEPTH, 0,
                                   x1 + CORNER_DEPTH if left else width, y1 + CORNER_DEPTH))

# The bridge clock pin sits at the corner PLL, away from the bus
x0, _, x1, _ = pin_box("bridge_", exclude=("bridge_clk",))
regions["top centre"] = clip((x0, 0, x1, TOP_CENTRE_DEPTH))

# CONSTRAINTS
patterns = []
for region, texts in UNITS:
    for port in (0, 1) if "{n}" in region else (None,):
        name = region.format(n=port) if port is not None else region
        for text in texts:
            if port is not None:
                text = text.replace("{lanes}", PORT_LANES[port]).replace("{banks}", PORT_BANKS[port])
                text = text.replace("{n}", str(port))
            patterns.append((name, re.compile(text)))

members = {name: [] for name in regions}
for cell_name, cell in cells.items():
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF"):
        continue
    region = next((region for region, pattern in patterns if pattern.search(cell_name)), None)
    if region is not None:
        members[region].append((cell_name, cell.type))

problems = []
for name, box in regions.items():
    ctx.createRectangularRegion(name, *box)
    used = {}
    for cell_name, kind in members[name]:
        ctx.constrainCellToRegion(cell_name, name)
        used[kind] = used.get(kind, 0) + 1
    fill = ", ".join(f"{kind} {number}/{count(kind, box)}" for kind, number in sorted(used.items()) if kind in bels)
    print(f"floorplan: {name:<12} X{box[0]}-{box[2]} Y{box[1]}-{box[3]}  {len(members[name])} cells  {fill}")
    if not members[name]:
        problems.append(f"no cell matches region '{name}', adjust its patterns")
    for kind, number in used.items():
        if kind in bels and number > FILL_LIMIT * count(kind, box):
            problems.append(f"region '{name}' needs {number} {kind} of {count(kind, box)}")
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
