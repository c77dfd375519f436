#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py   copy the bump feed points into the sign-off file
# ----------------------------------------------------------------------------
"""Replaces the supply sources at the end of a sign-off configuration's
[power] table with those that the layout flow wrote for the routed grid."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("config")
args = parser.parse_args()

with open(args.report) as handle:
    report = handle.read().splitlines()
with open(args.config) as handle:
    config = handle.read().splitlines()

sources = [line for line in report if not line.startswith("#")]
if not any(line.startswith("sources.VDD") for line in sources) or \
   not any(line.startswith("sources.VSS") for line in sources):
    sys.exit(f"FAIL: {args.report} lacks VDD or VSS sources")

if "[power]" not in config:
    sys.exit(f"FAIL: {args.config} has no [power] table")
start = config.index("[power]")
if any(re.match(r"^\[", line) for line in config[start + 1:]):
    sys.exit(f"FAIL: [power] is not the last table of {args.config}")

with open(args.config, "w") as handle:
    handle.write("\n".join(config[:start + 1] + sources) + "\n")
points = sum(1 for line in sources if line.strip().startswith('["'))
print(f"{args.config}: {points} feed points")
