#!/usr/bin/env python3
# Net-by-net comparison of two SPEF files

import argparse
import math
import re
import sys

CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: cannot read the value '{text}'") from None


def read_spef(path):
    print(f"compare spef: reading {path}", flush=True)
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}") from None

    cap_unit = None
    res_unit = None
    name_map = {}
    nets = {}
    net = None
    section = None
    seen_name_map = False

    with handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]

            # Read the header and the name map
            if net is None:
                if keyword == "*C_UNIT" or keyword == "*R_UNIT":
                    if len(fields) != 3:
                        raise SpefError(f"{path}:{line_number}: malformed {keyword}")
                    scales = CAP_SCALE if keyword == "*C_UNIT" else RES_SCALE
                    unit = fields[2].upper()
                    if unit not in scales:
                        raise SpefError(f"{path}:{line_number}: unknown unit {fields[2]} in {keyword}")
                    scale = number(fields[1], path, line_number) * scales[unit]
                    if keyword == "*C_UNIT":
                        cap_unit = scale
                    else:
                        res_unit = scale
                    section = None
                elif keyword == "*NAME_MAP":
                    seen_name_map = True
                    section = "name_map"
                elif keyword == "*D_NET":
                    pass
                elif keyword.startswith("*") and section == "name_map" and keyword[1:].isdigit():
                    if len(fields) != 2:
                        raise SpefError(f"{path}:{line_number}: malformed name map entry")
                    name_map[keyword] = unescape(fields[1])
                elif keyword.startswith("*"):
                    section = "header"
                elif section != "header":
                    raise SpefError(f"{path}:{line_number}: unexpected line before the first *D_NET")
                if keyword != "*D_NET":
                    continue

            # Read the sections of each net
            if keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{line_number}: *D_NET inside net {net['name']}, which has no *END")
                if cap_unit is None or res_unit is None:
                    raise SpefError(f"{path}:{line_number}: *D_NET ahead of *C_UNIT and *R_UNIT")
                if len(fields) != 3:
                    raise SpefError(f"{path}:{line_number}: malformed *D_NET")
                name = fields[1]
                if name.startswith("*"):
                    if name not in name_map:
                        raise SpefError(f"{path}:{line_number}: {name} is not in the name map")
                    name = name_map[name]
                else:
                    name = unescape(name)
                net = {"name": name, "total": number(fields[2], path, line_number) * cap_unit,
                       "ground": 0.0, "coupling": 0.0, "res": 0.0, "sections": set()}
                section = None
            elif net is None:
                raise SpefError(f"{path}:{line_number}: '{keyword}' outside a *D_NET")
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
                net["sections"].add(keyword)
            elif keyword == "*END":
                if "*CAP" not in net["sections"]:
                    raise SpefError(f"{path}:{line_number}: net {net['name']} has no *CAP section")
                if net["name"] in nets:
                    raise SpefError(f"{path}:{line_number}: net {net['name']} appears twice")
                nets[net["name"]] = net
                net = None
                section = None
            elif section == "*CONN":
                if keyword not in ("*P", "*I", "*N"):
                    raise SpefError(f"{path}:{line_number}: unexpected '{keyword}' in *CONN")
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"] += number(fields[2], path, line_number) * cap_unit
                elif len(fields) == 4:
                    net["coupling"] += number(fields[3], path, line_number) * cap_unit
                else:
                    raise SpefError(f"{path}:{line_number}: malformed *CAP line")
            elif section == "*RES":
                if len(fields) != 4:
                    raise SpefError(f"{path}:{line_number}: malformed *RES line")
                net["res"] += number(fields[3], path, line_number) * res_unit
            elif section == "*INDUC":
                pass
            else:
                raise SpefError(f"{path}:{line_number}: unexpected line in net {net['name']}")

    if net is not None:
        raise SpefError(f"{path}: the file ends inside net {net['name']}, which has no *END")
    if cap_unit is None:
        raise SpefError(f"{path}: no *C_UNIT")
    if res_unit is None:
        raise SpefError(f"{path}: no *R_UNIT")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")

    # Check each net's stated total against its lines
    mismatched = [n for n in nets.values()
                  if abs(n["total"] - n["ground"] - n["coupling"]) > 1e-3 * n["total"] + 1e-4]
    if mismatched:
        first = mismatched[0]
        raise SpefError(f"{path}: {len(mismatched)} nets whose *D_NET total differs from the sum of their *CAP "
                        f"lines, first {first['name']} ({first['total']:.4f} fF against "
                        f"{first['ground'] + first['coupling']:.4f} fF)")

    for net in nets.values():
        net["cap"] = net["ground"] + net["coupling"]
    print(f"compare spef:   {len(nets)} nets, name map {'read' if seen_name_map else 'absent'}, "
          f"C unit {cap_unit:g} fF, R unit {res_unit:g} ohm", flush=True)
    return nets


