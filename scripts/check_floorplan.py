#!/usr/bin/env python3
"""Hold a placed level of Kielce-BDC to its floorplan and scan plan."""
import argparse
import fnmatch
import re
import sys
import tomllib

# Utilization is cell area after scan insertion, before the clock tree, over the
# core less the macros and their halos. Until the outline is derived from it we
# only fail above the ceiling; --strict holds the band.
UTILIZATION = {"bdc_branch": (62.0, 3.0), "kielce_bdc": (68.0, 3.0)}
UTILIZATION_CEILING = 75.0

BRANCH_SRAM_COLUMN = [
    ("ring0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
    ("ring1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "N"),
    ("bank0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("bank1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("bank2", "RM_IHPSG13_1P_256x64_c2_bm_bist", "FS"),
    ("bank3", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N"),
    ("reference", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
]
SRAM_HALO_PINLESS = 5.0
SRAM_HALO_PIN = 10.0
BRANCH_OUTLINE = (910.0, 1704.78)
BRANCH_MASTER = "bdc_branch"
BRANCHES = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
# the specification's widest plain channel between partitions
CHANNEL_MAX = 25.0

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    """An input that cannot be read or parsed."""


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def signal_pins(self, direction):
        return [p for p, (d, use, _) in self.pins.items() if d == direction and use not in ("POWER", "GROUND")]


def lef_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.split()))
    return statements


def read_lef(path, layers, macros):
    lines = lef_lines(path)
    index = 0

    def skip_to_end(name):
        nonlocal index
        while index < len(lines):
            words = lines[index][1]
            index += 1
            if words[0] == "END" and (name is None or (len(words) > 1 and words[1] == name)):
                return
        raise InputError(f"{path}: no END {name or ''}")

    while index < len(lines):
        number, words = lines[index]
        index += 1
        key = words[0].upper()
        if key == "LAYER":
            name = words[1]
            kind = None
            start = index
            skip_to_end(name)
            for _, inner in lines[start:index]:
                if inner[0] == "TYPE":
                    kind = inner[1]
            layers.append((name, kind))
        elif key in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_to_end(words[1])
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip_to_end(key)
        elif key == "MACRO":
            macro = Macro(words[1])
            while True:
                if index >= len(lines):
                    raise InputError(f"{path}: MACRO {macro.name} has no END")
                number, inner = lines[index]
                index += 1
                if inner[0] == "END" and len(inner) > 1 and inner[1] == macro.name:
                    break
                if inner[0] == "CLASS":
                    macro.cls = " ".join(inner[1:]).rstrip(" ;")
                elif inner[0] == "SIZE":
                    macro.width, macro.height = float(inner[1]), float(inner[3])
                elif inner[0] == "ORIGIN":
                    macro.origin = (float(inner[1]), float(inner[2]))
                elif inner[0] == "PIN":
                    pin = inner[1]
                    direction, use, shapes = "INPUT", "SIGNAL", []
                    layer = None
                    while True:
                        if index >= len(lines):
                            raise InputError(f"{path}: PIN {pin} of {macro.name} has no END")
                        number, words2 = lines[index]
                        index += 1
                        if words2[0] == "END" and len(words2) > 1 and words2[1] == pin:
                            break
                        if words2[0] == "DIRECTION":
                            direction = words2[1]
                        elif words2[0] == "USE":
                            use = words2[1]
                        elif words2[0] == "LAYER":
                            layer = words2[1]
                        elif words2[0] == "RECT":
                            values = [w for w in words2[1:] if w not in (";", "MASK")]
                            try:
                                x1, y1, x2, y2 = (float(v) for v in values[-4:])
                            except ValueError:
                                raise InputError(f"{path}:{number}: cannot read RECT")
                            shapes.append((layer, x1, y1, x2, y2))
                    macro.pins[pin] = (direction, use, shapes)
                elif inner[0] in ("OBS", "DENSITY"):
                    while index < len(lines) and lines[index][1][0] != "END":
                        index += 1
                    index += 1
            macros[macro.name] = macro
        elif key == "END" and len(words) > 1 and words[1] == "LIBRARY":
            break


# DEF

def def_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        tokens.extend(line.split())
    return tokens


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self.blockages = []
        self.regions = {}


def statements(tokens, index, section):
    """Split a section's body into statements up to END section."""
    body = []
    while True:
        if index >= len(tokens):
            raise InputError(f"DEF: {section} has no END")
        if tokens[index] == "END" and index + 1 < len(tokens) and tokens[index + 1] == section:
            return body, index + 2
        statement = []
        while tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
            if index >= len(tokens):
                raise InputError(f"DEF: {section} ends inside a statement")
        index += 1
        body.append(statement)


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise InputError(f"DEF: expected a point near {' '.join(tokens[at:at + 4])}")
    return float(tokens[at + 1]), float(tokens[at + 2])


def wiring_layers(words, start, layers):
    """Collect the layers of ROUTED/FIXED/COVER wiring from words[start:]; return the next index."""
    at = start
    layers.add(words[at])
    at += 1
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words) and words[at + 1] not in ("SHAPE", "MASK", "STYLE"):
            return at
        if words[at] == "NEW":
            layers.add(words[at + 1])
        at += 1
    return at


def read_def(path):
    tokens = def_tokens(path)
    design = Design()
    index = 0
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}
    skipped = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINPROPERTIES", "STYLES", "FILLS", "SLOTS", "SCANCHAINS"}
    while index < len(tokens):
        key = tokens[index]
        if key in simple:
            while tokens[index] != ";":
                index += 1
            index += 1
        elif key == "UNITS":
            design.dbu = float(tokens[index + 3])
            index += 5
        elif key == "DIEAREA":
            values = []
            index += 1
            while tokens[index] != ";":
                x, y = point(tokens, index)
                values.append((x, y))
                index += 4
            index += 1
            xs = [v[0] for v in values]
            ys = [v[1] for v in values]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            words = []
            while tokens[index] != ";":
                words.append(tokens[index])
                index += 1
            index += 1
            x, y = float(words[3]), float(words[4])
            count_x, step_x = 1, 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x = int(words[at + 1])
                if "STEP" in words:
                    step_x = float(words[words.index("STEP") + 1])
            design.rows.append((words[2], x, y, count_x, step_x))
        elif key in skipped:
            counted = index + 2 < len(tokens) and tokens[index + 2] == ";"
            _, index = statements(tokens, index + (3 if counted else 1), key)
        elif key == "REGIONS":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                name = words[1]
                boxes = []
                at = 2
                while at < len(words) and words[at] == "(":
                    boxes.append(point(words, at) + point(words, at + 4))
                    at += 8
                design.regions[name] = boxes
        elif key == "GROUPS":
            _, index = statements(tokens, index + 3, key)
        elif key == "COMPONENTS":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                read_component(design, words)
        elif key == "PINS":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                read_pin(design, words)
        elif key == "BLOCKAGES":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                kind = words[1]
                rects = []
                at = 2
                while at < len(words):
                    if words[at] == "RECT":
                        rects.append(point(words, at + 1) + point(words, at + 5))
                        at += 9
                    else:
                        at += 1
                design.blockages.append((kind, words[2] if kind == "LAYER" else "", rects))
        elif key == "SPECIALNETS":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                at = 0
                while at < len(words):
                    if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                        at = wiring_layers(words, at + 2 + (1 if words[at + 1] == "SHIELD" else 0), design.special_layers)
                    else:
                        at += 1
        elif key == "NETS":
            body, index = statements(tokens, index + 3, key)
            for words in body:
                read_net(design, words)
        elif key == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
            return design
        else:
            raise InputError(f"{path}: unknown DEF statement {key}")
    raise InputError(f"{path}: no END DESIGN")


def read_component(design, words):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"DEF: cannot read component {' '.join(words[:4])}")
    name, master = words[1], words[2]
    entry = {"master": master, "status": "UNPLACED", "at": None, "orient": "N", "halo": None}
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise InputError(f"DEF: component {name}: unexpected {words[at]}")
        attribute = words[at + 1]
        if attribute in ("PLACED", "FIXED", "COVER"):
            entry["status"] = attribute
            entry["at"] = point(words, at + 2)
            entry["orient"] = words[at + 6]
            if entry["orient"] not in ORIENTATIONS:
                raise InputError(f"DEF: component {name}: orientation {entry['orient']}")
            at += 7
        elif attribute == "UNPLACED":
            at += 2
        elif attribute == "HALO":
            at += 2
            if words[at] == "SOFT":
                at += 1
            entry["halo"] = tuple(float(v) for v in words[at:at + 4])
            at += 4
        elif attribute in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            at += 3
        elif attribute == "PROPERTY":
            at += 4
        elif attribute == "ROUTEHALO":
            at += 5
        else:
            raise InputError(f"DEF: component {name}: unknown attribute {attribute}")
    design.components[name] = entry


