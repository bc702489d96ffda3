#!/usr/bin/env python3
# Testbench runs at several clock pairs

import argparse
import json
import os
import shutil
import subprocess
import sys
import tomllib

DEFAULT_PAIRS = "8.695/16.276,8.138/16.276"
DEFAULT_STARTS = "3.1,5.1,9.1,13.1,17.1"
TIMEOUT_S = 300


def fail(message):
    print(f"bench clocks: FAIL, {message}")
    sys.exit(1)


# Probes: the file changed, the text replaced and its replacement
LATE_CHIP_PORT = [
    ("fde.sv",
     "        .chip_in_valid       (chip_in_valid),\n",
     "        .chip_in_valid       (probe_chip_in_valid),\n"),
    ("fde.sv",
     "    // Input writer\n",
     "    // Probe: under test_mode the chip input opens one eq_clk edge late\n"
     "    logic probe_open_q;\n"
     "    always_ff @(posedge eq_clk or negedge eq_reset_n)\n"
     "        if (!eq_reset_n) probe_open_q <= 1'b0;\n"
     "        else             probe_open_q <= 1'b1;\n"
     "    wire probe_chip_in_valid = chip_in_valid && (probe_open_q || !test_mode);\n\n"
     "    // Input writer\n"),
]
EARLY_CHIP_PORT = [
    ("fde_input_writer.sv",
     "    always_ff @(posedge clk or negedge reset_n) begin\n"
     "        if (!reset_n) begin\n"
     "            input_valid_q <= 1'b0;\n"
     "        end else begin\n"
     "            input_valid_q <= chip_in_valid;\n"
     "        end\n"
     "    end\n",
     "    // Probe: the chip input register samples through the reset, so the port opens one edge early\n"
     "    always_ff @(posedge clk)\n"
     "        input_valid_q <= chip_in_valid;\n"),
]
PROBES = {"late-chip-port": LATE_CHIP_PORT, "early-chip-port": EARLY_CHIP_PORT}


def write_probe(name, config_path, design_path, out):
    # Copy the RTL with the probe's change, and a configuration that names the copy
    with open(design_path) as handle:
        design = json.load(handle)
    probe = os.path.join(out, "probe")
    shutil.rmtree(probe, ignore_errors=True)
    os.makedirs(os.path.join(probe, "rtl"))
    files = []
    for path in design["files"]:
        target = os.path.join(probe, "rtl", os.path.basename(path))
        shutil.copyfile(path, target)
        files.append(target)
    for file_name, old, new in PROBES[name]:
        target = os.path.join(probe, "rtl", file_name)
        if not os.path.isfile(target):
            fail(f"the probe {name} changes {file_name}, which is not among the design's files")
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            fail(f"the text that the probe {name} changes is not found once in {file_name}")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
    design["files"] = files
    probe_design = os.path.join(probe, "design.json")
    with open(probe_design, "w") as handle:
        json.dump(design, handle, indent=2)
    with open(config_path) as handle:
        config = handle.read()
    line = f'design = "{design_path}"'
    if config.count(line) != 1:
        fail(f"{config_path} does not name {design_path} once")
    probe_config = os.path.join(probe, "probe.toml")
    with open(probe_config, "w") as handle:
        handle.write(config.replace(line, f'design = "{probe_design}"'))
    return probe_config, probe_design


def verdict(log_text, rc):
    lines = log_text.splitlines()
    errors = [l for l in lines if l.startswith("ERROR ")]
    fails = [l for l in lines if l.startswith("BENCH FAIL")]
    passed = "BENCH PASS" in lines
    if passed and not fails and not errors and rc == 0:
        return "pass", ""
    if errors:
        return "fail", errors[0]
    if fails:
        return "fail", fails[0]
    return "fail", f"no verdict, exit {rc}"


