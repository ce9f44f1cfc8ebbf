#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stages.py  Longest arrival into each lane register stage
# ----------------------------------------------------------------------------
import re
import sys

netlist = open(sys.argv[1]).read()
stage_of = {}
for match in re.finditer(r"sg13g2_\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S):
    output = re.search(r"\.Q\(([^)]*)\)", match.group(2))
    if not output:
        continue
    name = output.group(1)
    if "product" in name:
        stage_of[match.group(1)] = 1
    elif "sum_" in name or name.lstrip("\\").startswith(("re", "im")):
        stage_of[match.group(1)] = 2

arrival = {1: None, 2: None}
for line in open(sys.argv[2]):
    match = re.match(r"u_lane/(\S+)/D \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if match and match.group(1) in stage_of:
        stage = stage_of[match.group(1)]
        value = float(match.group(3))
        if arrival[stage] is None or value > arrival[stage]:
            arrival[stage] = value

if None in arrival.values():
    sys.exit("stage registers not found in the timing report")
print(f"{arrival[1]:.3f} {arrival[2]:.3f}")
