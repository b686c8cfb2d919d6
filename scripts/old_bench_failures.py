#!/usr/bin/env python3
"""Release 1.0's testbench on the ECO's netlists: the expected failures and no others."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run with --only gatesim")
parser.add_argument("--expected", required=True, help="runs that must fail, each with its message")
args = parser.parse_args()

# Read the expected failures: run, then the message that the bench must print
expected = {}
with open(args.expected) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"old_bench: FAIL {args.expected}:{number} not understood: {line!r}")
        expected[fields[0]] = fields[1]

with open(args.report) as handle:
    report = json.load(handle)
gatesim = report.get("checks", {}).get("gatesim")
if not gatesim or not gatesim.get("items"):
    sys.exit("old_bench: FAIL the report has no gatesim items")

# Judge every item: netlist/run
faults = []
seen = set()
for item in gatesim["items"]:
    match = re.fullmatch(r"(synth|final)/(test=\w+)", item["name"])
    if not match:
        faults.append(f"item {item['name']!r} not understood")
        continue
    netlist, run = match.groups()
    seen.add(netlist)
    if run in expected:
        message = expected[run]
        if item["status"] != "fail":
            faults.append(f"{netlist} {run} passed, but must fail with '{message}'")
        elif not item["text"].startswith("fails from seed1, seed2, seed3, ones: BENCH FAIL") or message not in item["text"]:
            faults.append(f"{netlist} {run} failed otherwise: {item['text'][:200]}")
        else:
            print(f"old_bench: {netlist} {run} fails as expected: {message}")
    elif item["status"] != "pass":
        faults.append(f"{netlist} {run} failed, but must pass: {item['text'][:200]}")
    else:
        print(f"old_bench: {netlist} {run} passes")
for netlist in ("synth", "final"):
    if netlist not in seen:
        faults.append(f"no run on the {netlist} netlist")

for fault in faults:
    print(f"old_bench: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"old_bench: PASS, {len(gatesim['items'])} runs, {2 * len(expected)} failing only at the new rules")