def main():
    parser = argparse.ArgumentParser(description="Run the bench that the sign-off builds at other clock pairs and hclk start times")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", default=DEFAULT_PAIRS, help="eq_clk/hclk periods in ns, comma separated")
    parser.add_argument("--starts", default=DEFAULT_STARTS, help="hclk start times in ns, comma separated")
    parser.add_argument("--probe", choices=sorted(PROBES))
    parser.add_argument("--test", action="append", default=[], help="run only the plusarg lines of this test")
    parser.add_argument("--expect", help="with --probe: the first error that every run must show")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        design_path = tomllib.load(handle).get("design")
    if not design_path or not os.path.isfile(design_path):
        fail(f"{args.config} names no design file that exists")
    config_path = args.config
    if args.probe:
        if not args.expect or not args.test:
            fail("--probe needs --test and --expect")
        os.makedirs(args.out, exist_ok=True)
        config_path, design_path = write_probe(args.probe, args.config, design_path, args.out)
    with open(design_path) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    if args.test:
        plusargs = [p for p in plusargs if any(f"+test={t}" in p.split() for t in args.test)]
        if not plusargs:
            fail(f"no plusarg line runs {args.test}")

    # Build the bench with the sign-off, whose verdict is not used here
    build = os.path.join(args.out, "signoff")
    subprocess.run(["signoff", "run", config_path, "--only", "bench", "-j", args.threads, "--out", build],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    binary = os.path.join(build, "bench", "obj", "bench")
    if not os.access(binary, os.X_OK):
        fail(f"the sign-off built no bench in {build}")

    pairs = []
    for pair in args.pairs.split(","):
        eq, h = pair.split("/")
        pairs.append((float(eq), float(h)))
    starts = [float(s) for s in args.starts.split(",")]
    print(f"{'eq_clk':>7} {'hclk':>7} {'start':>6}  {'run':<32} verdict", flush=True)
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)

    # Run every line at every pair and start time
    rows = []
    for eq, h in pairs:
        for start in starts:
            for line in plusargs:
                name = "_".join(w.lstrip("+").replace("=", "-") for w in line.split())
                log = os.path.join(logs, f"{eq:.3f}_{h:.3f}_{start:.2f}_{name}.log")
                command = [binary, "+verilator+seed+1", *line.split(), f"+period_ns={eq}",
                           f"+hclk_period_ns={h}", f"+hclk_start_ns={start}"]
                try:
                    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
                    text, rc = result.stdout + result.stderr, result.returncode
                except subprocess.TimeoutExpired as error:
                    text, rc = (error.stdout or b"").decode(errors="replace"), -1
                    text += f"\ntime-out after {TIMEOUT_S} s\n"
                with open(log, "w") as handle:
                    handle.write(text)
                state, first = verdict(text, rc)
                if rc == -1:
                    state, first = "fail", f"time-out after {TIMEOUT_S} s"
                if args.probe:
                    state = "caught" if state == "fail" and args.expect in first else "missed"
                rows.append((eq, h, start, line, state, first))
                print(f"{eq:7.3f} {h:7.3f} {start:6.2f}  {line:<32} {state}" + (f": {first}" if first else ""), flush=True)

    # Report
    bad = "missed" if args.probe else "fail"
    summary = [f"{'eq_clk':>7} {'hclk':>7} {'start':>6}  {'run':<32} verdict"]
    for eq, h, start, line, state, first in rows:
        summary.append(f"{eq:7.3f} {h:7.3f} {start:6.2f}  {line:<32} {state}" + (f": {first}" if first else ""))
    count = sum(1 for row in rows if row[4] != bad)
    if args.probe:
        tail = f"bench clocks: {'PASS' if count == len(rows) else 'FAIL'}, the probe {args.probe} was caught in {count} of {len(rows)} runs"
    else:
        tail = f"bench clocks: {'PASS' if count == len(rows) else 'FAIL'}, {count} of {len(rows)} runs pass"
    summary.append(tail)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print(tail)
    sys.exit(0 if count == len(rows) else 1)


if __name__ == "__main__":
    main()
