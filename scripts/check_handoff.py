#!/usr/bin/env python3
"""Hand-off folder check: every view of every level, and what each must hold."""

import re
import struct
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# GDS drawing layers of the routing stack, and the supply layer of each level
ROUTING_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                  126: "TopMetal1", 134: "TopMetal2"}
SUPPLY_LAYER = {"ncc_correlator": "TopMetal1", "ncc_matcher": "TopMetal2"}
SCAN_INPUTS = ("scan_in", "scan_en")
SCAN_OUTPUTS = ("scan_out",)
SPARE_PREFIX = "spare_"
SPARE_KINDS = ("nand2", "nor2", "and2", "or2", "inv", "mux2", "xor2", "buf", "tielo", "tiehi")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, level, text):
        self.failures.append(f"{level}: {text}")

    def note(self, text):
        self.lines.append(text)


def read_text(path, report, level):
    if not path.is_file() or path.stat().st_size == 0:
        report.fail(level, f"{path.name} is missing or empty")
        return None
    return path.read_text(errors="replace")


# Netlist ports

def netlist_ports(text, module):
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        return None
    body = text[match.end():]
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        if re.match(r"^\s*endmodule", body):
            break
    return ports


# GDS

def gds_structures(path):
    """Structure name -> (own layers with shapes, referenced structures, element count)."""
    data = path.read_bytes()
    structures = {}
    name = None
    layer = None
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad GDS record at byte {position}")
        payload = data[position + 4:position + length]
        kind = record >> 8
        if kind == 0x06:
            name = payload.rstrip(b"\0").decode()
            structures[name] = [set(), set(), 0]
        elif kind in (0x08, 0x09, 0x0A, 0x0B) and name:
            structures[name][2] += 1
        elif kind == 0x0D and name:
            layer = struct.unpack(">h", payload[:2])[0]
            structures[name][0].add(layer)
        elif kind == 0x12 and name:
            structures[name][1].add(payload.rstrip(b"\0").decode())
        elif kind == 0x04:
            break
        position += length
    return structures


# LEF