def read_pin(design, words):
    name = words[1]
    entry = {"direction": "INPUT", "use": "SIGNAL", "net": None, "layers": [], "at": None, "status": "UNPLACED"}
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise InputError(f"DEF: pin {name}: unexpected {words[at]}")
        attribute = words[at + 1]
        if attribute == "NET":
            entry["net"] = words[at + 2]
            at += 3
        elif attribute in ("DIRECTION", "USE", "SPECIAL"):
            if attribute != "SPECIAL":
                entry[attribute.lower()] = words[at + 2]
                at += 3
            else:
                at += 2
        elif attribute == "PORT":
            at += 2
        elif attribute == "LAYER":
            entry["layers"].append(words[at + 2])
            at += 3
            while at < len(words) and words[at] != "+":
                at += 1
        elif attribute in ("PLACED", "FIXED", "COVER"):
            entry["status"] = attribute
            entry["at"] = point(words, at + 2)
            at += 7
        elif attribute in ("POLYGON", "VIA"):
            at += 2
            while at < len(words) and words[at] != "+":
                at += 1
        else:
            raise InputError(f"DEF: pin {name}: unknown attribute {attribute}")
    design.pins[name] = entry


def read_net(design, words):
    name = words[1]
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        inner = words[at + 1:close]
        connections.append((inner[0], inner[1]))
        at = close + 1
    while at < len(words):
        if words[at] != "+":
            raise InputError(f"DEF: net {name}: unexpected {words[at]}")
        attribute = words[at + 1]
        if attribute in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = wiring_layers(words, at + 2, design.net_layers)
        elif attribute in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "FREQUENCY", "XTALK"):
            at += 3
        elif attribute == "PROPERTY":
            at += 4
        else:
            raise InputError(f"DEF: net {name}: unknown attribute {attribute}")
    design.nets[name] = connections


