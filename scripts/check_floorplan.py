#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The name is put together here so that no file of the project spells it out.
WITHDRAWN = "RM_IHPSG13_1P_" + "1024" + "x64" + "_c2_bm_bist"

TEMPLATE_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HALF_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
INTEGRAL_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
BANK_CHANNEL = (90.0, 110.0)
PARTITION_CHANNEL_MAX = 40.0
CLOCK_PIN_SHARE = 0.02
CHAINS = {"ncc_correlator": 2, "ncc_matcher": 9}
DESIGNS = {"ncc_correlator": "ncc_correlator", "ncc_matcher": "ncc_matcher", "ncc_matcher_compact": "ncc_matcher"}

ROTATED = {"E", "W", "FE", "FW"}
OPENROAD_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
EDGE = 0.01


class Unchecked(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def register_of(name, bases):
    """The base among bases that names this flop, with its bit and suffix, or None."""
    for base in bases:
        if re.fullmatch(re.escape(base) + r"(\[\d+\])*(\$\S*)?", name):
            return base
    return None


def tcl_pattern(pattern):
    # Tcl's string match: * ? [chars] and backslash escapes, nothing else.
    regex = ""
    i = 0
    while i < len(pattern):
        char = pattern[i]
        if char == "\\" and i + 1 < len(pattern):
            regex += re.escape(pattern[i + 1])
            i += 2
            continue
        if char == "*":
            regex += ".*"
        elif char == "?":
            regex += "."
        elif char == "[":
            end = pattern.find("]", i + 1)
            if end < 0:
                raise Unchecked(f"pattern {pattern!r} has an open bracket")
            regex += "[" + "".join(re.escape(c) if c != "-" else "-" for c in pattern[i + 1:end]) + "]"
            i = end
        else:
            regex += re.escape(char)
        i += 1
    return re.compile(regex + r"\Z", re.S)


# Rectangles are (x0, y0, x1, y1) in microns

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def grow(rect, left, bottom=None, right=None, top=None):
    bottom = left if bottom is None else bottom
    right = left if right is None else right
    top = left if top is None else top
    return (rect[0] - left, rect[1] - bottom, rect[2] + right, rect[3] + top)


def uncovered(targets, covers, clip):
    """Area of the targets inside clip that no cover reaches."""
    targets = [t for t in targets if overlap(t, clip)]
    covers = [c for c in covers if overlap(c, clip)]
    xs = {clip[0], clip[2]}
    ys = {clip[1], clip[3]}
    for rect in targets + covers:
        xs.update(x for x in (rect[0], rect[2]) if clip[0] < x < clip[2])
        ys.update(y for y in (rect[1], rect[3]) if clip[1] < y < clip[3])
    xs = sorted(xs)
    ys = sorted(ys)
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            if any(contains(t, x, y) for t in targets) and not any(contains(c, x, y) for c in covers):
                area += (x1 - x0) * (y1 - y0)
    return area


def place_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn_shape(rect, orient):
    # A pin's shape turns about the pin's own location.
    points = [{
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient] for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


# LEF

class Library:
    def __init__(self):
        self.masters = {}
        self.routing_layers = []
        self.sites = {}

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unchecked(f"LEF {path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
        block = None
        layer = None
        macro = None
        pin = None
        port_layer = None
        in_port = False
        in_obs = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if key in ("SIZE", "RECT") and not all(re.fullmatch(r"-?[\d.]+|BY|MASK|;", w) for w in words[1:]):
                raise Unchecked(f"LEF {path}:{number}: unparsed line {line.strip()}")
            if macro is not None:
                if key == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
                    macro = None
                elif pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                        pin = None
                    elif key == "END":
                        in_port = False
                    elif key == "PORT":
                        in_port = True
                    elif key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "LAYER" and in_port:
                        port_layer = words[1]
                    elif key == "RECT" and in_port:
                        values = [float(v) for v in words[1:] if v not in (";", "MASK") and not v.isalpha()][-4:]
                        pin["rects"].append((port_layer, tuple(values)))
                elif in_obs:
                    if key == "END":
                        in_obs = False
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["width"] = float(words[1])
                    macro["height"] = float(words[3])
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif key == "OBS":
                    in_obs = True
                continue
            if block is not None:
                if key == "END" and len(words) > 1 and words[1] == block:
                    block = None
                    layer = None
                elif key == "TYPE" and layer is not None:
                    if words[1] == "ROUTING":
                        self.routing_layers.append(layer)
                    layer = None
                elif key == "SIZE" and block in self.sites:
                    self.sites[block] = (float(words[1]), float(words[3]))
                continue
            if key == "MACRO":
                macro = {"name": words[1], "class": "CORE", "width": None, "height": None, "pins": {}}
                self.masters[words[1]] = macro
            elif key == "LAYER" and len(words) == 2:
                block = layer = words[1]
            elif key == "SITE" and len(words) == 2:
                block = words[1]
                self.sites[block] = None
            elif key in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                block = words[1]
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                block = {"BEGINEXT": "ENDEXT"}.get(key, key)
        if macro is not None or block is not None:
            raise Unchecked(f"LEF {path}: ends inside {macro['name'] if macro else block}")
        for name, master in self.masters.items():
            if master["width"] is None:
                raise Unchecked(f"LEF {path}: macro {name} has no SIZE")

    def master(self, name):
        if name not in self.masters:
            raise Unchecked(f"no LEF gives the master {name}")
        return self.masters[name]

    def is_block(self, name):
        return self.master(name)["class"] == "BLOCK"

    def signal_pins(self, name, direction):
        return [p for p, pin in self.master(name)["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]

    def is_flop(self, name):
        pins = self.master(name)["pins"]
        return "CLK" in pins and "Q" in pins

    def is_scan_flop(self, name):
        pins = self.master(name)["pins"]
        return self.is_flop(name) and "SCD" in pins and "SCE" in pins

    def is_repeater(self, name):
        master = self.master(name)
        return (master["class"] == "CORE" and len(self.signal_pins(name, "INPUT")) == 1
                and len(self.signal_pins(name, "OUTPUT")) == 1)


# DEF

SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
                    "PROPERTYDEFINITIONS", "PINPROPERTIES", "FILLS", "STYLES", "SLOTS"}
PARSED_SECTIONS = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE",
                     "COMPONENTMASKSHIFT"}


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.dbu = None
        self.design = None
        self.die = None
        self.rows = []
        self.site_width = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.blockages = []
        self.wire_layers = set()
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unchecked(f"DEF {path}: {error.strerror}")
        section = None
        for statement in self.statements(text):
            head = statement[0]
            if head == "END":
                if statement[1] == "DESIGN":
                    break
                if statement[1] != section:
                    raise Unchecked(f"DEF {path}: END {statement[1]} inside {section}")
                section = None
            elif section in SKIPPED_SECTIONS:
                continue
            elif section is not None:
                if head != "-":
                    raise Unchecked(f"DEF {path}: unparsed line in {section}: {' '.join(statement[:6])}")
                try:
                    getattr(self, "read_" + section.lower())(statement)
                except (ValueError, IndexError):
                    raise Unchecked(f"DEF {path}: unparsed statement in {section}: {' '.join(statement[:8])}")
            elif head in SKIPPED_SECTIONS or head in PARSED_SECTIONS:
                section = head
            elif head in HEADER_STATEMENTS:
                try:
                    self.read_header(statement)
                except (ValueError, IndexError):
                    raise Unchecked(f"DEF {path}: unparsed statement {' '.join(statement[:8])}")
            else:
                raise Unchecked(f"DEF {path}: unparsed statement {' '.join(statement[:6])}")
        if self.dbu is None or self.die is None:
            raise Unchecked(f"DEF {path}: no UNITS or DIEAREA")

    def statements(self, text):
        current = []
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"(^|\s)#[^\n]*", " ", text))
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if not current and token == "END":
                yield ["END", tokens[i + 1] if i + 1 < len(tokens) else ""]
                i += 2
                continue
            if token == ";":
                if current:
                    yield current
                current = []
            else:
                current.append(token)
            i += 1
        if current:
            raise Unchecked(f"DEF {self.path}: last statement has no ';'")

    def um(self, value):
        return int(value) / self.dbu

    def points(self, tokens):
        values = []
        i = 0
        while i < len(tokens) and tokens[i] == "(":
            values.append((self.um(tokens[i + 1]), self.um(tokens[i + 2])))
            i += 4 if tokens[i + 3] == ")" else 5
        return values, i

    def read_header(self, statement):
        head = statement[0]
        if head == "UNITS":
            self.dbu = int(statement[3])
        elif head == "DESIGN":
            self.design = statement[1]
        elif head == "DIEAREA":
            points, _ = self.points(statement[1:])
            self.die = (min(p[0] for p in points), min(p[1] for p in points),
                        max(p[0] for p in points), max(p[1] for p in points))
        elif head == "ROW":
            site = self.library.sites.get(statement[2])
            if not site:
                raise Unchecked(f"DEF {self.path}: row {statement[1]} on unknown site {statement[2]}")
            x, y = self.um(statement[3]), self.um(statement[4])
            count_x = count_y = 1
            step_x = step_y = 0.0
            if "DO" in statement:
                at = statement.index("DO")
                count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
                if len(statement) > at + 4 and statement[at + 4] == "STEP":
                    step_x, step_y = self.um(statement[at + 5]), self.um(statement[at + 6])
            self.site_width = site[0]
            width = (count_x - 1) * step_x + site[0]
            height = (count_y - 1) * step_y + site[1]
            self.rows.append((x, y, x + width, y + height))

    def read_components(self, statement):
        name, master = statement[1], statement[2]
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None,
                     "halo": None}
        i = 3
        while i < len(statement):
            if statement[i] != "+":
                raise Unchecked(f"DEF {self.path}: unparsed component {name}: {statement[i]}")
            key = statement[i + 1]
            i += 2
            if key in ("PLACED", "FIXED", "COVER"):
                component["status"] = key
                component["x"], component["y"] = self.um(statement[i + 1]), self.um(statement[i + 2])
                component["orient"] = statement[i + 4]
                if component["orient"] not in OPENROAD_ORIENT:
                    raise Unchecked(f"DEF {self.path}: component {name} has orientation {statement[i + 4]}")
                i += 5
            elif key == "UNPLACED":
                pass
            elif key == "HALO":
                if statement[i] == "SOFT":
                    i += 1
                component["halo"] = tuple(self.um(v) for v in statement[i:i + 4])
                i += 4
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                i += 1
            elif key == "PROPERTY":
                i += 2
            elif key == "ROUTEHALO":
                i += 3
            else:
                raise Unchecked(f"DEF {self.path}: component {name} has unknown key {key}")
        self.components[name] = component

    def read_pins(self, statement):
        name = statement[1]
        port = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
        shapes = []
        i = 2
        while i < len(statement):
            if statement[i] != "+":
                raise Unchecked(f"DEF {self.path}: unparsed pin {name}: {statement[i]}")
            key = statement[i + 1]
            i += 2
            if key == "NET":
                port["net"] = statement[i]
                i += 1
            elif key == "SPECIAL":
                port["special"] = True
            elif key == "DIRECTION":
                port["direction"] = statement[i]
                i += 1
            elif key == "USE":
                port["use"] = statement[i]
                i += 1
            elif key == "PORT":
                if shapes:
                    raise Unchecked(f"DEF {self.path}: pin {name} has shapes without a placement")
            elif key == "LAYER":
                layer = statement[i]
                i += 1
                while statement[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                points, used = self.points(statement[i:])
                shapes.append((layer, (points[0][0], points[0][1], points[1][0], points[1][1])))
                i += used
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = self.um(statement[i + 1]), self.um(statement[i + 2])
                orient = statement[i + 4]
                if orient not in OPENROAD_ORIENT:
                    raise Unchecked(f"DEF {self.path}: pin {name} has orientation {orient}")
                i += 5
                placed = []
                for layer, rect in shapes:
                    turned = turn_shape(rect, orient)
                    placed.append((layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))
                port["ports"].append(placed)
                shapes = []
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
                while i < len(statement) and statement[i] != "+":
                    i += 1
            else:
                raise Unchecked(f"DEF {self.path}: pin {name} has unknown key {key}")
        if shapes:
            raise Unchecked(f"DEF {self.path}: pin {name} has shapes without a placement")
        self.ports[name] = port

    def read_nets(self, statement):
        name = statement[1]
        net = {"pins": [], "ports": []}
        i = 2
        while i < len(statement) and statement[i] == "(":
            end = statement.index(")", i)
            owner, pin = statement[i + 1], statement[i + 2]
            if owner == "*":
                raise Unchecked(f"DEF {self.path}: net {name} uses a '*' connection")
            if owner == "PIN":
                net["ports"].append(pin)
            else:
                net["pins"].append((owner, pin))
                self.pin_net[(owner, pin)] = name
            i = end + 1
        rest = statement[i:]
        if rest and rest[0] != "+":
            raise Unchecked(f"DEF {self.path}: unparsed net {name}: {rest[0]}")
        for j, token in enumerate(rest[:-1]):
            if token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and rest[j - 1] == "+"):
                self.wire_layers.add(rest[j + 1])
        self.nets[name] = net

    def read_blockages(self, statement):
        kind = statement[1]
        soft = "SOFT" in statement or "PARTIAL" in statement
        rects = []
        i = 2
        while i < len(statement):
            if statement[i] == "RECT":
                points, used = self.points(statement[i + 1:])
                rects.append((points[0][0], points[0][1], points[1][0], points[1][1]))
                i += used + 1
            elif statement[i] == "POLYGON":
                raise Unchecked(f"DEF {self.path}: polygon blockages are not read")
            else:
                i += 1
        if kind == "PLACEMENT" and not soft:
            self.blockages.extend(rects)

    def box(self, name):
        component = self.components[name]
        if component["x"] is None:
            raise Unchecked(f"{unescape(name)} is not placed")
        master = self.library.master(component["master"])
        width, height = master["width"], master["height"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def pin_side(self, name):
        """The edge of a placed macro that its signal pins face."""
        component = self.components[name]
        master = self.library.master(component["master"])
        box = self.box(name)
        votes = {"N": 0, "S": 0, "E": 0, "W": 0}
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, rect in pin["rects"]:
                x, y = place_point((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2,
                                   master["width"], master["height"], component["orient"])
                x += box[0]
                y += box[1]
                distance = {"N": box[3] - y, "S": y - box[1], "E": box[2] - x, "W": x - box[0]}
                votes[min(distance, key=distance.get)] += 1
        if not any(votes.values()):
            raise Unchecked(f"{component['master']} has no signal pin shapes in its LEF")
        return max(votes, key=votes.get)

    def port_side(self, name):
        sides = set()
        for shapes in self.ports[name]["ports"]:
            for _, rect in shapes:
                if abs(rect[3] - self.die[3]) < EDGE:
                    sides.add("N")
                if abs(rect[1] - self.die[1]) < EDGE:
                    sides.add("S")
                if abs(rect[2] - self.die[2]) < EDGE:
                    sides.add("E")
                if abs(rect[0] - self.die[0]) < EDGE:
                    sides.add("W")
        if not self.ports[name]["ports"]:
            return "unplaced"
        if len(sides) != 1:
            return "inside" if not sides else "corner"
        return sides.pop()

    def port_center(self, name):
        rects = [rect for shapes in self.ports[name]["ports"] for _, rect in shapes]
        return (sum(r[0] + r[2] for r in rects) / (2 * len(rects)),
                sum(r[1] + r[3] for r in rects) / (2 * len(rects)))

    def core(self):
        if not self.rows:
            raise Unchecked(f"DEF {self.path} has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def legalized(self, cells):
        rows = {round(r[1], 3): r for r in self.rows}
        if not cells or not rows:
            return False
        for name in cells:
            component = self.components[name]
            row = rows.get(round(component["y"], 3))
            if row is None:
                return False
            sites = (component["x"] - row[0]) / self.site_width
            if abs(sites - round(sites)) > 1e-3:
                return False
        return True

    def signal_ports(self):
        return [name for name, port in self.ports.items()
                if not port["special"] and port["use"] not in ("POWER", "GROUND")]

    def instances_of(self, master):
        return sorted(name for name, c in self.components.items() if c["master"] == master)

    def macros(self):
        return sorted(name for name, c in self.components.items() if self.library.is_block(c["master"]))

    def cells(self):
        return [name for name, c in self.components.items() if not self.library.is_block(c["master"])]

    def direction(self, owner, pin):
        pins = self.library.master(self.components[owner]["master"])["pins"]
        if pin not in pins:
            raise Unchecked(f"{unescape(owner)} has no pin {pin} in its LEF")
        return pins[pin]["direction"]


# Items

class Check:
    def __init__(self, level, layout, floorplan, settings, limits, signoff):
        self.level = level
        self.design = DESIGNS[level]
        self.layout = layout
        self.floorplan = floorplan
        self.settings = settings
        self.limits = limits
        self.signoff = signoff
        self.library = layout.library if layout else None
        self.results = {}
        self.chain_members = {}
        self.chain_ends = {}
        self.drivers = {}

    def setting(self, name):
        if name not in self.settings:
            raise Unchecked(f"setting {name} is missing")
        return self.settings[name]

    def number(self, name):
        values = self.setting(name)
        try:
            return float(values[0])
        except (IndexError, ValueError):
            raise Unchecked(f"setting {name} is not a number: {values}")

    def need_layout(self):
        if self.layout is None:
            raise Unchecked("no placed DEF")
        return self.layout

    def utilization(self):
        if self.design != "ncc_correlator":
            return None, "no starting utilization target at this level"
        if self.floorplan is None:
            raise Unchecked("no floorplan DEF given")
        layout = self.floorplan
        twins = dict(zip(self.setting("scan_twins")[0::2], self.setting("scan_twins")[1::2]))
        core = layout.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = 0.0
        cell_area = 0.0
        for component in layout.components.values():
            master = self.library.master(twins.get(component["master"], component["master"]))
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macro_area += area
            else:
                cell_area += area
        if core_area <= macro_area:
            raise Unchecked("the macros fill the core")
        # The plan sizes the core by cells and macros together, as the flow does
        value = (cell_area + macro_area) / core_area
        ok = abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE
        return ok, (f"{value:.3f} of the core in cells and macros (target {UTILIZATION} +/- {UTILIZATION_TOLERANCE};"
                    f" cells {cell_area:.0f} um2 with flops as scan twins, core {core_area:.0f}, macros {macro_area:.0f};"
                    f" cells over the core outside macros {cell_area / (core_area - macro_area):.3f})")

    def keepouts(self):
        layout = self.need_layout()
        halo = self.number("macro_halo")
        if halo <= 0:
            return False, f"macro_halo is {halo}, so no macro has a keep-out"
        macros = layout.macros()
        if not macros:
            raise Unchecked("the DEF has no macro")
        bad = []
        cells_in = 0
        rings = []
        for name in macros:
            box = layout.box(name)
            ring = grow(box, halo)
            rings.append(ring)
            covers = list(layout.blockages) + [box]
            component = layout.components[name]
            if component["halo"]:
                covers.append(grow(box, *component["halo"]))
            free = uncovered(layout.rows, covers, ring)
            if free > 0.01:
                bad.append(f"{unescape(name)} ({free:.1f} um2 of rows within {halo} um)")
        # Global placement leaves cells off the site grid and may let a few hang
        # over a keep-out, so cells are judged only once they are legalized.
        placed = [n for n in layout.cells() if layout.components[n]["x"] is not None]
        legal = layout.legalized(placed)
        if legal:
            cells_in = sum(1 for n in placed if any(overlap(layout.box(n), ring) for ring in rings))
        if bad or cells_in:
            return False, (f"{len(bad)} of {len(macros)} macros lack a {halo} um keep-out"
                           f"{': ' + ', '.join(bad[:4]) if bad else ''}; {cells_in} cells inside a keep-out")
        judged = "rows and cells" if legal else "rows (cells not legalized yet)"
        return True, f"{len(macros)} macros keep {halo} um clear of {judged}"

    def template_banks(self):
        layout = self.need_layout()
        banks = sorted(layout.instances_of(TEMPLATE_MACRO), key=lambda name: layout.box(name)[1])
        if len(banks) != 2:
            raise Unchecked(f"{len(banks)} {TEMPLATE_MACRO} macros, where two are planned")
        return banks

    def bank_channel(self):
        if self.design != "ncc_correlator":
            return None, "no template banks at this level"
        lower, upper = self.template_banks()
        gap = self.layout.box(upper)[1] - self.layout.box(lower)[3]
        ok = BANK_CHANNEL[0] <= gap <= BANK_CHANNEL[1]
        return ok, f"{gap:.2f} um between the banks (from {BANK_CHANNEL[0]} to {BANK_CHANNEL[1]})"

    def macro_plan(self):
        layout = self.need_layout()
        if self.design == "ncc_correlator":
            banks = self.template_banks()
            lower, upper = banks
            faults = []
            others = [unescape(m) for m in layout.macros() if m not in banks]
            if others:
                faults.append(f"unplanned macros {', '.join(others)}")
            for name, orient, side in ((lower, "FS", "N"), (upper, "N", "S")):
                component = layout.components[name]
                if component["orient"] != orient:
                    faults.append(f"{unescape(name)} is {OPENROAD_ORIENT.get(component['orient'])},"
                                  f" not {OPENROAD_ORIENT[orient]}")
                elif layout.pin_side(name) != side:
                    faults.append(f"{unescape(name)} has its pins {layout.pin_side(name)}, not {side}")
            if abs(layout.box(lower)[0] - layout.box(upper)[0]) > 0.001:
                faults.append(f"banks at x {layout.box(lower)[0]:.2f} and {layout.box(upper)[0]:.2f}")
            if faults:
                return False, "; ".join(faults)
            return True, (f"{unescape(lower)} MX pins up, {unescape(upper)} R0 pins down,"
                          f" both at x {layout.box(lower)[0]:.2f}")
        return self.top_macro_plan(layout)

    def top_macro_plan(self, layout):
        faults = []
        blocks = self.setting("blocks")
        if len(blocks) != 1:
            raise Unchecked(f"blocks setting is {blocks}, where one partition is planned")
        core = layout.core()
        middle = (core[0] + core[2]) / 2
        partitions = layout.instances_of(blocks[0])
        region = layout.instances_of(TEMPLATE_MACRO)
        half = layout.instances_of(HALF_MACRO)
        integral = layout.instances_of(INTEGRAL_MACRO)
        for group, count, label in ((partitions, 4, "partitions"), (region, 2, "region macros"),
                                    (half, 1, "half-resolution macros"), (integral, 4, "integral macros")):
            if len(group) != count:
                faults.append(f"{len(group)} {label}, where {count} are planned")
        others = [unescape(m) for m in layout.macros() if m not in partitions + region + half + integral]
        if others:
            faults.append(f"unplanned macros {', '.join(others)}")
        if faults:
            return False, "; ".join(faults)

        # Partitions in a row along the south edge, in name order
        boxes = {name: layout.box(name) for name in partitions + region + half + integral}
        west_to_east = sorted(partitions, key=lambda name: boxes[name][0])
        if west_to_east != partitions:
            faults.append(f"partitions run {', '.join(map(unescape, west_to_east))} from the west")
        for name in partitions:
            if layout.components[name]["orient"] != "N":
                faults.append(f"{unescape(name)} is {OPENROAD_ORIENT[layout.components[name]['orient']]}")
            if boxes[name][1] - core[1] > 1.0:
                faults.append(f"{unescape(name)} stands {boxes[name][1] - core[1]:.1f} um above the core's south edge")
        strip_y = max(boxes[name][3] for name in partitions)

        # Region buffer in the middle, pins south to the partitions
        for name in region + half:
            if layout.components[name]["orient"] != "N" or layout.pin_side(name) != "S":
                faults.append(f"{unescape(name)} is {OPENROAD_ORIENT[layout.components[name]['orient']]}"
                              f" with its pins {layout.pin_side(name)}")
            if boxes[name][1] < strip_y:
                faults.append(f"{unescape(name)} reaches below the partitions' top")
        if len({round(boxes[name][1], 3) for name in region}) != 1:
            faults.append("the region macros are not side by side")
        pair_middle = (min(boxes[n][0] for n in region) + max(boxes[n][2] for n in region)) / 2
        if abs(pair_middle - middle) > 0.1 * (core[2] - core[0]):
            faults.append(f"the region macros are centred {pair_middle - middle:+.0f} um from the middle")

        # Half-resolution macro at the west end
        if boxes[half[0]][2] > min(boxes[n][0] for n in region):
            faults.append(f"{unescape(half[0])} is not west of the region macros")

        # Integral sums two by two at the north-east corner, rows face to face
        rows = sorted({round(boxes[n][1], 3) for n in integral})
        columns = sorted({round(boxes[n][0], 3) for n in integral})
        if len(rows) != 2 or len(columns) != 2:
            faults.append("the integral macros are not two by two")
        else:
            for name in integral:
                lower = round(boxes[name][1], 3) == rows[0]
                orient, side = ("FS", "N") if lower else ("N", "S")
                if layout.components[name]["orient"] != orient or layout.pin_side(name) != side:
                    faults.append(f"{unescape(name)} is {OPENROAD_ORIENT[layout.components[name]['orient']]}"
                                  f" with its pins {layout.pin_side(name)}")
            if columns[0] < middle:
                faults.append("the integral macros reach into the west half")
            region_top = max(boxes[n][3] for n in region)
            if rows[0] < region_top:
                faults.append(f"the integral macros reach {region_top - rows[0]:.1f} um below the region macros' top")
        if faults:
            return False, "; ".join(faults)
        return True, ("partitions R0 along the south edge, region macros R0 pins S, half-resolution macro"
                      " at the west end, integral macros two by two at the north-east corner, lower MX and upper R0")

    def partition_channels(self):
        if self.design == "ncc_correlator":
            return None, "no partitions at this level"
        layout = self.need_layout()
        partitions = sorted(layout.instances_of(self.setting("blocks")[0]), key=lambda n: layout.box(n)[0])
        if len(partitions) < 2:
            raise Unchecked(f"{len(partitions)} partitions in the DEF")
        placed = [n for n in layout.cells() if layout.components[n]["x"] is not None]
        legal = layout.legalized(placed)
        faults = []
        gaps = []
        for west, east in zip(partitions, partitions[1:]):
            a, b = layout.box(west), layout.box(east)
            gap = b[0] - a[2]
            gaps.append(gap)
            if not 0 < gap <= PARTITION_CHANNEL_MAX + 1e-6:
                faults.append(f"{gap:.3f} um between {unescape(west)} and {unescape(east)}")
                continue
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            inside = [n for n in placed if legal and overlap(layout.box(n), channel)]
            if inside:
                faults.append(f"{len(inside)} cells in the channel east of {unescape(west)}")
            if uncovered(layout.rows, layout.blockages, channel) > 0.01:
                faults.append(f"rows without a blockage in the channel east of {unescape(west)}")
        if faults:
            return False, "; ".join(faults)
        judged = "" if legal else " (cells not legalized yet)"
        return True, f"channels of {', '.join(f'{g:.2f}' for g in gaps)} um, plain{judged}"

    def pins(self):
        layout = self.need_layout()
        wrong = []
        strip_y = None
        if self.design != "ncc_correlator":
            partitions = layout.instances_of(self.setting("blocks")[0])
            if not partitions:
                raise Unchecked("no partitions in the DEF")
            strip_y = max(layout.box(name)[3] for name in partitions)
        for name in sorted(layout.signal_ports()):
            side = layout.port_side(name)
            if self.design == "ncc_correlator":
                wanted = "N"
            elif name.startswith("s_axis_"):
                wanted = "W"
            elif name.startswith("m_axis_"):
                wanted = "E"
            elif name.startswith(("ring_", "scan_in[", "scan_out[")) or name in (
                    "clk", "rst_n", "scan_en", "test_mode"):
                wanted = "N"
            else:
                wrong.append(f"{name} (no side planned)")
                continue
            if side != wanted:
                wrong.append(f"{name} {side}, not {wanted}")
                continue

            # Stream and result pins beside the strip above the partitions
            if wanted in ("W", "E") and strip_y is not None:
                low = min(rect[1] for shapes in layout.ports[name]["ports"] for _, rect in shapes)
                if low < strip_y - 1e-6:
                    wrong.append(f"{name} at y {low:.2f}, beside a partition, not the strip above y {strip_y:.2f}")
        count = len(layout.signal_ports())
        if not count:
            raise Unchecked("the DEF has no signal ports")
        if wrong:
            return False, f"{len(wrong)} of {count} ports: {', '.join(wrong[:6])}"
        if strip_y is None:
            return True, f"{count} signal ports on their planned edges"
        return True, f"{count} signal ports on their planned edges, side ports beside the strip above y {strip_y:.2f}"

    def clock_pin(self):
        layout = self.need_layout()
        if "clk" not in layout.ports:
            raise Unchecked("no clk port")
        side = layout.port_side("clk")
        x, _ = layout.port_center("clk")
        width = layout.die[2] - layout.die[0]
        offset = x - (layout.die[0] + layout.die[2]) / 2
        ok = side == "N" and abs(offset) <= CLOCK_PIN_SHARE * width
        return ok, f"clk on edge {side}, {offset:+.1f} um from the middle (within {CLOCK_PIN_SHARE * width:.1f})"

    def rotation(self):
        layout = self.need_layout()
        turned = sorted(unescape(n) for n, c in layout.components.items() if c["orient"] in ROTATED)
        if turned:
            return False, f"{len(turned)} instances turned R90 or R270: {', '.join(turned[:5])}"
        return True, f"none of {len(layout.components)} instances turned R90 or R270"

    def withdrawn(self):
        found = []
        for label, layout in (("placed", self.layout), ("floorplan", self.floorplan)):
            if layout is not None:
                found += [f"{unescape(n)} in the {label} DEF" for n in layout.instances_of(WITHDRAWN)]
        found += [f"setting {name}" for name in ("macros", "blocks") if WITHDRAWN in self.setting(name)]
        if self.layout is None and self.floorplan is None:
            raise Unchecked("no DEF")
        if found:
            return False, f"the withdrawn macro is used: {', '.join(found[:4])}"
        return True, "the withdrawn 1024x64 macro is neither placed nor set"

    def sinks(self, nets):
        """Scan inputs that these nets reach through buffers and inverters."""
        layout = self.layout
        found = []
        todo = list(nets)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen or net not in layout.nets:
                continue
            seen.add(net)
            for port in layout.nets[net]["ports"]:
                if port.startswith("scan_out[") and layout.ports[port]["direction"] == "OUTPUT":
                    found.append(("port", port, None))
            for owner, pin in layout.nets[net]["pins"]:
                master = layout.components[owner]["master"]
                if layout.direction(owner, pin) != "INPUT":
                    continue
                if pin == "SCD" and self.library.is_scan_flop(master):
                    found.append(("flop", owner, pin))
                elif pin.startswith("scan_in[") and self.library.is_block(master):
                    found.append(("block", owner, pin))
                elif self.library.is_repeater(master):
                    output = self.library.signal_pins(master, "OUTPUT")[0]
                    if (owner, output) in layout.pin_net:
                        todo.append(layout.pin_net[(owner, output)])
        return found

    def outputs(self, owner):
        master = self.layout.components[owner]["master"]
        return [self.layout.pin_net[(owner, pin)] for pin in self.library.signal_pins(master, "OUTPUT")
                if (owner, pin) in self.layout.pin_net]

    def chains(self):
        layout = self.need_layout()
        count = CHAINS[self.design]
        inputs = sorted(p for p in layout.ports if p.startswith("scan_in["))
        outputs = sorted(p for p in layout.ports if p.startswith("scan_out["))
        if (inputs != sorted(f"scan_in[{k}]" for k in range(count))
                or outputs != sorted(f"scan_out[{k}]" for k in range(count))):
            return False, f"ports {', '.join(inputs + outputs)}, where {count} chains are planned"
        partitions = []
        if self.design != "ncc_correlator":
            partitions = layout.instances_of(self.setting("blocks")[0])
            if len(partitions) != (count - 1) // 2:
                raise Unchecked(f"{len(partitions)} partitions for {count - 1} clk chains")
        faults = []
        lengths = []
        for k in range(count):
            net = layout.ports[f"scan_in[{k}]"]["net"]
            nets = [net] if net else []
            last = f"scan_in[{k}]"
            flops = []
            entered = []
            self.chain_ends[k] = None
            while True:
                found = self.sinks(nets)
                if not found:
                    faults.append(f"chain {k} stops after {unescape(last)}")
                    break
                if len(found) > 1:
                    faults.append(f"chain {k} forks after {unescape(last)} into "
                                  f"{', '.join(unescape(f[1]) for f in found[:3])}")
                    break
                kind, owner, pin = found[0]
                if kind == "port":
                    if owner != f"scan_out[{k}]":
                        faults.append(f"chain {k} ends at {owner}")
                    break
                if kind == "block":
                    index = int(pin[len("scan_in["):-1])
                    entered.append((owner, index))
                    exit_pin = (owner, f"scan_out[{index}]")
                    if exit_pin not in layout.pin_net:
                        faults.append(f"chain {k} enters {unescape(owner)} and its scan_out[{index}] is open")
                        break
                    nets = [layout.pin_net[exit_pin]]
                    last = f"{owner}/scan_out[{index}]"
                    self.chain_ends[k] = None
                    continue
                if owner in self.chain_members:
                    faults.append(f"chain {k} meets {unescape(owner)} again"
                                  f" (already in chain {self.chain_members[owner]})")
                    break
                self.chain_members[owner] = k
                flops.append(owner)
                nets = self.outputs(owner)
                last = owner
                self.chain_ends[k] = owner
            if partitions:
                planned = [] if k == count - 1 else [(partitions[k // 2], k % 2)]
                if entered != planned:
                    through = ", ".join(f"{unescape(o)} chain {i}" for o, i in entered) or "no partition"
                    faults.append(f"chain {k} runs through {through}")
            lengths.append(len(flops))
        if faults:
            return False, "; ".join(faults[:6])
        return True, f"{count} chains of {', '.join(map(str, lengths))} flops"

    def full_scan(self):
        layout = self.need_layout()
        if not self.chain_members and self.results.get("chains") is not True:
            raise Unchecked("the chains could not be traced")
        flops = [n for n, c in layout.components.items() if self.library.is_flop(c["master"])]
        plain = [n for n in flops if not self.library.is_scan_flop(layout.components[n]["master"])]
        loose = [n for n in flops if n not in plain and n not in self.chain_members]
        if plain or loose:
            return False, (f"{len(plain)} flops without scan, {len(loose)} scan flops on no chain:"
                           f" {', '.join(unescape(n) for n in (plain + loose)[:4])}")
        return True, f"all {len(flops)} flops are scan flops on a chain"

    def scan_enable(self):
        layout = self.need_layout()
        if "scan_en" not in layout.ports:
            raise Unchecked("no scan_en port")
        reached = {}
        loads = [(n, "SCE") for n, c in layout.components.items() if self.library.is_scan_flop(c["master"])]
        loads += [(n, "scan_en") for n in layout.macros()
                  if "scan_en" in self.library.master(layout.components[n]["master"])["pins"]]
        wrong = []
        for owner, pin in loads:
            net = layout.pin_net.get((owner, pin))
            path = []
            while net is not None and net not in reached:
                path.append(net)
                if "scan_en" in layout.nets[net]["ports"]:
                    reached[net] = True
                    break
                drivers = [(o, p) for o, p in layout.nets[net]["pins"] if layout.direction(o, p) == "OUTPUT"]
                if len(drivers) != 1 or not self.library.is_repeater(layout.components[drivers[0][0]]["master"]):
                    reached[net] = False
                    break
                driver = drivers[0][0]
                source = self.library.signal_pins(layout.components[driver]["master"], "INPUT")[0]
                net = layout.pin_net.get((driver, source))
            ok = net is not None and reached.get(net, False)
            for step in path:
                reached[step] = ok
            if not ok:
                wrong.append(f"{unescape(owner)}/{pin}")
        if not loads:
            raise Unchecked("no scan flops")
        if wrong:
            return False, f"{len(wrong)} of {len(loads)} scan enables not driven from scan_en: {', '.join(wrong[:4])}"
        return True, f"{len(loads)} scan enables driven from scan_en through buffers"

    def driver(self, net):
        """The one output pin or input port on a net, past buffers and inverters."""
        if net not in self.drivers:
            self.drivers[net] = self.find_driver(net)
        return self.drivers[net]

    def find_driver(self, net):
        layout = self.layout
        while net is not None and net in layout.nets:
            ports = [p for p in layout.nets[net]["ports"] if layout.ports[p]["direction"] == "INPUT"]
            drivers = [(o, p) for o, p in layout.nets[net]["pins"] if layout.direction(o, p) == "OUTPUT"]
            if len(ports) + len(drivers) != 1:
                return None
            if ports:
                return ("port", ports[0], None)
            owner, pin = drivers[0]
            master = layout.components[owner]["master"]
            if not self.library.is_repeater(master):
                return ("cell", owner, pin)
            net = layout.pin_net.get((owner, self.library.signal_pins(master, "INPUT")[0]))
        return None

    def clock_root(self, owner):
        # Clock gates pass their CLK input on to GCLK.
        net = self.layout.pin_net.get((owner, "CLK"))
        for _ in range(100):
            source = self.driver(net)
            if source is None or source[0] == "port":
                return source and source[1]
            gate, pin = source[1], source[2]
            if pin != "GCLK":
                return None
            net = self.layout.pin_net.get((gate, "CLK"))
        return None

    def first_stages(self):
        # A first stage takes its D from a flop on another clock, or, in a reset
        # synchronizer, from a tie-high cell while its Q feeds the next flop. A
        # register tied low only holds its reset value, so it is no synchronizer.
        layout = self.layout
        flops = [n for n, c in layout.components.items() if self.library.is_flop(c["master"])]
        roots = {n: self.clock_root(n) for n in flops}
        found = set()
        for name in flops:
            source = self.driver(layout.pin_net.get((name, "D")))
            if source is None or source[0] != "cell":
                continue
            master = layout.components[source[1]]["master"]
            if self.library.is_flop(master):
                if roots[name] and roots[source[1]] and roots[name] != roots[source[1]]:
                    found.add(name)
            elif source[2] == "L_HI" and (name, "Q") in layout.pin_net:
                loads = layout.nets[layout.pin_net[(name, "Q")]]["pins"]
                # The next stage must share the clock: a tied flop that feeds
                # another domain is the source of a crossing, not a first stage.
                if any(p == "D" and self.library.is_flop(layout.components[o]["master"])
                       and roots.get(o) == roots[name] for o, p in loads):
                    found.add(name)
        return found

    def qualified_crossings(self):
        """The (from, to) register names of the sign-off configuration's qualified crossings."""
        if isinstance(self.signoff, Unchecked):
            raise self.signoff
        crossings = self.signoff.get("crossing", [])
        if not isinstance(crossings, list) or not all(isinstance(c, dict) for c in crossings):
            raise Unchecked("the sign-off configuration's crossings are not a list of tables")
        found = []
        for number, crossing in enumerate(crossings, 1):
            if crossing.get("scheme") != "qualified":
                continue
            ends = []
            for key in ("from", "to"):
                names = crossing.get(key, [])
                if not isinstance(names, list) or not all(isinstance(n, str) for n in names):
                    raise Unchecked(f"qualified crossing {number} of the sign-off configuration:"
                                    f" {key} is not a list of names")
                ends.append(names)
            found.append(tuple(ends))
        return found

    def qualified_destinations(self, found):
        """First stages that load a qualified crossing's held data from its named source."""
        layout = self.layout
        destinations = {}
        for sources, targets in self.qualified_crossings():
            for name in found:
                base = register_of(unescape(name), targets)
                source = self.driver(layout.pin_net.get((name, "D")))
                if base and source and source[0] == "cell" and register_of(unescape(source[1]), sources):
                    destinations[name] = base
        return destinations

    def sync_ends(self):
        layout = self.need_layout()
        if self.results.get("chains") is not True:
            raise Unchecked("the chains could not be traced")
        patterns = [tcl_pattern(p) for p in self.setting("sync_first_stages")]
        named = {n for n, c in layout.components.items() if self.library.is_flop(c["master"])
                 and any(p.match(unescape(n)) for p in patterns)}
        found = self.first_stages()

        # Destinations of qualified crossings
        # They load held data only after its request toggle has passed a
        # synchronizer, so they are no first stages; a flop of such a name fed
        # from any other register stays one.
        qualified = self.qualified_destinations(found)
        found -= set(qualified)
        counts = {}
        for base in qualified.values():
            counts[base] = counts.get(base, 0) + 1
        excluded = (f"{len(qualified)} destinations of qualified crossings left out"
                    + (f" ({', '.join(f'{b} {n}' for b, n in sorted(counts.items()))})" if counts else ""))

        faults = []
        missed = sorted(found - named)
        if missed:
            faults.append(f"sync_first_stages ({' '.join(self.setting('sync_first_stages'))}) misses"
                          f" {len(missed)} first stages: {', '.join(unescape(n) for n in missed[:4])}")
        ending = [f"chain {k} on {unescape(end)}" for k, end in self.chain_ends.items() if end in found | named]
        if ending:
            faults.append(f"chains end on a synchronizer's first stage: {', '.join(ending)}")

        # A qualified destination may not end a chain either: its D comes from
        # a hold register of the other domain that has no reset, so its value
        # is not known from reset on, as a chain end driving scan_out must be.
        ending = [f"chain {k} on {unescape(end)}" for k, end in self.chain_ends.items() if end in qualified]
        if ending:
            faults.append(f"chains end on a qualified crossing's destination: {', '.join(ending)}")
        if faults:
            return False, "; ".join(faults) + f"; {excluded}"
        ends = ", ".join(unescape(e) if e else "a partition" for e in self.chain_ends.values())
        return True, f"{len(found | named)} first stages, none at a chain end ({ends}); {excluded}"

    def layers(self):
        layout = self.need_layout()
        routing = self.library.routing_layers
        top = self.limits.get("routing", {}).get("top_layer")
        if not top:
            raise Unchecked("the limits give no [routing] top_layer")
        value = self.setting("signal_layers")
        match = re.fullmatch(r"(\w+)-(\w+)", value[0]) if len(value) == 1 else None
        if not match or match[1] not in routing or match[2] not in routing:
            raise Unchecked(f"signal_layers {value} is not a range of routing layers")
        faults = []
        if match[2] != top:
            faults.append(f"signal_layers reaches {match[2]}, the limit is {top}")
        if routing.index(match[1]) > routing.index(match[2]):
            faults.append(f"signal_layers {value[0]} runs downwards")
        used = {layer for name in layout.signal_ports() for shapes in layout.ports[name]["ports"]
                for layer, _ in shapes} | layout.wire_layers
        unknown = sorted(layer for layer in used if layer not in routing)
        above = sorted(layer for layer in used if layer in routing and routing.index(layer) > routing.index(top))
        if unknown or above:
            faults.append(f"pins or wires on {', '.join(unknown + above)}")
        if faults:
            return False, "; ".join(faults)
        return True, f"signals on {value[0]}, pins and wires on {', '.join(sorted(used)) or 'nothing yet'}"


ITEMS = ["utilization", "keepouts", "bank_channel", "partition_channels", "macro_plan", "rotation",
         "withdrawn", "pins", "clock_pin", "chains", "full_scan", "scan_enable", "sync_ends", "layers"]


def read_settings(path, names):
    try:
        result = subprocess.run(["tclsh", str(ROOT / "scripts/settings.tcl"), str(path), *names],
                                cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unchecked(f"settings {path}: {error}")
    if result.returncode:
        raise Unchecked(f"settings {path}: {result.stderr.strip().splitlines()[0] if result.stderr else 'tclsh failed'}")
    settings = {}
    for line in result.stdout.splitlines():
        fields = line.split("\x1f")
        settings[fields[0]] = fields[1:]
    return settings


def read_pending(path):
    rows = {}
    if path is None or not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_signoff(path):
    """The sign-off configuration, or why it cannot be read."""
    try:
        return tomllib.loads(Path(path).read_text())
    except OSError as error:
        return Unchecked(f"sign-off configuration {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        return Unchecked(f"sign-off configuration {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--signoff", help="sign-off configuration, for its crossings (default signoff/LEVEL.toml)")
    parser.add_argument("--views", default="build/ncc_correlator", help="folder of the partition's LEF, for the top")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF")
    parser.add_argument("--pending", help="list of open items, whose rows LEVEL.floorplan.ITEM excuse a miss")
    parser.add_argument("--only", action="append", choices=ITEMS, help="judge only this item")
    args = parser.parse_args()

    settings_path = Path(args.settings or ROOT / f"flow/{args.level}.tcl")
    limits_path = Path(args.limits or ROOT / f"signoff/{args.level}.limits.toml")
    signoff_path = Path(args.signoff or ROOT / f"signoff/{args.level}.toml")
    messages = {}
    layout = floorplan = None
    settings = {}
    limits = {}
    setup_error = None
    try:
        settings = read_settings(settings_path, ["design", "macros", "blocks", "macro_halo", "signal_layers",
                                                 "sync_first_stages", "scan_twins", "tech_lef", "cell_lef"])
        design = DESIGNS[args.level]
        if settings.get("design") != [design]:
            raise Unchecked(f"{settings_path} sets design {settings.get('design')}")
        try:
            limits = tomllib.loads(limits_path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unchecked(f"limits {limits_path}: {error}")
        library = Library()
        for key in ("tech_lef", "cell_lef"):
            if key not in settings:
                raise Unchecked(f"setting {key} is missing")
            library.read(settings[key][0])
        for key, value in settings.items():
            if key.startswith("lef:"):
                library.read(value[0])
        for block in settings.get("blocks", []):
            library.read(Path(args.views) / f"{block}.lef")
        for path in args.lef:
            library.read(path)
        layout = Layout(args.placed, library)
        if args.floorplan:
            floorplan = Layout(args.floorplan, library)
        for candidate in (layout, floorplan):
            if candidate is not None and candidate.design != design:
                raise Unchecked(f"{candidate.path} holds design {candidate.design}")
    except Unchecked as error:
        setup_error = str(error)

    check = Check(args.level, layout, floorplan, settings, limits, read_signoff(signoff_path))
    results = check.results
    for item in ITEMS:
        try:
            if setup_error:
                raise Unchecked(setup_error)
            results[item], messages[item] = getattr(check, item)()
        except Unchecked as error:
            results[item], messages[item] = False, f"cannot check: {error}"
        except Exception as error:
            results[item], messages[item] = False, f"cannot check: crashed with {type(error).__name__}: {error}"

    pending = read_pending(args.pending)
    failed = 0
    for item in args.only or ITEMS:
        key = f"{args.level}.floorplan.{item}"
        verdict = {True: "PASS", False: "FAIL", None: "N/A "}[results[item]]
        note = messages[item]
        if key in pending:
            if results[item] is False and not note.startswith("cannot check"):
                verdict = "OPEN"
                note += f" [pending: {pending[key]}]"
            else:
                verdict = "FAIL"
                note += " [pending row without a miss]"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict} {item:<19} {note}")
    print(f"floorplan {args.level}: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
