#!/usr/bin/env python3
"""Proves that one register of the top changes nothing if its reset is taken away.

Reads the flattened RTL of the top as Yosys writes it (write_json) and
settles three things for the register named, with test_mode held at 0:

1. Its data input is 0 whenever the reset is asserted. Every source of the
   input's combinational cone is taken as unknown, except registers that
   the same reset holds, which are at their reset values, and the held
   inputs; a three-valued evaluation of the cone must give 0.
2. The reset comes from a synchronizer of two registers, cleared together
   and clocked by the register's own clock, so that at least one edge of
   that clock comes while the reset is still asserted, before it is
   released. At that edge a register without its reset also loads 0.
3. Nothing the register drives looks at it while the reset is asserted:
   every end of its combinational fan-out (a register input, a cell pin or
   an output port) is a register that the same reset holds, or gives the
   same known value whether the register is 0 or 1, with the reset asserted
   and every other source unknown.

From 1 and 2 a copy without the reset holds the same value as the design
whenever the reset is released, and from 3 the two differ nowhere while it
is asserted. A cell type that the evaluation does not know, or a cone it
cannot settle, fails the proof.
"""

import argparse
import json
import sys

SEQUENTIAL = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$memrd", "$memrd_v2",
              "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem", "$mem_v2")
X = "x"


class ProofError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise ProofError(f"module {top} is not in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise ProofError(f"cell {name} ({cell['type']}) gives no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))
        self.input_bits = {}
        self.output_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                target = self.input_bits if port["direction"] == "input" else self.output_bits
                target[bit] = (name, index)

    def net(self, name):
        if name not in self.nets:
            raise ProofError(f"no net {name}")
        bits = self.nets[name]["bits"]
        if len(bits) != 1 or isinstance(bits[0], str):
            raise ProofError(f"net {name} is not a single driven bit")
        return bits[0]

    def register_of(self, bit):
        if isinstance(bit, str):
            raise ProofError(f"the input is the constant {bit}, not another register")
        if bit not in self.driver:
            raise ProofError(f"bit {bit} has no driving cell")
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] not in ("$aldff", "$adff") or port != "Q":
            raise ProofError(f"bit {bit} is driven by {name} ({cell['type']}.{port}), not a register with a reset")
        return name, cell, index


def param(cell, key, default=0):
    value = cell["parameters"].get(key)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


def reset_of(cell):
    """(reset bit, active level, reset value bits) of a register with an asynchronous reset, else None."""
    if cell["type"] == "$aldff":
        return cell["connections"]["ALOAD"][0], param(cell, "ALOAD_POLARITY"), cell["connections"]["AD"]
    if cell["type"] == "$adff":
        width = param(cell, "WIDTH")
        value = param(cell, "ARST_VALUE")
        return (cell["connections"]["ARST"][0], param(cell, "ARST_POLARITY"),
                [str(value >> k & 1) for k in range(width)])
    return None


# Three-valued evaluation of Yosys's internal cells

def extend(bits, width, signed):
    bits = list(bits[:width])
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


def known(bits):
    return all(b != X for b in bits)


def to_int(bits):
    return sum(int(b) << k for k, b in enumerate(bits))


def to_bits(value, width):
    return [str(value >> k & 1) for k in range(width)]


def t_not(a):
    return X if a == X else str(1 - int(a))


def t_and(a, b):
    if a == "0" or b == "0":
        return "0"
    if a == "1" and b == "1":
        return "1"
    return X


def t_or(a, b):
    if a == "1" or b == "1":
        return "1"
    if a == "0" and b == "0":
        return "0"
    return X


def t_xor(a, b):
    if X in (a, b):
        return X
    return str(int(a) ^ int(b))


def t_reduce_or(bits):
    out = "0"
    for b in bits:
        out = t_or(out, b)
    return out


def t_reduce_and(bits):
    out = "1"
    for b in bits:
        out = t_and(out, b)
    return out


def matches(k, s_bits):
    return all(b == X or int(b) == (k >> i & 1) for i, b in enumerate(s_bits))