def lef_macro(text, level):
    match = re.search(rf"^MACRO\s+{level}\b(.*?)^END\s+{level}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        layers = re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))
        rects = [tuple(float(v) for v in r) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        pins[pin.group(1)] = (layers, rects, use.group(1) if use else "SIGNAL")
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obs_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    width, height = (float(v) for v in size.groups()) if size else (0.0, 0.0)
    return width, height, pins, obs_layers


def pin_edge(rects, width, height):
    x1, y1, x2, y2 = rects[0]
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


# Liberty

def liberty_pins(text):
    """Pin name -> list of (related pin, timing type)."""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            head = body[timing.end():timing.end() + 400]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", head)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", head)
            arcs.append((related.group(1).strip() if related else "",
                         kind.group(1).strip() if kind else "combinational"))
        pins[match.group(1).strip()] = arcs
    return pins


def base_name(port):
    return port.split("[")[0]


def check_level(root, level, report):
    folder = root / level

    # Netlists
    netlist = read_text(folder / f"{level}.v", report, level)
    ports = netlist_ports(netlist, level) if netlist else None
    if netlist and not ports:
        report.fail(level, f"{level}.v has no module {level} with ports")
        ports = None
    supply_netlist = read_text(folder / f"{level}.pg.v", report, level)
    if supply_netlist:
        supply_ports = netlist_ports(supply_netlist, level) or {}
        for net in ("VDD", "VSS"):
            if net not in supply_ports:
                report.fail(level, f"{level}.pg.v has no supply port {net}")
        if not re.search(r"\.VDD\s*\(\s*VDD\s*\)", supply_netlist):
            report.fail(level, f"{level}.pg.v connects no instance to VDD")

    # GDS
    gds = folder / f"{level}.gds"
    used_layers = set()
    if not gds.is_file() or gds.stat().st_size == 0:
        report.fail(level, f"{gds.name} is missing or empty")
    else:
        try:
            structures = gds_structures(gds)
        except (ValueError, struct.error) as error:
            report.fail(level, f"{gds.name} does not parse: {error}")
            structures = {}
        if level not in structures:
            report.fail(level, f"{gds.name} has no cell {level}")
        else:
            layers, references, _ = structures[level]
            used_layers = {ROUTING_LAYERS[n] for n in layers if n in ROUTING_LAYERS}
            for reference in sorted(references):
                if reference not in structures or structures[reference][2] == 0:
                    report.fail(level, f"{gds.name} references {reference} without its layout")
            report.note(f"{level}: GDS cell {level}, {len(references)} cells referenced, "
                        f"routing layers {' '.join(sorted(used_layers))}")

    # Abstract
    lef = read_text(folder / f"{level}.lef", report, level)
    if lef:
        macro = lef_macro(lef, level)
        if not macro:
            report.fail(level, f"{level}.lef has no MACRO {level}")
        else:
            width, height, pins, obs_layers = macro
            edges = {}
            for port in ports or {}:
                if port not in pins:
                    report.fail(level, f"{level}.lef has no pin {port}")
                    continue
                layers, rects, _ = pins[port]
                if not layers or not rects:
                    report.fail(level, f"{level}.lef pin {port} has no layer or shape")
                    continue
                edge = pin_edge(rects, width, height)
                edges.setdefault((edge, layers[0]), set()).add(base_name(port))
            for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                layers, rects, pin_use = pins.get(net, ([], [], ""))
                if pin_use != use or not rects:
                    report.fail(level, f"{level}.lef has no {use} pin {net}")
                elif set(layers) != {SUPPLY_LAYER[level]}:
                    report.fail(level, f"{level}.lef supply pin {net} is on {' '.join(sorted(set(layers)))}, "
                                       f"not {SUPPLY_LAYER[level]}")
            missing = used_layers - obs_layers
            if missing:
                report.fail(level, f"{level}.lef has no obstruction on {' '.join(sorted(missing))}")
            for (edge, layer), names in sorted(edges.items()):
                report.note(f"{level}: pins on the {edge} edge, {layer}: {' '.join(sorted(names))}")

    # Timing models
    for corner in CORNERS:
        liberty = read_text(folder / f"{level}_{corner}.lib", report, level)
        if not liberty:
            continue
        if not re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", liberty):
            report.fail(level, f"{level}_{corner}.lib has no cell {level}")
            continue
        pins = liberty_pins(liberty)
        model_ports = set()
        for name in pins:
            model_ports.add(base_name(name))
        for port in {base_name(p) for p in ports or {}} - model_ports:
            if not re.search(rf"\bbus\s*\(\s*\"?{re.escape(port)}\"?\s*\)", liberty):
                report.fail(level, f"{level}_{corner}.lib has no pin {port}")
        checks = {base_name(name) for name, arcs in pins.items()
                  if any(kind.startswith(("setup", "hold")) for _, kind in arcs)}
        launches = {base_name(name) for name, arcs in pins.items()
                    if any(kind.startswith("rising_edge") for _, kind in arcs)}
        for port in SCAN_INPUTS:
            if port not in checks:
                report.fail(level, f"{level}_{corner}.lib has no setup or hold arc on {port}")
        for port in SCAN_OUTPUTS:
            if port not in launches:
                report.fail(level, f"{level}_{corner}.lib has no clock-to-output arc on {port}")
        for port in ("s_axis_tdata", "s_axis_tvalid") if level == "ncc_matcher" else ("tpl_wr_data",):
            if port not in checks:
                report.fail(level, f"{level}_{corner}.lib has no setup or hold arc on {port}")

    # Parasitics
    scale = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}
    for corner in CORNERS:
        spef = folder / f"{level}_{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            report.fail(level, f"{spef.name} is missing or empty")
            continue
        with spef.open(errors="replace") as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", head, re.M)
        if not design or design.group(1) != level:
            report.fail(level, f"{spef.name} is not of design {level}")
        if not unit or float(unit.group(1)) != float(scale[corner]):
            report.fail(level, f"{spef.name} capacitance unit is not {scale[corner]} pF")

    # Spare cells
    # The list must name exactly the netlist's spare instances, each with
    # its cell and a place inside the abstract's outline, and every group
    # must hold each of the common gates.
    spares = read_text(folder / f"{level}.spares.txt", report, level)
    if spares and netlist:
        listed = {}
        marked = {}
        for line in spares.splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 7 and fields[5] == "used":
                marked[fields[0]] = set(fields[6].split(","))
            elif len(fields) != 5:
                report.fail(level, f"{level}.spares.txt line not understood: {line[:60]}")
                continue
            name, cell, x, y = fields[:4]
            listed[name] = (cell, float(x), float(y))
        instances = dict((name, cell) for cell, name in
                         re.findall(rf"^\s*(sg13g2_\w+)\s+\\?({SPARE_PREFIX}\S+)\s*\(", netlist, re.M))

        # A used spare has the pins and nets that the list gives it; a free
        # one drives nothing, and its inputs stay on its group's tie cells
        # (a flop's clock aside).
        for cell, name, body in re.findall(
                rf"^\s*(sg13g2_\w+)\s+\\?({SPARE_PREFIX}\S+)\s*\((.*?)\);", netlist, re.M | re.S):
            pins = dict((pin, net.lstrip("\\"))
                        for pin, net in re.findall(r"\.(\w+)\(\s*([^\s)]*)\s*\)", body) if net)
            if name in marked:
                given = set(f"{pin}={net}" for pin, net in pins.items())
                if given != marked[name]:
                    report.fail(level, f"{level}.spares.txt gives used {name} other nets than the netlist: "
                                       f"{sorted(given ^ marked[name])[:3]}")
            elif "tie" not in cell:
                for pin, net in pins.items():
                    if pin in ("X", "Y", "Q"):
                        report.fail(level, f"{level}.spares.txt gives {name} as free, but it drives {net}")
                    elif pin != "CLK" and "tie" not in net:
                        report.fail(level, f"{level}.spares.txt gives {name} as free, but its {pin} is on {net}")
        for name in sorted(set(marked) - set(instances)):
            report.fail(level, f"{level}.spares.txt marks {name} used, which the netlist lacks")
        if not listed:
            report.fail(level, f"{level}.spares.txt lists no spare cell")
        if set(listed) != set(instances):
            report.fail(level, f"{level}.spares.txt and {level}.v differ: "
                               f"{len(set(listed) - set(instances))} listed only, "
                               f"{len(set(instances) - set(listed))} in the netlist only")
        for name, (cell, x, y) in sorted(listed.items()):
            if name in instances and instances[name] != cell:
                report.fail(level, f"{level}.spares.txt gives {name} as {cell}, the netlist as {instances[name]}")
            if lef and lef_macro(lef, level):
                width, height = lef_macro(lef, level)[:2]
                if not (0 <= x <= width and 0 <= y <= height):
                    report.fail(level, f"{level}.spares.txt places {name} outside the outline")
        groups = {}
        for name, (cell, _, _) in listed.items():
            group = name.split("_")[1] if name.count("_") >= 2 else name
            groups.setdefault(group, set()).add(re.sub(r"^sg13g2_|_\d+$", "", cell))
        for group, kinds in sorted(groups.items()):
            missing = sorted(set(SPARE_KINDS) - kinds)
            if missing:
                report.fail(level, f"{level}.spares.txt group {group} has no {' '.join(missing)}")
        report.note(f"{level}: {len(listed)} spare cells in {len(groups)} groups, {len(marked)} of them used")

    # Constraints
    for mode in MODES:
        sdc = read_text(folder / f"{level}.{mode}.sdc", report, level)
        if not sdc:
            continue
        sdc = re.sub(r"\\\n\s*", " ", sdc)
        for number, line in enumerate(sdc.splitlines(), 1):
            command = line.strip()
            if not command or command.startswith("#"):
                continue
            if re.match(r"(source|package|proc|set\s)", command):
                report.fail(level, f"{level}.{mode}.sdc line {number} is not a plain constraint: {command[:60]}")
            elif "$" in command.replace("$_", "") or "[expr" in command:
                report.fail(level, f"{level}.{mode}.sdc line {number} holds an expression: {command[:60]}")
        if not re.search(r"^create_clock .*\[get_ports \{?clk\}?\]", sdc, re.M):
            report.fail(level, f"{level}.{mode}.sdc creates no clock on clk")
        constrained = set()
        for line in sdc.splitlines():
            if line.startswith(("set_input_delay", "set_output_delay", "set_case_analysis",
                                "create_clock", "set_max_delay", "set_false_path")):
                for group in re.findall(r"get_ports \{([^}]*)\}", line) + re.findall(r"get_ports (\S+?)\]", line):
                    constrained.update(base_name(n) for n in group.split())
        for port in sorted({base_name(p) for p in ports or {}} - constrained):
            report.fail(level, f"{level}.{mode}.sdc constrains no port {port}")


def main():
    if len(sys.argv) < 3:
        print("usage: check_handoff.py FOLDER LEVEL...", file=sys.stderr)
        return 2
    root = Path(sys.argv[1])
    report = Report()
    for level in sys.argv[2:]:
        if level not in SUPPLY_LAYER:
            report.fail(level, "unknown level")
            continue
        check_level(root, level, report)
    for line in report.lines:
        print(line)
    for failure in report.failures:
        print(f"FAIL {failure}")
    print("check-handoff: " + ("PASS" if not report.failures else f"FAIL ({len(report.failures)})"))
    return 0 if not report.failures else 1


if __name__ == "__main__":
    sys.exit(main())
