#!/usr/bin/env python3
"""Scan chains of a routed netlist: their traced lengths, and the verdict of a shift simulation."""

import argparse
import re
import sys
from pathlib import Path

# Cells that pass a chain on unchanged or inverted: name, input, output.
BUFFERS = [(re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$"), "A", "X", False),
           (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True)]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        # net: [(instance, master, pin)]
        self.loads = {}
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
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text) or re.fullmatch(r"\d+'[bh][01xz]+", text):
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
    """Length and inversion of the chain that enters at an input port, and the
    output port where it leaves. Flops and block chains on the way go into
    visited."""
    net = port
    length, inverted = 0, False
    last = f"port {port}"
    while True:
        stops = next_stops(module, net, blocks)
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise Broken(f"{module.name} {port}: after {length} flops ({last}) the chain reaches {names}")
        kind, where, flipped = stops[0]
        inverted ^= flipped
        if kind == "port":
            return length, inverted, where
        if kind == "flop":
            length += 1
            last = where
            visited.append(where)
            net = pin_net(module, where, "Q")
            if net is None:
                raise Broken(f"{module.name}: flop {where} has no Q net")
        else:
            instance, pin = where
            visited.append(where)
            inner, inner_inverted, exit_port = blocks[module.instances[instance][0]][pin]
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


def command_trace(args):
    top = None
    blocks = {}
    for path in args.block or []:
        for name, module in read_netlist(path).items():
            blocks[name] = chains_of(module, {})
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise Broken(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    chains = chains_of(top, blocks)
    if not chains:
        raise Broken(f"{args.top} has no scan_in port")
    lines = []
    for port in sorted(chains, key=lambda p: int(re.search(r"\d+", p)[0])):
        k = int(re.search(r"\d+", port)[0])
        length, inverted, exit_port = chains[port]
        if exit_port != f"scan_out[{k}]":
            raise Broken(f"{args.top}: chain {k} leaves at {exit_port}")
        print(f"chain {k}: {length} flops{', inverted' if inverted else ''}")
        lines += [f"+length{k}={length}", f"+invert{k}={int(inverted)}"]
    lines.insert(0, f"+chains={len(chains)}")
    Path(args.plusargs).write_text("\n".join(lines) + "\n")


def command_check(args):
    """Every traced chain must have a PASS line in the log, and none a FAIL."""
    try:
        log = Path(args.log).read_text(errors="replace")
    except OSError as error:
        raise Broken(f"no simulation log: {error}")
    expected = [int(m[1]) for m in re.finditer(r"^\+length(\d+)=", Path(args.plusargs).read_text(), re.M)]
    failed = 0
    for k in expected:
        line = re.search(rf"^scan chain {k}: .*$", log, re.M)
        if not line:
            print(f"FAIL chain {k}: the simulation reports nothing")
            failed += 1
        elif not line[0].endswith("PASS"):
            print(line[0])
            failed += 1
        else:
            print(line[0])
    if not re.search(r"^scan shift: PASS", log, re.M):
        print("FAIL the simulation did not end with its PASS line")
        failed += 1
    if failed or not expected:
        print(f"scan-shift {args.level}: FAIL")
        return 1
    print(f"scan-shift {args.level}: PASS ({len(expected)} chains)")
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