# geometry

def placed_rect(entry, macro, dbu, rect):
    """Turn a rectangle in macro microns into design microns for the component's placement."""
    px, py = entry["at"][0] / dbu, entry["at"][1] / dbu
    w, h = macro.width, macro.height
    ox, oy = macro.origin
    points = []
    for x, y in ((rect[0] + ox, rect[1] + oy), (rect[2] + ox, rect[3] + oy)):
        points.append({
            "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
            "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
        }[entry["orient"]])
    return (px + min(points[0][0], points[1][0]), py + min(points[0][1], points[1][1]),
            px + max(points[0][0], points[1][0]), py + max(points[0][1], points[1][1]))


def footprint(entry, macro, dbu):
    return placed_rect(entry, macro, dbu, (-macro.origin[0], -macro.origin[1],
                                           macro.width - macro.origin[0], macro.height - macro.origin[1]))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


# settings

def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.MULTILINE):
        values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# checks

class Context:
    def __init__(self, level, design, macros, layers, settings, limits, cells_placed=True):
        self.level = level
        self.design = design
        self.macros = macros
        self.routing_layers = [name for name, kind in layers if kind == "ROUTING"]
        self.settings = settings
        self.limits = limits
        self.dbu = design.dbu
        missing = sorted({c["master"] for c in design.components.values()} - set(macros))
        if missing:
            raise InputError(f"no LEF for {', '.join(missing[:5])}")
        self.blocks = {n: c for n, c in design.components.items() if macros[c["master"]].cls.startswith("BLOCK")}
        self.cells = {n: c for n, c in design.components.items() if macros[c["master"]].cls.startswith("CORE")}
        # Before global placement only the blocks stand in place.
        unplaced = [n for n, c in design.components.items() if c["at"] is None and (cells_placed or n in self.blocks)]
        if unplaced:
            raise InputError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    def rect(self, name):
        entry = self.design.components[name]
        return footprint(entry, self.macros[entry["master"]], self.dbu)

    def halo_rect(self, name):
        x1, y1, x2, y2 = self.rect(name)
        halo = self.design.components[name]["halo"] or (0, 0, 0, 0)
        left, bottom, right, top = (v / self.dbu for v in halo)
        return (x1 - left, y1 - bottom, x2 + right, y2 + top)

    def core(self):
        if not self.design.rows:
            raise InputError("DEF has no rows")
        boxes = []
        for site, x, y, count, step in self.design.rows:
            boxes.append((x, y, x + count * step, y))
        site_height = None
        for name, macro in self.macros.items():
            if macro.cls.startswith("CORE") and macro.height:
                site_height = macro.height if site_height is None else min(site_height, macro.height)
        if site_height is None:
            raise InputError("no core cell in the LEF gives the row height")
        x1 = min(b[0] for b in boxes) / self.dbu
        y1 = min(b[1] for b in boxes) / self.dbu
        x2 = max(b[2] for b in boxes) / self.dbu
        y2 = max(b[3] for b in boxes) / self.dbu + site_height
        return (x1, y1, x2, y2)


