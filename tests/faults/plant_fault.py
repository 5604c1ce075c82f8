#!/usr/bin/env python3
"""Plants one deliberate fault in a copy of a built DEF, netlist or settings file."""

import argparse
import re
import sys
from pathlib import Path

# The name is put together here so that no file of the project spells it out.
WITHDRAWN = "RM_IHPSG13_1P_" + "1024" + "x64" + "_c2_bm_bist"
TEMPLATE_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INTEGRAL_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
PARTITION = "ncc_correlator"


class NotPlanted(Exception):
    pass


def replace_once(text, pattern, replacement, what):
    # The replacement is taken as it stands, since DEF names carry backslashes.
    function = replacement if callable(replacement) else lambda match: replacement
    result, count = re.subn(pattern, function, text, count=1, flags=re.M)
    if count != 1:
        raise NotPlanted(f"no {what} found")
    return result


def dbu(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise NotPlanted("no UNITS")
    return int(match[1])


def die(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise NotPlanted("no rectangular DIEAREA")
    return [int(v) for v in match.groups()]


def banks(text):
    """The template banks' component lines, lowest first."""
    found = sorted((int(m[1]), m[0]) for m in re.finditer(
        rf"^    - \S+ {TEMPLATE_MACRO} \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \) \S+ ;$", text, re.M))
    if len(found) != 2:
        raise NotPlanted(f"{len(found)} placed template banks")
    return [line for _, line in found]


def rows(text):
    return [(m.group(0), int(m[1]), int(m[2])) for m in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP \d+ 0 ;$", text, re.M)]


def row_height(text):
    heights = sorted({r[2] for r in rows(text)})
    if len(heights) < 2:
        raise NotPlanted("too few rows")
    return min(b - a for a, b in zip(heights, heights[1:]))


def widest_row(text):
    found = rows(text)
    if not found:
        raise NotPlanted("no rows")
    return max(found, key=lambda r: int(re.search(r" DO (\d+) ", r[0])[1]))


def pin_block(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?;$", text, re.M | re.S)
    if not match:
        raise NotPlanted(f"no pin {name}")
    return match


def move_pin(text, name, x=None, y=None):
    block = pin_block(text, name)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", block[0])
    if not place:
        raise NotPlanted(f"pin {name} has no N placement")
    x = int(place[2]) if x is None else x
    y = int(place[3]) if y is None else y
    moved = block[0][:place.start()] + f"+ {place[1]} ( {x} {y} ) N ;" + block[0][place.end():]
    return text[:block.start()] + moved + text[block.end():]


def add_cells(text, cells):
    """Puts cells, as (name, master), where some placed cell stands."""
    location = re.search(r"^    - \S+ sg13g2_\S+ \+ PLACED (\( -?\d+ -?\d+ \)) N ;$", text, re.M)
    if not location:
        raise NotPlanted("no placed cell")
    lines = "".join(f"    - {name} {master} + PLACED {location[1]} N ;\n" for name, master in cells)
    return replace_once(text, r"^END COMPONENTS", lines + "END COMPONENTS", "COMPONENTS section")


def add_nets(text, nets):
    return replace_once(text, r"^END NETS", "".join(nets) + "END NETS", "NETS section")


def add_loads(text, pin_pattern, loads, what):
    """Adds loads, as (owner, pin), to the net that holds the pin matched."""
    added = "".join(f" ( {owner} {pin} )" for owner, pin in loads)
    return replace_once(text, pin_pattern, lambda match: match[0] + added, what)


def end_chain(text, chain, flop, net):
    """Makes flop the last of a chain, its Q on a new net to the chain's scan_out."""
    text = replace_once(text, rf"^    - scan_out\[{chain}\] \+ NET \S+", f"    - scan_out[{chain}] + NET {net}",
                        f"pin scan_out[{chain}]")
    text = replace_once(text, rf" \( PIN scan_out\[{chain}\] \)", f" ( {flop} SCD )", f"net of scan_out[{chain}]")
    return add_nets(text, [f"    - {net} ( PIN scan_out[{chain}] ) ( {flop} Q ) + USE SIGNAL ;\n"])


def first_stage(text, flop, clock, source):
    """Adds a scan flop on a clock port that takes its D from the Q of source, a DEF name."""
    text = add_cells(text, [(flop, "sg13g2_sdfrbpq_1")])
    text = add_loads(text, rf" \( PIN {clock} \)", [(flop, "CLK")], f"net of {clock}")
    text = add_loads(text, rf" \( PIN scan_en \)", [(flop, "SCE")], "net of scan_en")
    return add_loads(text, rf" \( {re.escape(source)} Q \)", [(flop, "D")], f"Q of {source}")


# Faults

def macro_r90(text):
    upper = banks(text)[1]
    return text.replace(upper, re.sub(r" \S+ ;$", " W ;", upper))


def macro_flipped(text):
    lower = banks(text)[0]
    return text.replace(lower, re.sub(r" \S+ ;$", " N ;", lower))


def channel_narrow(text):
    upper = banks(text)[1]
    match = re.search(r"\( (-?\d+) (-?\d+) \)", upper)
    moved = upper.replace(match[0], f"( {match[1]} {int(match[2]) - 30 * dbu(text)} )")
    return text.replace(upper, moved)


def keepout_row(text):
    upper = banks(text)[1]
    bank_y = int(re.search(r"\( -?\d+ (-?\d+) \)", upper)[1])
    line, x, _ = widest_row(text)
    count = re.search(r" DO (\d+) BY 1 STEP (\d+) 0 ;", line)
    row = f"ROW ROW_FAULT CoreSite {x} {bank_y - row_height(text)} N DO {count[1]} BY 1 STEP {count[2]} 0 ;"
    return text.replace(line, line + "\n" + row, 1)


def pin_south(text):
    ports = re.findall(r"^    - (\S+) \+ NET \S+ \+ DIRECTION INPUT \+ USE SIGNAL$", text, re.M)
    ports = [p for p in ports if p not in ("clk", "rst_n", "scan_en", "test_mode") and not p.startswith("scan_")]
    if not ports:
        raise NotPlanted("no data input port")
    block = pin_block(text, ports[0])
    shape = re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \)", block[0])
    x0, y0, x1, _ = die(text)
    return move_pin(text, ports[0], x=(x0 + x1) // 2 + 10 * dbu(text), y=y0 - int(shape[1]))


def clock_off_middle(text):
    x0, _, x1, _ = die(text)
    return move_pin(text, "clk", x=x0 + (x1 - x0) // 10)


def chain_cut(text):
    return replace_once(text, r" \( \S+ SCD \)", "", "scan input on a net")


def unstitched(text):
    result, count = re.subn(r" \( \S+ SCD \)", "", text)
    if not count:
        raise NotPlanted("no scan input on a net")
    return result


def sync_end(text):
    # A reset synchronizer's pair of flops is put at the end of chain 0: its
    # first stage takes a one from a tie cell and feeds the second, and the
    # chain leaves from the first stage's Q.
    first, second = r"fault_sync.stage\[0\]", r"fault_sync.stage\[1\]"
    text = add_cells(text, [(first, "sg13g2_sdfrbpq_1"), (second, "sg13g2_sdfrbpq_1"),
                            ("fault_sync.tie", "sg13g2_tiehi")])
    text = end_chain(text, 0, first, "fault_sync_q")
    for port, pin in (("clk", "CLK"), ("scan_en", "SCE"), ("rst_n", "RESET_B")):
        text = add_loads(text, rf" \( PIN {port} \)", [(first, pin), (second, pin)], f"net of {port}")
    text = add_loads(text, rf" \( {re.escape(first)} Q \)", [(second, "D")], "Q of the first stage")
    return add_nets(text, [f"    - fault_sync_one ( fault_sync.tie L_HI ) ( {first} D ) + USE SIGNAL ;\n"])


def qualified_lookalike(text):
    # A first stage whose name only begins like a qualified destination, fed
    # from that crossing's held data.
    return first_stage(text, r"u_ring.cfg_threshold_sync\[0\]", "clk", r"u_ring.threshold_hold\[0\]$_DFF_P_")


def qualified_other_source(text):
    # A first stage named as a qualified destination's next bit, fed from a
    # ring register that is no source of that crossing.
    return first_stage(text, r"u_ring.cfg_threshold\[16\]$_DFF_PP0_", "clk", "u_ring.threshold_req$_DFFE_PP0P_")


def qualified_end(text):
    # A further destination of the status snapshot closes chain 8.
    flop = r"u_ring.results_reg\[16\]$_DFF_PP0_"
    text = first_stage(text, flop, "ring_clk", r"u_ring.snapshot_hold\[0\]$_DFF_P_")
    return end_chain(text, 8, flop, "fault_results_q")


def side_pin_low(text):
    ports = sorted(re.findall(r"^    - (s_axis_\S+) \+ NET ", text, re.M))
    partition = re.search(rf"^    - \S+ {PARTITION} \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \) N ;$", text, re.M)
    if not ports or not partition:
        raise NotPlanted("no stream input or no partition")
    return move_pin(text, ports[0], y=int(partition[1]) + 100 * dbu(text))


def integral_south(text):
    # The lower integral row drops to the region macros' row.
    region_y = re.search(r"\( -?\d+ (-?\d+) \)", banks(text)[0])[1]
    lower = re.findall(rf"^    - \S+ {INTEGRAL_MACRO} \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) FS ;$", text, re.M)
    if not lower:
        raise NotPlanted("no mirrored integral macro")
    for line in lower:
        text = text.replace(line, re.sub(r"\( (-?\d+) -?\d+ \)", rf"( \1 {region_y} )", line))
    return text


def integral_flipped(text):
    lower = re.findall(rf"^    - \S+ {INTEGRAL_MACRO} \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) FS ;$", text, re.M)
    if not lower:
        raise NotPlanted("no mirrored integral macro")
    return text.replace(lower[0], re.sub(r" FS ;$", " N ;", lower[0]))


def withdrawn_macro(text):
    return replace_once(text, rf"\b{TEMPLATE_MACRO}\b", WITHDRAWN, "template macro")


def signal_layers(text):
    # A level that takes the setting from a sourced file gets it set again at the end.
    if not re.search(r"^set signal_layers\s", text, re.M):
        return text.rstrip("\n") + "\nset signal_layers Metal2-TopMetal2\n"
    return replace_once(text, r"^set signal_layers\s+\S+", "set signal_layers Metal2-TopMetal2",
                        "signal_layers setting")


def utilization_outline(text):
    # Rows are added above the core and the die grows with them, as from a
    # floorplan that asked for a lower utilization.
    line, x, _ = widest_row(text)
    height = row_height(text)
    top = max(r[2] for r in rows(text))
    count = re.search(r" DO (\d+) BY 1 STEP (\d+) 0 ;", line)
    added = len(rows(text)) // 3
    new_rows = "\n".join(f"ROW ROW_FAULT_{k} CoreSite {x} {top + (k + 1) * height} {'N' if k % 2 else 'FS'}"
                         f" DO {count[1]} BY 1 STEP {count[2]} 0 ;" for k in range(added))
    x0, y0, x1, y1 = die(text)
    text = replace_once(text, r"^DIEAREA .*;$", f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + added * height} ) ;", "DIEAREA")
    return text.replace(line, line + "\n" + new_rows, 1)


FAULTS = {
    "macro_r90": macro_r90,
    "macro_flipped": macro_flipped,
    "channel_narrow": channel_narrow,
    "keepout_row": keepout_row,
    "pin_south": pin_south,
    "clock_off_middle": clock_off_middle,
    "chain_cut": chain_cut,
    "unstitched": unstitched,
    "sync_end": sync_end,
    "qualified_lookalike": qualified_lookalike,
    "qualified_other_source": qualified_other_source,
    "qualified_end": qualified_end,
    "side_pin_low": side_pin_low,
    "integral_flipped": integral_flipped,
    "integral_south": integral_south,
    "withdrawn_macro": withdrawn_macro,
    "signal_layers": signal_layers,
    "utilization_outline": utilization_outline,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output", nargs="?", help="default: edit the input in place")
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
    Path(args.output or args.input).write_text(planted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
