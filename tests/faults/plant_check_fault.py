#!/usr/bin/env python3
"""Plants one deliberate fault in a copy of a routed netlist or of an RTL file,
for the scan shift, capture and reset, X, flat timing, normalizer and watcher
checks."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (sg13g2_sdf\w+) (\\\S+|\S+) +\((.*?)\);$", re.M | re.S)
CELL = re.compile(r"^ (sg13g2_\w+) (\\\S+|\S+) +\((.*?)\);$", re.M | re.S)


class NotPlanted(Exception):
    pass


def middle_flop(text):
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise NotPlanted("no scan flop")
    return flops[len(flops) // 2]


def edit_pin(text, flop, pin, value):
    body = flop[3]
    edited, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]+)\)", f".{pin}({value})", body, count=1)
    if count != 1:
        raise NotPlanted(f"flop {flop[2]} has no {pin} pin")
    return text[:flop.start(3)] + edited + text[flop.end(3):]


# Netlist faults

def scan_enable_cut(text):
    # The flop stays on its chain but never shifts: it captures its
    # functional input at every edge.
    return edit_pin(text, middle_flop(text), "SCE", "1'b0")


def pins_of(cell):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()]+)\)", cell[3])}


def gate_test_high(text):
    # One clock gate's test enable is tied high instead of scan_en, so the
    # gate is open in a capture whatever its enable.
    gates = [cell for cell in CELL.finditer(text) if cell[1] == "sg13g2_slgcp_1"]
    if not gates:
        raise NotPlanted("no clock gate")
    return edit_pin(text, gates[len(gates) // 2], "SCE", "1'b1")


def reset_held(text):
    # The top's clk reset mux takes a constant 1 in test mode instead of
    # rst_n, so the clk domain never resets in test. The mux is found from
    # the synchronizer's last stage through buffers.
    cells = list(CELL.finditer(text))
    stage = [cell for cell in cells if cell[2].startswith("\\u_rst_sync.stage[1]") and "Q" in pins_of(cell)]
    if len(stage) != 1:
        raise NotPlanted("no last stage of u_rst_sync")
    nets = {pins_of(stage[0])["Q"]}
    grown = True
    while grown:
        grown = False
        for cell in cells:
            pins = pins_of(cell)
            if re.match(r"sg13g2_buf_\d+$", cell[1]) and pins.get("A") in nets and pins.get("X") not in nets:
                nets.add(pins["X"])
                grown = True
    muxes = [cell for cell in cells if re.match(r"sg13g2_mux2_\d+$", cell[1]) and pins_of(cell).get("A0") in nets]
    if len(muxes) != 1:
        raise NotPlanted(f"{len(muxes)} reset muxes after u_rst_sync")
    return edit_pin(text, muxes[0], "A1", "1'b1")


def chain_cut(text):
    return edit_pin(text, middle_flop(text), "SCD", "1'b0")


def clock_root_delay(text):
    # The root buffer of the partition's clock tree becomes a delay cell with
    # the same pins, so that its nets keep their parasitics.
    return replace_once(text, r"^ sg13g2_buf_\d+ clkbuf_0_clk ", " sg13g2_dlygate4sd3_1 clkbuf_0_clk ",
                        "root buffer clkbuf_0_clk")


# RTL faults

def unreset_valid(text):
    # The result stream's valid register loses its reset value.
    return replace_once(text, r"^(\s*)m_axis_tvalid <= 1'b0;\n", "", "reset of m_axis_tvalid")


def items_every_cycle(text):
    # The sequencer's unload slots come in every cycle instead of every second
    # one, so normalizer items follow each other without a gap.
    return replace_once(text, r"assign slot = unload_active & unload_step\[0\];",
                        "assign slot = unload_active;", "unload slot")


def positive_saturation(text):
    # A positive score saturates one count low.
    return replace_once(text, r"16'h7fff", "16'h7ffe", "positive saturation value")


def divisor_bit(text):
    # Bit 5 of the third divider unit's divisor is stuck at 0. A smaller
    # divisor gives a larger score, which the top-4 order often hides.
    return replace_once(text, r"divisor <= g_unit\[u-1\]\.divisor;",
                        "divisor <= g_unit[u-1].divisor & ((u == 2) ? 17'h1ffdf : 17'h1ffff);",
                        "divisor of the later divider units")


def decimator_odd_rows(text):
    # Line entry 4 is also written on odd rows. It is written again on the
    # next even row before it is read, so only its clock shows it.
    return replace_once(text, r"\.enable     \(in_valid & ~in_odd_row & \(in_word == 3'\(w\)\)\),",
                        ".enable     (in_valid & (~in_odd_row | (w == 4)) & (in_word == 3'(w))),",
                        "line entry gate enable")


def lane_gate_open(text):
    # Every lane clock runs whether or not its lane is in a pass.
    return replace_once(text, r"assign gate_enable = enable \| template_valid \| product_valid;",
                        "assign gate_enable = 1'b1;", "lane gate enable")


def slow_build(text):
    # The integral build reads its pixels in one cycle of four, so that the
    # coarse unloads overtake it and must wait.
    text = replace_once(text, r"^(\s*)assign read_go = active &",
                        r"\1logic [1:0] slow_count = 2'd0;\n\1always_ff @(posedge clk) slow_count <= slow_count + 2'd1;\n"
                        r"\1assign read_go = (slow_count == 2'd0) & active &", "integral read condition")
    return text


def unreset_queued_valid(text):
    # The sequencer's queued_valid keeps its value through a reset, so the
    # build_start input is unknown while the reset holds.
    return replace_once(text, r"^(\s*)queued_valid <= 1'b0;\n", "", "reset of queued_valid")


def unreset_stage_valid(text):
    # The integral's pipeline valids lose their reset and so load from
    # build_start while the reset holds.
    return replace_once(text, r"always_ff @\(posedge build_clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n"
                        r"\s*stage1_valid <= 1'b0;\n\s*stage2_valid <= 1'b0;\n\s*end else begin",
                        r"always_ff @(posedge build_clk) begin\n\1begin", "reset of the stage valids")


def single_stage_sync(text):
    # The reset synchronizer releases at the first clock edge.
    return replace_once(text, r"stage <= \{stage\[0\], 1'b1\};", "stage <= 2'b11;", "synchronizer stages")


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise NotPlanted(f"no {what} found")
    return result


FAULTS = {
    "scan_enable_cut": scan_enable_cut,
    "chain_cut": chain_cut,
    "gate_test_high": gate_test_high,
    "reset_held": reset_held,
    "clock_root_delay": clock_root_delay,
    "unreset_valid": unreset_valid,
    "items_every_cycle": items_every_cycle,
    "positive_saturation": positive_saturation,
    "divisor_bit": divisor_bit,
    "decimator_odd_rows": decimator_odd_rows,
    "lane_gate_open": lane_gate_open,
    "slow_build": slow_build,
    "unreset_queued_valid": unreset_queued_valid,
    "unreset_stage_valid": unreset_stage_valid,
    "single_stage_sync": single_stage_sync,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = Path(args.input).read_text()
        planted = FAULTS[args.fault](text)
    except (OSError, NotPlanted) as error:
        print(f"{args.fault}: not planted in {args.input}: {error}", file=sys.stderr)
        return 1
    if planted == text:
        print(f"{args.fault}: not planted in {args.input}: nothing changed", file=sys.stderr)
        return 1
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(planted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