def check_utilization(ctx, strict):
    core = ctx.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum(overlap(ctx.halo_rect(n), core) for n in ctx.blocks)
    free = core_area - blocked
    cells = sum(ctx.macros[c["master"]].width * ctx.macros[c["master"]].height for c in ctx.cells.values())
    if free <= 0:
        return False, f"no free core area ({core_area:.0f} um2 core, {blocked:.0f} um2 under macros and halos)"
    percent = 100.0 * cells / free
    target, band = UTILIZATION[ctx.level]
    within = abs(percent - target) <= band
    text = (f"{percent:.1f}% ({cells:,.0f} um2 of cells over {free:,.0f} um2 of core less macros and halos); "
            f"target {target:.0f} +-{band:.0f} {'met' if within else 'not met'}")
    if strict:
        return within, text
    return percent <= UTILIZATION_CEILING, text + f", ceiling {UTILIZATION_CEILING:.0f}% until the outline is derived"


def planned_halo(ctx, name):
    """Least halo on each side (left, bottom, right, top) that the plan asks for."""
    entry = ctx.design.components[name]
    if ctx.level == "kielce_bdc":
        halo = float(ctx.settings.get("branch_halo", "0") or 0)
        return (halo, halo, halo, halo)
    pin_side_top = entry["orient"] in ("FS", "S")
    return (SRAM_HALO_PINLESS,
            SRAM_HALO_PINLESS if pin_side_top else SRAM_HALO_PIN,
            SRAM_HALO_PINLESS,
            SRAM_HALO_PIN if pin_side_top else SRAM_HALO_PINLESS)


def check_die(ctx):
    die = tuple(v / ctx.dbu for v in ctx.design.die)
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    text = f"{width:,.2f} x {height:,.2f} um, {area:,.0f} um2"
    if ctx.level == "bdc_branch":
        fits = width <= BRANCH_OUTLINE[0] + 1e-6 and height <= BRANCH_OUTLINE[1] + 1e-6
        return fits, text + f", planned at most {BRANCH_OUTLINE[0]:,.0f} x {BRANCH_OUTLINE[1]:,.0f} um"
    limits = [goal.get("max") for goal in ctx.limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not limits:
        return False, text + ", but the limits give no die area"
    return area <= limits[0], text + f", limit {limits[0]:,.0f} um2"


def check_channels(ctx):
    if ctx.level != "kielce_bdc":
        return True, "no partitions inside the branch"
    branches = sorted((n for n, c in ctx.blocks.items() if c["master"] == BRANCH_MASTER), key=lambda n: ctx.rect(n)[0])
    if len(branches) < 2:
        return False, f"{len(branches)} branches placed, no channel to measure"
    widths = []
    for west, east in zip(branches, branches[1:]):
        widths.append((west, east, ctx.rect(east)[0] - ctx.rect(west)[2]))
    text = ", ".join(f"{w} to {e} {width:.2f} um" for w, e, width in widths)
    wide = [item for item in widths if item[2] > CHANNEL_MAX + 1e-6]
    return not wide, text + f", at most {CHANNEL_MAX:g} um"


def check_keepouts(ctx):
    faults = []
    if not ctx.blocks:
        return False, "no macros found"
    for name in sorted(ctx.blocks):
        halo = ctx.design.components[name]["halo"]
        want = planned_halo(ctx, name)
        if min(want) <= 0:
            faults.append(f"{name}: no planned halo")
            continue
        if halo is None:
            faults.append(f"{name}: no halo")
            continue
        have = tuple(v / ctx.dbu for v in halo)
        short = [side for side, h, w in zip(("left", "bottom", "right", "top"), have, want) if h + 1e-6 < w]
        if short:
            faults.append(f"{name}: halo {have} under {want} on {', '.join(short)}")
    keepouts = [(name, ctx.halo_rect(name)) for name in ctx.blocks]
    intruders = 0
    example = ""
    for cell_name, entry in ctx.cells.items():
        rect = footprint(entry, ctx.macros[entry["master"]], ctx.dbu)
        for name, box in keepouts:
            if overlap(rect, box) > 1e-6:
                intruders += 1
                example = example or f"{cell_name} in {name}"
                break
    if intruders:
        faults.append(f"{intruders} cells inside macros or halos, such as {example}")
    if faults:
        return False, "; ".join(faults[:6])
    return True, f"{len(ctx.blocks)} macros with their planned halos, no cell inside"


def edge_of(ctx, pin):
    x, y = (v / ctx.dbu for v in ctx.design.pins[pin]["at"])
    die = tuple(v / ctx.dbu for v in ctx.design.die)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge], x, y


