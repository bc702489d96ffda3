#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
ROOT = Path(__file__).resolve().parent.parent


class Miss(Exception):
    pass


def say(text):
    print(f"scan check: {text}", flush=True)


def name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Cells as {instance: (master, {pin: net})}, and nets joined by assign."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "inout", "`")):
            continue
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not found:
                raise Miss(f"unparsed line: {statement[:80]}")
            aliases[name(found.group(1))] = name(found.group(2))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Miss(f"unparsed line: {statement[:80]}")
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
        cells[name(found.group(2))] = (found.group(1), pins)
    return cells, aliases


def trace_chains(cells, aliases):
    """Follow each chain from scan_in through SCD and Q to scan_out, past buffers, delay cells and inverter pairs."""
    def find(net):
        while net in aliases and aliases[net] != net:
            net = aliases[net]
        return net

    sinks = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("SCD", "A"):
                sinks.setdefault(find(net), []).append((instance, pin))
    outputs = {find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    def next_stops(net, depth=0, inverted=False):
        stops = []
        if net in outputs and not inverted:
            stops.append(("port", outputs[net]))
        for instance, pin in sinks.get(net, []):
            master, pins = cells[instance]
            if pin == "SCD" and not inverted:
                stops.append(("flop", instance))
            elif pin == "A" and depth < 8 and re.match(r"sg13g2_(buf_|dlygate)", master):
                stops.extend(next_stops(find(pins["X"]), depth + 1, inverted))
            elif pin == "A" and depth < 8 and re.match(r"sg13g2_inv_", master):
                stops.extend(next_stops(find(pins["Y"]), depth + 1, not inverted))
        return stops

    chains = []
    for chain in range(CHAINS):
        order = []
        seen = set()
        net = find(f"scan_in[{chain}]")
        while True:
            stops = next_stops(net)
            flops = [stop for kind, stop in stops if kind == "flop"]
            ports = [stop for kind, stop in stops if kind == "port"]
            if len(flops) > 1:
                raise Miss(f"chain {chain} forks after {len(order)} flip-flops into {', '.join(flops[:3])}")
            if not flops:
                if ports != [chain]:
                    where = order[-1] if order else f"scan_in[{chain}]"
                    raise Miss(f"chain {chain} ends at {where} without reaching scan_out[{chain}]")
                break
            flop = flops[0]
            if flop in seen:
                raise Miss(f"chain {chain} loops at {flop}")
            seen.add(flop)
            order.append(flop)
            net = find(cells[flop][1].get("Q", ""))
        chains.append(order)
    return chains


def compare_report(chains, report):
    """The flow's chain report: chain, clock, length, first and last flip-flop."""
    rows = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Miss(f"unparsed line in {report}: {line}")
        rows[int(fields[0])] = (int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    for chain, order in enumerate(chains):
        if chain not in rows:
            raise Miss(f"the chain report {report} has no chain {chain}")
        length, first, last = rows[chain]
        if (length, first, last) != (len(order), order[0], order[-1]):
            raise Miss(f"chain {chain}: the netlist has {len(order)} flip-flops from {order[0]} to {order[-1]}, "
                       f"the report {length} from {first} to {last}")
    say(f"the chain report {report} agrees")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="scan-stitched netlist (.v), or a DEF to write one from")
    parser.add_argument("--report", type=Path, help="the flow's chain report")
    parser.add_argument("--work", type=Path, default=Path(os.environ.get("CHECKS_DIR", "build/checks")) / "scan")
    parser.add_argument("--time-limit", type=int, default=1800)
    args = parser.parse_args()
    os.chdir(ROOT)
    args.work.mkdir(parents=True, exist_ok=True)

    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        raise Miss("SIMULATOR is not set")
    if not args.netlist.is_file():
        raise Miss(f"no netlist {args.netlist}")

    # Write a netlist from a DEF
    netlist = args.netlist
    if netlist.suffix == ".def":
        say(f"writing a netlist from {netlist}")
        netlist = args.work / "fde.v"
        environment = dict(os.environ, DEF_FILE=str(args.netlist), NETLIST=str(netlist))
        if "LEFS" not in environment:
            raise Miss("LEFS is not set")
        with open(args.work / "netlist.log", "w") as log:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/def_to_verilog.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.time_limit)
        if result.returncode != 0 or not netlist.is_file():
            raise Miss(f"netlist from {args.netlist} failed, see {args.work / 'netlist.log'}")

    # Chains and their lengths
    say(f"tracing the chains in {netlist}")
    chains = trace_chains(*read_netlist(netlist))
    for chain, order in enumerate(chains):
        say(f"chain {chain}: {len(order)} flip-flops, {order[0]} to {order[-1]}")
    if args.report:
        if not args.report.is_file():
            raise Miss(f"no chain report {args.report}")
        compare_report(chains, args.report)

    # Simulate
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Miss("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
    for model in models:
        if not model.is_file():
            raise Miss(f"no model {model}")
    sources = args.work / "sources.f"
    sources.write_text("\n".join(["-DFUNCTIONAL", *map(str, models), str(netlist.resolve()), "tb/fde_scan_tb.sv"]) + "\n")
    lengths = [f"+scan_length{chain}={len(order)}" for chain, order in enumerate(chains)]
    say("simulating the shift")
    log_path = args.work / "sim.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([*shlex.split(simulator), "-f", str(sources), *lengths],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        raise Miss(f"time-out after {args.time_limit} s")
    log = log_path.read_text()
    for line in log.splitlines():
        if line.startswith("scan check") or "ERROR" in line or "SCAN CHECK" in line:
            print(line)
    if result.returncode != 0:
        raise Miss(f"the simulator exited with {result.returncode}, see {log_path}")
    if "SCAN CHECK FAIL" in log or "SCAN CHECK PASS" not in log:
        raise Miss(f"see {log_path}")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (Miss, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
