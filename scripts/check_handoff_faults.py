#!/usr/bin/env python3
"""Each planted fault in a copy of the hand-off folder must fail check_handoff.py
with its own message."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVEL = "ncc_matcher"


def edit(path, pattern, replacement, count=1, flags=re.M | re.S):
    text = path.read_text(errors="replace")
    changed, done = re.subn(pattern, replacement, text, count=count, flags=flags)
    if not done:
        raise RuntimeError(f"fault not planted in {path.name}: {pattern}")
    path.write_text(changed)


def drop_pin(folder):
    edit(folder / f"{LEVEL}.lef", r"^\s*PIN s_axis_tvalid\b.*?^\s*END s_axis_tvalid\s*$\n", "")


def supply_layer(folder):
    edit(folder / f"{LEVEL}.lef", r"(PIN VDD\b.*?LAYER )TopMetal2", r"\1TopMetal1", count=0)


def drop_obstruction(folder):
    edit(folder / f"{LEVEL}.lef", r"(^\s*OBS\b.*?)^\s*LAYER Metal3 ;.*?(?=^\s*LAYER |^\s*END)", r"\1")


def sourced_sdc(folder):
    edit(folder / f"{LEVEL}.func.sdc", r"\A", "source constraints/ocv.sdc\n")


def unconstrained_port(folder):
    edit(folder / f"{LEVEL}.func.sdc", r"^set_input_delay [^\n]*\{ring_in_valid\}\]\n", "", count=0)


def scan_arcs(folder):
    path = folder / f"{LEVEL}_fast.lib"
    text = path.read_text()
    start = text.find('bus("scan_in")')
    end = text.find("bus(", start + 1)
    if start < 0 or end < 0:
        raise RuntimeError("fault not planted: no scan_in bus")
    block = re.sub(r"timing_type : (setup|hold)_rising", "timing_type : combinational", text[start:end])
    path.write_text(text[:start] + block + text[end:])


def spef_unit(folder):
    edit(folder / f"{LEVEL}_slow.spef", r"^\*C_UNIT 1\.12 PF", "*C_UNIT 1 PF", flags=re.M)


def missing_corner(folder):
    (folder / f"{LEVEL}_typ.lib").unlink()


def supply_netlist(folder):
    edit(folder / f"{LEVEL}.pg.v", r"\.VDD\s*\(\s*VDD\s*\)", ".VDD(VSS)", count=0)


def empty_block(folder):
    path = folder / f"{LEVEL}.gds"
    data = bytearray(path.read_bytes())
    name = b"ncc_correlator"
    at = data.find(b"\x06\x06" + name)
    if at < 0:
        raise RuntimeError("fault not planted: no ncc_correlator structure")
    data[at + 2:at + 2 + len(name)] = b"ncc_correlatoX"
    path.write_bytes(bytes(data))


def unlisted_spare(folder):
    edit(folder / f"{LEVEL}.spares.txt", r"^spare_g1_xor2_1 .*?\n", "")


def free_spare_drives(folder):
    edit(folder / f"{LEVEL}.v", r"(sg13g2_or2_1 spare_g1_or2_1 \(.*?)\);", r"\1,\n    .X(spare_g1_stray));")


def unmarked_used_spare(folder):
    edit(folder / f"{LEVEL}.spares.txt", r"^(\S+\s+\S+\s+\S+\s+\S+\s+\S+) used \S+$", r"\1")


def wrong_spare_net(folder):
    edit(folder / f"{LEVEL}.spares.txt", r"^(\S+\s+sg13g2_or2_1\s+\S+\s+\S+\s+\S+ used \S*?A=)", r"\1x")


FAULTS = [
    (drop_pin, "has no pin s_axis_tvalid"),
    (supply_layer, "supply pin VDD is on TopMetal1"),
    (drop_obstruction, "no obstruction on Metal3"),
    (sourced_sdc, "is not a plain constraint"),
    (unconstrained_port, "constrains no port ring_in_valid"),
    (scan_arcs, "has no setup or hold arc on scan_in"),
    (spef_unit, "capacitance unit is not 1.12"),
    (missing_corner, "ncc_matcher_typ.lib is missing"),
    (supply_netlist, "connects no instance to VDD"),
    (empty_block, "references ncc_correlator without its layout"),
    (unlisted_spare, "group g1 has no xor2"),
    (free_spare_drives, "gives spare_g1_or2_1 as free, but it drives"),
]

# Hand-off after a metal-only change, whose list marks the spares it used
USED_FAULTS = [
    (unmarked_used_spare, "as free, but it drives"),
    (wrong_spare_net, "other nets than the netlist"),
]


def main():
    source = Path(sys.argv[1])
    work = Path(sys.argv[2])
    check = [sys.executable, "scripts/check_handoff.py", str(work), LEVEL]
    missed = 0
    faults = FAULTS
    if " used " in (source / LEVEL / f"{LEVEL}.spares.txt").read_text():
        faults = FAULTS + USED_FAULTS
    for plant, says in faults:
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source / LEVEL, work / LEVEL)
        plant(work / LEVEL)
        result = subprocess.run(check, capture_output=True, text=True)
        caught = result.returncode == 1 and says in result.stdout
        print(f"{'CAUGHT' if caught else 'MISSED'} {plant.__name__}: {says}")
        missed += not caught
    shutil.rmtree(work, ignore_errors=True)
    print("check-handoff faults: " + ("PASS" if not missed else f"FAIL ({missed} missed)"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
