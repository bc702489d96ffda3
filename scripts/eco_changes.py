#!/usr/bin/env python3
# ECO change list: spares used, nets changed, masks changed

import argparse
import collections
import csv
import re
import sys


def fail(message):
    print(f"eco changes: FAIL, {message}")
    sys.exit(1)


def read_def(path, wanted_nets):
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    if current.replace("\\", "") in wanted_nets:
                        nets[current.replace("\\", "")] = " ".join(text)
                    current = None
    if units is None:
        fail(f"{path} has no UNITS")
    return units, components, nets


def net_pins(text):
    return re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0])


def net_lengths(text, units):
    lengths = collections.Counter()
    vias = collections.Counter()
    if "+ ROUTED" not in text:
        return lengths, vias
    body = text.split("+ ROUTED", 1)[1]
    for part in re.split(r"\bNEW\b", body):
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" or token == "VIRTUAL":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index = end + 1
                continue
            if token == "MASK":
                index += 2
                continue
            if re.match(r"^[A-Za-z]", token) and token not in ("TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                vias[token] += 1
            index += 1
        for first, second in zip(points, points[1:]):
            lengths[layer] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
    return lengths, vias


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--masks", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the ECO's lists
with open(args.spares) as handle:
    spares = list(csv.DictReader(handle))
if not spares:
    fail(f"{args.spares} lists no spare")
with open(args.nets) as handle:
    touched = [line.strip().replace("\\", "") for line in handle if line.strip()]
if not touched:
    fail(f"{args.nets} lists no net")
with open(args.masks) as handle:
    masks = list(csv.DictReader(handle))
if not masks:
    fail(f"{args.masks} lists no layer")

# Read the final layout's cells and the touched nets
units, components, nets = read_def(args.def_file, set(touched))
missing = [name for name in touched if name not in nets]
instances = {name.replace("\\", ""): value for name, value in components.items()}

# Find, for each used spare, the nearest cell of the design that its signal nets join
joined = {}
for name, text in nets.items():
    if name.startswith("spare_") and "_tie_" in name:
        continue
    pins = [(pin[0].replace("\\", ""), pin[1]) for pin in net_pins(text) if pin[0] != "PIN"]
    cells = [cell for cell, _ in pins]
    for spare in spares:
        instance = spare["instance"]
        if (instance, "RESET_B") in pins or instance not in cells or instance not in instances:
            continue
        _, sx, sy, _ = instances[instance]
        for cell in cells:
            if cell in instances and cell != instance and not cell.startswith("spare_"):
                _, cx, cy, _ = instances[cell]
                distance = (abs(cx - sx) + abs(cy - sy)) / units
                joined[instance] = min(joined.get(instance, distance), distance)

out = open(args.output, "w")
out.write("# Spares used\n")
out.write("spare,instance,master,x_um,y_um,orient,use,function,nearest_joined_cell_um\n")
for spare in spares:
    instance = spare["instance"]
    if instance not in instances:
        fail(f"used spare {instance} is not in {args.def_file}")
    master, x, y, orient = instances[instance]
    nearest = f"{joined[instance]:.1f}" if instance in joined else ""
    out.write(f"{spare['spare']},{instance},{master},{x / units:.2f},{y / units:.2f},{orient},{spare['use']},"
              f"\"{spare['function']}\",{nearest}\n")

out.write("\n# Nets changed\n")
layer_names = sorted({layer for text in nets.values() for layer in net_lengths(text, units)[0]})
out.write("net,pins," + ",".join(f"{layer}_um" for layer in layer_names) + ",vias\n")
for name in touched:
    if name in missing:
        out.write(f"{name},0," + ",".join("" for _ in layer_names) + ",unrouted or removed\n")
        continue
    lengths, vias = net_lengths(nets[name], units)
    via_text = " ".join(f"{via}:{count}" for via, count in sorted(vias.items()))
    out.write(f"{name},{len(net_pins(nets[name]))}," + ",".join(f"{lengths[layer]:.1f}" for layer in layer_names)
              + f",{via_text}\n")

out.write("\n# Masks changed\n")
out.write("layer,gds,polygons_differing,area_um2,changed\n")
for row in masks:
    out.write(f"{row['layer']},{row['gds']},{row['polygons_differing']},{row['area_um2']},{row['changed']}\n")
out.close()
changed = [row["layer"] for row in masks if row["changed"] == "yes"]
print(f"eco changes: {len(spares)} spares used, {len(touched)} nets changed, masks changed: {' '.join(changed) or 'none'}")
if missing:
    print(f"eco changes: note, {len(missing)} touched nets are not in the final layout: {' '.join(missing)}")
