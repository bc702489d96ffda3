#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Index cell for shapes, and the distance within which a via's nodes lie
BUCKET_UM = 20.0
VIA_REACH_UM = 2.5


class Miss(Exception):
    pass


def say(text):
    print(f"current check: {text}", flush=True)


OPENERS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "SITE", "UNITS", "PROPERTYDEFINITIONS",
           "NONDEFAULTRULE", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP", "ARRAY"}


def read_lefs(paths):
    """Layers in order with type and DC limit, via cut counts, and macros' supply pin shapes."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        stack = []
        shape_layer = None
        statement = []
        for line in path.read_text().splitlines():
            tokens = line.split("#")[0].replace(";", " ; ").split()
            if not tokens:
                continue
            tokens[0] = tokens[0].upper()
            if tokens[0] == "END" and not statement:
                if len(tokens) > 1 and tokens[1] == "LIBRARY":
                    break
                if not stack:
                    raise Miss(f"{path}: END without a block: {line.strip()}")
                stack.pop()
                continue
            if tokens[0] in OPENERS and ";" not in tokens and not statement:
                stack.append((tokens[0], tokens[1] if len(tokens) > 1 else ""))
                kind, name = stack[-1]
                if kind == "LAYER" and len(stack) == 1:
                    layers.setdefault(name, {"type": None, "limit": None, "order": len(layers)})
                elif kind == "VIA" and len(stack) == 1:
                    vias[name] = {"cuts": 0, "layer": None}
                elif kind == "MACRO":
                    macros[name] = {"origin": (0.0, 0.0), "size": None, "pins": {}}
                elif kind == "PIN" and stack[0][0] == "MACRO":
                    macros[stack[0][1]]["pins"][name] = {"use": None, "shapes": []}
                continue

            # Statements may run over several lines
            statement += tokens
            if ";" not in tokens:
                continue
            tokens, statement = statement[:statement.index(";")], []
            if not stack or not tokens:
                continue
            kind, name = stack[0]
            word = tokens[0].upper()
            if kind == "LAYER" and len(stack) == 1:
                if word == "TYPE":
                    layers[name]["type"] = tokens[1]
                elif word == "DCCURRENTDENSITY":
                    layers[name]["limit"] = float(tokens[2]) if len(tokens) == 3 and tokens[1] == "AVERAGE" else "table"
            elif kind == "VIA":
                if word == "LAYER":
                    shape_layer = tokens[1]
                elif word == "RECT" and layers.get(shape_layer, {}).get("type") == "CUT":
                    vias[name]["cuts"] += 1
                    vias[name]["layer"] = shape_layer
            elif kind == "MACRO":
                macro = macros[name]
                if word == "ORIGIN":
                    macro["origin"] = (float(tokens[1]), float(tokens[2]))
                elif word == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif len(stack) >= 2 and stack[1][0] == "PIN":
                    pin = macro["pins"][stack[1][1]]
                    if word == "USE":
                        pin["use"] = tokens[1]
                    elif word == "LAYER":
                        shape_layer = tokens[1]
                    elif word == "RECT":
                        values = [float(value) for value in tokens[1:] if re.fullmatch(r"-?[\d.]+", value)]
                        pin["shapes"].append((shape_layer, *values[-4:]))
    return layers, vias, macros


def orient(point, size, orientation):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def read_def(path, net_names, layers, vias):
    """Shapes of the named nets by layer, in microns: wires and pins as boxes, vias as points with cut counts."""
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Miss(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Generated vias of the DEF
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for body in (section.group(1).split(";") if section else []):
        tokens = body.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        if "+ ROWCOL" in body or "+ CUTSIZE" in body:
            rows, columns = (1, 1)
            if "ROWCOL" in tokens:
                at = tokens.index("ROWCOL")
                rows, columns = int(tokens[at + 1]), int(tokens[at + 2])
            cut_layer = tokens[tokens.index("LAYERS") + 2]
            vias[name] = {"cuts": rows * columns, "layer": cut_layer}
        else:
            cuts = [layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", body) if layers.get(layer, {}).get("type") == "CUT"]
            vias[name] = {"cuts": len(cuts) or None, "layer": cuts[0] if cuts else None}

    # Placements of cells and macros
    placements = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Miss(f"{path} has no COMPONENTS")
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(1)):
        placements[found.group(1)] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale,
                                      found.group(5))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Miss(f"{path} has no SPECIALNETS")
    nets = {}
    for body in section.group(1).split(";"):
        tokens = body.split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in net_names:
            continue
        boxes, points, pins = [], [], []
        at, layer, width, last = 2, None, 0.0, None
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                inside = tokens[at + 1:close]
                if layer is None:
                    pins.append(inside)
                else:
                    x = last[0] if inside[0] == "*" else int(inside[0]) / scale
                    y = last[1] if inside[1] == "*" else int(inside[1]) / scale
                    if last is not None and width > 0:
                        half = width / 2
                        boxes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                      max(x, last[0]) + half, max(y, last[1]) + half, "grid"))
                    last = (x, y)
                at = close + 1
            elif token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if token == "SHIELD":
                    at += 1
                layer, width, last = tokens[at + 1], int(tokens[at + 2]) / scale, None
                at += 3
            elif token == "+" and at + 1 < len(tokens) and tokens[at + 1] in ("SHAPE", "STYLE", "MASK", "USE",
                                                                               "SOURCE", "WEIGHT", "ORIGINAL",
                                                                               "PATTERN", "ESTCAP", "VOLTAGE"):
                at += 3
            elif token == "DO":
                columns, rows, step_x, step_y = (int(tokens[at + i]) for i in (1, 3, 5, 6))
                layer_of, x, y, cuts, name = points.pop()
                for i in range(columns):
                    for j in range(rows):
                        points.append((layer_of, x + i * step_x / scale, y + j * step_y / scale, cuts, name))
                at += 7
            elif token == "+" and at + 1 < len(tokens) and tokens[at + 1] in ("RECT", "POLYGON"):
                raise Miss(f"{tokens[at + 1]} shapes in special net {tokens[1]} are not read")
            elif token in vias:
                if last is None:
                    raise Miss(f"via {token} without a point in special net {tokens[1]}")
                points.append((vias[token]["layer"], last[0], last[1], vias[token]["cuts"], token))
                at += 1
            elif token == "+":
                at += 1
            else:
                raise Miss(f"unread word '{token}' in special net {tokens[1]}")
        nets[tokens[1]] = {"boxes": boxes, "vias": points, "pins": pins}
    return nets, placements


def pin_boxes(net, placements, macros):
    """Shapes of the cell and macro supply pins that the net's connections name."""
    boxes = []
    for connection in net["pins"]:
        if len(connection) != 2 or connection[0] == "PIN":
            continue
        instance, pin = connection
        chosen = placements.items() if instance == "*" else [(instance, placements.get(instance))]
        for name, placement in chosen:
            if placement is None or placement[0] not in macros:
                continue
            master, x, y, orientation = placement
            macro = macros[master]
            if pin not in macro["pins"] or macro["size"] is None:
                continue
            for layer, *box in macro["pins"][pin]["shapes"]:
                corners = [orient((box[0] + macro["origin"][0], box[1] + macro["origin"][1]), macro["size"], orientation),
                           orient((box[2] + macro["origin"][0], box[3] + macro["origin"][1]), macro["size"], orientation)]
                boxes.append((layer, min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                              max(c[0] for c in corners) + x, max(c[1] for c in corners) + y, name))
    return boxes


