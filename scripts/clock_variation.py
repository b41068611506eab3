#!/usr/bin/env python3
"""Spread of core_clk's routed insertion over builds that differ by small placement changes."""
import argparse
import sys


def read_report(path, clock, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_variation: FAIL cannot read {path}: {error}")
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 5 and words[0] == clock and words[1] == corner:
            try:
                return float(words[2]), float(words[4])
            except ValueError:
                sys.exit(f"clock_variation: FAIL unparsed line in {path}: {line}")
    sys.exit(f"clock_variation: FAIL no {clock} at {corner} in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="largest spread of insertion, ns")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--corner", default="ss_100C_1v60")
parser.add_argument("reports", nargs="+", help="LABEL=clock report file")
arguments = parser.parse_args()
if len(arguments.reports) < 2:
    sys.exit("clock_variation: FAIL needs two reports or more")

rows = []
for item in arguments.reports:
    label, _, path = item.partition("=")
    if not path:
        sys.exit(f"clock_variation: FAIL {item} is not LABEL=FILE")
    rows.append((label, *read_report(path, arguments.clock, arguments.corner)))

print(f"{'build':<12} {'insertion':>10} {'skew':>8}  ({arguments.clock}, {arguments.corner}, ns)")
for label, insertion, skew in rows:
    print(f"{label:<12} {insertion:>10.3f} {skew:>8.3f}")
spread = max(row[1] for row in rows) - min(row[1] for row in rows)
verdict = "pass" if spread <= arguments.limit else "FAIL"
print(f"clock_variation: {verdict} insertion spread {spread:.3f} ns, limit {arguments.limit:.3f} ns")
sys.exit(0 if verdict == "pass" else 1)
