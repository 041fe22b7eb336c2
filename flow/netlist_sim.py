# ===========================================================================
# netlist_sim.py : random-pattern simulation of a gate-level netlist
# ===========================================================================

import re

import numpy as np

WORDS = 8
PATTERNS = 64 * WORDS
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK")


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

def _block(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_functions(liberty_path):
    """Output functions of every cell, and whether the cell holds state."""
    text = open(liberty_path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = _block(text, match.end())
        state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = _block(body, pin.end())
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            if re.search(r"direction\s*:\s*\"?output", pin_body) and function:
                outputs[pin.group(1)] = function.group(1)
        cells[match.group(1)] = (state, outputs)
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(verilog_path):
    """Instances as name -> (master, {pin: net}), from a flat netlist."""
    text = open(verilog_path).read()
    instances = {}
    pattern = r"\n\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def plain(net):
    return net.lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def _random(generator):
    return generator.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, WORDS, dtype=np.uint64)


def _compile(function):
    expression = function.replace("!", "~")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b([A-Z]\w*)\b",
                        lambda m: m.group(1) if m.group(1) in ("ONES", "ZERO") else 'v["%s"]' % m.group(1),
                        expression)
    return compile(expression, function, "eval")


def simulate(instances, functions, seed=1):
    """Values of every net, with state outputs, macro outputs and ports random."""
    generator = np.random.default_rng(seed)
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zero = np.zeros(WORDS, np.uint64)
    values = {}
    drivers = {}
    for name in sorted(instances):
        master, pins = instances[name]
        if master not in functions:
            for pin in sorted(pins):
                if pin.startswith("dout"):
                    values[plain(pins[pin])] = _random(generator)
            continue
        state, outputs = functions[master]
        for pin in sorted(outputs):
            if pin not in pins or not pins[pin]:
                continue
            net = plain(pins[pin])
            if state:
                values[net] = _random(generator)
            else:
                drivers[net] = (name, pin)
    nets = sorted({plain(net) for _, pins in instances.values() for net in pins.values() if net})
    for net in nets:
        if net not in values and net not in drivers:
            values[net] = _random(generator)

    # Kahn's order over the combinational cells; a net left over sits on a loop
    inputs_of = {}
    readers = {}
    waiting = {}
    for net, (name, pin) in drivers.items():
        master, pins = instances[name]
        function = functions[master][1][pin]
        inputs = sorted(set(re.findall(r"\b[A-Z]\w*\b", function)) - {"ONES", "ZERO"})
        inputs_of[net] = inputs
        sources = {plain(pins[p]) for p in inputs if plain(pins[p]) in drivers}
        waiting[net] = len(sources)
        for source in sources:
            readers.setdefault(source, []).append(net)
    ready = sorted(net for net, count in waiting.items() if count == 0)
    code = {}
    done = 0
    while ready:
        net = ready.pop()
        name, pin = drivers[net]
        master, pins = instances[name]
        if (master, pin) not in code:
            code[(master, pin)] = _compile(functions[master][1][pin])
        local = {p: values[plain(pins[p])] for p in inputs_of[net]}
        values[net] = eval(code[(master, pin)], {"ONES": ones, "ZERO": zero, "v": local})
        done += 1
        for reader in readers.get(net, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if done != len(drivers):
        stuck = sorted(net for net in drivers if net not in values)
        raise RuntimeError("combinational loop through %d nets, %s" % (len(stuck), " ".join(stuck[:5])))
    return values, drivers


def bits(values, net):
    word = values[net]
    return ((word[:, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(np.int64).reshape(-1)


def word(values, prefix, width, signed=False):
    """A register's value in every pattern, from its bit nets prefix[0] to prefix[width-1]."""
    out = np.zeros(PATTERNS, np.int64)
    for index in range(width):
        out |= bits(values, "%s[%d]" % (prefix, index)) << index
    if signed:
        out = np.where(out >= 1 << (width - 1), out - (1 << width), out)
    return out


def pack(flags):
    flags = np.asarray(flags, dtype=np.int64).reshape(WORDS, 64).astype(np.uint64)
    return (flags << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
