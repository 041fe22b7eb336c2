#!/usr/bin/env python3
# ===========================================================================
# power_groups.py : power and load share of each register group
# ===========================================================================
"""Reads the sign-off power report's instances.tsv and the activity that it
was computed with, and prints each register group's flop count, power and
the largest share of clock edges at which one of its bits changes."""

import argparse
import collections
import re

CLOCK_HZ = 84.005e6

parser = argparse.ArgumentParser()
parser.add_argument("instances")
parser.add_argument("activity")
parser.add_argument("--min-flops", type=int, default=16)
args = parser.parse_args()

# register base name: indices and the synthesis suffix removed
def group_of(name):
    base = name.split("$")[0]
    parts = base.split(".")
    leaf = re.sub(r"(\[\d+\])+$", "", parts[-1])
    units = [re.sub(r"\d+$", "", part) for part in parts[:-1]]
    return ".".join(units + [leaf])

# Q activity per instance
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}')
with open(args.activity) as handle:
    for line in handle:
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = float(match.group(2))

flops = collections.Counter()
power = collections.defaultdict(float)
share = collections.defaultdict(float)
kinds = collections.defaultdict(float)
with open(args.instances) as handle:
    next(handle)
    for line in handle:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        total = float(total)
        if "$_" in name or re.search(r"(df|sdf|dl)\w*tp|dfxtp|dfrtp|dfstp|dfbbp|edfxtp", cell):
            if "$_" not in name and not re.search(r"__s?df", cell):
                kinds["other"] += total
                continue
            group = group_of(name)
            flops[group] += 1
            power[group] += total
            share[group] = max(share[group], activity.get(name, 0.0) / CLOCK_HZ)
            kinds["registers"] += total
        elif re.search(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)", cell):
            kinds["clock"] += total
        elif re.search(r"__(decap|fill|tapvpwrvgnd|diode)", cell):
            kinds["fill, tap, diode"] += total
        elif cell.startswith("sky130_sram"):
            kinds["sram"] += total
        else:
            kinds["logic"] += total

print("%-44s %6s %9s %9s" % ("group", "flops", "mW", "Q share"))
rest_flops = 0
rest_power = 0.0
for group in sorted(power, key=lambda g: -power[g]):
    if flops[group] < args.min_flops:
        rest_flops += flops[group]
        rest_power += power[group]
        continue
    print("%-44s %6d %9.3f %9.4f" % (group, flops[group], power[group] * 1e3, share[group]))
print("%-44s %6d %9.3f" % ("groups under %d flops" % args.min_flops, rest_flops, rest_power * 1e3))
print()
for kind in sorted(kinds):
    print("%-20s %9.3f mW" % (kind, kinds[kind] * 1e3))
print("%-20s %9d" % ("flops", sum(flops.values())))
