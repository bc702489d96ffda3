#!/usr/bin/env python3
"""Power tables by unit, by group and by clock branch"""

import argparse
import collections
import json
import re
import sys

# Units as the plan names them, by instance name prefix
UNITS = [
    ("input writer", r"u_input_writer\."),
    ("sequencer", r"u_sequencer\."),
    ("FFT lane 0 twiddle multiplier", r"u_lane0\.u_multiplier_|u_lane0\.u_twiddle_rom\."),
    ("FFT lane 1 twiddle multiplier", r"u_lane1\.u_multiplier_|u_lane1\.u_twiddle_rom\."),
    ("FFT lane 0", r"u_lane0\."),
    ("FFT lane 1", r"u_lane1\."),
    ("lane 0 banks", r"u_lane0_bank_[ab]\."),
    ("lane 1 banks", r"u_lane1_bank_[ab]\."),
    ("lane 0 bank ports", r"u_lane0_bank_[ab]_port\."),
    ("lane 1 bank ports", r"u_lane1_bank_[ab]_port\."),
    ("ring banks", r"u_ring[01]?\."),
    ("ring bank ports", r"u_ring[01]?_port\."),
    ("weight multipliers", r"u_weight_unit\.u_multiplier[01]\."),
    ("weight unit", r"u_weight_unit\."),
    ("weight banks", r"u_weight(_row[01])?\."),
    ("weight bank ports", r"u_weight(_row[01])?_port\."),
    ("output stage", r"u_output_stage\."),
    ("AHB registers", r"u_ahb_regs\."),
    ("reset synchronizers", r"u_(eq|h)_reset_sync\."),
    ("spare cells", r"spare_"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]

FLOP = re.compile(r"sg13g2_s?dfr\w*|sg13g2_dllrq\w*")
GATE = re.compile(r"sg13g2_slgcp\w*|sg13g2_lgcp\w*")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
FILL = re.compile(r"sg13g2_(fill|decap|antenna)\w*|sg13g2_tie\w*")
MACRO = re.compile(r"RM_IHPSG13\w*")


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances with their cells, and nets with their pins"""
    cells = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        words = text.split()
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            cells[clean(words[1])] = words[2]
        else:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            nets[clean(words[1])] = [(clean(inst), pin) for inst, pin in pins]
    return cells, nets


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[clean(fields[0])] = (fields[1], [float(value) for value in fields[2:6]])
    return power


def read_activity(path):
    """Toggles per second and duty of each pin, from a sign-off run or a power estimate (.tsv)"""
    activity = {}
    if path.endswith(".tsv"):
        with open(path) as table:
            if next(table).split("\t")[0] != "pin":
                sys.exit(f"power table: FAIL, {path} has no header line")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"power table: FAIL, line {number} of {path} does not have three fields")
                activity[clean(fields[0])] = (float(fields[1]), float(fields[2]))
        return activity
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        found = pattern.match(line)
        if found:
            activity[clean(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    return activity


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run, or of a power estimate")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run, or activity.tsv")
    parser.add_argument("--report", required=True, help="report.json of the same run, or figures.json")
    parser.add_argument("--period-ns", type=float, default=8.695)
    parser.add_argument("--hclk-period-ns", type=float, default=16.276)
    parser.add_argument("--json", help="write every table here")
    parser.add_argument("--used-spares", help="a metal-only ECO's list of used spares (eco_spares.csv)")
    args = parser.parse_args()

    # Count the spares that an ECO took as a group of their own
    if args.used_spares:
        with open(args.used_spares) as table:
            header = next(table).rstrip("\n").split(",")
            if "instance" not in header:
                sys.exit(f"power table: FAIL, {args.used_spares} has no instance column")
            column = header.index("instance")
            used = [re.escape(line.split(",")[column]) for line in table if line.strip()]
        if not used:
            sys.exit(f"power table: FAIL, {args.used_spares} lists no spare")
        UNIT_PATTERNS.insert(0, ("used spare cells", re.compile("(" + "|".join(used) + ")$")))

    print("power table: reading the layout, the instance power and the activity")
    cells, nets = read_def(args.def_file)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    report = json.load(open(args.report))
    # A sign-off report holds its figures under a key, an estimate's file holds nothing else
    figures = report["figures"] if "figures" in report else report
    total_mw = sum(sum(values[:3]) for _, values in power.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.01:
        sys.exit(f"power table: FAIL, instances add up to {total_mw:.3f} mW, the run gives {figures['power_mw']:.3f}")
    missing = [name for name in power if name not in cells]
    if missing:
        sys.exit(f"power table: FAIL, {len(missing)} instances of the power run are not in the layout, such as {missing[0]}")

    # Driver and loads of each net, and the nets on each instance's pins
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    output_pins = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "Q_N"}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            if pin in output_pins or pin.startswith("A_DOUT"):
                driver[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append((net, pin))

    # Clock trees: walk down from each clock port through buffers and gates
    branch_of = {}
    clock_nets = {}
    gates = {}
    for root in ("eq_clk", "hclk"):
        start = [net for net, (inst, pin) in driver.items() if inst == "PIN" and pin == root]
        queue = [(net, f"{root} free") for net in start]
        while queue:
            net, branch = queue.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = branch
            for inst, pin in loads[net]:
                cell = cells.get(inst, "")
                if GATE.match(cell) and pin == "CLK":
                    gate = inst.split(".")[0].replace("_clock_gate", "")
                    branch_of[inst] = branch
                    gates[inst] = f"{root} gated {gate}"
                    for out in outputs[inst]:
                        queue.append((out, f"{root} gated {gate}"))
                elif BUFFER.match(cell) and pin == "A":
                    branch_of[inst] = branch
                    for out in outputs[inst]:
                        queue.append((out, branch))

    # Units of the cells that repair and scan added: follow the driver back
    def owner(name, seen=0):
        unit = unit_of(name)
        if unit or seen > 40:
            return unit
        if name.startswith("scan_en_tree"):
            return "scan enable tree"
        if "_copy" in name or name.endswith("_copies_data"):
            return None
        for net, pin in inputs.get(name, []):
            source = driver.get(net, ("PIN", ""))[0]
            if source == "PIN":
                return "ports"
            return owner(source, seen + 1)
        return None

    rows = collections.defaultdict(lambda: collections.Counter())
    register_edges = collections.defaultdict(float)
    register_loads = collections.defaultdict(float)
    register_count = collections.Counter()
    register_free_edges = collections.defaultdict(float)
    clock_rows = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, values) in power.items():
        total = sum(values[:3]) * 1e3
        if FILL.match(cell):
            rows["fill, taps and ties"]["total"] += total
            continue
        if name in branch_of:
            rows["clock tree"]["total"] += total
            rows["clock tree"]["cells"] += 1
            clock_rows[branch_of[name]]["total"] += total
            clock_rows[branch_of[name]]["cells"] += 1
            continue
        copy = "_copy" in name or name.endswith("_copies_data")
        unit = owner(name) if not copy else None
        if copy:
            unit = "fanout copies"
        unit = unit or "repair buffers, other"
        rows[unit]["total"] += total
        rows[unit]["cells"] += 1
        if FLOP.match(cell):
            rows[unit]["registers"] += total
            rows[unit]["flops"] += 1
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.Q")
            if clock is None or output is None:
                sys.exit(f"power table: FAIL, no activity on the pins of register {name}")
            register_edges[unit] += clock[0] / 2
            clock_net = next((net for net, pin in inputs.get(name, []) if pin == "CLK"), None)
            if clock_net not in clock_nets:
                sys.exit(f"power table: FAIL, the clock pin of register {name} is on no clock tree")
            period = args.hclk_period_ns if clock_nets[clock_net].startswith("hclk") else args.period_ns
            register_free_edges[unit] += 1e9 / period
            register_loads[unit] += output[0]
            register_count[unit] += 1
        elif MACRO.match(cell):
            rows[unit]["macros"] += total
        else:
            rows[unit]["logic"] += total

    print(f"power table: {figures['power_mw']:.2f} mW over {figures['workload_ns']:.0f} ns of workload")
    print()
    print(f"{'unit':32} {'cells':>7} {'mW':>7} {'regs':>6} {'flops':>6} {'logic':>6} {'macro':>6} {'edges':>7} {'loads':>7}")
    table = []
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["total"]):
        edges = register_edges[unit] / max(register_free_edges[unit], 1e-9)
        loads_share = register_loads[unit] / max(register_edges[unit], 1e-9)
        table.append({"unit": unit, "cells": row["cells"], "mw": row["total"], "registers_mw": row["registers"],
                      "flops": row["flops"], "logic_mw": row["logic"], "macro_mw": row["macros"],
                      "edges_share": edges if register_count[unit] else None,
                      "load_share": loads_share if register_count[unit] else None})
        edge_text = f"{edges:7.1%}" if register_count[unit] else f"{'':7}"
        load_text = f"{loads_share:7.1%}" if register_count[unit] else f"{'':7}"
        print(f"{unit:32} {row['cells']:7d} {row['total']:7.3f} {row['registers']:6.2f} {row['flops']:6d} "
              f"{row['logic']:6.2f} {row['macros']:6.2f} {edge_text} {load_text}")
    print(f"{'total':32} {'':7} {sum(r['total'] for r in rows.values()):7.3f}")
    print()
    print(f"{'clock branch':32} {'cells':>7} {'mW':>7}")
    branches = []
    for branch, row in sorted(clock_rows.items(), key=lambda item: -item[1]["total"]):
        branches.append({"branch": branch, "cells": row["cells"], "mw": row["total"]})
        print(f"{branch:32} {row['cells']:7d} {row['total']:7.3f}")
    print()
    print(f"{'clock gate':64} {'edges passed':>12}")
    gate_rows = []
    for gate, branch in sorted(gates.items()):
        clock = activity.get(f"{gate}.CLK")
        gated = activity.get(f"{gate}.GCLK")
        if clock is None or gated is None or clock[0] <= 0:
            sys.exit(f"power table: FAIL, no activity on the pins of clock gate {gate}")
        gate_rows.append({"gate": gate, "branch": branch, "passed": gated[0] / clock[0]})
        print(f"{gate:64} {gated[0] / clock[0]:12.1%}")
    print()
    groups = {key: figures[f"{key}_power_mw"] for key in ("clock", "sequential", "combinational", "macro", "leakage")}
    for key, value in groups.items():
        print(f"{key:32} {value:7.3f}")
    if args.json:
        json.dump({"units": table, "branches": branches, "gates": gate_rows, "groups": groups, "power_mw": figures["power_mw"],
                   "workload_ns": figures["workload_ns"]}, open(args.json, "w"), indent=1)
    print("power table: PASS")


if __name__ == "__main__":
    main()
