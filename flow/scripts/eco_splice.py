"""Splice the changed nets' new wiring into the patched DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="release 1.2's routed DEF")
parser.add_argument("--patch", required=True, help="patched DEF, changed nets without wires")
parser.add_argument("--route", required=True, help="DEF of the session that routed the changed nets")
parser.add_argument("--nets", required=True, help="list of the changed nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"splice: FAIL ({message})")


def sections(path):
    """Lines of a DEF, with its VIAS and NETS sections split into entries."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    for name in ("VIAS", "NETS"):
        start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
        if start is None or end is None:
            fail(f"{path} has no {name} section")
        entries = {}
        order = []
        current = None
        for line in lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                if current in entries:
                    fail(f"{path}: {name} entry {current} twice")
                entries[current] = []
                order.append(current)
            if current is None:
                fail(f"{path}: {name} line outside an entry: {line.strip()}")
            entries[current].append(line)
        found[name] = (start, end, entries, order)
    return lines, found


def pins(entry):
    """The connections of a NETS entry, from its first line on to the first wire."""
    text = "".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


changed = set()
with open(args.nets) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            changed.add(line.split()[0])

start_lines, start = sections(args.start)
patch_lines, patch = sections(args.patch)
route_lines, route = sections(args.route)
start_nets, patch_nets, route_nets = start["NETS"][2], patch["NETS"][2], route["NETS"][2]

# Held nets
# Every net that the change leaves alone must keep 1.2's entry byte for byte.
held = [name for name in start_nets if name not in changed]
for name in held:
    if patch_nets.get(name) != start_nets[name]:
        fail(f"held net {name} differs from release 1.2")
missing = changed - set(patch_nets)
if missing:
    fail(f"changed nets not in the patched DEF: {sorted(missing)[:5]}")

# Changed nets
# The routing session must have kept each net's connections and given it wires.
for name in sorted(changed):
    if name not in route_nets:
        fail(f"changed net {name} not in the routed DEF")
    if pins(route_nets[name]) != pins(patch_nets[name]):
        fail(f"changed net {name} has other connections in the routed DEF")
    if len(pins(patch_nets[name])) > 1 and "ROUTED" not in "".join(route_nets[name]):
        fail(f"changed net {name} has no wire")

# Vias that the router made
start_vias = patch["VIAS"][2]
new_vias = {name: entry for name, entry in route["VIAS"][2].items() if name not in start_vias}
for name, entry in route["VIAS"][2].items():
    if name in start_vias and entry != start_vias[name]:
        fail(f"via {name} differs between the patched and the routed DEF")

# Output: the patched DEF with the new wiring and vias
out = []
vias_start, vias_end, _, via_order = patch["VIAS"]
nets_start, nets_end, _, net_order = patch["NETS"]
out.extend(patch_lines[:vias_start])
out.append(f"VIAS {len(via_order) + len(new_vias)} ;\n")
for name in via_order:
    out.extend(start_vias[name])
for name, entry in new_vias.items():
    out.extend(entry)
out.extend(patch_lines[vias_end:nets_start + 1])
for name in net_order:
    out.extend(route_nets[name] if name in changed else patch_nets[name])
out.extend(patch_lines[nets_end:])
with open(args.out, "w") as handle:
    handle.writelines(out)

print(f"splice: {len(held)} nets held as in release 1.2, {len(changed)} nets with new wiring, "
      f"{len(new_vias)} new vias")
print("splice: PASS")
