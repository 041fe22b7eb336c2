#!/usr/bin/env python3
# ===========================================================================
# lef_check.py : hand-off abstract against the final layout
# ===========================================================================

import os
import re
import sys

BUILD = os.environ.get("PDVC_BUILD", "build/pdvc24")
LEF = os.environ.get("PDVC_CHECK_LEF", f"{BUILD}/views/pdvc.lef")
DEF = os.environ.get("PDVC_CHECK_DEF", f"{BUILD}/final/pdvc.def")
SOURCES = os.environ.get("PDVC_CHECK_SOURCES", f"{BUILD}/floorplan/power_sources.txt")

# Edge and layer of each port group, first match wins
PIN_RULES = [
    (r"clk_sym|rst_sym_n|br[0-3]_.*", "west", "met3"),
    (r"dec_.*", "east", "met3"),
    (r"clk_ring|rst_ring_n|ring_.*|scan_in\[8\]|scan_out\[8\]", "north", "met2"),
    (r"scan_in\[[0-7]\]|scan_out\[[0-7]\]|scan_en|test_mode", "south", "met2"),
]
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

passed = 0
failed = 0


def result(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def nm(value):
    return round(float(value) * 1000)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": {}, "unread": []}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = words[1:4]
            elif key == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif key == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif key == "RECT" and (pin is not None or in_obs):
                try:
                    box = tuple(nm(value) for value in words[1:5])
                except ValueError:
                    macro["unread"].append(number)
                    continue
                if pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif key == "END" and pin is not None and words[1:] == [pin["name"]]:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    return macro


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def def_pin(tokens):
    name = tokens[1]
    pin = {"name": name, "shapes": [], "special": "SPECIAL" in tokens}
    if "DIRECTION" in tokens:
        pin["direction"] = tokens[tokens.index("DIRECTION") + 1]
    layers = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            x0, y0, x1, y1 = (int(tokens[index + n]) for n in (3, 4, 7, 8))
            layers.append((layer, (x0, y0, x1, y1)))
            index += 10
            continue
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            transform = ORIENT[tokens[index + 5]]
            for layer, (x0, y0, x1, y1) in layers:
                ax, ay = transform(x0, y0)
                bx, by = transform(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                              x + max(ax, bx), y + max(ay, by))))
            layers = []
            index += 6
            continue
        index += 1
    return pin


def read_def(path):
    design = {"pins": {}, "stripes": {}, "unread": []}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(words[n]) for n in (2, 3, 6, 7))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "PINS":
                statement += words
                if statement[-1] == ";":
                    try:
                        pin = def_pin(statement)
                        design["pins"][pin["name"]] = pin
                    except (IndexError, KeyError, ValueError):
                        design["unread"].append(" ".join(statement[:3]))
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = STRIPE.search(line)
                if match and match.group(1) == SUPPLY_LAYER and net in SUPPLIES:
                    width, x0, y0, x1, y1 = match.group(2, 3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["stripes"].setdefault(net, []).append(
                        (int(width), int(x0), int(y0), int(x1), int(y1)))
    return design


def read_sources(path):
    sources = {}
    net = None
    unread = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"sources\.(\w+)\s*=\s*\[$", text)
            point = re.match(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\],?$', text)
            if match:
                net = match.group(1)
            elif point and net:
                sources.setdefault(net, []).append((point.group(1), nm(point.group(2)), nm(point.group(3))))
            elif text != "]" and text:
                unread.append(text)
    return sources, unread


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

for path in (LEF, DEF, SOURCES):
    if not os.path.isfile(path):
        result("inputs", False, f"no {path}")
        finish()
print(f"lef: {LEF}")
print(f"def: {DEF}")

macro = read_lef(LEF)
design = read_def(DEF)
sources, unread_sources = read_sources(SOURCES)

result("files read", not macro["unread"] and not design["unread"] and not unread_sources
       and "die" in design and design.get("units") == 1000,
       f"LEF lines not understood {macro['unread'][:3]}, DEF pins {design['unread'][:3]}, "
       f"sources {unread_sources[:3]}, DEF units {design.get('units')}")
if "die" not in design or "size" not in macro:
    result("outline", False, "no DIEAREA in the DEF or no SIZE in the LEF")
    finish()

die = design["die"]
width, height = die[2] - die[0], die[3] - die[1]
result("outline",
       macro.get("name") == "pdvc" and macro.get("class") == "BLOCK"
       and macro.get("size") == (width, height) and die[:2] == (0, 0)
       and macro.get("origin", (0, 0)) == (0, 0) and macro.get("foreign", [None])[0] == "pdvc",
       f"LEF {macro.get('name')} {macro.get('class')} size {macro.get('size')}, "
       f"DEF die {die} (nm)")