def percentile(values, fraction):
    position = fraction * (len(values) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return values[low] + (values[high] - values[low]) * (position - low)


def summary(label, ratios):
    ordered = sorted(ratio for ratio, _ in ratios)
    count = len(ordered)
    print(f"  {label:<22} {count:7d} {sum(ordered) / count:8.4f} {percentile(ordered, 0.5):8.4f} "
          f"{percentile(ordered, 0.01):8.4f} {percentile(ordered, 0.99):8.4f} {ordered[0]:8.4f} {ordered[-1]:8.4f}")


def worst(label, ratios, first, second, key, unit, count):
    ordered = sorted(ratios, key=lambda item: item[0])
    print(f"\n{label}: the {count} lowest and {count} highest ratios ({unit})")
    for ratio, name in ordered[:count] + ordered[-count:]:
        print(f"  {ratio:8.4f} {first[name][key]:10.3f} {second[name][key]:10.3f}  {name}")


def main():
    parser = argparse.ArgumentParser(description="Compare the capacitance and resistance of the nets of two SPEF files")
    parser.add_argument("first", help="reference SPEF")
    parser.add_argument("second", help="SPEF compared with it; ratios are second over first")
    parser.add_argument("--min-cap", type=float, default=0.0,
                        help="leave nets below this total capacitance (fF, first file) out of the ratios")
    parser.add_argument("--worst", type=int, default=5, help="nets listed at each end")
    parser.add_argument("--csv", help="write every common net's figures to this file")
    arguments = parser.parse_args()

    # Read both files and match their nets
    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
    except SpefError as error:
        print(f"compare spef: FAIL, {error}", file=sys.stderr)
        return 1

    common = sorted(set(first) & set(second))
    print(f"compare spef: {len(common)} nets in both, {len(first) - len(common)} only in the first, "
          f"{len(second) - len(common)} only in the second", flush=True)
    if not common:
        print("compare spef: FAIL, the files have no net in common", file=sys.stderr)
        return 1

    # Take the ratios per net
    cap_ratios = []
    res_ratios = []
    zero_cap = zero_res = small = 0
    for name in common:
        a, b = first[name], second[name]
        if a["cap"] < arguments.min_cap:
            small += 1
            continue
        if a["cap"] > 0:
            cap_ratios.append((b["cap"] / a["cap"], name))
        else:
            zero_cap += 1
        if a["res"] > 0:
            res_ratios.append((b["res"] / a["res"], name))
        else:
            zero_res += 1
    if not cap_ratios:
        print("compare spef: FAIL, no common net has capacitance to compare", file=sys.stderr)
        return 1

    # Sum over the common nets
    print("\nSums over the common nets      first      second   ratio")
    for label, key, unit in (("ground capacitance", "ground", "fF"), ("coupling capacitance", "coupling", "fF"),
                             ("total capacitance", "cap", "fF"), ("resistance", "res", "ohm")):
        sum_a = sum(first[name][key] for name in common)
        sum_b = sum(second[name][key] for name in common)
        ratio = f"{sum_b / sum_a:8.4f}" if sum_a else "       -"
        print(f"  {label:<22} {sum_a:11.1f} {sum_b:11.1f} {ratio}  {unit}")

    print(f"\nRatio per net, second over first  count     mean   median      p1      p99      min      max")
    summary("total capacitance", cap_ratios)
    if res_ratios:
        summary("total resistance", res_ratios)
    if small:
        print(f"  {small} nets under {arguments.min_cap} fF left out")
    if zero_cap or zero_res:
        print(f"  left out for zero in the first file: {zero_cap} capacitances, {zero_res} resistances")

    worst("Total capacitance", cap_ratios, first, second, "cap", "fF", arguments.worst)
    if res_ratios:
        worst("Total resistance", res_ratios, first, second, "res", "ohm", arguments.worst)

    # Write every net's figures on request
    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write("net,ground1_ff,coupling1_ff,res1_ohm,ground2_ff,coupling2_ff,res2_ohm\n")
            for name in common:
                a, b = first[name], second[name]
                out.write(f"{name},{a['ground']:.6g},{a['coupling']:.6g},{a['res']:.6g},"
                          f"{b['ground']:.6g},{b['coupling']:.6g},{b['res']:.6g}\n")
        print(f"\ncompare spef: wrote {len(common)} nets to {arguments.csv}")

    print("compare spef: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