def merge(choices):
    if not choices:
        raise ProofError("no choice left in a multiplexer")
    return [c[0] if all(x == c[0] for x in c) else X for c in zip(*choices)]


def evaluate_cell(cell, inputs):
    kind = cell["type"]
    a_signed = bool(param(cell, "A_SIGNED"))
    b_signed = bool(param(cell, "B_SIGNED"))
    width = param(cell, "Y_WIDTH") or param(cell, "WIDTH")
    A = inputs.get("A", [])
    B = inputs.get("B", [])
    if kind in ("$not", "$pos"):
        a = extend(A, width, a_signed)
        return a if kind == "$pos" else [t_not(x) for x in a]
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a, b = extend(A, width, a_signed and b_signed), extend(B, width, a_signed and b_signed)
        op = {"$and": t_and, "$or": t_or, "$xor": t_xor, "$xnor": lambda p, q: t_not(t_xor(p, q))}[kind]
        return [op(p, q) for p, q in zip(a, b)]
    if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$reduce_xor", "$logic_and", "$logic_or"):
        if kind == "$reduce_and":
            y = t_reduce_and(A)
        elif kind == "$reduce_xor":
            y = X if not known(A) else str(A.count("1") % 2)
        elif kind == "$logic_not":
            y = t_not(t_reduce_or(A))
        elif kind == "$logic_and":
            y = t_and(t_reduce_or(A), t_reduce_or(B))
        elif kind == "$logic_or":
            y = t_or(t_reduce_or(A), t_reduce_or(B))
        else:
            y = t_reduce_or(A)
        return [y] + ["0"] * (width - 1)
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(A), len(B))
        a, b = extend(A, size, a_signed and b_signed), extend(B, size, a_signed and b_signed)
        if any(p != X and q != X and p != q for p, q in zip(a, b)):
            equal = "0"
        elif known(a) and known(b):
            equal = "1"
        else:
            equal = X
        y = equal if kind in ("$eq", "$eqx") else t_not(equal)
        return [y] + ["0"] * (width - 1)
    if kind == "$mux":
        s = inputs["S"][0]
        if s == "0":
            return list(A)
        if s == "1":
            return list(B)
        return [p if p == q else X for p, q in zip(A, B)]
    if kind == "$bmux":
        s_bits = inputs["S"]
        choices = [A[k * width:(k + 1) * width] for k in range(1 << len(s_bits))]
        return merge([c for k, c in enumerate(choices) if matches(k, s_bits)])
    if kind == "$pmux":
        s_bits = inputs["S"]
        cases = [B[k * width:(k + 1) * width] for k in range(len(s_bits))]
        if all(b == "0" for b in s_bits):
            return list(A)
        if s_bits.count("1") == 1 and X not in s_bits:
            return cases[s_bits.index("1")]
        if s_bits.count("1") > 1:
            return [X] * width
        possible = [cases[k] for k, b in enumerate(s_bits) if b == X]
        possible += [cases[k] for k, b in enumerate(s_bits) if b == "1"]
        if "1" not in s_bits:
            possible.append(list(A))
        return merge(possible)
    if kind == "$demux":
        s_bits = inputs["S"]
        a_width = param(cell, "WIDTH")
        out = []
        for k in range(1 << len(s_bits)):
            if matches(k, s_bits) and known(s_bits):
                out += list(A)
            elif matches(k, s_bits):
                out += [t_and(a, X) for a in A]
            else:
                out += ["0"] * a_width
        return out
    if kind == "$shiftx":
        if not known(B):
            return [X] * width
        shift = to_int(B)
        if b_signed and B and B[-1] == "1":
            shift -= 1 << len(B)
        return [A[k + shift] if 0 <= k + shift < len(A) else X for k in range(width)]
    if kind in ("$add", "$sub", "$mul", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$neg"):
        if not (known(A) and known(B)):
            return [X] * width
        size = max(len(A), len(B), width)
        a = to_int(extend(A, size, a_signed and b_signed))
        b = to_int(extend(B, size, a_signed and b_signed)) if B else 0
        if a_signed and b_signed:
            a = a - (1 << size) if a >> (size - 1) else a
            b = b - (1 << size) if b >> (size - 1) else b
        result = {"$add": lambda: a + b, "$sub": lambda: a - b, "$mul": lambda: a * b,
                  "$lt": lambda: int(a < b), "$le": lambda: int(a <= b), "$gt": lambda: int(a > b),
                  "$ge": lambda: int(a >= b), "$shl": lambda: a << b, "$shr": lambda: a >> b,
                  "$neg": lambda: -a}[kind]()
        return to_bits(result % (1 << width), width)
    raise ProofError(f"the evaluation does not know cell type {kind}")


class Evaluator:
    """Evaluates bits through combinational cells from given source values."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = dict(sources)
        self.memo = {}
        self.cells_seen = set()

    def bit(self, bit):
        if isinstance(bit, str):
            return "0" if bit == "0" else "1" if bit == "1" else X
        if bit in self.sources:
            return self.sources[bit]
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.netlist.input_bits or bit not in self.netlist.driver:
            return X
        name, port, index = self.netlist.driver[bit]
        cell = self.netlist.cells[name]
        if cell["type"] in SEQUENTIAL or not cell["type"].startswith("$"):
            return X
        self.memo[bit] = X
        self.cells_seen.add(name)
        inputs = {p: [self.bit(b) for b in bits] for p, bits in cell["connections"].items()
                  if cell["port_directions"][p] == "input"}
        outputs = evaluate_cell(cell, inputs)
        for k, b in enumerate(cell["connections"][port]):
            if not isinstance(b, str):
                self.memo[b] = outputs[k]
        return self.memo[bit]


def held_registers(netlist, reset_bit, level):
    """Values of every register bit that the reset holds while asserted."""
    values = {}
    for cell in netlist.cells.values():
        reset = reset_of(cell)
        if reset and reset[0] == reset_bit and reset[1] == level:
            for q, v in zip(cell["connections"]["Q"], reset[2]):
                if not isinstance(q, str):
                    values[q] = v if v in ("0", "1") else X
    return values


def fanout_ends(netlist, start):
    """Ends of the combinational fan-out of a bit: (kind, name, port, bit)."""
    ends = []
    seen = set()
    stack = [start]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.output_bits:
            ends.append(("port", netlist.output_bits[bit][0], "", bit))
        for name, port, index in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            if cell["type"] in SEQUENTIAL or not cell["type"].startswith("$"):
                ends.append(("cell", name, port, bit))
                continue
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"][out_port] == "output":
                    stack.extend(b for b in bits if not isinstance(b, str))
    return ends


def prove(netlist, register, reset_name, held):
    lines = []
    q_bit = netlist.net(register)
    reg_name, reg, _ = netlist.register_of(q_bit)
    reset_bit, level, reset_value = reset_of(reg)
    if reset_bit != netlist.net(reset_name):
        raise ProofError(f"{register} is not reset by {reset_name}")
    clock = reg["connections"]["CLK"][0]
    d_bit = reg["connections"]["D"][0]
    lines.append(f"register {register}: {reg['type']} reset by {reset_name} (active {level}) to {reset_value[0]}")

    base = {netlist.net(name): value for name, value in held.items()}
    asserted = dict(base)
    asserted[reset_bit] = str(level)
    asserted.update(held_registers(netlist, reset_bit, level))
    asserted.pop(q_bit, None)

    # 1. The data input under reset
    evaluation = Evaluator(netlist, asserted)
    value = evaluation.bit(d_bit)
    lines.append(f"data input with {reset_name} asserted: {value} ({len(evaluation.cells_seen)} cells evaluated)")
    if value != reset_value[0]:
        raise ProofError(f"the data input of {register} is {value} with the reset asserted, not {reset_value[0]}")

    # 2. The synchronizer in front of the reset
    evaluation = Evaluator(netlist, base)
    chain = []
    bit = reset_bit
    while bit not in netlist.driver or netlist.cells[netlist.driver[bit][0]]["type"] not in ("$aldff", "$adff"):
        if bit not in netlist.driver:
            raise ProofError(f"{reset_name} does not come from a register")
        name, port, index = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] == "$mux":
            # The test mode's bypass: the held select must choose one side.
            select = evaluation.bit(cell["connections"]["S"][0])
            if select == X:
                raise ProofError(f"{reset_name} passes through {name} ($mux) with a free select")
            bit = cell["connections"]["A" if select == "0" else "B"][index]
            continue
        if cell["type"] not in ("$or", "$logic_or", "$and", "$logic_and", "$pos"):
            raise ProofError(f"{reset_name} passes through {name} ({cell['type']}) on its way from a register")
        ins = [b for p in ("A", "B") for b in cell["connections"].get(p, [])]
        free = [b for b in ins if evaluation.bit(b) == X]
        if len(free) != 1:
            raise ProofError(f"{reset_name} depends on {len(free)} free inputs of {name}")
        bit = free[0]
    stage2_name, stage2, stage2_index = netlist.register_of(bit)
    stage1_name, stage1, stage1_index = netlist.register_of(stage2["connections"]["D"][stage2_index])
    for name, cell, index in ((stage2_name, stage2, stage2_index), (stage1_name, stage1, stage1_index)):
        r = reset_of(cell)
        if cell["connections"]["CLK"][0] != clock:
            raise ProofError(f"synchronizer register {name} is not clocked with {register}")
        if r[2][index] != ("0" if level == 0 else "1"):
            raise ProofError(f"synchronizer register {name} is not cleared to the asserted level")
        chain.append(f"{name}[{index}]")
    if reset_of(stage1)[:2] != reset_of(stage2)[:2]:
        raise ProofError("the synchronizer's two registers do not share their reset")
    lines.append(f"{reset_name} comes from {chain[1]} through {chain[0]}, cleared together, on the register's clock")

    # 3. What the register drives, while the reset is asserted
    ends = fanout_ends(netlist, q_bit)
    held_by_reset = 0
    settled = 0
    for kind, name, port, bit in ends:
        if kind == "cell":
            cell = netlist.cells[name]
            r = reset_of(cell)
            if r and r[0] == reset_bit and r[1] == level and port in ("D", "EN"):
                held_by_reset += 1
                continue
        values = []
        for v in ("0", "1"):
            sources = dict(asserted)
            sources[q_bit] = v
            values.append(Evaluator(netlist, sources).bit(bit))
        if values[0] != values[1] or values[0] == X:
            raise ProofError(f"{kind} {name} {port} reads {register} while the reset is asserted "
                             f"({values[0]} with it at 0, {values[1]} with it at 1)")
        settled += 1
        lines.append(f"fan-out {kind} {name}.{port}: {values[0]} whatever {register} holds, with the reset asserted")
    if not ends:
        raise ProofError(f"{register} drives nothing")
    lines.append(f"fan-out: {len(ends)} ends, {held_by_reset} held by the reset, {settled} independent of it")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flattened top from Yosys's write_json")
    parser.add_argument("--top", default="ncc_matcher")
    parser.add_argument("--register", required=True, help="net of the register's output")
    parser.add_argument("--reset", required=True, help="net of the register's reset")
    parser.add_argument("--hold", action="append", default=[], help="NET=VALUE, an input held during the proof")
    args = parser.parse_args(argv)

    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            print(f"unreset-proof: FAIL, --hold {item} is not NET=0 or NET=1")
            return 1
        held[name] = value
    try:
        netlist = Netlist(args.netlist, args.top)
        for line in prove(netlist, args.register, args.reset, held):
            print(f"unreset-proof: {line}")
    except (ProofError, KeyError, ValueError) as error:
        print(f"unreset-proof: FAIL, {error}")
        return 1
    print(f"unreset-proof: PASS, {args.register} without its reset changes nothing while "
          + ", ".join(f"{k} = {v}" for k, v in held.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
