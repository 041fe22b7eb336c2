#!/usr/bin/env python3
# ===========================================================================
# held_splice.py : held pin contacts and splice of rerouted nets
# ===========================================================================

"""
plan:   held_splice.py plan START.def CHANGED.def EDITS.tsv TECH.lef CELLS.lef OUT_DIR
splice: held_splice.py splice OUT_DIR/base.def ROUTED.def OUT_DIR/held.tsv TECH.lef FINAL.def
"""

import collections
import math
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUCKET = 20000


# ---------------------------------------------------------------------------
# DEF sections
# ---------------------------------------------------------------------------

def read_sections(path):
    """Lines of the file, with the span of each top-level section."""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    start = None
    for index, line in enumerate(lines):
        word = line.split(None, 1)[0] if line.strip() else ""
        if start is None and word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            start = (word, index)
        elif start is not None and line.startswith("END " + start[0]):
            spans[start[0]] = (start[1], index)
            start = None
    return lines, spans


def net_blocks(lines, span):
    """Name, first line and last line of every net of a NETS section."""
    blocks = []
    first = None
    for index in range(span[0] + 1, span[1]):
        if lines[index].startswith("    - "):
            if first is not None:
                blocks.append((name, first, index))
            first = index
            name = lines[index].split()[1]
    if first is not None:
        blocks.append((name, first, span[1]))
    return blocks


def split_net(text):
    """Connections of a net and the text of its wiring, if any."""
    body = text.split(None, 2)[2]
    head = re.split(r"\s\+\s", " " + body, maxsplit=1)[0]
    pins = sorted("%s/%s" % match for match in PIN.findall(head))
    wiring = ""
    found = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    if found:
        wiring = body[found.start():]
    return pins, wiring


def read_nets(path):
    lines, spans = read_sections(path)
    nets = collections.OrderedDict()
    for name, first, last in net_blocks(lines, spans["NETS"]):
        pins, wiring = split_net("".join(lines[first:last]))
        nets[name] = (pins, wiring, first, last)
    return lines, spans, nets


def contacts(wiring):
    """Every L1M1 via of a net's wiring, as (via, x, y)."""
    found = []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring):
        x = y = None
        for token in re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", statement):
            word = token.group(0)
            if word.startswith("RECT"):
                continue
            point = POINT.fullmatch(word)
            if point:
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
            elif word.startswith("L1M1_"):
                found.append((word.rstrip(";"), x, y))
    return found


def components(lines, span):
    places = {}
    for index in range(span[0] + 1, span[1]):
        line = lines[index]
        if not line.startswith("    - "):
            continue
        fields = line.split()
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        if placed:
            places[fields[1]] = (fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
    return places


# ---------------------------------------------------------------------------
# Cell pins on li1
# ---------------------------------------------------------------------------

def read_cell_pins(path):
    """Size and li1 pin polygons of every macro, in database units."""
    macros = {}
    macro = pin = layer = None
    with open(path) as handle:
        text = handle.read()
    for statement in re.split(r";|\n", text):
        fields = statement.split()
        if not fields:
            continue
        key = fields[0]
        if key == "MACRO":
            macro = fields[1]
            macros[macro] = {"size": (0, 0), "pins": collections.defaultdict(list)}
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            macros[macro]["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
        elif key == "PIN":
            pin = fields[1]
        elif key == "OBS":
            pin = None
        elif key == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif key == "LAYER":
            layer = fields[1]
        elif key in ("RECT", "POLYGON") and pin is not None and layer == "li1":
            values = [round(float(value) * 1000) for value in fields[1:] if value != "MASK"]
            if key == "RECT":
                x1, y1, x2, y2 = values[:4]
                polygon = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            else:
                polygon = list(zip(values[0::2], values[1::2]))
            macros[macro]["pins"][pin].append(polygon)
    return macros


def read_contact_vias(path):
    """Met1 enclosure of every L1M1 via, and the least met1 area."""
    vias = {}
    via = layer = None
    area = 0
    with open(path) as handle:
        text = handle.read()
    for statement in re.split(r";|\n", text):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] == "VIA" and fields[1].startswith("L1M1_"):
            via = fields[1]
        elif fields[0] == "VIARULE" or (fields[0] == "END" and fields[1:] == [via]):
            via = None
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and via is not None and layer == "met1":
            vias[via] = tuple(round(float(value) * 1000) for value in fields[1:5])
        elif fields[0] == "AREA" and via is None and layer == "met1":
            area = round(float(fields[1]) * 1e6)
    return vias, area


def lone_patch(enclosure, area, wiring, x, y):
    """Met1 patch that gives a lone contact the least area, along the start's met1 wire."""
    x1, y1, x2, y2 = enclosure
    toward = None
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", wiring):
        fields = statement.split()
        points = POINT.findall(statement)
        if not fields or fields[0] != "met1" or len(points) != 2 or "RECT" in statement:
            continue
        (ax, ay), (bx, by) = points
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        for (px, py), (qx, qy) in (((ax, ay), (bx, by)), ((bx, by), (ax, ay))):
            if (px, py) == (x, y) and (qx, qy) != (x, y):
                toward = (qx > x) - (qx < x), (qy > y) - (qy < y)
    if toward is None:
        return None
    grid = 5
    if toward[0]:
        length = math.ceil(area / (y2 - y1) / grid) * grid
        return (x2 - length, y1, x2, y2) if toward[0] < 0 else (x1, y1, x1 + length, y2)
    length = math.ceil(area / (x2 - x1) / grid) * grid
    return (x1, y2 - length, x2, y2) if toward[1] < 0 else (x1, y1, x2, y1 + length)


def place_point(point, size, origin, orient):
    px, py = point
    width, height = size
    local = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (height - py, width - px), "FE": (py, px),
    }[orient]
    return origin[0] + local[0], origin[1] + local[1]


