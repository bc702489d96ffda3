#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import collections
import re
import sys


def fail(message):
    print(f"cones: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_output_pins(liberty_files):
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pins found in the Liberty files")
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
            connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    ports = set()
    for match in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', text, re.M):
        width = match.group(2)
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(3)}[{bit}]")
        else:
            ports.add(match.group(3))
    if not instances:
        fail(f"no cell instances read from {path}")
    return instances, ports


def is_register(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")


def register_base(name):
    return name.split("$")[0]


def copy_name(name):
    unit, _, leaf = name.rpartition(".")
    leaf = "eco" + leaf.strip("_") if leaf.startswith("_") else "eco_" + leaf
    return f"{unit}.{leaf}" if unit else leaf


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--new", nargs="*", default=[])
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_output_pins(args.liberty)
    instances, ports = read_netlist(args.netlist)
    print(f"cones: {len(instances)} cells and {len(ports)} port bits in {args.netlist}")

    # Index the drivers of every net
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(master, ()) or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    # Find each named register
    by_base = collections.defaultdict(list)
    for name, (master, _) in instances.items():
        if is_register(master):
            by_base[register_base(name)].append(name)
    registers = {}
    for kind, names in (("new", args.new), ("changed", args.changed)):
        for base in names:
            found = by_base.get(base, [])
            if len(found) != 1:
                fail(f"register {base} matches {len(found)} registers of the netlist")
            registers[found[0]] = kind

    # Walk each data input back to registers, ports and constants
    cone = {}
    leaves = {}
    stack = [instances[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        if net in leaves or net in cone:
            continue
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("tie", "hi" if net.endswith("1") else "lo")
            continue
        if net not in drivers:
            if net not in ports:
                fail(f"net {net} has no driver and is no port")
            leaves[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master, connections = instances[name]
        if is_register(master) or master.startswith("RM_"):
            if pin != "Q":
                fail(f"cone leaf {name}/{pin} is not a register's Q output")
            leaves[net] = ("q", register_base(name))
            continue
        cone[net] = name
        for input_pin, input_net in connections.items():
            if input_pin not in outputs.get(master, ()):
                stack.append(input_net)

    cells = sorted(set(cone.values()))
    print(f"cones: {len(registers)} registers, {len(cells)} gates, {len(leaves)} leaf nets")
    for master, count in collections.Counter(instances[name][0] for name in cells).most_common():
        print(f"cones:   {count:4d} {master}")

    # Name each copied net after its driver
    def net_reference(net):
        if net in cone:
            return f"new {copy_name(net)}"
        kind, value = leaves[net]
        return f"{kind} {value}"

    lines = [f"# Generated by eco/cones.py from {args.netlist}", ""]
    lines.append("set eco_registers {")
    for name, kind in sorted(registers.items()):
        master, connections = instances[name]
        clock = connections["CLK"]
        reset = connections.get("RESET_B", "")
        if reset in drivers and instances[drivers[reset][0]][0].startswith("sg13g2_tie"):
            reset_reference = "tie"
        else:
            reset_reference = reset
        siblings = []
        if kind == "new":
            same_clock = [
                other for other, (other_master, other_connections) in instances.items()
                if is_register(other_master) and other not in registers and other_connections.get("CLK") == clock
                and (reset_reference == "tie" or other_connections.get("RESET_B") == reset)]
            unit = name.rpartition(".")[0]
            siblings = sorted(register_base(other) for other in same_clock if other.rpartition(".")[0] == unit)
            if not siblings:
                siblings = sorted(register_base(other) for other in same_clock)
            if not siblings:
                fail(f"register {name} has no register of its clock and reset to take the nets from")
        lines.append(f"    {{{tcl_word(name)} {master} {kind} {tcl_word(net_reference(connections['D']))}"
                     f" {reset_reference == 'tie' and 'tie' or 'net'} {{{' '.join(tcl_word(s) for s in siblings)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_cells {")
    for name in cells:
        master, connections = instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            pins.append(f"{{{pin} {tcl_word(net_reference(net))}}}")
        lines.append(f"    {{{tcl_word(copy_name(name))} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: wrote {args.output}")


if __name__ == "__main__":
    main()