# Signal pins
lef_signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
def_signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
missing = sorted(set(def_signals) - set(lef_signals))
extra = sorted(set(lef_signals) - set(def_signals))
result("pin names", not missing and not extra and def_signals,
       f"{len(def_signals)} in the DEF, {len(lef_signals)} in the LEF, "
       f"missing {missing[:4]}, extra {extra[:4]}")

common = sorted(set(def_signals) & set(lef_signals))
wrong = [name for name in common
         if lef_signals[name].get("direction") != def_signals[name].get("direction")]
result("pin directions", not wrong and common,
       f"{len(common) - len(wrong)} of {len(common)} agree {wrong[:4]}")

moved = [name for name in common
         if sorted(lef_signals[name]["shapes"]) != sorted(def_signals[name]["shapes"])]
result("pin shapes", not moved and common,
       f"{len(common) - len(moved)} of {len(common)} equal to the DEF in layer and place "
       + " ".join(f"{name} LEF {lef_signals[name]['shapes'][:1]} DEF {def_signals[name]['shapes'][:1]}"
                  for name in moved[:2]))


def side_of(box):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


off_rule = []
for name in sorted(lef_signals):
    shapes = lef_signals[name]["shapes"]
    rule = next(((edge, layer) for pattern, edge, layer in PIN_RULES if re.fullmatch(pattern, name)), None)
    found = sorted({(side_of(box), layer) for layer, box in shapes})
    if rule is None or found != [rule]:
        off_rule.append(f"{name} {found} wants {rule}")
result("pin edges", not off_rule and lef_signals,
       f"{len(lef_signals) - len(off_rule)} of {len(lef_signals)} on the edge and layer of their "
       f"group {off_rule[:3]}")

high = [name for name, pin in lef_signals.items() if any(layer == SUPPLY_LAYER for layer, _ in pin["shapes"])]
result("signal layers", not high, f"{len(high)} signal pins on {SUPPLY_LAYER} {high[:4]}")

# Supply pins at the strap ends
for name, use in SUPPLIES.items():
    pin = macro["pins"].get(name)
    if pin is None:
        result(f"{name} pin", False, "missing from the LEF")
        continue
    straps = [(width_nm, y0) for width_nm, x0, y0, x1, y1 in design["stripes"].get(name, [])
              if y0 == y1 and min(x0, x1) == 0 and max(x0, x1) == width]
    wanted = set()
    for strap_width, y in straps:
        half = strap_width // 2
        wanted.add((SUPPLY_LAYER, (0, y - half, strap_width, y + half)))
        wanted.add((SUPPLY_LAYER, (width - strap_width, y - half, width, y + half)))
    shapes = set(pin["shapes"])
    result(f"{name} pin",
           pin.get("use") == use and pin.get("direction") == "INOUT" and straps
           and shapes == wanted and len(pin["shapes"]) == len(shapes),
           f"USE {pin.get('use')}, {len(straps)} straps across the die in the DEF, "
           f"{len(pin['shapes'])} end squares in the LEF, {len(wanted - shapes)} missing, "
           f"{len(shapes - wanted)} elsewhere")

    centres = {((x0 + x1) // 2, (y0 + y1) // 2) for layer, (x0, y0, x1, y1) in shapes}
    points = {(x, y) for layer, x, y in sources.get(name, []) if layer == SUPPLY_LAYER}
    result(f"{name} feed points", points and points == centres,
           f"{len(points)} sign-off sources, {len(centres)} square centres, "
           f"{len(points - centres)} sources off a square, {len(centres - points)} squares without one")

# Obstructions
open_layers = [layer for layer in BLOCKED_LAYERS
               if (0, 0, width, height) not in macro["obs"].get(layer, [])]
result("obstructions", not open_layers,
       f"{', '.join(BLOCKED_LAYERS)} blocked over the die, open: {open_layers}")

squares = [box for name in SUPPLIES for layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]]
covered = [box for box in macro["obs"].get(SUPPLY_LAYER, []) for square in squares
           if box[0] < square[2] and square[0] < box[2] and box[1] < square[3] and square[1] < box[3]]
result("supply pins open", not covered,
       f"{len(covered)} {SUPPLY_LAYER} obstructions over a supply pin {covered[:2]}")

finish()