def index(items, key):
    grid = {}
    for item in items:
        x1, y1, x2, y2 = key(item)
        for i in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
            for j in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
                grid.setdefault((i, j), []).append(item)
    return grid


def near(grid, x, y):
    return grid.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off run's ir folder with NET.current.csv files")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that the run analysed")
    args = parser.parse_args()

    for path in [*args.lef, args.def_file]:
        if not path.is_file():
            raise Miss(f"no file {path}")
    files = sorted(args.folder.glob("*.current.csv")) if args.folder.is_dir() else []
    if not files:
        raise Miss(f"no NET.current.csv in {args.folder}")

    layers, vias, macros = read_lefs(args.lef)
    routing = [name for name, layer in sorted(layers.items(), key=lambda item: item[1]["order"])
               if layer["type"] in ("ROUTING", "CUT")]
    limits = {name: layers[name]["limit"] for name in routing}
    say("limits from the technology LEF, mA per um of width or per cut: "
        + ", ".join(f"{name} {limit}" for name, limit in limits.items() if limit is not None))
    net_names = [path.name[:-len(".current.csv")] for path in files]
    say(f"reading {args.def_file} for {', '.join(net_names)}")
    nets, placements = read_def(args.def_file, net_names, layers, vias)

    failures = 0
    for path, net_name in zip(files, net_names):
        if net_name not in nets:
            raise Miss(f"{args.def_file} has no special net {net_name}")
        net = nets[net_name]
        boxes = net["boxes"] + pin_boxes(net, placements, macros)
        box_grids = {}
        for layer in {box[0] for box in boxes}:
            box_grids[layer] = index([box for box in boxes if box[0] == layer], lambda box: box[1:5])
        via_grids = {}
        for layer in {via[0] for via in net["vias"]}:
            via_grids[layer] = index([via for via in net["vias"] if via[0] == layer],
                                     lambda via: (via[1] - VIA_REACH_UM, via[2] - VIA_REACH_UM,
                                                  via[1] + VIA_REACH_UM, via[2] + VIA_REACH_UM))

        say(f"{path}: {len(boxes)} shapes and {len(net['vias'])} vias of {net_name}")
        worst = {}
        misses = []
        unmatched = []
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [field.strip() for field in next(reader, [])]
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise Miss(f"{path}: no column {', '.join(missing)} in the header {header}")
            at = {column: header.index(column) for column in COLUMNS}
            for number, row in enumerate(reader, start=2):
                try:
                    if len(row) != len(header):
                        raise ValueError
                    layer0, layer1 = row[at["Node0 Layer"]].strip(), row[at["Node1 Layer"]].strip()
                    x0, y0 = float(row[at["Node0 X location"]]), float(row[at["Node0 Y location"]])
                    x1, y1 = float(row[at["Node1 X location"]]), float(row[at["Node1 Y location"]])
                    milliamps = abs(float(row[at["Current"]])) * 1e3
                except (ValueError, IndexError):
                    raise Miss(f"{path}:{number}: unparsed line {','.join(row)}")
                for layer in (layer0, layer1):
                    if layer not in limits:
                        raise Miss(f"{path}:{number}: unknown layer {layer}")

                # A wire segment: current per um of the widest shape under its middle
                if layer0 == layer1:
                    horizontal = abs(y1 - y0) <= abs(x1 - x0)
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    shapes = [((box[4] - box[2]) if horizontal else (box[3] - box[1]), box[5])
                              for box in near(box_grids.get(layer0, {}), *middle)
                              if box[1] - 1e-3 <= middle[0] <= box[3] + 1e-3 and box[2] - 1e-3 <= middle[1] <= box[4] + 1e-3]
                    if not shapes:
                        unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                        continue
                    layer, unit = layer0, "um"
                    size, owner = max(shapes)

                # A via: current per cut of the nearest via on the cut layer
                else:
                    low, high = sorted((layer0, layer1), key=routing.index)
                    between = routing[routing.index(low) + 1:routing.index(high)]
                    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
                        raise Miss(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                    layer, unit = between[0], "cut"
                    found = sorted((math.dist(via[1:3], node), via) for node in ((x0, y0), (x1, y1))
                                   for via in near(via_grids.get(layer, {}), *node)
                                   if math.dist(via[1:3], node) <= VIA_REACH_UM)
                    if not found or found[0][1][3] is None:
                        unmatched.append(f"{layer} between ({x0:g}, {y0:g}) and ({x1:g}, {y1:g})")
                        continue
                    size, owner = found[0][1][3], "grid"
                density = milliamps / size

                limit = limits[layer]
                if not isinstance(limit, float):
                    raise Miss(f"{layer} has {'a table of' if limit else 'no'} DC current limits, which this check does not read")
                ratio = density / limit
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, limit, unit, number, milliamps, size, owner)
                if ratio > 1:
                    misses.append((ratio, layer, number, density, limit, unit, owner))

        for layer in sorted(worst, key=routing.index):
            ratio, density, limit, unit, number, milliamps, size, owner = worst[layer]
            say(f"  {net_name} {layer:9} worst {density:.4f} mA/{unit} of {limit:g} ({100 * ratio:.1f}%), "
                f"{milliamps:.4f} mA over {size:g} {unit}, line {number}, {'grid' if owner == 'grid' else 'pin of ' + owner}")
        if unmatched:
            failures += 1
            say(f"  FAIL: {len(unmatched)} segments of {net_name} lie on no shape of the layout, first: "
                + "; ".join(unmatched[:3]))
        if misses:
            failures += 1
            misses.sort(reverse=True)
            say(f"  FAIL: {len(misses)} segments of {net_name} over their limit, worst: " + "; ".join(
                f"{layer} line {number} {density:.4f} mA/{unit} of {limit:g} ({'grid' if owner == 'grid' else 'pin of ' + owner})"
                for _, layer, number, density, limit, unit, owner in misses[:5]))

    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (Miss, OSError, StopIteration) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
