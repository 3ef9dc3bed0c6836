import re

# UNITS
# Region, then patterns of hierarchy prefixes (regular expressions searched in the cell
# name, first unit wins). {port} is the port number. Only prefixes are matched, so leaf
# cells may be renamed or added inside a unit.
UNITS = [
    # The lane figures' staging and holding flops are read from reg_clk at the top of the
    # die, so they go to the half: in the box the legaliser had to pull them in from there.
    ("receiver {port}", [r"\.gen_rx\[{port}\]\.rx_port\.receiver\.(?!figures_staged|lane_figures)",
                         r"(^|\.)rx{port}_(fifo_)?reset_sync\.(chain|reset)_"]),
    ("half {port}", [r"\.gen_rx\[{port}\]\.rx_port\.", r"\.gen_coder\[{port}\]\.coder_port\.",
                     r"\.link_control\.gen_port\[{port}\]\.",
                     r"(^|\.)rx{port}_reset_sync\.async_reset_",
                     r"\.page_stager\.{stager}\."]),
]

# Stager blocks that belong to one port. The lower half of each index range is port 0.
STAGER_BLOCKS = ("pages", "lanes", "headers", "events", "half_free")

# Only these cells are constrained. I/O cells, I/O logic, clocks and PLLs keep their sites.
CONSTRAINED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Sizes in tiles. Every flip-flop of a tile shares one clock and one LSR net, and the
# static placer's legaliser cannot move a placed cluster aside, so a receive flop with an
# LSR net of its own needs a tile with no other flip-flop. At 25 by 43 tiles the box area
# held flip-flops in all but two of its used tiles, and one seed's legaliser never returned.
RECEIVER_DEPTH = 36         # inward from the side edge
RECEIVER_MARGIN = 12        # above and below the cable pins
RING_SITES = 4              # EBR sites per half kept free at the centre of the top row
FILL_LIMIT = 0.80           # largest share of a region's logic sites that its cells may take


def items(mapping):
    # The map iterators of the nextpnr bindings cannot be used in a for loop directly
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def bel_site(text):
    match = re.match(r"X(\d+)/Y(\d+)/", text)
    if not match:
        raise RuntimeError(f"floorplan: cannot read bel '{text}'")
    return int(match.group(1)), int(match.group(2))


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


# DEVICE
sites = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    sites.setdefault(ctx.getBelType(bel), []).append((location.x, location.y))
width = max(x for kind in sites.values() for x, _ in kind)
height = max(y for kind in sites.values() for _, y in kind)


def count(kind, box):
    x0, y0, x1, y1 = box
    return sum(1 for x, y in sites.get(kind, ()) if x0 <= x <= x1 and y0 <= y <= y1)


def clip(box):
    x0, y0, x1, y1 = box
    return max(0, x0), max(0, y0), min(width, x1), min(height, y1)


# The halves split at the widest gap between EBR columns near the centre of the die
ebr_columns = sorted({x for x, _ in sites["DP16KD"]})
gaps = [(right - left, left, right) for left, right in zip(ebr_columns, ebr_columns[1:])
        if abs((left + right) / 2 - width / 2) < width / 8]
if not gaps:
    raise RuntimeError("floorplan: no EBR column gap near the centre of the die")
_, gap_left, gap_right = max(gaps)
split = (gap_left + gap_right) // 2
print(f"floorplan: device {width + 1} x {height + 1} tiles, EBR rows "
      f"{sorted({y for _, y in sites['DP16KD']})}, halves split after column {split}, "
      f"EBR sites {count('DP16KD', (0, 0, split, height))} left and "
      f"{count('DP16KD', (split + 1, 0, width, height))} right")

# PINS
cells = {name: cell for name, cell in items(ctx.cells)}
pins = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_IO":
        try:
            pins[name] = bel_site(str(cell.attrs["BEL"]))
        except (KeyError, IndexError):
            raise RuntimeError(f"floorplan: pin {name} has no BEL, is it in the LPF?")


def pin_box(prefix):
    found = [site for name, site in pins.items() if name.startswith(prefix)]
    if not found:
        raise RuntimeError(f"floorplan: no pins named {prefix}*")
    xs, ys = [x for x, _ in found], [y for _, y in found]
    return min(xs), min(ys), max(xs), max(ys)


