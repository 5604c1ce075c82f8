#!/usr/bin/env python3
"""Hold repair cells of a routed DEF, by the unit and kind of endpoint they delay."""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE = re.compile(r"^sg13g2_s?lgcp_")
SRAM = re.compile(r"^RM_IHPSG13_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NUMBER = re.compile(r"^-?\d")
DIODE = re.compile(r"^sg13g2_antenna")

GROUPS = [
    ("D gated", "data pin of a flop behind a clock gate"),
    ("D free", "data pin of a flop on the free tree"),
    ("SCD gated", "scan data input of a flop behind a clock gate"),
    ("SCD free", "scan data input of a flop on the free tree"),
    ("scan en", "scan enable pin of a flop or partition"),
    ("reset", "reset pin of a flop"),
    ("gate en", "enable of a clock gate"),
    ("SRAM", "SRAM macro input pin"),
    ("part", "partition input pin"),
    ("part scan", "partition scan input pin"),
    ("out port", "output port"),
    ("scan port", "scan output port"),
]


class DefError(Exception):
    pass


def statements(handle, first_line, name):
    """Statements of a DEF section, each joined up to its ';', and the declared count."""
    words = first_line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"cannot read the {name} header: {first_line.strip()}")
    declared = int(words[1])
    found = []
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END ") and not text:
            if stripped != f"END {name}":
                raise DefError(f"{name} ends with '{stripped}'")
            if len(found) != declared:
                raise DefError(f"{name} declares {declared} entries and holds {len(found)}")
            return found
        if not text and not stripped.startswith("- "):
            raise DefError(f"unexpected line in {name}: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            found.append(" ".join(text))
            text = []
    raise DefError(f"{name} has no END (truncated file?)")


def net_statements(handle, first_line):
    """Like statements(), but keeps only the connections ahead of the first '+'."""
    words = first_line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"cannot read the NETS header: {first_line.strip()}")
    declared = int(words[1])
    found = []
    head = None
    routing = False
    # Connections come first, so the routing after the first '+' is skipped.
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if head is None:
            if stripped == "END NETS":
                if len(found) != declared:
                    raise DefError(f"NETS declares {declared} entries and holds {len(found)}")
                return found
            if not stripped.startswith("- "):
                raise DefError(f"unexpected line in NETS: {stripped[:80]}")
            head = []
            routing = False
        if not routing:
            part = stripped.split(" + ")[0] if " + " in stripped else stripped
            if stripped.startswith("+"):
                part = ""
            head.append(part)
            routing = part != stripped
        if stripped.endswith(";"):
            found.append(" ".join(head).rstrip(";"))
            head = None
    raise DefError("NETS has no END (truncated file?)")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    units_per_micron = None
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units_per_micron = int(words[3])
            elif words[0] == "COMPONENTS":
                for text in statements(handle, line, "COMPONENTS"):
                    parts = text.split()
                    place = PLACEMENT.search(text)
                    if len(parts) < 3 or not place:
                        raise DefError(f"component without a master or placement: {text[:80]}")
                    components[parts[1]] = (parts[2], int(place.group(1)), int(place.group(2)))
            elif words[0] == "PINS":
                for text in statements(handle, line, "PINS"):
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    if not direction:
                        raise DefError(f"pin without a direction: {text[:80]}")
                    ports[text.split()[1]] = direction.group(1)
            elif words[0] == "NETS":
                for text in net_statements(handle, line):
                    name = text.split()[1]
                    pins = [(owner, pin) for owner, pin in CONNECTION.findall(text)
                            if owner != "*" and not NUMBER.match(owner)]
                    nets[name] = pins
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
    if not ended:
        raise DefError("no END DESIGN (truncated file?)")
    if units_per_micron is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if not components or not nets:
        raise DefError("no COMPONENTS or no NETS section")
    return components, ports, nets, units_per_micron


