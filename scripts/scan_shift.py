#!/usr/bin/env python3
"""Scan chains of a routed netlist: their traced lengths, the clock gates and
resets of their flops, and the verdict of a shift and capture simulation."""

import argparse
import re
import sys
from pathlib import Path

# Cells that pass a chain on unchanged or inverted: name, input, output.
BUFFERS = [(re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$"), "A", "X", False),
           (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True)]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CONSTANT = re.compile(r"\d+'[bh][01xz]+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Asynchronous pins of the scan flops, and the value that each forces
ASYNC_PINS = {"RESET_B": 0, "SET_B": 1}

# Reset ports that the bench pulls, in its order
RESET_PORTS = ["rst_n", "ring_rst_n"]

CAPTURE_PATTERNS = 4


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        # net: [(instance, master, pin)]
        self.loads = {}
        # net: (instance, master, pin)
        self.drivers = {}
        self.instances = {}


def port_bits(text):
    match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", text.strip())
    if not match:
        raise Broken(f"unparsed port declaration '{text}'")
    if match[1] is None:
        return [match[3]]
    high, low = int(match[1]), int(match[2])
    step = -1 if high >= low else 1
    return [f"{match[3]}[{bit}]" for bit in range(high, low + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text) or CONSTANT.fullmatch(text):
        return text
    raise Broken(f"unparsed net '{text}'")


def connection_bits(text):
    """Nets of a pin connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Broken(f"unparsed concatenation '{text[:60]}'")
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def split_connections(body):
    """'.PIN(expr)' pairs of an instance, with escaped names kept whole."""
    pins = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth, k = 0, open_at
        while k < len(body):
            char = body[k]
            if char == "\\":
                while k < len(body) and not body[k].isspace():
                    k += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            k += 1
        if depth:
            raise Broken(f"unbalanced connection of pin {pin}")
        pins.append((pin, body[open_at + 1:k]))
        position = k + 1
    return pins


def statements(text):
    """Statements of a netlist, split on semicolons outside escaped names."""
    current = []
    k = 0
    while k < len(text):
        char = text[k]
        if char == "\\":
            end = k
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[k:end])
            k = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        k += 1
    rest = "".join(current).strip()
    if rest:
        yield rest


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    module = None
    for statement in statements(text):
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)
        if head[0] == "module":
            module = Module(re.match(r"module\s+(\S+?)\s*\(", statement)[1])
            modules[module.name] = module
            continue
        if module is None:
            raise Broken(f"{path}: statement outside a module: '{statement[:60]}'")
        if head[0] in ("input", "output"):
            (module.inputs if head[0] == "input" else module.outputs).extend(port_bits(head[1]))
            continue
        if head[0] in ("wire", "inout", "supply0", "supply1", "tri"):
            continue
        if head[0] == "assign":
            raise Broken(f"{path}: assign statements are not traced: '{statement[:60]}'")
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Broken(f"{path}: unparsed statement '{statement[:80]}'")
        master, name = match[1], match[2].lstrip("\\")
        pins = {}
        for pin, connection in split_connections(match[3]):
            bits = connection_bits(connection)
            pins[pin] = bits
            for index, net in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                module.loads.setdefault(net, []).append((name, master, label))
                if master.startswith("sg13g2_") and label in OUTPUT_PINS:
                    module.drivers[net] = (name, master, label)
        module.instances[name] = (master, pins)
    return modules


def pin_net(module, instance, pin):
    master, pins = module.instances[instance]
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus:
        bits = pins.get(bus[1], [])
        index = len(bits) - 1 - int(bus[2])
        return bits[index] if 0 <= index < len(bits) else None
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def next_stops(module, net, blocks):
    """Where a chain goes from a net: scan flops, block chain inputs or output
    ports, found through buffers and inverters, each with its inversion."""
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.outputs and current.startswith("scan_out["):
            stops.append(("port", current, inverted))
        for instance, master, pin in module.loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif master in blocks and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), inverted))
            else:
                for pattern, source, drain, inverting in BUFFERS:
                    if pattern.match(master) and pin == source:
                        onward = pin_net(module, instance, drain)
                        if onward:
                            pending.append((onward, inverted != inverting))
    return stops


def trace(module, port, blocks, visited, limit=100000):
    """Length and inversion of the chain that enters at an input port, the
    output port where it leaves, and its flops from the input on, each as its
    path of instance names and the inversion from the port to its shift input.
    Flops and block chains on the way go into visited."""
    net = port
    length, inverted = 0, False
    flops = []
    last = f"port {port}"
    while True:
        stops = next_stops(module, net, blocks)
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise Broken(f"{module.name} {port}: after {length} flops ({last}) the chain reaches {names}")
        kind, where, flipped = stops[0]
        inverted ^= flipped
        if kind == "port":
            return length, inverted, where, flops
        if kind == "flop":
            length += 1
            last = where
            visited.append(where)
            flops.append(((where,), inverted))
            net = pin_net(module, where, "Q")
            if net is None:
                raise Broken(f"{module.name}: flop {where} has no Q net")
        else:
            instance, pin = where
            visited.append(where)
            inner, inner_inverted, exit_port, inner_flops = blocks[module.instances[instance][0]][pin]
            flops += [((instance,) + path, inverted ^ flop_inverted) for path, flop_inverted in inner_flops]
            length += inner
            inverted ^= inner_inverted
            last = f"{instance} {exit_port}"
            net = pin_net(module, instance, exit_port)
            if net is None:
                raise Broken(f"{module.name}: {instance} has no net on {exit_port}")
        if length > limit:
            raise Broken(f"{module.name} {port}: the chain loops")


SPARE_PREFIX = "spare_"


def chains_of(module, blocks):
    found = {}
    visited = []
    for port in module.inputs:
        if re.fullmatch(r"scan_in\[\d+\]", port):
            found[port] = trace(module, port, blocks, visited)

    # Every scan flop, and every chain of every block, lies on one chain.
    # Spare flops (spare_*), which wait unconnected for a metal-only change,
    # lie on none.
    expected = [name for name, (master, _) in module.instances.items()
                if SCAN_FLOP.match(master) and not name.lstrip("\\").startswith(SPARE_PREFIX)]
    for name, (master, _) in module.instances.items():
        if master in blocks:
            expected += [(name, pin) for pin in blocks[master]]
    if sorted(map(str, visited)) != sorted(map(str, expected)):
        missing = [str(item) for item in expected if item not in visited]
        twice = len(visited) - len(set(map(str, visited)))
        raise Broken(f"{module.name}: {len(missing)} scan flops or block chains on no chain"
                     f" ({', '.join(missing[:3])}), {twice} on two")
    return found


class Level:
    """Clock gates and reset domains of the flops of a level, whose partitions
    are instances of the block modules."""

    def __init__(self, top, blocks):
        self.top = top
        self.blocks = blocks
        self.reset_ports = [port for port in RESET_PORTS if port in top.inputs]
        strays = [port for port in top.inputs if port.endswith("rst_n") and port not in RESET_PORTS]
        if strays:
            raise Broken(f"{top.name}: the bench pulls no reset port {', '.join(strays)}")
        for name, (master, pins) in top.instances.items():
            if master in blocks:
                for pin, bits in pins.items():
                    for index, net in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        if label in blocks[master].outputs:
                            top.drivers[net] = (name, master, label)
        self.domains = {}
        self.cones = {}

    def locate(self, path):
        if len(path) == 1:
            return self.top, None
        return self.blocks[self.top.instances[path[0]][0]], path[0]

    def upstream(self, module, net):
        """The net ahead of the buffers and inverters that drive a net, and
        whether they invert."""
        inverted = False
        while True:
            driver = module.drivers.get(net)
            if driver is None:
                return net, inverted
            instance, master, pin = driver
            for pattern, source, drain, inverting in BUFFERS:
                if pattern.match(master) and pin == drain:
                    net = pin_net(module, instance, source)
                    inverted ^= inverting
                    break
            else:
                return net, inverted

    def clock_gates(self, path):
        """The clock gates between a flop and its clock port, as paths."""
        module, outer = self.locate(path)
        prefix = path[:-1]
        net = pin_net(module, path[-1], "CLK")
        gates = []
        inverted = False
        while True:
            net, flipped = self.upstream(module, net)
            inverted ^= flipped
            if net in module.inputs and outer is not None:
                net = pin_net(self.top, outer, net)
                module, outer, prefix = self.top, None, ()
                continue
            if net in module.inputs:
                break
            instance, master, _ = module.drivers.get(net, ("nothing", "", ""))
            if master != CLOCK_GATE:
                raise Broken(f"the clock of {display(path)} comes from {instance} ({master or net})")
            gates.append(prefix + (instance,))
            net = pin_net(module, instance, "CLK")
        if inverted:
            raise Broken(f"the clock of {display(path)} is inverted")
        return gates

    def reset_root(self, path, pin):
        """The net of the level that drives an asynchronous pin of a flop
        through buffers, inverters and a partition's port, and whether it
        inverts; None where the pin is unused."""
        module, outer = self.locate(path)
        net = pin_net(module, path[-1], pin)
        if net is None:
            return None, False
        net, inverted = self.upstream(module, net)
        if outer is not None:
            if net not in module.inputs:
                driver = module.drivers.get(net)
                if driver and TIE.match(driver[1]) or CONSTANT.fullmatch(net):
                    return None, False
                raise Broken(f"the {pin} of {display(path)} comes from {net} inside its partition")
            net, flipped = self.upstream(self.top, pin_net(self.top, outer, net))
            inverted ^= flipped
        driver = self.top.drivers.get(net)
        if driver and TIE.match(driver[1]) or CONSTANT.fullmatch(net):
            return None, False
        return net, inverted

    def cone(self, root, limit=16):
        """Ports and flops that feed a net through at most limit gates."""
        if root in self.cones:
            return self.cones[root]
        ports, flops = set(), set()
        pending, seen, gates = [root], set(), 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.fullmatch(net):
                continue
            if net in self.top.inputs:
                ports.add(net)
                continue
            driver = self.top.drivers.get(net)
            if driver is None:
                raise Broken(f"the reset net {root} is fed from {net}, which has no driver")
            instance, master, pin = driver
            if TIE.match(master):
                continue
            if SCAN_FLOP.match(master) and pin == "Q":
                flops.add(instance)
                continue
            gates += 1
            if pin not in ("X", "Y") or gates > limit:
                raise Broken(f"the reset net {root} is fed through {instance} ({master})")
            for input_pin in self.top.instances[instance][1]:
                if input_pin not in OUTPUT_PINS:
                    pending.append(pin_net(self.top, instance, input_pin))
        self.cones[root] = (ports, flops)
        return ports, flops

    def direct(self, root):
        if root is None:
            return set()
        if root in self.reset_ports:
            return {root}
        return self.cone(root)[0] & set(self.reset_ports)

    def domain(self, root):
        """The reset port whose domain a net drives: the port itself, a net
        fed from it, or one fed from a flop that such a net resets, which is
        how the synchronizer's last stage feeds its domain."""
        if root in self.domains:
            return self.domains[root]
        found = set(self.direct(root))
        if root not in self.reset_ports:
            for flop in self.cone(root)[1]:
                for pin in ASYNC_PINS:
                    found |= self.direct(self.reset_root((flop,), pin)[0])
        if len(found) > 1:
            raise Broken(f"the reset net {root} is fed from both {' and '.join(sorted(found))}")
        if not found:
            ports = ", ".join(sorted(self.cone(root)[0])) or "no port"
            raise Broken(f"the reset net {root} is fed from {ports} and no reset port")
        self.domains[root] = found.pop()
        return self.domains[root]

    def reset_of(self, path):
        """The reset port of a flop's domain and the value that it forces,
        or (None, None) for a flop without an asynchronous pin in use."""
        result = (None, None)
        for pin, value in ASYNC_PINS.items():
            root, inverted = self.reset_root(path, pin)
            if root is None:
                continue
            port = self.domain(root)
            if inverted:
                raise Broken(f"the {pin} of {display(path)} is the inverse of the {port} domain's reset {root}")
            if result[0] is not None:
                raise Broken(f"{display(path)} is both set and reset")
            result = (port, value)
        return result


def display(path):
    return "/".join(path)


def reference(path):
    """Hierarchical name of an instance of the device under test."""
    parts = [name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} " for name in path]
    return "dut." + ".".join(parts)


def write_cells(level, chains, table, include):
    """The table of flops and gates that the bench reads, and the include of
    its peeks at their pins."""
    gates = {}
    rows = []
    flops = []
    counts = dict.fromkeys(level.reset_ports, 0)
    for k, (length, _, _, chain) in sorted(chains.items()):
        for position, (path, inverted) in enumerate(chain):
            indices = []
            for gate in level.clock_gates(path):
                indices.append(gates.setdefault(gate, len(gates)))
            port, value = level.reset_of(path)
            domain = -1 if port is None else level.reset_ports.index(port)
            if port is not None:
                counts[port] += 1
            rows.append(f"flop {len(flops)} {k} {position} {int(inverted)} {domain} {-1 if value is None else value}"
                        f" {len(indices)} {' '.join(map(str, indices))}{' ' if indices else ''}{display(path)}")
            flops.append(path)
    if not gates:
        raise Broken(f"{level.top.name}: no flop on the chains is behind a clock gate")
    lines = [f"domain {index} {port} {counts[port]}" for index, port in enumerate(level.reset_ports)]
    lines += [f"gate {index} {display(gate)}" for gate, index in gates.items()]
    Path(table).write_text("\n".join(lines + rows) + "\n")

    text = [f"// Peeks of the bench at the scan cells of {level.top.name}, from scripts/scan_shift.py", "",
            f"localparam int FLOPS = {len(flops)};", f"localparam int GATES = {len(gates)};", "",
            "logic flop_d[FLOPS];", "logic flop_q[FLOPS];", "logic gate_enable[GATES];", "logic gate_test[GATES];", "",
            "function automatic void peek_gates();"]
    text += [f"    gate_enable[{index}] = {reference(gate)}.GATE;\n    gate_test[{index}] = {reference(gate)}.SCE;"
             for gate, index in gates.items()]
    text += ["endfunction", "", "function automatic void peek_flop_inputs();"]
    text += [f"    flop_d[{index}] = {reference(path)}.D;" for index, path in enumerate(flops)]
    text += ["endfunction", "", "function automatic void peek_flop_outputs();"]
    text += [f"    flop_q[{index}] = {reference(path)}.Q;" for index, path in enumerate(flops)]
    text += ["endfunction"]
    Path(include).write_text("\n".join(text) + "\n")
    return len(flops), len(gates), counts


def command_trace(args):
    blocks = {}
    block_modules = {}
    for path in args.block or []:
        for name, module in read_netlist(path).items():
            blocks[name] = chains_of(module, {})
            block_modules[name] = module
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise Broken(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    found = chains_of(top, blocks)
    if not found:
        raise Broken(f"{args.top} has no scan_in port")
    chains = {}
    lines = []
    for port in sorted(found, key=lambda p: int(re.search(r"\d+", p)[0])):
        k = int(re.search(r"\d+", port)[0])
        length, inverted, exit_port, _ = found[port]
        if exit_port != f"scan_out[{k}]":
            raise Broken(f"{args.top}: chain {k} leaves at {exit_port}")
        print(f"chain {k}: {length} flops{', inverted' if inverted else ''}")
        lines += [f"+length{k}={length}", f"+invert{k}={int(inverted)}"]
        chains[k] = found[port]
    lines.insert(0, f"+chains={len(chains)}")

    # Clock gates and reset domains
    folder = Path(args.plusargs).parent
    table = folder / "scan_cells.txt"
    flops, gates, counts = write_cells(Level(top, block_modules), chains, table, folder / "scan_cells.svh")
    print(f"{flops} flops behind {gates} clock gates;"
          f" {', '.join(f'{count} flops reset from {port}' for port, count in counts.items())}")
    lines += [f"+patterns={CAPTURE_PATTERNS}", f"+cells={table}"]
    Path(args.plusargs).write_text("\n".join(lines) + "\n")


# Lines of the bench: every line that begins with "scan " must be one of these
LINES = {
    "chain": re.compile(r"scan chain (\d+): .*(?P<verdict>PASS|FAIL)$"),
    "shift": re.compile(r"scan shift: (?P<verdict>PASS|FAIL)\b.*$"),
    "pattern": re.compile(r"scan capture pattern (\d+): (\d+) flops, (\d+) held behind a closed gate,"
                          r" (\d+) loaded through an open gate, (\d+) unknown, (\d+) wrong,"
                          r" (\d+) gates open by their test enable: (?P<verdict>PASS|FAIL)$"),
    "capture": re.compile(r"scan capture: (\d+) patterns, (\d+) flops, (\d+) held behind a closed gate,"
                          r" (\d+) loaded through an open gate, (\d+) of (\d+) gates seen closed,"
                          r" (\d+) seen open, (\d+) both: (?P<verdict>PASS|FAIL)$"),
    "reset": re.compile(r"scan reset (\w+): (\d+) of (\d+) flops at their reset value,"
                        r" (\d+) other flops kept their value, (\d+) wrong: (?P<verdict>PASS|FAIL)$"),
    "detail": re.compile(r"scan (capture pattern \d+ (flop|gate)|reset \w+ flop) \S+: .*FAIL$"),
}


def read_cells(path):
    """Flop and gate counts and the reset domains of a trace's table."""
    flops, gates, domains = 0, 0, {}
    for line in Path(path).read_text().splitlines():
        words = line.split() or [""]
        if words[0] == "flop":
            flops += 1
        elif words[0] == "gate":
            gates += 1
        elif words[0] == "domain":
            domains[words[2]] = int(words[3])
    return flops, gates, domains


def command_check(args):
    """Every traced chain must have a PASS line in the log, as must the
    capture test, each of its patterns and each reset domain, with counts that
    agree with the trace; any other line of the bench fails."""
    try:
        log = Path(args.log).read_text(errors="replace")
    except OSError as error:
        raise Broken(f"no simulation log: {error}")
    plusargs = Path(args.plusargs).read_text()
    expected = [int(m[1]) for m in re.finditer(r"^\+length(\d+)=", plusargs, re.M)]
    patterns = re.search(r"^\+patterns=(\d+)$", plusargs, re.M)
    cells = re.search(r"^\+cells=(.+)$", plusargs, re.M)
    if not patterns or not cells:
        raise Broken(f"{args.plusargs} gives no capture patterns or no table of cells")
    flops, gates, domains = read_cells(cells[1])
    failed = 0

    found = {kind: [] for kind in LINES}
    for line in log.splitlines():
        if not line.startswith("scan "):
            continue
        for kind, pattern in LINES.items():
            match = pattern.fullmatch(line)
            if match:
                found[kind].append(match)
                break
        else:
            print(f"FAIL unparsed line: {line[:160]}")
            failed += 1

    def judge(what, matches, agrees):
        if len(matches) != 1:
            print(f"FAIL {what}: the simulation reports {'nothing' if not matches else f'{len(matches)} lines'}")
            return 1
        line = matches[0]
        print(line[0])
        if line["verdict"] != "PASS":
            return 1
        if not agrees(line):
            print(f"FAIL {what}: its counts disagree with the trace or are zero")
            return 1
        return 0

    for k in expected:
        failed += judge(f"chain {k}", [m for m in found["chain"] if int(m[1]) == k], lambda m: True)
    failed += judge("shift", found["shift"], lambda m: True)
    for n in range(1, int(patterns[1]) + 1):
        failed += judge(f"capture pattern {n}", [m for m in found["pattern"] if int(m[1]) == n],
                        lambda m: int(m[2]) == flops)
    failed += judge("capture", found["capture"],
                    lambda m: int(m[1]) == int(patterns[1]) and int(m[2]) == flops and int(m[6]) == gates
                    and int(m[3]) > 0 and int(m[4]) > 0)
    for port, count in domains.items():
        failed += judge(f"reset {port}", [m for m in found["reset"] if m[1] == port],
                        lambda m: count > 0 and int(m[2]) == count and int(m[3]) == count)
    stray = [m for m in found["reset"] if m[1] not in domains] + [m for m in found["chain"] if int(m[1]) not in expected]
    for match in stray:
        print(f"FAIL line of no traced chain or domain: {match[0]}")
        failed += 1
    for match in found["detail"]:
        print(match[0][:200])
    failed += len(found["detail"])

    if failed or not expected or not domains:
        print(f"scan-shift {args.level}: FAIL")
        return 1
    print(f"scan-shift {args.level}: PASS ({len(expected)} chains, {patterns[1]} capture patterns,"
          f" resets {' and '.join(domains)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the bench's plusargs")
    tracing.add_argument("top")
    tracing.add_argument("netlist")
    tracing.add_argument("plusargs")
    tracing.add_argument("--block", action="append", help="netlist of a partition that the top's chains run through")
    checking = commands.add_parser("check", help="judge the simulation's log")
    checking.add_argument("level")
    checking.add_argument("plusargs")
    checking.add_argument("log")
    args = parser.parse_args()
    try:
        if args.command == "trace":
            command_trace(args)
            return 0
        return command_check(args)
    except (OSError, Broken) as error:
        print(f"FAIL scan-shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
