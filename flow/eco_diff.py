#!/usr/bin/env python3
# ===========================================================================
# eco_diff.py : functional patch from two synthesized netlists
# ===========================================================================
"""Usage: eco_diff.py OLD.v NEW.v CELLS.tsv EDITS.tsv CELLS.lib PATCHED.v

OLD.v is the netlist that the layout was built from, NEW.v the synthesized
netlist of the changed RTL, CELLS.tsv the instances of the layout (name and
master, as the database names them), and CELLS.lib the Liberty view whose
functions the cells follow. EDITS.tsv receives the patch that
flow/functional_eco.tcl applies to the layout, and PATCHED.v the old netlist
with the same patch applied, which the layout is then compared with.
"""

import hashlib
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+|dl[a-z]+|sdlclkp|dlclkp)_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
DRIVE = re.compile(r"^(sky130_fd_sc_hd__[a-z0-9]+?)_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
MACRO_OUTPUTS = re.compile(r"^dout[01]$")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def database_name(token):
    """Name as the database stores it: escaped names keep brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_expression(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        parts = []
        token = ""
        index = 0
        while index < len(inner):
            char = inner[index]
            if char == "\\":
                end = index
                while end < len(inner) and not inner[end].isspace():
                    end += 1
                token += inner[index:end]
                index = end
                continue
            if char == ",":
                parts.append(token)
                token = ""
            else:
                token += char
            index += 1
        parts.append(token)
        return [database_name(part) for part in parts if part.strip()]
    return [database_name(text)]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        self.header = text[:text.index(");") + 2]
        self.body = body
        self.spans = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
        index = 0
        while True:
            match = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M).search(body, index)
            if not match:
                break
            master, name = match.group(1), database_name(match.group(2))
            end = self._close(body, match.end())
            self.cells[name] = (master, self._connections(body[match.end():end]))
            self.spans[name] = (match.start(), body.index(";", end) + 1)
            index = end + 1
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit, net in enumerate(bits):
                    key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - bit}]")
                    if self.is_output(master, pin):
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))

    @staticmethod
    def _close(text, start):
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        return index - 1

    @staticmethod
    def _connections(text):
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(", text):
            end = Netlist._close(text, match.end())
            pins[match.group(1)] = split_expression(text[match.end():end])
        return pins

    @staticmethod
    def is_output(master, pin):
        if master.startswith("sky130_sram"):
            return bool(MACRO_OUTPUTS.match(pin))
        return pin in OUTPUT_PINS

    def pin_net(self, cell, pin):
        master, pins = self.cells[cell]
        if pin in pins:
            return pins[pin][0]
        base, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
        bits = pins[base]
        return bits[len(bits) - 1 - int(bit)]


def register_name(cell):
    return REGISTER_SUFFIX.sub("", cell)


def is_source(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("sky130_sram") or bool(TIE.match(master))


# ---------------------------------------------------------------------------
# Function signatures
# ---------------------------------------------------------------------------

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def liberty_functions(path):
    """Output functions of every cell, compiled to act on bit vectors."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"([A-Za-z_]\w*|\))\s+(?=[A-Za-z_(~])", r"\1 & ", expression)
            code = compile(expression, f"{cell}.{pin}", "eval")
            functions[(cell, pin)] = (names, code)
    return functions


class Signer:
    """Bit-parallel simulation of a netlist on random values of its sources.

    Registers, macros and ports get the same random vector in both netlists,
    by name, so nets of equal function get equal signatures whatever their
    structure.
    """

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def random_vector(label):
        """Even bits in the first quarter of the patterns, then bits that are
        mostly 0, mostly 1 and 1 in 64, so that words equal to zero or to all
        ones, which even bits almost never give, occur often."""
        seed = hashlib.sha256(label.encode()).digest()
        words = []
        for block in range(PATTERNS // 256 * 4):
            words.append(int.from_bytes(hashlib.sha256(seed + block.to_bytes(4, "big")).digest(), "big"))
        quarter = PATTERNS // 4 // 256
        def draw(first, count):
            value = 0
            for word in words[first:first + count]:
                value = (value << 256) | word
            return value
        even = draw(0, quarter)
        sparse = draw(quarter, quarter) & draw(2 * quarter, quarter) & draw(3 * quarter, quarter) & draw(4 * quarter, quarter)
        dense = ~(draw(5 * quarter, quarter) & draw(6 * quarter, quarter) & draw(7 * quarter, quarter)
                  & draw(8 * quarter, quarter)) & ((1 << (quarter * 256)) - 1)
        rare = sparse & draw(9 * quarter, quarter) & draw(10 * quarter, quarter)
        width = quarter * 256
        return (even | (sparse << width) | (dense << 2 * width) | (rare << 3 * width)) & MASK

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = self.random_vector(f"open {net}")
        elif driver[0] == "port":
            value = self.random_vector(f"port {driver[1]}")
        else:
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if TIE.match(master):
                value = MASK if pin == "HI" else 0
            elif is_source(master):
                base = register_name(cell)
                if pin == "Q_N":
                    value = MASK ^ self.random_vector(f"source {base} Q")
                else:
                    value = self.random_vector(f"source {base} {pin}")
            else:
                names, code = self.functions[(master, pin)]
                inputs = {}
                for name in names:
                    bits = pins.get(name)
                    if not bits:
                        raise SystemExit(f"{cell} ({master}) has no connection on {name}")
                    inputs[name] = self.net(bits[0])
                    if inputs[name] is None:
                        raise SystemExit(f"combinational loop through {cell}")
                value = eval(code, {}, inputs) & MASK
        self.memo[net] = value
        return value


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def endpoints(netlist):
    """Every input pin of a register, clock gate or macro, and every output port."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if not is_source(master) or TIE.match(master):
            continue
        owner = register_name(cell)
        for pin, bits in pins.items():
            if netlist.is_output(master, pin):
                continue
            for bit, net in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - bit}]"
                found[(owner, label)] = (cell, net)
    for name, direction in netlist.ports.items():
        if direction == "output":
            found[("port", name)] = ("port", name)
    return found


def main():
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    database = {}
    for line in open(sys.argv[3]):
        name, master = line.rstrip("\n").split("\t")
        database[name] = master
    functions = liberty_functions(sys.argv[5])
    old_hash = Signer(old, functions)
    new_hash = Signer(new, functions)

    old_registers = {register_name(cell): cell for cell, (master, _) in old.cells.items()
                     if is_source(master) and not TIE.match(master)}
    new_registers = {register_name(cell): cell for cell, (master, _) in new.cells.items()
                     if is_source(master) and not TIE.match(master)}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for name in old_registers:
        if name in new_registers and old_registers[name] not in database:
            raise SystemExit(f"register {old_registers[name]} of the old netlist is not in the layout")

    # Outputs of registers, macros and ports that the layout still has, by
    # function. The new cones are copied whole down to these, as synthesis
    # gave them, so that layout repair can size every cell of a changed path.
    # Reusing inner nets of the old logic left its cells, which stay locked,
    # on the new critical paths (run 15).
    available_names = set()
    available_sources = {}
    for net, driver in old.driver.items():
        if driver[0] == "port":
            available_names.add(f"port {driver[1]}")
            continue
        cell, pin = driver
        master = old.cells[cell][0]
        if not is_source(master) or TIE.match(master):
            continue
        if cell in database and register_name(cell) not in removed:
            available_sources[(register_name(cell), pin)] = (cell, pin)

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for key, (cell, net) in sorted(new_ends.items()):
        if key[0] in added:
            changed.append((key, cell, net))
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} is new on an old register")
        old_cell, old_net = old_ends[key]
        if new_hash.net(net) != old_hash.net(old_net):
            changed.append((key, cell, net))

    # New logic, from each changed endpoint back to nets that the layout has
    edits = []
    resolved = {}
    copied = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        # Reuse is by identity, never by signature: a net that matches a
        # register output on every random pattern can still differ from it in
        # one rare state (a word equal to zero, say), which the patterns miss.
        driver = new.driver.get(net)
        if driver is not None and driver[0] == "port" and f"port {driver[1]}" in available_names:
            resolved[net] = f"port {driver[1]}"
            return resolved[net]
        if driver is not None and driver[0] != "port":
            master = new.cells[driver[0]][0]
            key = (register_name(driver[0]), driver[1])
            if is_source(master) and not TIE.match(master) and key in available_sources:
                resolved[net] = "pin {} {}".format(*available_sources[key])
                return resolved[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no driver that the layout can give")
        cell, pin = driver
        master, pins = new.cells[cell]
        if is_source(master) and not TIE.match(master):
            if register_name(cell) not in added:
                raise SystemExit(f"net {net}: register {cell} differs but is not new")
            reference = f"new {cell} {pin}"
            resolved[net] = reference
            return reference
        name = copied.get(cell)
        if name is None:
            name = f"eco_{len(copied)}"
            copied[cell] = name
            edits.append(("cell", name, master))
            resolved[net] = f"new {name} {pin}"
            for input_pin, bits in pins.items():
                if not new.is_output(master, input_pin):
                    edits.append(("connect", name, input_pin, resolve(bits[0])))
        reference = f"new {name} {pin}"
        resolved[net] = reference
        return reference

    # Clock, reset and set pins of new registers join the net of an old
    # register whose same pin has the same function, and so the same tree
    tree_pins = ("CLK", "RESET_B", "SET_B")
    like = {}
    for (owner, pin), (cell, net) in sorted(old_ends.items()):
        if pin in tree_pins and owner != "port" and cell in database and SEQUENTIAL.match(old.cells[cell][0]) \
                and "clkp" not in old.cells[cell][0]:
            like.setdefault((pin, old_hash.net(net)), []).append(cell)

    def like_cell(register, pin, value):
        """An old register of the same module if one shares the pin's function."""
        cells = like.get((pin, value), [])
        module = register.split(".")[0]
        for cell in cells:
            if cell.split(".")[0] == module:
                return cell
        return cells[0] if cells else None

    for name in added:
        cell = new_registers[name]
        edits.append(("register", cell, new.cells[cell][0]))
    for key, cell, net in changed:
        owner, pin = key
        if owner in added and pin in tree_pins and like_cell(owner, pin, new_hash.net(net)):
            edits.append(("connect", new_registers[owner], pin, f"like {like_cell(owner, pin, new_hash.net(net))} {pin}"))
            continue
        reference = resolve(net)
        if owner == "port":
            edits.append(("port", pin, reference))
        elif owner in added:
            edits.append(("connect", new_registers[owner], pin, reference))
        else:
            edits.append(("endpoint", old_registers[owner], pin, reference))
    for name in removed:
        edits.append(("remove", old_registers[name]))

    # Cells of the old netlist that the patch leaves driving nothing: those
    # that fed only changed endpoints and that the new logic does not reuse
    reused = {reference.split()[1] for reference in resolved.values() if reference.startswith("pin ")}
    dead = set()
    queue = [old.driver.get(old_ends[key][1]) for key, _, _ in changed if key in old_ends]
    queue += [("cell", old_registers[name]) for name in removed]
    removed_ends = {(key[0], key[1]) for key, _, _ in changed}
    while queue:
        driver = queue.pop()
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0] if driver[0] != "cell" else driver[1]
        if cell in dead or cell in reused:
            continue
        master, pins = old.cells[cell]
        if is_source(master) and not TIE.match(master) and register_name(cell) not in removed:
            continue
        outputs = [bits[0] for pin, bits in pins.items() if old.is_output(master, pin)]
        alive = False
        for net in outputs:
            for load in old.loads.get(net, []):
                if load[0] == "port":
                    alive = True
                elif load[0] not in dead:
                    owner = register_name(load[0])
                    if (owner, load[1]) in removed_ends and owner not in removed:
                        continue
                    alive = True
        if alive and register_name(cell) not in removed:
            continue
        dead.add(cell)
        for pin, bits in pins.items():
            if not old.is_output(master, pin):
                for net in bits:
                    queue.append(old.driver.get(net))

    with open(sys.argv[4], "w") as handle:
        handle.write("# Made by flow/eco_diff.py from the two synthesized netlists\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    write_patched(old, new, edits, sys.argv[6])

    counts = {kind: sum(1 for edit in edits if edit[0] == kind)
              for kind in ("cell", "register", "endpoint", "port", "remove", "connect")}
    print(f"registers: {len(added)} added, {len(removed)} removed, "
          f"{len({key[0] for key, _, _ in changed if key[0] not in added and key[0] != 'port'})} with changed inputs")
    print(f"endpoints changed: {len(changed)}; cells copied: {counts['cell']}; connections: {counts['connect']}")
    print(f"predicted by synthesis: {counts['cell'] + len(added)} cells added, {len(dead)} removed")
    for key, cell, net in changed[:40]:
        print(f"  changed {key[0]} {key[1]}")


# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*(\[\d+\])?$")


def verilog_name(name):
    if "\\" in name or not SIMPLE_NAME.match(name):
        return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
    return name


def render(name, master, pins):
    connections = []
    for pin, bits in pins.items():
        if len(bits) == 0:
            connections.append(f"    .{pin}()")
        elif len(bits) == 1:
            connections.append(f"    .{pin}({verilog_name(bits[0])})")
        else:
            connections.append(f"    .{pin}({{ {', '.join(verilog_name(bit) for bit in bits)} }})")
    return f"  {master} {verilog_name(name)} (\n" + ",\n".join(connections) + "\n  );"


def set_pin(pins, label, net):
    match = re.match(r"(\w+)\[(\d+)\]$", label)
    if label in pins or not match:
        pins[label] = [net]
        return
    base, bit = match.group(1), int(match.group(2))
    bits = pins[base]
    bits[len(bits) - 1 - bit] = net


def write_patched(old, new, edits, path):
    """The old netlist with the patch that the layout receives: new cells and
    registers, register inputs moved to the new cones, and the cells that are
    left driving nothing swept out."""
    nets = {}

    def net_of(reference):
        kind, name, *rest = reference.split(" ")
        if kind == "port":
            return name
        if kind in ("pin", "like"):
            return old.pin_net(name, rest[0])
        if reference not in nets:
            nets[reference] = f"eco_net_{len(nets)}"
        return nets[reference]

    cells = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
             for name, (master, pins) in old.cells.items()}
    changed = set()
    added = []
    for edit in edits:
        if edit[0] in ("cell", "register"):
            cells[edit[1]] = (edit[2], {})
            added.append(edit[1])
    for edit in edits:
        if edit[0] == "connect" or edit[0] == "endpoint":
            set_pin(cells[edit[1]][1], edit[2], net_of(edit[3]))
            if edit[0] == "endpoint":
                changed.add(edit[1])
        elif edit[0] == "remove":
            del cells[edit[1]]
        elif edit[0] == "port":
            raise SystemExit(f"the patch changes output port {edit[1]}, which the netlist writer does not handle")
    for reference, net in nets.items():
        kind, name, pin = reference.split(" ")
        cells[name][1][pin] = [net]

    # Sweep of the logic left driving nothing, as in the layout
    while True:
        loaded = {name for name, direction in old.ports.items() if direction == "output"}
        for name, (master, pins) in cells.items():
            for pin, bits in pins.items():
                if not Netlist.is_output(master, pin):
                    loaded.update(bits)
        dead = [name for name, (master, pins) in cells.items()
                if not is_source(master) and not master.startswith("sky130_sram")
                and not any(bit in loaded for pin, bits in pins.items() if Netlist.is_output(master, pin) for bit in bits)]
        if not dead:
            break
        for name in dead:
            del cells[name]

    pieces = [old.header, "\n"]
    pieces += [f"  wire {net};\n" for net in nets.values()]
    position = 0
    for name, (start, end) in sorted(old.spans.items(), key=lambda item: item[1][0]):
        pieces.append(old.body[position:start])
        position = end
        if name not in cells:
            continue
        if name in changed:
            pieces.append("\n" + render(name, *cells[name]))
        else:
            pieces.append(old.body[start:end])
    tail = old.body[position:]
    closing = tail.rindex("endmodule")
    pieces.append(tail[:closing])
    for name in added:
        if name in cells:
            pieces.append(render(name, *cells[name]) + "\n")
    pieces.append(tail[closing:])
    with open(path, "w") as handle:
        handle.write("/* Made by flow/eco_diff.py: the old netlist with the functional patch */\n")
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