# REGIONS
regions = {}
for port in (0, 1):
    x0, y0, x1, y1 = pin_box(f"cable{port}_")
    left = x0 <= split
    regions[f"receiver {port}"] = clip((0 if left else width - RECEIVER_DEPTH, y0 - RECEIVER_MARGIN,
                                        RECEIVER_DEPTH if left else width, y1 + RECEIVER_MARGIN))
    regions[f"half {port}"] = (0, 0, split, height) if left else (split + 1, 0, width, height)

# MEMBERS
stager_index = re.compile(r"\.page_stager\.(" + "|".join(STAGER_BLOCKS) + r")\[(\d+)\]\.")
block_size = {}
for name in cells:
    match = stager_index.search(name)
    if match:
        block, index = match.group(1), int(match.group(2))
        block_size[block] = max(block_size.get(block, 0), index + 1)


def stager_pattern(port):
    # Indices of one port, for example pages[64] to pages[127] for port 1
    choices = []
    for block, size in sorted(block_size.items()):
        first, last = port * size // 2, (port + 1) * size // 2 - 1
        indices = "|".join(str(index) for index in range(first, last + 1))
        choices.append(f"{block}\\[({indices})\\]")
    return "(" + "|".join(choices) + ")" if choices else r"(?!)"


patterns = []
for region, texts in UNITS:
    for port in (0, 1) if "{port}" in region else (None,):
        for text in texts:
            if port is not None:
                text = text.replace("{stager}", stager_pattern(port)).replace("{port}", str(port))
            patterns.append((region.format(port=port), re.compile(text)))

unit_of = {}
for name, cell in cells.items():
    if cell.type not in CONSTRAINED_TYPES or cell.bel is not None:
        continue
    unit_of[name] = next((region for region, pattern in patterns if pattern.search(name)), None)

# CLUSTERS
# A carry chain, a LUT with its flip-flop, a wide multiplexer or a distributed RAM is
# placed as one cluster, which is legal only if every cell of it meets its own region.
# Cells are named after their output nets, and merged logic can carry the name of another
# unit, so a cluster gets the region that most of its cells have.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    first, second = root(first), root(second)
    if first != second:
        parent[first] = second


pairs = []  # two cells that nextpnr places in one cluster
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF":
        links = [port_net(cell, "DI")]
    elif cell.type == "TRELLIS_COMB":
        links = [port_net(cell, port) for port in ("FCI", "FXA", "FXB", "WAD0", "WD")]
        block = re.match(r"(.*)\$RAMW_BLOCK\d*$", name)
        if block and block.group(1) + "$RAMW_SLICE" in cells:
            pairs.append((name, block.group(1) + "$RAMW_SLICE"))
    else:
        continue
    for net in links:
        if net is not None and net.driver.cell is not None and net.driver.cell.type in CONSTRAINED_TYPES:
            pairs.append((name, net.driver.cell.name))
for first, second in pairs:
    join(first, second)

# Every member, the roots included: a root is a value of parent, never a key
clusters = {}
for name in set(parent) | set(parent.values()):
    clusters.setdefault(root(name), []).append(name)
moved = 0
for cluster in clusters.values():
    votes = {}
    for name in cluster:
        region = unit_of.get(name)
        if region is not None:
            votes[region] = votes.get(region, 0) + 1
    if not votes:
        continue
    region = max(sorted(votes), key=lambda key: votes[key])
    for name in cluster:
        if name in unit_of and unit_of[name] != region:
            unit_of[name] = region
            moved += 1
# Checked on the linked pairs themselves, not on the clusters built from them
apart = [(first, second) for first, second in pairs
         if first in unit_of and second in unit_of and unit_of[first] != unit_of[second]]
if apart:
    raise RuntimeError(f"floorplan: {len(apart)} linked cell pairs in two regions, first {apart[0]}")
print(f"floorplan: {len(clusters)} clusters, {moved} cells moved to the region of their cluster")

