#!/usr/bin/env python3
"""Proves that the ring node's error counter stops at 0xFFFF.

Yosys reads the ring node and maps it to single-bit gates. We then evaluate
the next state of error_count, with its clock gate, for every count and every
pair of ev_error_stream and ev_error_result at once, one lane a case, with
rst_n high, scan_en low and every other input and register unknown. Each
case must give min(count + events, 0xFFFF), and an unknown bit fails it.
"""

import argparse
import json
import os
import re
import subprocess
import sys

TOP = "ncc_ring_node"
REGISTER = "error_count"
EVENTS = ("ev_error_stream", "ev_error_result")
CLOCK = "clk"
RESET = "rst_n"
HELD = {"rst_n": 1, "scan_en": 0}

WIDTH = 16
TOP_VALUE = (1 << WIDTH) - 1
LANE_BITS = len(EVENTS) + WIDTH
LANES = 1 << LANE_BITS
ALL = (1 << LANES) - 1

# A bit over every lane is the pair (lanes where it is 1, lanes where it is 0)
ONE = (ALL, 0)
ZERO = (0, ALL)
UNKNOWN = (0, 0)


class ProofError(Exception):
    pass


def t_not(a):
    return (a[1], a[0])


def t_and(a, b):
    return (a[0] & b[0], a[1] | b[1])


def t_or(a, b):
    return (a[0] | b[0], a[1] & b[1])


def t_xor(a, b):
    return ((a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1]))


def t_mux(a, b, s):
    return ((s[1] & a[0]) | (s[0] & b[0]) | (a[0] & b[0]),
            (s[1] & a[1]) | (s[0] & b[1]) | (a[1] & b[1]))


GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: t_not(p["A"]),
    "$_AND_": lambda p: t_and(p["A"], p["B"]),
    "$_NAND_": lambda p: t_not(t_and(p["A"], p["B"])),
    "$_OR_": lambda p: t_or(p["A"], p["B"]),
    "$_NOR_": lambda p: t_not(t_or(p["A"], p["B"])),
    "$_XOR_": lambda p: t_xor(p["A"], p["B"]),
    "$_XNOR_": lambda p: t_not(t_xor(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: t_and(p["A"], t_not(p["B"])),
    "$_ORNOT_": lambda p: t_or(p["A"], t_not(p["B"])),
    "$_MUX_": lambda p: t_mux(p["A"], p["B"], p["S"]),
    "$_NMUX_": lambda p: t_not(t_mux(p["A"], p["B"], p["S"])),
    "$_AOI3_": lambda p: t_not(t_or(t_and(p["A"], p["B"]), p["C"])),
    "$_OAI3_": lambda p: t_not(t_and(t_or(p["A"], p["B"]), p["C"])),
    "$_AOI4_": lambda p: t_not(t_or(t_and(p["A"], p["B"]), t_and(p["C"], p["D"]))),
    "$_OAI4_": lambda p: t_not(t_and(t_or(p["A"], p["B"]), t_or(p["C"], p["D"]))),
}

# Flip-flops as the gate mapping writes them: clock, reset and enable letters
FLOP = re.compile(r"^\$_(DFF|DFFE|ALDFF|ALDFFE)_([NP])([NP]?)([01]?)([NP]?)_$")


def lane_pattern(bit):
    """Lanes whose number has the given bit set."""
    half = 1 << bit
    period = half << 1
    return (((1 << half) - 1) << half) * (ALL // ((1 << period) - 1))


def bits_of(value_one, value_zero, lane):
    return "1" if value_one >> lane & 1 else "0" if value_zero >> lane & 1 else "x"


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise ProofError(f"cannot read {path}: {error}")
        if TOP not in design.get("modules", {}):
            raise ProofError(f"module {TOP} is not in {path}")
        module = design["modules"][TOP]
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = {}
        self.driver = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.ports[bit] = (name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise ProofError(f"cell {name} ({cell['type']}) gives no direction for pin {pin}")
                if directions[pin] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, pin)

    def name_of(self, bit):
        names = sorted(name for name, net in self.nets.items() if bit in net["bits"] and not net.get("hide_name"))
        if not names:
            return f"bit {bit}"
        bits = self.nets[names[0]]["bits"]
        return names[0] if len(bits) == 1 else f"{names[0]}[{bits.index(bit)}]"

    def net(self, name):
        if name not in self.nets:
            raise ProofError(f"{TOP} has no net {name}")
        return self.nets[name]["bits"]

    def port_bit(self, name):
        bits = [bit for bit, (port, _) in self.ports.items() if port == name]
        if len(bits) != 1:
            raise ProofError(f"{TOP} has no one-bit input {name}")
        return bits[0]

    def pin(self, cell, name):
        bits = self.cells[cell]["connections"].get(name)
        if bits is None or len(bits) != 1:
            raise ProofError(f"cell {cell} ({self.cells[cell]['type']}) has no one-bit pin {name}")
        return bits[0]


class Evaluator:
    """Bits through the gates, from given sources; anything else is unknown."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.values = dict(sources)
        self.busy = set()
        self.unknown_sources = set()

    def bit(self, bit):
        if isinstance(bit, str):
            return {"0": ZERO, "1": ONE}.get(bit, UNKNOWN)
        if bit in self.values:
            return self.values[bit]
        if bit in self.busy:
            raise ProofError(f"combinational loop through bit {bit}")
        driver = self.netlist.driver.get(bit)
        if driver is None or bit in self.netlist.ports:
            self.unknown_sources.add(bit)
            return UNKNOWN
        name, pin = driver
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind not in GATES:
            if FLOP.match(kind) or not kind.startswith("$"):
                self.unknown_sources.add(bit)
                return UNKNOWN
            raise ProofError(f"the evaluation does not know cell {name} ({kind})")
        self.busy.add(bit)
        inputs = {p: self.bit(b[0]) for p, b in cell["connections"].items() if p != "Y"}
        self.busy.discard(bit)
        self.values[bit] = GATES[kind](inputs)
        return self.values[bit]


def read_rtl(files, liberty, out_dir):
    missing = [f for f in files + liberty if not os.path.isfile(f)]
    if missing:
        raise ProofError(f"missing file {', '.join(missing)}")
    os.makedirs(out_dir, exist_ok=True)
    json_path = os.path.join(out_dir, "ring_node.json")
    log_path = os.path.join(out_dir, "yosys.log")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    script += (f"read_slang {' '.join(files)} --top {TOP}; hierarchy -top {TOP}; proc; flatten; "
               f"opt_clean; techmap; opt_clean; write_json {json_path}")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise ProofError(f"cannot run yosys: {error}")
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-3:]
        raise ProofError(f"yosys exited with {result.returncode}: {' / '.join(tail)}")
    return json_path


def counter_flops(netlist):
    """The register's flip-flops in bit order, with their clock, reset and enable checked."""
    bits = netlist.net(REGISTER)
    if len(bits) != WIDTH:
        raise ProofError(f"{REGISTER} has {len(bits)} bits, not {WIDTH}")
    reset_bit = netlist.port_bit(RESET)
    flops = []
    for index, bit in enumerate(bits):
        if bit not in netlist.driver:
            raise ProofError(f"{REGISTER}[{index}] has no driver")
        name, pin = netlist.driver[bit]
        kind = netlist.cells[name]["type"]
        match = FLOP.match(kind)
        if not match or pin != "Q":
            raise ProofError(f"{REGISTER}[{index}] comes from {name} ({kind}.{pin}), not a flip-flop")
        family, clock_edge, reset_level, reset_value, enable_level = match.groups()
        if clock_edge != "P":
            raise ProofError(f"{REGISTER}[{index}] ({kind}) is clocked on the falling edge")

        # Cleared by rst_n low, asynchronously
        if family.startswith("ALDFF"):
            if reset_level != "N" or netlist.pin(name, "L") != reset_bit or netlist.pin(name, "AD") != "0":
                raise ProofError(f"{REGISTER}[{index}] ({kind}) is not loaded with 0 while {RESET} is low")
        elif reset_value:
            if reset_level != "N" or reset_value != "0" or netlist.pin(name, "R") != reset_bit:
                raise ProofError(f"{REGISTER}[{index}] ({kind}) is not cleared while {RESET} is low")
        else:
            raise ProofError(f"{REGISTER}[{index}] ({kind}) has no asynchronous reset")

        enable = (netlist.pin(name, "E"), enable_level) if family.endswith("E") else None
        flops.append({"name": name, "q": bit, "d": netlist.pin(name, "D"), "clock": netlist.pin(name, "C"),
                      "enable": enable})
    if len({f["clock"] for f in flops}) != 1:
        raise ProofError(f"the bits of {REGISTER} are not on one clock")
    return flops


def clock_gate(netlist, clock):
    """The gate cell in front of the register, or None when it is on clk itself."""
    clk_bit = netlist.port_bit(CLOCK)
    if clock == clk_bit:
        return None
    if clock not in netlist.driver:
        raise ProofError(f"the clock of {REGISTER} has no driver")
    name, pin = netlist.driver[clock]
    cell = netlist.cells[name]
    pins = set(cell["connections"])
    if cell["type"].startswith("$") or pin != "GCLK" or not {"CLK", "GATE"} <= pins:
        raise ProofError(f"the clock of {REGISTER} comes from {name} ({cell['type']}.{pin}), not a clock gate")
    if netlist.pin(name, "CLK") != clk_bit:
        raise ProofError(f"clock gate {name} is not on {CLOCK}")
    return name


def expected_bits():
    """(ones, zeros) of each bit of min(count + events, 0xFFFF), over every lane."""
    columns = [bytearray(LANES // 8) for _ in range(WIDTH)]
    for lane in range(LANES):
        value = min((lane >> len(EVENTS)) + bin(lane & ((1 << len(EVENTS)) - 1)).count("1"), TOP_VALUE)
        byte, shift = lane >> 3, lane & 7
        for k in range(WIDTH):
            if value >> k & 1:
                columns[k][byte] |= 1 << shift
    ones = [int.from_bytes(column, "little") for column in columns]
    return [(one, ALL & ~one) for one in ones]


def describe(lane, next_state):
    count = lane >> len(EVENTS)
    events = ", ".join(f"{name} {lane >> k & 1}" for k, name in enumerate(EVENTS))
    got = "".join(bits_of(one, zero, lane) for one, zero in reversed(next_state))
    value = f"0x{int(got, 2):04X}" if "x" not in got else f"{got} (binary, x undecided)"
    return count, events, value


def prove(netlist):
    lines = []
    flops = counter_flops(netlist)
    gate = clock_gate(netlist, flops[0]["clock"])
    lines.append(f"{REGISTER}: {WIDTH} flip-flops cleared by {RESET}, clocked "
                 + (f"through {gate} ({netlist.cells[gate]['type']}) from {CLOCK}" if gate else f"by {CLOCK}"))

    sources = {}
    for name, value in HELD.items():
        sources[netlist.port_bit(name)] = ONE if value else ZERO
    for k, name in enumerate(EVENTS):
        sources[netlist.port_bit(name)] = (lane_pattern(k), ALL & ~lane_pattern(k))
    for k, flop in enumerate(flops):
        pattern = lane_pattern(len(EVENTS) + k)
        sources[flop["q"]] = (pattern, ALL & ~pattern)
    evaluation = Evaluator(netlist, sources)

    # Open gate: its enable or its test enable
    if gate:
        gate_open = evaluation.bit(netlist.pin(gate, "GATE"))
        if "SCE" in netlist.cells[gate]["connections"]:
            gate_open = t_or(gate_open, evaluation.bit(netlist.pin(gate, "SCE")))
    else:
        gate_open = ONE

    next_state = []
    for flop in flops:
        load = gate_open
        if flop["enable"]:
            enable = evaluation.bit(flop["enable"][0])
            load = t_and(load, enable if flop["enable"][1] == "P" else t_not(enable))
        next_state.append(t_mux(sources[flop["q"]], evaluation.bit(flop["d"]), load))
    unknown = sorted(netlist.name_of(bit) for bit in evaluation.unknown_sources)
    held = ", ".join(f"{name} = {value}" for name, value in HELD.items())
    lines.append(f"{len(evaluation.values) - len(sources)} gate outputs evaluated over {LANES:,} cases "
                 f"({TOP_VALUE + 1:,} counts, {1 << len(EVENTS)} event pairs) with {held}")
    if unknown:
        lines.append(f"{len(unknown)} other source bits unknown: " + ", ".join(unknown[:8])
                     + (", ..." if len(unknown) > 8 else ""))
    lines.append(f"gate open in {bin(gate_open[0]).count('1'):,} cases, closed in {bin(gate_open[1]).count('1'):,}, "
                 f"unknown in {LANES - bin(gate_open[0] | gate_open[1]).count('1'):,}")

    # Top of the range, as the table of the specification
    for count in range(TOP_VALUE - 2, TOP_VALUE + 1):
        row = []
        for events, label in enumerate(("none", "stream", "result", "both")):
            _, _, value = describe((count << len(EVENTS)) | events, next_state)
            row.append(f"{label} {value}")
        lines.append(f"count 0x{count:04X}, events " + ", ".join(row))

    # Every case against the rule, a counterexample from the top of the range first
    wrong = 0
    for got, want in zip(next_state, expected_bits()):
        wrong |= ALL & ~((got[0] & want[0]) | (got[1] & want[1]))
    if wrong:
        failing = bin(wrong).count("1")
        lane = (wrong & -wrong).bit_length() - 1
        for top_lane in range(((TOP_VALUE - 2) << len(EVENTS)), LANES):
            if wrong >> top_lane & 1:
                lane = top_lane
                break
        count, events, value = describe(lane, next_state)
        expected = min(count + bin(lane & ((1 << len(EVENTS)) - 1)).count("1"), TOP_VALUE)
        raise ProofError(f"{failing:,} of {LANES:,} cases wrong; count 0x{count:04X} with {events} "
                         f"gives {value}, expected 0x{expected:04X}", lines)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", nargs="+", help="the ring node and the modules it instantiates")
    parser.add_argument("--liberty", action="append", default=[], help="cell library, read as black boxes")
    parser.add_argument("--out", default="build/own_checks/errors", help="folder for the netlist and the log")
    args = parser.parse_args(argv)

    sys.setrecursionlimit(20000)
    try:
        netlist = Netlist(read_rtl(args.rtl, args.liberty, args.out))
        for line in prove(netlist):
            print(f"errors-proof: {line}")
    except ProofError as error:
        message = error.args[0]
        for line in (error.args[1] if len(error.args) > 1 else []):
            print(f"errors-proof: {line}")
        print(f"errors-proof: FAIL, {message}")
        return 1
    except (KeyError, ValueError, IndexError, RecursionError) as error:
        print(f"errors-proof: FAIL, the netlist could not be read ({type(error).__name__}: {error})")
        return 1
    print(f"errors-proof: PASS, next {REGISTER} = min({REGISTER} + {' + '.join(EVENTS)}, 0x{TOP_VALUE:04X}) "
          f"in all {LANES:,} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