def inside(x, y, polygon):
    """Point in a rectilinear polygon, edges included."""
    count = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2):
            return True
        if y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2):
            return True
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            count += 1
    return count % 2 == 1


# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

def plan(start_def, changed_def, edits_tsv, tech_lef, cell_lef, out_dir):
    start_lines, start_spans, start_nets = read_nets(start_def)
    places = components(start_lines, start_spans["COMPONENTS"])
    del start_lines
    changed_lines, changed_spans, changed_nets = read_nets(changed_def)
    moved = [name for name, place in components(changed_lines, changed_spans["COMPONENTS"]).items()
             if places.get(name) != place]
    macros = read_cell_pins(cell_lef)
    contact_vias, least_area = read_contact_vias(tech_lef)

    # Changed nets
    changed = [name for name, net in changed_nets.items()
               if name not in start_nets or start_nets[name][0] != net[0]]
    gone = [name for name in start_nets if name not in changed_nets]
    spare_pins = set()
    with open(edits_tsv) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            for connection in fields[5].split():
                pin, net = connection.split("=", 1)
                spare_pins.add((fields[1], pin, net))
    plain = {name.replace("\\", ""): name for name in changed_nets}
    unlisted = [entry for entry in spare_pins
                if plain.get(entry[2]) not in changed
                or "%s/%s" % entry[:2] not in changed_nets[plain[entry[2]]][0]]
    kept_alike = [name for name, net in changed_nets.items()
                  if name in start_nets and name not in changed and start_nets[name][1] != net[1]]

    # Contacts of the start wiring
    grid = collections.defaultdict(list)
    for name, net in start_nets.items():
        for via, x, y in contacts(net[1]):
            grid[(x // BUCKET, y // BUCKET)].append((via, x, y, name))

    held = []
    open_pins = []
    lone = []
    for name in changed:
        for pin in changed_nets[name][0]:
            inst, term = pin.split("/", 1)
            if inst == "PIN" or inst not in places:
                open_pins.append((name, pin, "block port or macro"))
                continue
            master, x0, y0, orient = places[inst]
            shapes = macros.get(master, {"pins": {}})["pins"].get(term, [])
            if not shapes:
                open_pins.append((name, pin, "no li1 shape"))
                continue
            size = macros[master]["size"]
            polygons = [[place_point(point, size, (x0, y0), orient) for point in shape] for shape in shapes]
            xs = [point[0] for polygon in polygons for point in polygon]
            ys = [point[1] for polygon in polygons for point in polygon]
            found = []
            for bx in range(min(xs) // BUCKET, max(xs) // BUCKET + 1):
                for by in range(min(ys) // BUCKET, max(ys) // BUCKET + 1):
                    for via, x, y, owner in grid.get((bx, by), []):
                        if any(inside(x, y, polygon) for polygon in polygons):
                            found.append((via, x, y, owner))
            if not found:
                open_pins.append((name, pin, "no contact in the start"))
            for via, x, y, owner in sorted(set(found)):
                patch = ""
                if len(changed_nets[name][0]) == 1:
                    rect = lone_patch(contact_vias[via], least_area, start_nets[owner][1], x, y)
                    if rect is None:
                        open_pins.append((name, pin, "lone contact with no start met1 to extend along"))
                    else:
                        patch = " ".join(str(value) for value in rect)
                        lone.append((name, pin, via, x, y, patch))
                held.append((name, inst, term, via, x, y, owner, patch))

    # The change's own route moved some nets whose pins it kept: they go back to the start's wiring
    restored = {}
    for name in kept_alike:
        restored[name] = start_nets[name][1].rstrip().rstrip(";").rstrip()
    write_def(changed_lines, changed_spans, changed_nets, restored, [], out_dir + "/base.def")

    with open(out_dir + "/changed_nets.txt", "w") as handle:
        handle.write("".join(name + "\n" for name in changed))
    with open(out_dir + "/held.tsv", "w") as handle:
        handle.write("# Made by flow/held_splice.py plan from %s and %s\n" % (start_def, changed_def))
        handle.write("# net\tinst\tpin\tvia\tx\ty\tstart_net\tmet1_patch\n")
        for entry in held:
            handle.write("\t".join(str(value) for value in entry) + "\n")
    with open(out_dir + "/open_pins.tsv", "w") as handle:
        handle.write("# net\tpin\treason\n")
        for entry in open_pins:
            handle.write("\t".join(entry) + "\n")

    # Start contacts of changed nets that no held pin takes over
    taken = {entry[3:6] for entry in held}
    orphans = [(name, via, x, y) for name in set(changed) | set(gone) if name in start_nets
               for via, x, y in contacts(start_nets[name][1]) if (via, x, y) not in taken]
    pins_total = sum(len(changed_nets[name][0]) for name in changed)
    print("changed nets: %d (%d pins), start nets gone: %d, components moved: %d"
          % (len(changed), pins_total, len(gone), len(moved)))
    print("held pins: %d with %d contacts, pins without a contact: %d"
          % (len({entry[:3] for entry in held}), len(held), len(open_pins)))
    for entry in lone:
        print("lone pin %s of %s: %s ( %d %d ) held with met1 patch %s" % (entry[1], entry[0], *entry[2:]))
    print("start contacts of changed nets not held: %d" % len(orphans))
    for entry in orphans:
        print("  not held: %s %s ( %d %d )" % entry)
    print("unchanged nets given back their start wiring: %d" % len(kept_alike))
    for name in kept_alike:
        print("  start wiring: %s" % name)
    if unlisted:
        print("edit list pins not found on changed nets: %d" % len(unlisted))
        for entry in sorted(unlisted):
            print("  %s/%s=%s" % entry)
        return 1
    return 0


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------

def write_def(lines, spans, nets, wirings, added_vias, path):
    """The DEF of lines with the wiring of some nets replaced."""
    replaced = {}
    for name, wiring in wirings.items():
        pins, _, first, last = nets[name]
        head = "".join(lines[first:last])
        body = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", head)
        head = head[:body.start()] if body else head.rstrip().rstrip(";").rstrip() + " "
        replaced[first] = (last, head.rstrip() + "\n      " + wiring + " ;\n")
    with open(path, "w") as handle:
        index = 0
        while index < len(lines):
            if index == spans["VIAS"][0] and added_vias:
                count = int(lines[index].split()[1]) + sum(1 for line in added_vias if line.startswith("    - "))
                handle.write("VIAS %d ;\n" % count)
                handle.writelines(lines[index + 1:spans["VIAS"][1]])
                handle.writelines(added_vias)
                index = spans["VIAS"][1]
                continue
            if index in replaced:
                last, text = replaced[index]
                handle.write(text)
                index = last
                continue
            handle.write(lines[index])
            index += 1


def statements(wiring):
    """A net's wiring as statements, each a layer and its shapes."""
    parts = re.split(r"\s*\+\s+ROUTED\s+|\s*\bNEW\s+", " " + wiring.strip().rstrip(";"))
    return [part.strip() for part in parts if part.strip()]


def met1_segment(statement):
    """Ends of a plain two-point met1 path, or None."""
    if not statement.startswith("met1 ") or "RECT" in statement:
        return None
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", statement)
    if len(points) != 2 or len(POINT.findall(statement)) != 2:
        return None
    (ax, ay), (bx, by) = points
    ax, ay = int(ax), int(ay)
    return (ax, ay), (ax if bx == "*" else int(bx), ay if by == "*" else int(by))


def met1_points(parts):
    """Points at which met1 wires and vias meet."""
    points = set()
    for statement in parts:
        if not (statement.startswith("met1 ") or statement.startswith("li1 ")) or "RECT" in statement:
            continue
        x = y = None
        for point in POINT.findall(statement):
            x = x if point[0] == "*" else int(point[0])
            y = y if point[1] == "*" else int(point[1])
            points.add((x, y))
    return points


def join_contact(parts, enclosure, x, y):
    """Wiring statements with the router's wire joined to a held contact's point.

    The router may end anywhere on the block pin, or run across it. A wire
    that ends beside the via, or passes it, rather than meeting it at a point
    reads as a dead end and a tie to tools that follow the wire's points, so
    the nearest point is split out and a met1 stub runs to the via."""
    x1, y1, x2, y2 = enclosure
    best = None
    for index, statement in enumerate(parts):
        segment = met1_segment(statement)
        if segment is not None:
            (ax, ay), (bx, by) = segment
            qx = min(max(x, min(ax, bx)), max(ax, bx))
            qy = min(max(y, min(ay, by)), max(ay, by))
            candidates = [(qx, qy, index)]
        elif statement.startswith("met1 ") and "RECT" not in statement:
            candidates = [(int(px), int(py), None) for px, py in
                          re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        else:
            continue
        for qx, qy, owner in candidates:
            if x + x1 <= qx <= x + x2 and y + y1 <= qy <= y + y2:
                distance = abs(qx - x) + abs(qy - y)
                if best is None or distance < best[0]:
                    best = (distance, qx, qy, owner)
    if best is None:
        return None
    distance, qx, qy, owner = best
    parts = list(parts)
    if owner is not None:
        (ax, ay), (bx, by) = met1_segment(parts[owner])
        if (qx, qy) not in ((ax, ay), (bx, by)):
            tail = re.sub(r"^met1\s+\([^)]*\)\s+\([^)]*\)", "", parts[owner]).strip()
            others = met1_points(parts[:owner] + parts[owner + 1:])
            pieces = []
            # A piece that only overshoots the via lies within its enclosure and is left out
            half = 70
            for (ex, ey), piece, via_end in (((ax, ay), "met1 ( %d %d ) ( %d %d )" % (ax, ay, qx, qy), False),
                                             ((bx, by), ("met1 ( %d %d ) ( %d %d ) %s" % (qx, qy, bx, by, tail)).strip(),
                                              bool(tail))):
                inner = (x + x1 <= min(ex, qx) - half and max(ex, qx) + half <= x + x2
                         and y + y1 <= min(ey, qy) - half and max(ey, qy) + half <= y + y2)
                if via_end or (ex, ey) in others or not inner:
                    pieces.append(piece)
            parts[owner:owner + 1] = pieces
    if distance:
        if qx != x and qy != y:
            parts.append("met1 ( %d %d ) ( %d %d )" % (qx, qy, qx, y))
            qy = y
        parts.append("met1 ( %d %d ) ( %d %d )" % (qx, qy, x, y))
    return parts


def splice(base_def, routed_def, held_tsv, tech_lef, final_def):
    held = collections.defaultdict(list)
    with open(held_tsv) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            net, inst, pin, via, x, y, owner, patch = line.rstrip("\n").split("\t")
            held[net].append((via, int(x), int(y), patch))
    with open(held_tsv.rsplit("/", 1)[0] + "/changed_nets.txt") as handle:
        changed = [line.strip() for line in handle if line.strip()]

    routed_lines, routed_spans, routed_nets = read_nets(routed_def)
    lines, spans, nets = read_nets(base_def)
    missing = [name for name in changed if name not in routed_nets
               or (not routed_nets[name][1] and len(nets[name][0]) > 1)]
    if missing:
        print("changed nets without routing in %s: %s" % (routed_def, " ".join(missing)))
        return 1

    # Vias that the router defined
    known = {line.split()[1] for line in lines[spans["VIAS"][0] + 1:spans["VIAS"][1]]
             if line.startswith("    - ")}
    added_vias = []
    if "VIAS" in routed_spans:
        first = None
        for index in range(routed_spans["VIAS"][0] + 1, routed_spans["VIAS"][1] + 1):
            line = routed_lines[index]
            if line.startswith("    - ") or index == routed_spans["VIAS"][1]:
                if first is not None and routed_lines[first].split()[1] not in known:
                    added_vias.extend(routed_lines[first:index])
                first = index

    contact_vias, _ = read_contact_vias(tech_lef)
    wirings = {}
    joints = 0
    unjoined = []
    for name in changed:
        parts = statements(routed_nets[name][1])
        for via, x, y, patch in held.get(name, []):
            if patch:
                parts.append("met1 ( %d %d ) RECT ( %s )" % (x, y, patch))
            elif len(nets[name][0]) > 1:
                joined = join_contact(parts, contact_vias[via], x, y)
                if joined is None:
                    unjoined.append("%s ( %d %d )" % (name, x, y))
                    continue
                joints += len(joined) != len(parts)
                parts = joined
            parts.append("li1 ( %d %d ) %s" % (x, y, via))
        wirings[name] = "+ ROUTED " + "\n      NEW ".join(parts)
    if unjoined:
        print("held contacts that no wire end reaches: %s" % ", ".join(unjoined))
        return 1
    write_def(lines, spans, nets, wirings, added_vias, final_def)
    print("spliced %d nets with %d held contacts (%d joined by a split or a met1 stub), %d router vias added"
          % (len(changed), sum(len(held[name]) for name in changed), joints,
             sum(1 for line in added_vias if line.startswith("    - "))))
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "plan":
        sys.exit(plan(*sys.argv[2:]))
    if len(sys.argv) == 7 and sys.argv[1] == "splice":
        sys.exit(splice(*sys.argv[2:]))
    sys.exit(__doc__.strip())
