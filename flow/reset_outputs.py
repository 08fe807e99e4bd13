#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="judge the delay from s_axi_aresetn to the AXI response valids")
parser.add_argument("results", nargs="+")
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()

failed = 0
rows = 0
for name in args.results:
    with open(name) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split("\t") != ["corner", "from", "to", "arrival_ns"]:
        sys.exit(f"{name}: no results header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{name}: unparsed line: {line}")
        corner, start, end, arrival = fields
        rows += 1
        if arrival == "none":
            print(f"FAIL {corner} {start} -> {end}: no path through the clear")
            failed += 1
            continue
        verdict = "pass" if float(arrival) <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {corner} {start} -> {end}: {float(arrival):.3f} ns (limit {args.limit:.2f} ns)")

if rows == 0:
    sys.exit("no paths reported")
sys.exit(1 if failed else 0)