def pin_center(ctx, component, pin):
    entry = ctx.design.components[component]
    macro = ctx.macros[entry["master"]]
    shapes = macro.pins[pin][2]
    if not shapes:
        raise InputError(f"{macro.name} pin {pin} has no shape")
    rect = placed_rect(entry, macro, ctx.dbu, shapes[0][1:])
    return (rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0


def planned_edge(ctx, pin):
    if ctx.level == "kielce_bdc":
        if pin.startswith("tuner"):
            return "south"
        if pin.startswith("sd_in"):
            return "west"
        if pin.startswith("sd_out"):
            return "east"
        return "north"
    return "south" if pin.startswith("tuner_") else "north"


def check_pins(ctx):
    faults = []
    die = tuple(v / ctx.dbu for v in ctx.design.die)
    signal_pins = [p for p, e in ctx.design.pins.items() if e["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        return False, "no signal pins"
    for pin in signal_pins:
        if ctx.design.pins[pin]["at"] is None:
            faults.append(f"{pin} not placed")
            continue
        edge, distance, x, y = edge_of(ctx, pin)
        want = planned_edge(ctx, pin)
        if edge != want or distance > 2.0:
            faults.append(f"{pin} on the {edge} edge, planned {want}")
    width = die[2] - die[0]
    if "clk" in ctx.design.pins and ctx.design.pins["clk"]["at"] is not None:
        x = ctx.design.pins["clk"]["at"][0] / ctx.dbu
        if abs(x - (die[0] + width / 2.0)) > 0.02 * width:
            faults.append(f"clk at x {x:.1f}, not the middle of the north edge")
    if ctx.level == "kielce_bdc":
        faults += top_pin_faults(ctx, signal_pins)
    else:
        faults += lane_order_faults(ctx)
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, f"{len(signal_pins)} pins on their planned edges"


def top_pin_faults(ctx, signal_pins):
    faults = []
    strip_bottom = max(ctx.halo_rect(n)[3] for n in ctx.blocks)
    for pin in signal_pins:
        entry = ctx.design.pins[pin]
        if entry["at"] is None:
            continue
        x, y = (v / ctx.dbu for v in entry["at"])
        match = re.match(r"tuner(\d)_(.*)", pin)
        if match:
            branch = f"u_branch{match.group(1)}"
            if branch not in ctx.design.components:
                faults.append(f"{pin}: no {branch}")
                continue
            branch_x, _ = pin_center(ctx, branch, "tuner_" + match.group(2))
            if abs(branch_x - x) > 0.5:
                faults.append(f"{pin} {abs(branch_x - x):.2f} um off its branch pin")
        elif pin.startswith("sd_") and y < strip_bottom:
            faults.append(f"{pin} at y {y:.1f}, below the north strip")
    return faults


def lane_order_faults(ctx):
    lanes = {}
    for pin, entry in ctx.design.pins.items():
        match = re.match(r"prof_data\[(\d+)\]", pin)
        if match and entry["at"] is not None:
            lanes.setdefault(int(match.group(1)) // 40, []).append(entry["at"][0] / ctx.dbu)
    faults = []
    ordered = sorted(lanes)
    for low, high in zip(ordered, ordered[1:]):
        if max(lanes[low]) >= min(lanes[high]):
            faults.append(f"prof_data lane {low} overlaps lane {high} along the north edge")
    return faults


def check_macros(ctx):
    faults = []
    if ctx.level == "kielce_bdc":
        branches = sorted((n for n, c in ctx.blocks.items() if c["master"] == BRANCH_MASTER),
                          key=lambda n: ctx.rect(n)[0])
        if branches != BRANCHES:
            faults.append(f"branches west to east are {branches}, planned {BRANCHES}")
        for name in branches:
            if ctx.design.components[name]["orient"] != "N":
                faults.append(f"{name} is {ctx.design.components[name]['orient']}, planned R0")
        if branches and len({round(ctx.rect(n)[1], 3) for n in branches}) != 1:
            faults.append("branches not in one row")
        other = sorted(set(ctx.blocks) - set(branches))
        if other:
            faults.append(f"unplanned macros {other[:4]}")
        text = "four branches west to east, R0, in one row"
    else:
        srams = sorted(ctx.blocks, key=lambda n: ctx.rect(n)[1])
        if len(srams) != len(BRANCH_SRAM_COLUMN):
            faults.append(f"{len(srams)} macros, planned {len(BRANCH_SRAM_COLUMN)}")
        die = tuple(v / ctx.dbu for v in ctx.design.die)
        middle = (die[0] + die[2]) / 2.0
        for name, (slot, master, orient) in zip(srams, BRANCH_SRAM_COLUMN):
            entry = ctx.design.components[name]
            if entry["master"] != master:
                faults.append(f"{slot} is {name} ({entry['master']}), planned {master}")
            if entry["orient"] != orient:
                faults.append(f"{slot} ({name}) is {entry['orient']}, planned {'MX' if orient == 'FS' else 'R0'}")
            rect = ctx.rect(name)
            if abs((rect[0] + rect[2]) / 2.0 - middle) > 1.0:
                faults.append(f"{slot} ({name}) not centred left to right")
        text = "seven SRAMs in one centred column, MX and R0 alternating from the south"
    if faults:
        return False, "; ".join(faults[:6])
    return True, text


# scan chains

def pin_directions(ctx):
    return {name: {p: d for p, (d, _, _) in macro.pins.items()} for name, macro in ctx.macros.items()}


class Netlist:
    def __init__(self, ctx):
        self.ctx = ctx
        self.directions = pin_directions(ctx)
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        for net, connections in ctx.design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    port = ctx.design.pins.get(pin)
                    drives = port is not None and port["direction"] == "INPUT"
                else:
                    entry = ctx.design.components.get(component)
                    if entry is None:
                        raise InputError(f"net {net} names unknown component {component}")
                    direction = self.directions[entry["master"]].get(pin)
                    if direction is None:
                        raise InputError(f"net {net}: {entry['master']} has no pin {pin}")
                    drives = direction == "OUTPUT"
                if drives:
                    self.driver[net] = (component, pin)
                else:
                    self.sinks.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.ctx.macros[self.ctx.design.components[component]["master"]]

    def is_scan_flop(self, component):
        pins = self.master(component).pins
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def is_plain_flop(self, component):
        pins = self.master(component).pins
        return "CLK" in pins and "D" in pins and "SCD" not in pins and self.master(component).cls.startswith("CORE")

    def repeater(self, component):
        """None, or (input pin, output pin, inverting) for a buffer, inverter or clock gate."""
        macro = self.master(component)
        name = macro.name
        inputs = macro.signal_pins("INPUT")
        outputs = macro.signal_pins("OUTPUT")
        if "GCLK" in macro.pins and "CLK" in macro.pins:
            return ("CLK", "GCLK", False)
        if len(inputs) == 1 and len(outputs) == 1 and re.search(r"_(buf|inv|dlygate|dly)", name):
            return (inputs[0], outputs[0], "_inv" in name)
        return None

    def terminals(self, net, terminal, seen=None):
        """Scan terminals that the net reaches through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for component, pin in self.sinks.get(net, []):
            if terminal(component, pin):
                found.append((component, pin))
                continue
            if component == "PIN":
                continue
            repeat = self.repeater(component)
            if repeat and pin == repeat[0]:
                out = self.net_of.get((component, repeat[1]))
                if out:
                    found += self.terminals(out, terminal, seen)
        return found

    def source(self, net):
        """The driver behind repeaters, and whether the way inverts."""
        inverted = False
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            component, pin = self.driver[net]
            if component == "PIN":
                return ("PIN", pin), inverted
            repeat = self.repeater(component)
            if repeat is None or pin != repeat[1]:
                return (component, pin), inverted
            inverted ^= repeat[2]
            net = self.net_of.get((component, repeat[0]))
        return None, inverted


def trace_chains(ctx, netlist, scan_in):
    branch_pins = set(BRANCHES) if ctx.level == "kielce_bdc" else set()

    def terminal(component, pin):
        if component == "PIN":
            return pin.startswith("scan_out")
        if component in branch_pins:
            return pin.startswith("scan_in")
        return pin == "SCD" and netlist.is_scan_flop(component)

    chains = []
    for port in scan_in:
        net = netlist.net_of.get(("PIN", port))
        chain = {"port": port, "flops": [], "branches": [], "end": None, "fault": None}
        if net is None:
            chain["fault"] = f"{port} drives nothing"
            chains.append(chain)
            continue
        visited = set()
        while True:
            found = netlist.terminals(net, terminal)
            if len(found) != 1:
                chain["fault"] = f"{len(found)} ways on from {chain['flops'][-1] if chain['flops'] else port}"
                break
            component, pin = found[0]
            if component == "PIN":
                chain["end"] = pin
                break
            if component in visited:
                chain["fault"] = f"loop at {component}"
                break
            visited.add(component)
            if component in branch_pins:
                chain["branches"].append((component, pin))
                net = netlist.net_of.get((component, pin.replace("scan_in", "scan_out")))
            else:
                chain["flops"].append(component)
                outputs = netlist.master(component).signal_pins("OUTPUT")
                nets = [netlist.net_of[(component, p)] for p in outputs if (component, p) in netlist.net_of]
                if len(nets) != 1:
                    chain["fault"] = f"{component} has {len(nets)} output nets"
                    break
                net = nets[0]
            if net is None:
                chain["fault"] = f"nothing on after {component}"
                break
        chains.append(chain)
    return chains


def synchronizer_first_stages(netlist):
    """Flops that load a constant, are cleared straight from a port, and feed another flop."""
    stages = set()
    for component in netlist.ctx.cells:
        if not (netlist.is_scan_flop(component) or netlist.is_plain_flop(component)):
            continue
        net = netlist.net_of.get((component, "D"))
        if net is None:
            continue
        source, _ = netlist.source(net)
        if source is None or source[0] == "PIN" or "tie" not in netlist.master(source[0]).name:
            continue
        reset = netlist.net_of.get((component, "RESET_B"))
        if reset is None or netlist.source(reset)[0] is None or netlist.source(reset)[0][0] != "PIN":
            continue
        out = netlist.net_of.get((component, "Q"))
        data = netlist.terminals(out, lambda c, p: p == "D" and c != "PIN") if out else []
        if data:
            stages.add(component)
    return stages


def check_scan(ctx):
    netlist = Netlist(ctx)
    if ctx.level == "kielce_bdc":
        ports = [f"scan_in[{i}]" for i in range(20)]
    else:
        ports = [f"scan_in[{i}]" for i in range(4)]
    missing = [p for p in ports if p not in ctx.design.pins]
    if missing:
        return False, f"missing scan ports {missing[:4]}"
    chains = trace_chains(ctx, netlist, ports)
    faults = []
    count = {}
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["port"]).group(1))
        for flop in chain["flops"]:
            count[flop] = count.get(flop, 0) + 1
        if chain["fault"]:
            faults.append(f"{chain['port']}: {chain['fault']}")
            continue
        if chain["end"] != f"scan_out[{index}]":
            faults.append(f"{chain['port']} ends at {chain['end']}")
        if ctx.level == "kielce_bdc" and index >= 4:
            branch = f"u_branch{(index - 4) // 4}"
            bit = (index - 4) % 4
            if chain["flops"] or chain["branches"] != [(branch, f"scan_in[{bit}]")]:
                faults.append(f"{chain['port']} does not pass straight through {branch} scan_in[{bit}]")
        else:
            if chain["branches"]:
                faults.append(f"{chain['port']} passes through {chain['branches'][0][0]}")
            if not chain["flops"]:
                faults.append(f"{chain['port']} holds no flop")
    scan_flops = [c for c in ctx.cells if netlist.is_scan_flop(c)]
    # flops that the settings' scan_skip names (spares) stay out of the chains
    skip = ctx.settings.get("scan_skip")
    skipped = [f for f in scan_flops if skip and fnmatch.fnmatchcase(f, skip)]
    chained_skips = [f for f in skipped if f in count]
    if chained_skips:
        faults.append(f"{len(chained_skips)} flops named {skip} on a chain, such as {chained_skips[0]}")
    off_chain = [f for f in scan_flops if f not in count and f not in skipped]
    twice = [f for f, n in count.items() if n > 1]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if twice:
        faults.append(f"{len(twice)} flops on more than one chain")

    polarity = {}
    for flop in scan_flops:
        net = netlist.net_of.get((flop, "CLK"))
        source, inverted = netlist.source(net) if net else (None, False)
        if source is None or source[0] != "PIN":
            faults.append(f"{flop}: clock not traced to a port")
            continue
        polarity[flop] = "fall" if inverted else "rise"
    for chain in chains:
        seen_rise = False
        for flop in chain["flops"]:
            if polarity.get(flop) == "rise":
                seen_rise = True
            elif polarity.get(flop) == "fall" and seen_rise:
                faults.append(f"{chain['port']}: falling-edge {flop} after a rising-edge flop")
                break

    stages = synchronizer_first_stages(netlist)
    if ctx.level == "kielce_bdc" and not stages:
        faults.append("no reset synchronizer found")
    for chain in chains:
        if chain["flops"] and chain["flops"][-1] in stages:
            faults.append(f"{chain['port']} ends on synchronizer first stage {chain['flops'][-1]}")

    scan_enable = netlist.net_of.get(("PIN", "scan_en"))
    unenabled = 0
    if scan_enable is None:
        faults.append("scan_en drives nothing")
    else:
        enabled = {c for c, p in netlist.terminals(scan_enable, lambda c, p: p == "SCE")}
        unenabled = len([f for f in scan_flops if f not in enabled and f not in skipped])
        if unenabled:
            faults.append(f"{unenabled} scan flops whose SCE is not on scan_en")
        enabled_skips = [f for f in skipped if f in enabled]
        if enabled_skips:
            faults.append(f"{len(enabled_skips)} flops named {skip} with SCE on scan_en, such as {enabled_skips[0]}")
        # every clock gate opens in shift through its test enable
        gates = [c for c in ctx.cells if netlist.master(c).name.startswith("sg13g2_slgcp_")]
        ungated = [g for g in gates if g not in enabled]
        if ungated:
            faults.append(f"{len(ungated)} clock gates whose SCE is not on scan_en, such as {ungated[0]}")

    plain = [c for c in ctx.cells if netlist.is_plain_flop(c)]
    lengths = [len(c["flops"]) for c in chains if c["flops"]]
    own = len(lengths)
    passing = len([c for c in chains if c["branches"]])
    text = (f"{own} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops"
            + (f", {passing} passed through the branches" if ctx.level == "kielce_bdc" else "")
            + f", {len(scan_flops)} scan flops, {sum(1 for v in polarity.values() if v == 'fall')} on the falling edge,"
            + f" {len(stages)} synchronizer first stages, {len(plain)} flops left without scan,"
            + f" {len([c for c in ctx.cells if netlist.master(c).name.startswith('sg13g2_slgcp_')])} clock gates"
            + (f", {len(skipped)} flops named {skip} outside the chains" if skipped else ""))
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6]) + f" ({text})"
    return True, text


def check_layers(ctx):
    faults = []
    order = {name: i for i, name in enumerate(ctx.routing_layers)}
    routing = ctx.limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    if top not in order or supply not in order:
        return False, f"limits give top layer {top} and supply layer {supply}, not both routing layers"
    setting = ctx.settings.get("max_routing_layer")
    if setting is None:
        faults.append("settings give no max_routing_layer")
    elif setting != top:
        faults.append(f"settings route up to {setting}, planned {top}")
    above = sorted(layer for layer in ctx.design.net_layers if order.get(layer, 99) > order[top])
    if above:
        faults.append(f"signal wiring on {above}")
    for pin, entry in ctx.design.pins.items():
        for layer in entry["layers"]:
            limit = supply if entry["use"] in ("POWER", "GROUND") else top
            if order.get(layer, 99) > order[limit]:
                faults.append(f"pin {pin} on {layer}")
                break
    if not ctx.design.special_layers:
        faults.append("no power grid")
    else:
        highest = max(ctx.design.special_layers, key=lambda layer: order.get(layer, -1))
        if highest != supply:
            faults.append(f"power grid reaches {highest}, planned {supply}")
    for name in ctx.blocks:
        macro = ctx.macros[ctx.design.components[name]["master"]]
        for pin, (direction, use, shapes) in macro.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if any(order.get(shape[0], 99) > order[top] for shape in shapes):
                faults.append(f"{macro.name} pin {pin} above {top}")
                break
    if faults:
        return False, "; ".join(faults[:6])
    return True, f"signals up to {top} ({setting} in the settings), power grid up to {supply}"


def read_pending(path, level):
    """Checks that the pending file lists for this level, with their reasons."""
    listed = {}
    prefix = f"floorplan_{level}_"
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(prefix):
                listed[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--strict", action="store_true", help="hold utilization to its band, not the ceiling")
    parser.add_argument("--pending", help="pending file; a failed check listed there as floorplan_LEVEL_CHECK is reported OPEN")
    args = parser.parse_args()

    try:
        layers, macros = [], {}
        for lef in args.lef:
            read_lef(lef, layers, macros)
        design = read_def(args.def_file)
        if design.die is None:
            raise InputError(f"{args.def_file} has no DIEAREA")
        ctx = Context(args.level, design, macros, layers, read_settings(args.settings), read_limits(args.limits))
        checks = [
            ("die area", lambda: check_die(ctx)),
            ("utilization", lambda: check_utilization(ctx, args.strict)),
            ("keep-outs", lambda: check_keepouts(ctx)),
            ("pin sides", lambda: check_pins(ctx)),
            ("macro orientation", lambda: check_macros(ctx)),
            ("channels", lambda: check_channels(ctx)),
            ("scan chains", lambda: check_scan(ctx)),
            ("routing layers", lambda: check_layers(ctx)),
        ]
        listed = read_pending(args.pending, args.level) if args.pending else {}
        failed = 0
        for name, check in checks:
            passed, text = check()
            key = name.replace(" ", "_").replace("-", "_")
            if not passed and key in listed:
                print(f"OPEN {name}: {text} (pending: {listed[key]})")
                continue
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
            failed += not passed
    except (InputError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {args.level}: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
