#!/usr/bin/env python3
"""Compares the signal wiring of two DEFs net by net: which nets were routed again, and on which
layers their wiring changed. Usage: route_changes.py BEFORE.def AFTER.def REPORT"""
import re
import sys
from collections import defaultdict

def wiring(path):
    nets = {}
    inside = False
    name = None
    segments = []
    layer = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                segments = []
                continue
            match = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (.*)$", text)
            if match:
                layer = match.group(1)
                segments.append((layer, match.group(2).rstrip(" ;")))
            if text.endswith(";") and name is not None:
                nets[name] = segments
                name = None
    if not nets:
        sys.exit(f"route_changes: no nets read from {path}")
    return nets

before = wiring(sys.argv[1])
after = wiring(sys.argv[2])
changed = defaultdict(int)
rerouted = 0
for name in before.keys() & after.keys():
    if before[name] == after[name]:
        continue
    rerouted += 1
    layers = {layer for layer, _ in before[name]} | {layer for layer, _ in after[name]}
    for layer in layers:
        old = sorted(segment for segment in before[name] if segment[0] == layer)
        new = sorted(segment for segment in after[name] if segment[0] == layer)
        if old != new:
            changed[layer] += 1

with open(sys.argv[3], "w") as report:
    report.write(f"nets in both: {len(before.keys() & after.keys())}, routed again: {rerouted}, "
                 f"removed: {len(before.keys() - after.keys())}, new: {len(after.keys() - before.keys())}\n")
    report.write("layer  nets whose wiring on the layer changed\n")
    for layer in sorted(changed, key=lambda item: (len(item), item)):
        report.write(f"{layer:6} {changed[layer]}\n")
print(open(sys.argv[3]).read(), end="")
