#!/usr/bin/env python3
# Stage R of the 1024x64 macros at placement and the clock lead it needs

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stage-table", required=True, help="stage table of the placed layout, ideal clocks")
parser.add_argument("--period-ns", type=float, default=8.695)
parser.add_argument("--bar-pct", type=float, default=92.0)
parser.add_argument("--lead-min", type=float, required=True)
parser.add_argument("--lead-max", type=float, required=True)
parser.add_argument("--skew-limit", type=float, default=0.6)
args = parser.parse_args()


def fail(message):
    print(f"timing study: FAIL, {message}")
    sys.exit(1)


# Read the placed stage table
try:
    with open(args.stage_table, newline="") as handle:
        rows = list(csv.DictReader(handle))
except OSError as error:
    fail(f"cannot read {args.stage_table}: {error}")
delays = {}
for row in rows:
    if row.get("stage") in ("R", "A") and row.get("delay_ns"):
        delays[(row["stage"], row["unit"])] = float(row["delay_ns"])
for key in (("R", "rings"), ("R", "weight"), ("A", "sequencer")):
    if key not in delays:
        fail(f"no stage {key[0]} of {key[1]} in {args.stage_table}")

# Lead each 1024x64 row needs, and what the window leaves
bar = args.period_ns * args.bar_pct / 100
failures = 0
print(f"timing study: slow corner, 5% derate, ideal clocks, bar {bar:.3f} ns ({args.bar_pct:g}% of {args.period_ns} ns)")
for unit in ("rings", "weight"):
    delay = delays[("R", unit)]
    needed = max(0.0, delay - bar)
    with_lead = delay - args.lead_min
    verdict = "ok" if with_lead <= bar else "FAIL"
    failures += verdict == "FAIL"
    print(f"  R {unit:7s} {delay:.3f} ns ({100 * delay / args.period_ns:.1f}%), lead needed {needed:.3f} ns, "
          f"{with_lead:.3f} ns ({100 * with_lead / args.period_ns:.1f}%) with the least lead of {args.lead_min:.2f} ns: {verdict}")
stage_a = delays[("A", "sequencer")] + args.lead_max
print(f"  A sequencer {delays[('A', 'sequencer')]:.3f} ns, {stage_a:.3f} ns ({100 * stage_a / args.period_ns:.1f}%) "
      f"with the largest lead of {args.lead_max:.2f} ns")
if stage_a > bar:
    failures += 1
    print("  A: FAIL, above the bar with the lead paid")
print(f"  skew left to the rest of the tree: {args.skew_limit - args.lead_max:.2f} ns "
      f"(the limit of {args.skew_limit} ns less the largest lead)")
if failures:
    fail(f"{failures} stages over the bar")
print("timing study: PASS")