# PAGE RAM GROUPS
# The page RAMs of one write queue share their write and read address lines, and the
# flush reader ORs their outputs in one stage, so each group is fixed to a run of adjacent
# EBR sites in one row of its port's half. Rows fill from the top, nearest the flush
# reader, and from the centre outward, except that the centre of the top row is left to the
# ring's write and drain FIFOs beside the ring and the bridge. The row beside the cable
# clock pin is left to the skid buffers, coder state and page headers, and takes pages
# only if the others are full.
# The groups get fixed sites, not small regions, because the static placer ignores regions
# until it legalises and then spends many minutes moving cells into small ones.
page_ram = re.compile(r"\.page_stager\.pages\[(\d+)\]\.")
ebr_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ebr_bels[(location.x, location.y)] = str(bel)
groups = {}
for name, cell in cells.items():
    match = page_ram.search(name)
    if cell.type != "DP16KD" or not match or unit_of.get(name) is None:
        continue
    # Address pins only, since pins 0 to 3 carry the byte enables in the 36-bit mode
    lines = []
    for port_name, port in items(cell.ports):
        pin = re.match(r"AD[AB](\d+)$", str(port_name))
        if pin and int(pin.group(1)) >= 4 and port.net is not None:
            lines.append(str(port.net.name))
    key = (unit_of[name], tuple(sorted(lines)))
    groups.setdefault(key, []).append((int(match.group(1)), name))

fixed = {}
for half in ("half 0", "half 1"):
    x0, _, x1, _ = regions[half]
    port = half.split()[1]
    _, clock_row, _, _ = pin_box(f"cable{port}_clk")
    rows = sorted({y for _, y in sites["DP16KD"]})
    reserved = min(rows, key=lambda y: abs(y - clock_row))
    rows = [y for y in rows if y != reserved] + [reserved]
    free = [sorted((x for x, y in sites["DP16KD"] if y == row and x0 <= x <= x1), key=lambda x: abs(x - split))
            for row in rows]
    free[0] = free[0][RING_SITES:]
    row_index = 0
    for number, key in enumerate(sorted((key for key in groups if key[0] == half), key=lambda key: min(groups[key]))):
        size = len(groups[key])
        while row_index < len(rows) and len(free[row_index]) < size:
            row_index += 1
        if row_index == len(rows):
            raise RuntimeError(f"floorplan: no row of {half} has {size} free EBR sites for a page RAM group")
        taken, free[row_index] = free[row_index][:size], free[row_index][size:]
        row = rows[row_index]
        fixed[f"pages {port}.{number}"] = ((min(taken), row, max(taken), row), len(taken))
        for x, (_, name) in zip(sorted(taken), sorted(groups[key])):
            cells[name].setAttr("BEL", ebr_bels[(x, row)])
            unit_of[name] = None
for group, ((x0, y0, x1, y1), number) in fixed.items():
    print(f"floorplan: region {group} X{x0}-{x1} Y{y0}-{y1}: DP16KD {number}/{number} at fixed sites")

# CONSTRAINTS
members = {region: {} for region in regions}
for name, region in unit_of.items():
    if region is None:
        continue
    kind = cells[name].type
    members[region][kind] = members[region].get(kind, 0) + 1

problems = []
for region, box in regions.items():
    if not members[region]:
        problems.append(f"no cell matches region '{region}', check its patterns")
    fill = ", ".join(f"{kind} {number}/{count(kind, box)}" for kind, number in sorted(members[region].items()))
    print(f"floorplan: region {region} X{box[0]}-{box[2]} Y{box[1]}-{box[3]}: {fill}")
    for kind, number in members[region].items():
        if number > (1 if kind == "DP16KD" else FILL_LIMIT) * count(kind, box):
            problems.append(f"region '{region}' needs {number} {kind} of {count(kind, box)} sites")

# A half also holds the block RAMs of every region that lies inside it
for half in ("half 0", "half 1"):
    hx0, hy0, hx1, hy1 = regions[half]
    inside = [region for region, (x0, y0, x1, y1) in regions.items()
              if hx0 <= x0 and x1 <= hx1 and hy0 <= y0 and y1 <= hy1]
    needed = sum(members[region].get("DP16KD", 0) for region in inside)
    needed += sum(number for (x0, y0, x1, y1), number in fixed.values() if hx0 <= x0 and x1 <= hx1)
    available = count("DP16KD", regions[half])
    print(f"floorplan: {half} EBRs {needed} of {available} ({', '.join(inside)} and its page RAM groups)")
    if needed > available:
        problems.append(f"{half} needs {needed} EBRs of {available} sites")
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))

for region, box in regions.items():
    ctx.createRectangularRegion(region, *box)
for name, region in unit_of.items():
    if region is not None:
        ctx.constrainCellToRegion(name, region)