class Layout:
    def __init__(self, path, prefix):
        self.components, self.ports, self.nets, self.scale = read_def(path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
        self.hold = re.compile(rf"^{re.escape(prefix)}\d+$")

    def master(self, owner):
        if owner not in self.components:
            raise DefError(f"net pin on {owner}, which is no component")
        return self.components[owner][0]

    def loads(self, net, driver):
        return [entry for entry in self.nets[net] if entry != driver]

    def driver(self, net):
        for owner, pin in self.nets[net]:
            if owner == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return owner, pin
            elif pin in OUTPUTS and not SRAM.match(self.master(owner)):
                return owner, pin
        return None

    def clock_source(self, owner, pin="CLK", limit=64):
        """The clock gate above a register, 'free' for a port, or 'other'."""
        for _ in range(limit):
            net = self.net_of.get((owner, pin))
            if net is None:
                return "other"
            source = self.driver(net)
            if source is None:
                return "other"
            owner, out = source
            if owner == "PIN":
                return "free"
            master = self.master(owner)
            if GATE.match(master):
                return owner
            if not CLOCK_PASS.match(master):
                return "other"
            pin = "A"
        return "other"

    def passes(self, owner):
        """True for cells that a hold path runs through: hold cells and logic."""
        if owner == "PIN":
            return False
        master = self.master(owner)
        if self.hold.match(owner):
            return True
        return master.startswith("sg13g2_") and not (SEQUENTIAL.match(master) or GATE.match(master))

    def endpoints(self, cell):
        """Timing endpoints behind a hold cell, through hold cells and logic."""
        found = set()
        waiting = [(cell, "X")]
        seen = set()
        while waiting:
            driver = waiting.pop()
            if driver in seen:
                continue
            seen.add(driver)
            net = self.net_of.get(driver)
            if net is None:
                raise DefError(f"{driver[0]}/{driver[1]} is on no net")
            for owner, pin in self.loads(net, driver):
                if owner != "PIN" and DIODE.match(self.master(owner)):
                    continue
                if not self.passes(owner):
                    found.add((owner, pin))
                    continue
                outputs = [(owner, out) for out in OUTPUTS if (owner, out) in self.net_of]
                if not outputs:
                    raise DefError(f"{owner} ({self.master(owner)}) has no output on a net")
                waiting.extend(outputs)
        return found

    def clock_pin(self, owner):
        return "GATE" if self.master(owner).startswith("sg13g2_dl") else "CLK"

    def classify(self, owner, pin):
        if owner == "PIN":
            if pin.startswith("scan_out"):
                return "scan ports", "scan port"
            return "ports", "out port"
        master = self.master(owner)
        if "." in owner:
            unit = owner.split(".")[0]
        else:
            unit = owner if not master.startswith("sg13g2_") else "(top)"
        if SRAM.match(master):
            return unit, "SRAM"
        if pin in ("SCE", "scan_en"):
            return "scan_en", "scan en"
        if not master.startswith("sg13g2_"):
            return unit, "part scan" if pin.startswith("scan_in") else "part"
        if GATE.match(master):
            return unit, "gate en"
        if pin in ("D", "SCD"):
            source = self.clock_source(owner, self.clock_pin(owner))
            if source == "other":
                raise DefError(f"the clock of {owner} comes from neither a port nor a clock gate")
            return unit, f"{pin} {'free' if source == 'free' else 'gated'}"
        if pin in ("RESET_B", "SET_B"):
            return unit, "reset"
        raise DefError(f"{owner}/{pin} ({master}) is an endpoint of no known kind")

    def location(self, owner):
        _, x, y = self.components[owner]
        return x / self.scale, y / self.scale


def survey(path, prefix):
    layout = Layout(path, prefix)
    cells = sorted(name for name in layout.components if layout.hold.match(name))
    if not cells:
        raise DefError(f"no hold cell (instance named {prefix}<number>)")
    counts = collections.Counter()
    mixed = 0
    ends = {}
    for cell in cells:
        reached = layout.endpoints(cell)
        if not reached:
            raise DefError(f"{cell} reaches no endpoint")
        classes = collections.Counter(layout.classify(*end) for end in reached)
        if len(classes) > 1:
            mixed += 1
        kind = min(classes.items(), key=lambda item: (-item[1], item[0]))[0]
        counts[kind] += 1
        ends[cell] = (kind, min(end for end in reached if layout.classify(*end) == kind))
    return layout, cells, counts, mixed, ends


def print_table(title, rows, columns, values):
    width = max([len(row) for row in rows] + [12])
    print(title)
    print(f"{'':{width}} " + " ".join(f"{column:>10}" for column in columns))
    for row in rows:
        print(f"{row:{width}} " + " ".join(f"{values.get((row, column), 0):>10}" for column in columns))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--labels", help="comma-separated column names for the DEFs")
    parser.add_argument("--prefix", default="hold", help="name of the hold cells ahead of their number")
    parser.add_argument("--endpoints", help="write each hold cell of the first DEF with its endpoint as TSV")
    parser.add_argument("--registers", help="write every register of the first DEF with its clock gate as TSV")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",") if arguments.labels else arguments.defs
    if len(labels) != len(arguments.defs):
        parser.error("one label for each DEF")

    results = []
    for path in arguments.defs:
        try:
            results.append(survey(path, arguments.prefix))
        except (DefError, OSError, ValueError, IndexError) as error:
            sys.exit(f"hold_cells: FAIL {path}: {error}")

    # Unit by group, one table a layout
    group_names = [name for name, _ in GROUPS]
    for label, (layout, cells, counts, mixed, _) in zip(labels, results):
        units = sorted({unit for unit, _ in counts})
        values = dict(counts)
        for unit in units:
            values[(unit, "total")] = sum(n for (u, _), n in counts.items() if u == unit)
        for group in group_names:
            values[("total", group)] = sum(n for (_, g), n in counts.items() if g == group)
        values[("total", "total")] = len(cells)
        used = [group for group in group_names if values[("total", group)]]
        print_table(f"{label}: {len(cells)} hold cells by unit and endpoint group", units + ["total"],
                    used + ["total"], values)
        if mixed:
            print(f"{label}: {mixed} cells reach endpoints of several units or groups and count under the commonest\n")

    # Layouts side by side
    if len(results) > 1:
        unit_values = {}
        group_values = {}
        for label, (_, cells, counts, _, _) in zip(labels, results):
            for (unit, group), number in counts.items():
                unit_values[(unit, label)] = unit_values.get((unit, label), 0) + number
                group_values[(group, label)] = group_values.get((group, label), 0) + number
            unit_values[("total", label)] = len(cells)
            group_values[("total", label)] = len(cells)
        units = sorted({unit for unit, _ in unit_values} - {"total"}) + ["total"]
        print_table("Hold cells by unit", units, labels, unit_values)
        groups = [g for g in group_names if any((g, label) in group_values for label in labels)] + ["total"]
        print_table("Hold cells by endpoint group", groups, labels, group_values)

    print("Groups:")
    for name, text in GROUPS:
        print(f"  {name:10} {text}")

    layout, _, _, _, ends = results[0]
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("cell\tunit\tgroup\tpin\tgate\n")
            for cell, ((unit, group), (owner, pin)) in sorted(ends.items()):
                gate = "-"
                if group.startswith(("D ", "SCD ")):
                    gate = layout.clock_source(owner, layout.clock_pin(owner))
                name = pin if owner == "PIN" else f"{owner}/{pin}"
                handle.write(f"{cell}\t{unit}\t{group}\t{name.replace(chr(92), '')}\t{gate.replace(chr(92), '')}\n")
    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            handle.write("register\tunit\tgate\tdistance_um\n")
            for owner, (master, _, _) in sorted(layout.components.items()):
                if not SEQUENTIAL.match(master):
                    continue
                source = layout.clock_source(owner, layout.clock_pin(owner))
                distance = "-"
                if source not in ("free", "other"):
                    (x, y), (gx, gy) = layout.location(owner), layout.location(source)
                    distance = f"{abs(x - gx) + abs(y - gy):.1f}"
                unit = owner.split(".")[0] if "." in owner else "(top)"
                handle.write(f"{owner.replace(chr(92), '')}\t{unit}\t{source.replace(chr(92), '')}\t{distance}\n")


if __name__ == "__main__":
    main()
