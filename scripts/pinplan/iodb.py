import json
import os

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
SEARCH = [
    os.environ.get("TRELLIS_DB", ""),
    "/usr/local/share/trellis/database",
    "/usr/share/trellis/database",
]
COMPLEMENT = {"A": "B", "C": "D"}


class DatabaseError(Exception):
    pass


class Site:
    def __init__(self, ball, row, col, pio, bank, function):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function


class Database:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        if PACKAGE not in data.get("packages", {}):
            raise DatabaseError(f"{path} has no package {PACKAGE}")
        self.package = PACKAGE
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.sites = {}
        self.by_location = {}
        for ball, location in data["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise DatabaseError(f"{path}: ball {ball} has no pio metadata")
            meta = metadata[key]
            site = Site(ball, key[0], key[1], key[2], meta["bank"], meta.get("function"))
            self.sites[ball] = site
            self.by_location[key] = site
        self.max_row = max(s.row for s in self.sites.values())
        self.max_col = max(s.col for s in self.sites.values())
        for site in self.sites.values():
            site.pad = self.pad_name(site)

    def pad_name(self, site):
        if site.row == 0:
            return f"PT{site.col}{site.pio}"
        if site.row == self.max_row:
            return f"PB{site.col}{site.pio}"
        if site.col == 0:
            return f"PL{site.row}{site.pio}"
        return f"PR{site.row}{site.pio}"

    def site(self, ball):
        return self.sites.get(ball)

    def complement(self, ball):
        site = self.sites[ball]
        if site.pio not in COMPLEMENT:
            return None
        other = self.by_location.get((site.row, site.col, COMPLEMENT[site.pio]))
        return other.ball if other else None

    def bank_size(self, bank):
        return sum(1 for s in self.sites.values() if s.bank == bank)

    def bank_side(self, bank):
        sites = [s for s in self.sites.values() if s.bank == bank]
        if all(s.col == 0 for s in sites):
            side = "left"
        elif all(s.col == self.max_col for s in sites):
            side = "right"
        elif all(s.row == 0 for s in sites):
            return "top"
        else:
            return "bottom"
        middle = self.max_row / 2
        return f"{side}, {'upper' if all(s.row < middle for s in sites) else 'lower'}"


def load(path=None):
    if path:
        candidates = [path]
    else:
        candidates = [os.path.join(root, "ECP5", DEVICE, "iodb.json") for root in SEARCH if root]
    for candidate in candidates:
        if os.path.isfile(candidate):
            return Database(candidate)
    raise DatabaseError("Trellis device database not found (tried " + ", ".join(candidates) +
                        "); set TRELLIS_DB to the database folder")
