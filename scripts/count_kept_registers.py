#!/usr/bin/env python3
"""Counts the flops of a synthesized netlist whose instance names match a pattern."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("pattern", help="regular expression on the instance name, without the leading backslash")
parser.add_argument("expected", type=int)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL: kept registers: cannot read {args.netlist}: {error}")

cells = re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", text, re.MULTILINE)
if not cells:
    sys.exit(f"FAIL: kept registers: no cells found in {args.netlist}")
pattern = re.compile(args.pattern)
flops = sorted(name for master, name in cells if re.match(r"sg13g2_s?df", master) and pattern.search(name))
for name in flops:
    print(f"  {name}")
verdict = "PASS" if len(flops) == args.expected else "FAIL"
print(f"{verdict}: kept registers {args.pattern}: {len(flops)} flops in {args.netlist}, expected {args.expected}")
sys.exit(0 if verdict == "PASS" else 1)
