#!/usr/bin/env python3
# ===========================================================================
# lef_power.py : abstract supply pins at the met5 strap ends
# ===========================================================================

import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LAYER = "met5"


def fail(text):
    sys.exit(f"lef_power: {text}")


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_power.py ABSTRACT OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        fail(f"no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))

    # Straps are the supply shapes on met5 that span the die from edge to edge
    straps = {net: [] for net in SUPPLIES}
    kept = []
    net = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2 and words[1] in SUPPLIES:
            net = words[1]
            continue
        if net is not None:
            if words == ["END", net]:
                net = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == LAYER:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if abs(x0) < 1e-6 and abs(x1 - width) < 1e-6:
                    straps[net].append((y0, y1))
            continue
        kept.append(line)
    for name, found in straps.items():
        if not found:
            fail(f"no met5 strap of {name} across the die in {source}")
        found.sort()

    # Supply pins, one square at each end of each strap
    pins = []
    for name, use in SUPPLIES.items():
        pins += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                 f"      LAYER {LAYER} ;"]
        for y0, y1 in straps[name]:
            side = y1 - y0
            pins.append(f"        RECT 0.000 {y0:.3f} {side:.3f} {y1:.3f} ;")
            pins.append(f"        RECT {width - side:.3f} {y0:.3f} {width:.3f} {y1:.3f} ;")
        pins += ["    END", f"  END {name}"]

    # Obstructions as written, with met5 cut back to the strap bodies
    if sum(line.split() == ["OBS"] for line in kept) != 1:
        fail(f"not one OBS in {source}")
    output = []
    in_obs = False
    skip = False
    for line in kept:
        words = line.split()
        if words == ["OBS"]:
            output += pins
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            skip = words[1] == LAYER
            if skip:
                continue
        elif in_obs and words == ["END"]:
            output.append(f"    LAYER {LAYER} ;")
            for name in SUPPLIES:
                for y0, y1 in straps[name]:
                    side = y1 - y0
                    output.append(f"     RECT {side:.3f} {y0:.3f} {width - side:.3f} {y1:.3f} ;")
            in_obs = False
            skip = False
        elif skip:
            continue
        output.append(line)
    if in_obs:
        fail(f"OBS without END in {source}")

    header = (f"# Made by flow/lef_power.py from {source.rsplit('/', 1)[-1]}, with VDD and VSS"
              f" at the met5 strap ends")
    with open(target, "w") as handle:
        handle.write("\n".join([header] + output) + "\n")
    counts = ", ".join(f"{name} {len(found)} straps" for name, found in straps.items())
    print(f"lef_power: {target}, {counts}, die {width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main()
