# ===========================================================================
# gen_cases.py : test cases for the Pabna-DVC testbench
# ===========================================================================

import argparse
import copy
import math
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdvc_model as pm
import wiener

# ---------------------------------------------------------------------------
# Test vector conventions
# ---------------------------------------------------------------------------

RING_LAND = 20
LAND_TOLERANCE = 8
CONVERGE_LIMIT = 4096

KIND_SYM_RESET = 1
KIND_RING_RESET = 2
KIND_WRITE = 3
KIND_READ = 4
KIND_PERIOD = 6
MAX_EVENTS = 1024
FLAG_ERR = 1
FLAG_OPEN = 2

POWER_ON_RESET = 8
FRAME_OFFSET = 115
LATENCY = 288
LEVEL = 16

PILOT_LEVELS = ((-37, -37), (37, -37), (-37, 37), (37, 37))
CONFIG_REGISTERS = (pm.REG_CTRL, pm.REG_PILOT, pm.REG_CPE, pm.REG_LMS)
UNLISTED = 0x0007

# Test writes to CPE that change CLR_LEVEL only, so they keep the default loop
# gains and their landing cycle cannot matter.
CLR_ONLY_48 = (pm.RESET_CPE & 0x00FF) | 0x3000
CLR_ONLY_64 = (pm.RESET_CPE & 0x00FF) | 0x4000

# Ring timing margins, in symbol cycles.  The node sees a symbol reset through
# a two-stage ring-clock synchronizer and waits two more ring cycles after
# the release, and a request is decided about four ring cycles after the
# frame starts.
ERR_LEAD = 12
ERR_TAIL = 24
DISTURB_AHEAD = 60
RELEASE_SPAN = 40

ACCESS_SPACING = 64
REFUSED_SPACING = 24
OPEN_SPACING = 120

# The testbench runs clk_sym from time 0 with its first rising edge half a
# period in, and clk_ring with its first rising edge at 7 ns, so the ring edge
# of every frame word is known to the picosecond.  Frames sent back to back
# rely on it.
SYM_PERIOD_PS = 11904
RING_PERIOD_PS = 40000
RING_START_PS = 7000
EDGE_MARGIN_PS = 5000

# ---------------------------------------------------------------------------
# Branch signals
# ---------------------------------------------------------------------------


def clamp12(value):
    return max(-2048, min(2047, value))


class Link:
    """Transmitted symbols and four branch channels, one entry per cycle."""

    def __init__(self, length, seed):
        self.length = length
        self.seed = seed
        rng = random.Random(seed)
        self.levels = []
        for t in range(length):
            pos = self.position(t)
            if pos < 4:
                self.levels.append(PILOT_LEVELS[pos])
            else:
                self.levels.append((2 * rng.randrange(64) - 63, 2 * rng.randrange(64) - 63))
        self.gain = [[1.0] * length for _ in range(4)]
        self.agc = [[64] * length for _ in range(4)]
        self.phase = [[0.0] * length for _ in range(4)]
        self.snr_db = [[None] * length for _ in range(4)]
        self.flag_off = [[False] * length for _ in range(4)]
        self.shift = [[0] * length for _ in range(4)]

    @staticmethod
    def position(t):
        return (t + FRAME_OFFSET) % 128

    def fill(self, table, branches, start, stop, value):
        for b in branches:
            row = table[b]
            for t in range(start, min(stop, self.length)):
                row[t] = value

    def add_phase(self, branches, start, stop, angle):
        for b in branches:
            row = self.phase[b]
            for t in range(start, min(stop, self.length)):
                row[t] += angle

    def add_wiener(self, branch, start, step_sd, seed):
        rng = random.Random(seed)
        walk = 0.0
        row = self.phase[branch]
        for t in range(start, self.length):
            walk += rng.gauss(0.0, step_sd)
            row[t] += walk

    def add_ramp(self, branches, start, rate):
        for b in branches:
            row = self.phase[b]
            for t in range(start, self.length):
                row[t] += rate * (t - start)

    def turn_data(self, start, stop, end, angle):
        """Data symbols turn against the pilots by `angle` from start to stop
        and hold it until end."""
        for b in range(4):
            row = self.phase[b]
            for t in range(start, min(end, self.length)):
                if self.position(t) >= 4:
                    row[t] += angle * min(1.0, (t - start) / (stop - start))

    def inner_data(self, start, stop, seed):
        rng = random.Random(seed)
        for t in range(start, min(stop, self.length)):
            if self.position(t) >= 4:
                self.levels[t] = (rng.choice((-1, 1)), rng.choice((-1, 1)))

    def set_level(self, t, level):
        if self.position(t) < 4:
            raise ValueError("cycle %d carries a pilot" % t)
        self.levels[t] = level

    def pins(self):
        noise = [random.Random(self.seed * 16 + b + 1) for b in range(4)]
        rows = []
        for t in range(self.length):
            row = []
            for b in range(4):
                src = t - self.shift[b][t]
                li, lq = self.levels[src]
                pilot = 1 if self.position(src) < 4 and not self.flag_off[b][t] else 0
                g = self.gain[b][t]
                phi = self.phase[b][t]
                re = LEVEL * g * (li * math.cos(phi) - lq * math.sin(phi))
                im = LEVEL * g * (li * math.sin(phi) + lq * math.cos(phi))
                snr = self.snr_db[b][t]
                sigma = 0.0
                if snr is not None:
                    sigma = g * math.sqrt(wiener.QAM_POWER / (2 * 10 ** (snr / 10)))
                noise_i = noise[b].gauss(0.0, 1.0)
                noise_q = noise[b].gauss(0.0, 1.0)
                i = clamp12(math.floor(re + sigma * noise_i + 0.5))
                q = clamp12(math.floor(im + sigma * noise_q + 0.5))
                row.append((i, q, pilot, self.agc[b][t]))
            rows.append(tuple(row))
        return rows


def frame(k):
    """Input cycle of position 0 of interval k."""
    return (-FRAME_OFFSET) % 128 + 128 * k


def normalized(link, branch, start, gain):
    """Branch gain from `start` on, with the AGC tag that undoes it."""
    link.fill(link.gain, [branch], start, link.length, gain)
    link.fill(link.agc, [branch], start, link.length, int(math.floor(64 / gain + 0.5)))


def traffic(link, seed, snr_db=35.0, step_sd=0.001):
    rng = random.Random(seed)
    for b in range(4):
        link.add_phase([b], 0, link.length, rng.uniform(-math.pi, math.pi))
        normalized(link, b, 0, rng.uniform(0.6, 1.3))
        link.fill(link.snr_db, [b], 0, link.length, snr_db)
        link.add_wiener(b, 0, step_sd, seed * 8 + b)


def drop_last_pilot_flag(link, branches, k):
    """The group is not measured, but the group start keeps the branch aligned."""
    link.fill(link.flag_off, branches, frame(k) + 3, frame(k) + 4, True)


def drop_pilot_flags(link, branches, first, count):
    for k in range(first, first + count):
        link.fill(link.flag_off, branches, frame(k), frame(k) + 4, True)


# ---------------------------------------------------------------------------
# Case and ring access rules
# ---------------------------------------------------------------------------


class Case:

    def __init__(self, name, link, summary, sections, period_ps=None, land=RING_LAND,
                 spacing=ACCESS_SPACING):
        self.name = name
        # A case made for another symbol clock carries its period, and its
        # accesses land after fewer symbol cycles.
        self.period_ps = period_ps
        self.land = land
        self.spacing = spacing
        self.link = link
        self.length = link.length
        self.summary = summary
        self.sections = sections
        self.events = []
        self.sym_resets = [(0, POWER_ON_RESET)]
        self.ring_resets = [(0, POWER_ON_RESET)]
        self.cut_trains = []
        self.trains = []

    def sym_reset(self, cycle, length):
        self.sym_resets.append((cycle, length))

    def ring_reset(self, cycle, length):
        self.ring_resets.append((cycle, length))

    @property
    def period(self):
        return self.period_ps or SYM_PERIOD_PS

    def write(self, cycle, addr, data, outcome="ok", land=None):
        ev = {"kind": KIND_WRITE, "cycle": cycle, "addr": addr, "data": data & 0xFFFF,
              "outcome": outcome}
        # An exact landing is the edge that the ring timing gives (perform_edge).
        if land is not None:
            ev["land"] = land
        self.events.append(ev)

    def read(self, cycle, addr, outcome="ok"):
        self.events.append({"kind": KIND_READ, "cycle": cycle, "addr": addr,
                            "data": 0, "outcome": outcome})

    def train(self, cycle, frames):
        """Frames on consecutive cycles, which the testbench sends back to back.
        Each is (kind, addr, data, outcome), the outcome taken from the ring
        timing by the caller."""
        for offset, (kind, addr, data, outcome) in enumerate(frames):
            self.events.append({"kind": kind, "cycle": cycle + offset, "addr": addr,
                                "data": data & 0xFFFF, "outcome": outcome, "train": cycle})

    def reset_cycles(self):
        active = [False] * self.length
        for start, length in self.sym_resets:
            for n in range(start, min(start + length + 2, self.length)):
                active[n] = True
        return active


def ring_outcome(case, cycle):
    """ok: DONE is certain; err: ERR is certain; open: timing decides."""
    for start, length in case.sym_resets:
        release = start + length
        if start <= cycle - ERR_LEAD and release >= cycle + ERR_TAIL:
            return "err"
        if start < cycle + DISTURB_AHEAD and release + RELEASE_SPAN > cycle:
            return "open"
    for start, length in case.ring_resets:
        if start < cycle + DISTURB_AHEAD and start + length + RELEASE_SPAN > cycle:
            return "open"
    return "ok"


def unlisted(addr):
    return addr in (0x0006, 0x0007) or 0x000D <= addr < pm.REG_COEF or addr >= pm.REG_COEF + 1024


def coefficient(addr):
    return pm.REG_COEF <= addr < pm.REG_COEF + 1024 and not unlisted(addr)


def held_value(ev):
    """Read value of the register once the write is performed."""
    if coefficient(ev["addr"]):
        return pm.sign_extend(ev["data"], 14) & 0xFFFF
    return ev["data"]


def harmless(ev):
    if ev["kind"] == KIND_READ or unlisted(ev["addr"]):
        return True
    if ev["addr"] == pm.REG_MISSED and ev["data"] == 0:
        return True
    return ev["addr"] in CONFIG_REGISTERS or coefficient(ev["addr"])


def check_events(case):
    case.events.sort(key=lambda ev: ev["cycle"])
    spacing = {"ok": case.spacing, "err": REFUSED_SPACING, "open": OPEN_SPACING,
               "lost": OPEN_SPACING, "performed": OPEN_SPACING}
    previous = None
    gap = 0
    for ev in case.events:
        rule = ring_outcome(case, ev["cycle"])
        if "train" not in ev and rule != ev["outcome"]:
            raise AssertionError("%s: access at %d is %s by the reset rules, not %s"
                                 % (case.name, ev["cycle"], rule, ev["outcome"]))
        if ev["outcome"] == "open" and not harmless(ev):
            raise AssertionError("%s: open access at %d could change the datapath"
                                 % (case.name, ev["cycle"]))

        # A train counts as one access, spaced by its slowest member.
        together = (previous is not None and "train" in ev
                    and ev["train"] == previous.get("train"))
        if together:
            gap = max(gap, spacing[ev["outcome"]], case.spacing)
        else:
            if previous is not None and ev["cycle"] - previous["cycle"] < gap:
                raise AssertionError("%s: accesses at %d and %d are too close"
                                     % (case.name, previous["cycle"], ev["cycle"]))
            gap = spacing[ev["outcome"]]
        if ev["cycle"] + case.land + LAND_TOLERANCE >= case.length:
            raise AssertionError("%s: access at %d lands after the end" % (case.name, ev["cycle"]))
        previous = ev


# ---------------------------------------------------------------------------
# Ring timing of the testbench
# ---------------------------------------------------------------------------


def ring_edge_after(cycle, period=SYM_PERIOD_PS):
    """Ring edge that captures the header of a frame sent for `cycle`."""
    rise = sym_rise(cycle, period)
    if rise < RING_START_PS:
        return 0
    return (rise - RING_START_PS) // RING_PERIOD_PS + 1


def ring_time(edge):
    return RING_START_PS + RING_PERIOD_PS * edge


def perform_edge(cycle, period=SYM_PERIOD_PS):
    """Symbol edge that performs the access of a frame sent for `cycle`.  The
    node requests at the ring edge of the status word, and the symbol side
    performs at its third edge after the request."""
    request = ring_time(ring_edge_after(cycle, period) + 3)
    n = next(n for n in range(cycle, cycle + 64) if sym_rise(n, period) > request)
    return n + 2


def request_clearance(cycle):
    """Time between the request of a frame sent for `cycle` and the nearer
    symbol edge, in ps."""
    request = ring_time(ring_edge_after(cycle) + 3)
    n = perform_edge(cycle) - 2
    return min(sym_rise(n) - request, request - sym_rise(n - 1))


def sym_rise(cycle, period=SYM_PERIOD_PS):
    return (2 * cycle + 1) * period // 2


def pin_time(cycle, period=SYM_PERIOD_PS):
    """Reset pins change at the clk_sym falling edge before rising edge `cycle`."""
    return cycle * period


def first_edge_after(time):
    edge = max(0, (time - RING_START_PS) // RING_PERIOD_PS)
    while ring_time(edge) <= time:
        edge += 1
    return edge


# ---------------------------------------------------------------------------
# Frames sent back to back
# ---------------------------------------------------------------------------

CUT_RESET_LENGTH = 40
SHORT_RESET_LENGTH = 3
WRITE_HEADER = 0x4000
FAR_ADDRESS = 0x4000


def busy_pair(case, cycle, first, second):
    """Two writes back to back.  The second status word arrives while the
    first handshake is still active, so the second write is refused."""
    for n in (cycle, cycle + 1):
        if ring_outcome(case, n) != "ok":
            raise AssertionError("%s: busy pair at %d is near a reset" % (case.name, cycle))
    case.train(cycle, [(KIND_WRITE, first[0], first[1], "ok"),
                       (KIND_WRITE, second[0], second[1], "err")])
    case.trains.append((cycle, "write to 0x%04x, write to 0x%04x" % (first[0], second[0]),
                        "DONE, then ERR because the first handshake is still active when"
                        " the second status word arrives"))


def cut_train(case, cycle):
    """Four frames back to back, the first cut by the release of a ring reset,
    which the node first sees at the header's edge.  Every word up to the next
    idle cycle must be dropped.  Taken from the cut frame's address or data
    word on, the words read as writes to CTRL, so a node that starts a frame
    there changes BR_EN."""
    edge = ring_edge_after(cycle)
    window = [n for n in range(cycle - 8, cycle + 8)
              if ring_time(edge - 1) + EDGE_MARGIN_PS < pin_time(n)
              < ring_time(edge) - EDGE_MARGIN_PS]
    if not window:
        raise AssertionError("%s: no release between the edges before %d" % (case.name, cycle))
    release = window[len(window) // 2]
    case.ring_reset(release - CUT_RESET_LENGTH, CUT_RESET_LENGTH)
    case.train(cycle, [(KIND_WRITE, UNLISTED, WRITE_HEADER, "open"),
                       (KIND_WRITE, FAR_ADDRESS, WRITE_HEADER, "open"),
                       (KIND_WRITE, FAR_ADDRESS, pm.REG_CTRL, "open"),
                       (KIND_READ, pm.REG_CTRL, 0, "open")])
    case.cut_trains.append(cycle)
    case.trains.append((cycle, "writes to 0x%04x, 0x%04x and 0x%04x, read of CTRL"
                        % (UNLISTED, FAR_ADDRESS, FAR_ADDRESS),
                        "all lost, because the release of the ring reset at %d is first"
                        " sampled at the header's edge" % release))
    return release


def expired_train(case, cycle):
    """A write whose request is raised just before a short symbol reset, with
    two more frames behind it.  The request expires at its deadline, and the
    third status word comes one ring cycle after the withdrawal, when only the
    wait of six ring cycles keeps the node from raising a request."""
    edge = ring_edge_after(cycle)
    request = ring_time(edge + 3)

    # The pin falls half a period after the first symbol edge that follows
    # the request, so the request is raised and never performed.
    start = next(n for n in range(cycle, cycle + 40) if sym_rise(n) > request) + 1
    if not request + EDGE_MARGIN_PS < pin_time(start) < ring_time(edge + 4) - EDGE_MARGIN_PS:
        raise AssertionError("%s: reset at %d misses the request" % (case.name, start))

    # The node shows the release one edge after it samples it and may request
    # again two ring cycles later, well before the third status word.
    release = first_edge_after(pin_time(start + SHORT_RESET_LENGTH) + EDGE_MARGIN_PS)
    if release + 3 > edge + 9:
        raise AssertionError("%s: reset at %d ends too late" % (case.name, start))

    case.sym_reset(start, SHORT_RESET_LENGTH)
    case.train(cycle, [(KIND_WRITE, UNLISTED, 0x1234, "err"),
                       (KIND_WRITE, pm.REG_LMS, 0x0000, "err"),
                       (KIND_WRITE, pm.REG_CTRL, 0x0000, "err")])
    case.trains.append((cycle, "writes to 0x%04x, LMS and CTRL" % UNLISTED,
                        "ERR for all three, the symbol reset at %d falling %.1f ns after"
                        " the first request" % (start, (pin_time(start) - request) / 1000.0)))
    return start


HEAD_RESET_LENGTH = 40


def lone_header(case, cycle):
    """A write of 0 to CTRL whose header is the first word that the node
    captures out of a ring reset, right after an idle cycle.  The node
    leaves reset at the third ring edge that samples the pin high; it takes
    the word there as a header, but it has not yet seen an idle cycle of its
    own, so it drops the other words up to the next idle cycle.  The header
    leaves unchanged as a one-word partial frame and the write is not
    performed."""
    edge = ring_edge_after(cycle, case.period)
    window = [n for n in range(cycle - 16, cycle)
              if ring_time(edge - 3) + EDGE_MARGIN_PS < pin_time(n, case.period)
              < ring_time(edge - 2) - EDGE_MARGIN_PS]
    if not window:
        raise AssertionError("%s: no release two ring edges before %d" % (case.name, cycle))
    release = window[len(window) // 2]
    if first_edge_after(pin_time(release, case.period)) + 2 != edge:
        raise AssertionError("%s: lone header at %d is not at the node's first edge"
                             % (case.name, cycle))
    case.ring_reset(release - HEAD_RESET_LENGTH, HEAD_RESET_LENGTH)
    case.train(cycle, [(KIND_WRITE, pm.REG_CTRL, 0x0000, "lost")])
    case.trains.append((cycle, "write of 0 to CTRL",
                        "header forwarded unchanged alone, the other words dropped and the"
                        " write not performed, because the node leaves the ring reset released"
                        " at %d at the header's edge" % release))
    return release


def check_cut_tags(case, lines):
    """The cut train writes the TAG of its second and third headers into
    BR_EN, so neither may end in 0xF."""
    for cycle in case.cut_trains:
        for n in (cycle + 1, cycle + 2):
            index = next(i for i, line in enumerate(lines) if int(line[2:8], 16) == n)
            if index & 0xF == 0xF:
                raise AssertionError("%s: frame at %d has TAG 0x%x" % (case.name, n, index))


# ---------------------------------------------------------------------------
# Model runs
# ---------------------------------------------------------------------------


def landing_schedule(case, moved=None, shift=0):
    writes = {}
    reads = {}
    for index, ev in enumerate(case.events):
        land = ev.get("land", ev["cycle"] + case.land) + (shift if index == moved else 0)
        if ev["outcome"] not in ("ok", "performed"):
            continue
        if ev["kind"] == KIND_WRITE:
            writes.setdefault(land, []).append((ev["addr"], ev["data"]))
        else:
            reads.setdefault(land, []).append(index)
    return writes, reads


def landing_probes(case):
    """Register samples around each checked read and each open write."""
    probes = {}
    for index, ev in enumerate(case.events):
        land = ev["cycle"] + case.land
        if ev["kind"] == KIND_READ and ev["outcome"] == "ok":
            window = range(land - LAND_TOLERANCE, land + LAND_TOLERANCE + 1)
        elif (ev["kind"] == KIND_WRITE and ev["outcome"] == "open"
              and (ev["addr"] in CONFIG_REGISTERS or coefficient(ev["addr"]))):
            window = range(ev["cycle"], land + 2 * LAND_TOLERANCE + 1)
        else:
            continue
        for n in window:
            probes.setdefault(n, []).append((index, ev["addr"]))
    return probes


def simulate(case, pins, points, snapshots=(), probes=None):
    model = pm.PdvcModel(points)
    reset = case.reset_cycles()
    writes, reads = landing_schedule(case)
    probes = probes or {}
    outputs = []
    read_values = {}
    saved = {}
    sampled = {}
    trace = []
    for n in range(case.length):
        if n in snapshots:
            saved[n] = copy.deepcopy(model)
        for index, addr in probes.get(n, ()):
            sampled.setdefault(index, set()).add(model.read(addr))
        indices = reads.get(n, [])
        out, data = model.step(pins[n], reset[n], writes.get(n, ()),
                               [case.events[i]["addr"] for i in indices])
        for i, value in zip(indices, data):
            read_values[i] = value
        outputs.append(out)
        trace.append((model.integ, model.lf, model.w, model.r3[1][0], model.r4[2][0]))
    return model, outputs, read_values, saved, trace, sampled


def check_probes(case, read_values, sampled):
    for index, values in sampled.items():
        ev = case.events[index]
        if ev["kind"] == KIND_READ and values != {read_values[index]}:
            raise AssertionError("%s: read at %d of 0x%04x depends on the landing cycle"
                                 % (case.name, ev["cycle"], ev["addr"]))
        if ev["kind"] == KIND_WRITE and values != {held_value(ev)}:
            raise AssertionError("%s: open write at %d would change 0x%04x"
                                 % (case.name, ev["cycle"], ev["addr"]))


def check_writes_steady(case, pins, saved):
    """A checked write must give the same outputs and reads when it lands
    LAND_TOLERANCE cycles early or late, until the three runs join again."""
    reset = case.reset_cycles()
    for index, ev in enumerate(case.events):
        if ev["kind"] != KIND_WRITE or ev["outcome"] != "ok" or "land" in ev:
            continue
        land = ev["cycle"] + case.land
        start = land - LAND_TOLERANCE
        runs = []
        for shift in (0, -LAND_TOLERANCE, LAND_TOLERANCE):
            writes, reads = landing_schedule(case, index, shift)
            runs.append((copy.deepcopy(saved[start]), writes, reads))
        joined = False
        stop = min(case.length, start + CONVERGE_LIMIT)
        for n in range(start, stop):
            results = []
            for model, writes, reads in runs:
                indices = reads.get(n, [])
                out, data = model.step(pins[n], reset[n], writes.get(n, ()),
                                       [case.events[i]["addr"] for i in indices])
                results.append((out, tuple(data)))
            if results[1] != results[0] or results[2] != results[0]:
                raise AssertionError("%s: write at %d to 0x%04x changes cycle %d when it"
                                     " lands %d cycles off" % (case.name, ev["cycle"],
                                                               ev["addr"], n, LAND_TOLERANCE))
            if n > land + LAND_TOLERANCE and (n - land) % 16 == 0:
                keys = [model.state_key() for model, _, _ in runs]
                if keys[1] == keys[0] and keys[2] == keys[0]:
                    joined = True
                    break
        if not joined and stop < case.length:
            raise AssertionError("%s: write at %d to 0x%04x does not settle within %d cycles"
                                 % (case.name, ev["cycle"], ev["addr"], CONVERGE_LIMIT))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------


def pack_pins(row):
    word = 0
    for b in range(3, -1, -1):
        i, q, pilot, agc = row[b]
        word = (word << 32) | (agc << 25) | (pilot << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)
    return "%032x" % word


def pack_output(out):
    valid, pilot, rel, q, i = out
    return "%09x" % ((valid << 33) | (pilot << 32) | (rel << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF))


def event_lines(case, read_values):
    entries = []
    for cycle, length in case.sym_resets:
        entries.append((cycle, KIND_SYM_RESET, 0, 0, length, 0))
    for cycle, length in case.ring_resets:
        entries.append((cycle, KIND_RING_RESET, 0, 0, length, 0))
    flags = {"ok": 0, "err": FLAG_ERR, "open": FLAG_OPEN, "lost": FLAG_OPEN,
             "performed": FLAG_OPEN}
    for index, ev in enumerate(case.events):
        expect = read_values.get(index, 0) if ev["kind"] == KIND_READ else 0
        entries.append((ev["cycle"], ev["kind"], flags[ev["outcome"]], ev["addr"], ev["data"], expect))
    if case.period_ps:
        entries.append((0, KIND_PERIOD, 0, case.period_ps >> 16, case.period_ps & 0xFFFF, 0))
    entries.sort(key=lambda entry: (entry[0], entry[1]))
    if len(entries) >= MAX_EVENTS:
        raise AssertionError("%s: too many events" % case.name)
    lines = ["%x%x%06x%04x%04x%04x" % (kind, flag, cycle, addr, data, expect)
             for cycle, kind, flag, addr, data, expect in entries]
    lines.append("0" * 20)
    return lines


def file_text(lines):
    return "\n".join(lines) + "\n"


def case_files(pins, outputs, events):
    return {"stim.hex": file_text(pack_pins(row) for row in pins),
            "expect.hex": file_text(pack_output(out) for out in outputs),
            "events.hex": file_text(events)}


def write_files(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as f:
            f.write(text)


# ---------------------------------------------------------------------------
# 1 workload
# ---------------------------------------------------------------------------

WORKLOAD_LENGTH = 20000
WORKLOAD_NOISE = 3000
WORKLOAD_GAINS = (1.0, 0.85, 1.15, 0.7)
PHASE_KICK = frame(9) + 123
PHASE_KICK_ANGLE = 0.4
PHASE_KICK_DELAY = 11
LEAVE_GROUP = 12
AMPLITUDE_KICK = frame(20) + 60
AMPLITUDE_KICK_GAIN = 2.0
AMPLITUDE_KICK_DELAY = 5
RESTART_GROUP = 24
CORNER = (63, 63)
KICK_LMS = (pm.RESET_LMS & 0x00F0) | 0x0008


def workload(name="workload", kicks=True):
    link = Link(WORKLOAD_LENGTH, 101)
    for b in range(4):
        link.add_phase([b], 0, link.length, b * math.pi / 2)

    # kicks on corner symbols, reactions on corners too
    for t in (PHASE_KICK, PHASE_KICK + PHASE_KICK_DELAY,
              AMPLITUDE_KICK, AMPLITUDE_KICK + AMPLITUDE_KICK_DELAY):
        link.set_level(t, CORNER)
    if kicks:
        link.add_phase(range(4), PHASE_KICK, PHASE_KICK + 1, PHASE_KICK_ANGLE)
        link.fill(link.gain, range(4), AMPLITUDE_KICK, AMPLITUDE_KICK + 1, AMPLITUDE_KICK_GAIN)

    # The phase kick must reach C4 at the weight restart of branch 3 leaving,
    # so that LMS does not react to it.
    drop_last_pilot_flag(link, [3], LEAVE_GROUP)

    # One unmeasured group on every branch empties the include set, so the
    # noisy part starts from equal weights.
    drop_last_pilot_flag(link, range(4), RESTART_GROUP)

    # noisy part
    for b in range(4):
        normalized(link, b, WORKLOAD_NOISE, WORKLOAD_GAINS[b])
        link.fill(link.snr_db, [b], WORKLOAD_NOISE, link.length, 30.0)
        link.add_wiener(b, WORKLOAD_NOISE, 0.002, 1000 + b)

    if name == "workload":
        summary = ("Four branches at 30 dB with independent phase noise (0.002 rad per"
                   " symbol), fixed offsets and own gains, after a noise-free start that holds"
                   " a common phase kick and a common amplitude kick.  It is also the power"
                   " workload.")
        sections = "2.9 loop delays, 2.9 weight restart, 2.4"
    else:
        summary = "The workload for a build with INTERP_POINTS %s." % name[-2:]
        sections = "2.7, 2.9 loop delays"
    case = Case(name, link, summary, sections)
    # The amplitude kick needs a data step large enough to change the next
    # corner output, so the noise-free part runs at MU_SHIFT 8.  The default
    # returns in the erasures of the restart window, where LMS holds.
    case.write(150, pm.REG_LMS, KICK_LMS)
    case.write(frame(RESTART_GROUP) + 60, pm.REG_LMS, pm.RESET_LMS)
    for k in (30, 60, 90, 120, 150):
        case.read(frame(k) + 50, pm.REG_STATUS)
    return case


# ---------------------------------------------------------------------------
# 2 reset_sym
# ---------------------------------------------------------------------------

SYM_RESET_LENGTH = 37


def reset_sym():
    link = Link(3400, 202)
    traffic(link, 202)
    case = Case("reset_sym", link,
                "A 37-cycle symbol-domain reset in mid-traffic, a CTRL write refused during it,"
                " an access in the first cycle after it, re-acquisition and later accesses.",
                "I 6, I 4.2, I 3.3")
    case.read(frame(9) + 50, pm.REG_STATUS)
    case.write(frame(10) + 50, pm.REG_CPE, CLR_ONLY_48)
    case.read(frame(11) + 50, pm.REG_CPE)

    start = frame(13) + 40
    release = start + SYM_RESET_LENGTH
    case.sym_reset(start, SYM_RESET_LENGTH)
    case.write(start + ERR_LEAD, pm.REG_CTRL, 0x0003, "err")
    case.write(release, pm.REG_CTRL, pm.RESET_CTRL, "open")

    # registers back at reset values, then written again
    case.read(release + OPEN_SPACING + 20, pm.REG_CTRL)
    case.read(release + OPEN_SPACING + 100, pm.REG_CPE)
    case.write(release + OPEN_SPACING + 200, pm.REG_CPE, CLR_ONLY_64)
    case.read(frame(23) + 50, pm.REG_CPE)
    case.read(frame(24) + 50, pm.REG_STATUS)
    case.write(frame(25) + 40, pm.REG_MISSED, 0x000F)
    case.read(frame(25) + 110, pm.REG_MISSED)
    return case


# ---------------------------------------------------------------------------
# 3 reset_ring
# ---------------------------------------------------------------------------

RING_RESET_LENGTH = 150
CUT_TRAIN = frame(18) + 60
LONE_HEADER = frame(22) + 60


def reset_ring():
    link = Link(3300, 303)
    traffic(link, 303)
    case = Case("reset_ring", link,
                "A 150-cycle ring-domain reset in mid-traffic with a write in flight, an"
                " access in the first cycle after it and later accesses.  A 40-cycle ring"
                " reset released in the middle of the first of four frames sent back to back,"
                " whose words read as writes to CTRL when a frame is taken to start at the"
                " second or third word.  A third ring reset released so that the header of"
                " a write of 0 to CTRL is the first word the node captures out of reset,"
                " right after an idle cycle: the header leaves alone and unchanged, the"
                " rest is dropped and the write is not performed.  The outputs run on"
                " unchanged.",
                "I 6, I 3.1, I 3.3")
    case.read(frame(9) + 50, pm.REG_STATUS)
    case.write(frame(10) + 50, pm.REG_PILOT, pm.RESET_PILOT)

    start = frame(12) + 30
    release = start + RING_RESET_LENGTH
    case.ring_reset(start, RING_RESET_LENGTH)
    case.write(start - 10, pm.REG_MISSED, 0x0000, "open")
    case.read(release, pm.REG_CTRL, "open")

    case.write(release + OPEN_SPACING, pm.REG_CPE, CLR_ONLY_48)
    case.read(release + OPEN_SPACING + 100, pm.REG_CPE)
    case.read(frame(16) + 50, pm.REG_STATUS)
    case.read(frame(17) + 50, pm.REG_CTRL)

    # reset released in the middle of a frame
    cut_train(case, CUT_TRAIN)
    case.read(CUT_TRAIN + OPEN_SPACING + 30, pm.REG_CTRL)
    case.read(frame(21) + 50, pm.REG_STATUS)

    # header at the node's first edge out of a ring reset
    lone_header(case, LONE_HEADER)
    case.read(LONE_HEADER + OPEN_SPACING + 30, pm.REG_CTRL)
    case.read(frame(24) + 50, pm.REG_STATUS)
    return case


# ---------------------------------------------------------------------------
# 4 branch_events
# ---------------------------------------------------------------------------

WIENER_ROWS = (0, 5, 8, 15)
TEST_COEFFICIENT = -1234

# One coefficient of each included branch is written, read back and
# restored.  The values set most bits, with both signs, and the write to
# branch 0 is sent first right behind the one to branch 3, where it is refused.
COEF_POINT = 10
COEF_TAPS = {0: 1, 1: 2, 3: 0}
COEF_VALUES = {0: 0x2DB6, 1: 0x1B6D, 3: 0x3B6D}
LOW_ADDRESSES = 13


def coef_address(branch, point, tap):
    return pm.REG_COEF + 256 * branch + 4 * point + tap


def quiet_slot(k, point):
    """Cycle in interval k for a coefficient write that lands half an interval
    away from the track reads of `point`."""
    span = 128 // POINTS
    far = (span * point + span // 2 + 64) % 128
    return frame(k) + (far + pm.TRACK_LEAD - RING_LAND) % 128


def branch_events():
    link = Link(7040, 404)
    traffic(link, 404, snr_db=35.0, step_sd=0.002)
    case = Case("branch_events", link,
                "Branch 2 disabled mid-interval, four rows of its table rewritten with Wiener"
                " taps and the branch enabled again.  One coefficient of each other branch"
                " written, read back and restored, the first write to branch 0 refused"
                " because it follows the write to branch 3 back to back.  Branch 0 fades and"
                " loses its pilot flags for two groups, branch 1 misses one pilot group and"
                " branch 3 runs three symbols late for four intervals.  Each branch that"
                " rejoins a non-empty set settles one interval later with a share of the"
                " largest weight.  STATUS and MISSED are read at safe times.  Writes of the"
                " held values to PILOT, CPE and LMS, and a read of branch 0 coefficients 0 to"
                " 12, which share their low address bits with the registers.",
                "2.2, 2.3, 2.4, 2.7, I 3.3, I 4.1, I 4.2")
    case.write(frame(7) + 50, pm.REG_MISSED, 0x000F)

    # branch 2 out, table rewritten
    case.write(frame(8) + 40, pm.REG_CTRL, 0x000B)
    case.read(frame(9) + 50, pm.REG_STATUS)
    cycle = frame(10) + 20
    addr = pm.REG_COEF + 256 * 2 + 4 * WIENER_ROWS[1]
    case.write(cycle, addr, TEST_COEFFICIENT & 0x3FFF)
    case.read(cycle + 64, addr)
    cycle += 128
    taps = wiener.table(POINTS, 0.002, 35.0)
    for p in WIENER_ROWS:
        for j in range(4):
            case.write(cycle, pm.REG_COEF + 256 * 2 + 4 * p + j, taps[p][j] & 0x3FFF)
            cycle += 64
    case.read(cycle, pm.REG_COEF + 256 * 2 + 4 * WIENER_ROWS[2] + 1)
    case.read(cycle + 64, pm.REG_MISSED)
    case.write(frame(20) + 40, pm.REG_CTRL, 0x000F)

    # coefficients of branches 0, 1 and 3
    address = {b: coef_address(b, COEF_POINT, COEF_TAPS[b]) for b in COEF_TAPS}
    linear = pm.linear_table(POINTS)[COEF_POINT]
    slot = quiet_slot(21, COEF_POINT)
    busy_pair(case, slot, (address[3], COEF_VALUES[3]), (address[0], COEF_VALUES[0]))
    case.read(slot + 96, address[3])
    case.read(slot + 160, address[0])
    case.write(slot + 256, address[0], COEF_VALUES[0])
    case.read(slot + 320, address[0])
    case.write(slot + 384, address[1], COEF_VALUES[1])
    case.read(slot + 448, address[1])
    for n, b in enumerate((3, 0, 1)):
        case.write(slot + 512 + 128 * n, address[b], linear[COEF_TAPS[b]])

    # branch 0 fades
    fade = range(frame(29) - 60, frame(30) + 100)
    link.fill(link.gain, [0], fade.start, fade.stop, 0.2 * link.gain[0][fade.start])
    drop_pilot_flags(link, [0], 29, 2)
    case.read(frame(31) + 50, pm.REG_MISSED)
    case.write(frame(32) + 50, pm.REG_MISSED, 0x000F)

    # branch 1 misses a group
    drop_pilot_flags(link, [1], 33, 1)
    case.read(frame(34) + 10, pm.REG_MISSED)
    case.read(frame(34) + 80, pm.REG_STATUS)

    # branch 3 late
    link.fill(link.shift, [3], frame(36) + 60, frame(40) + 60, 3)
    case.read(frame(38) + 50, pm.REG_STATUS)
    case.read(frame(39) + 50, pm.REG_MISSED)
    case.write(frame(42) + 50, pm.REG_MISSED, 0x000F)

    # held values, then the low coefficients of branch 0
    case.write(frame(43) + 50, pm.REG_PILOT, pm.RESET_PILOT)
    case.write(frame(44) + 50, pm.REG_CPE, pm.RESET_CPE)
    case.write(frame(45) + 50, pm.REG_LMS, pm.RESET_LMS)
    case.read(frame(46) + 50, pm.REG_MISSED)
    case.read(frame(47) + 50, pm.REG_STATUS)
    for a in range(LOW_ADDRESSES):
        case.read(frame(48) + 50 + 64 * a, pm.REG_COEF + a)
    return case


# ---------------------------------------------------------------------------
# 5 loops
# ---------------------------------------------------------------------------

STRONG_INTERVALS = (18, 23)
WEAK_LEVEL = 0.4
LOW_TRANSFER_GROUP = 23


def loops():
    link = Link(5600, 505)
    traffic(link, 505, snr_db=40.0, step_sd=0.0)
    link.add_ramp(range(4), frame(8), 0.003)
    case = Case("loops", link,
                "Common-phase loop at KP_SHIFT 0 and KI_SHIFT 0 under a common phase ramp of"
                " 0.003 rad per symbol.  Default loop gains with MU_SHIFT 0, where branch 1"
                " runs at three times full scale with AGC tag 127 (derotator, output and"
                " weights saturate).  Branch 0 alone at 0.4 of its level with inner-point"
                " data (weight saturates high), branch 1 rejoining and settling with half of"
                " the saturated weight of branch 0, then both at three times full scale (sum"
                " saturates).  Gains and enables change only while no branch is included."
                "  Branches 1 to 3 leave together while every weight is"
                " negative, and branch 0 takes their weights with a sum below -32768.",
                "2.9 loop filter, LMS, weight restart, sat16, sat13, sat14, sat12")
    case.write(150, pm.REG_CPE, 0x2000)

    # first quiet window: default loop gains, MU_SHIFT 0
    quiet = 12
    drop_last_pilot_flag(link, range(4), quiet)
    case.write(frame(quiet) + 60, pm.REG_CPE, pm.RESET_CPE)
    case.write(frame(quiet) + 140, pm.REG_LMS, 0x0000)
    case.read(frame(quiet) + 220, pm.REG_WEIGHT + 0)
    case.read(frame(quiet) + 300, pm.REG_CPE_PHASE)
    case.read(frame(quiet) + 380, pm.REG_STATUS)

    strong = range(frame(STRONG_INTERVALS[0]) + 40, frame(STRONG_INTERVALS[1]) + 40)
    link.fill(link.gain, [1], strong.start, strong.stop, 3.0)
    link.fill(link.agc, [1], strong.start, strong.stop, 127)

    # Every weight is negative at the interval boundary where group 23 is
    # first used, and their sum is below -2.0, so three branches leave there
    # and give their weights to branch 0.
    drop_last_pilot_flag(link, [1, 2, 3], LOW_TRANSFER_GROUP)

    # second quiet window: branch 0 alone, weak, inner points
    quiet = 24
    drop_last_pilot_flag(link, range(4), quiet)
    case.write(frame(quiet) + 60, pm.REG_CTRL, 0x0001)
    case.read(frame(quiet) + 140, pm.REG_WEIGHT + 1)
    weak = frame(quiet + 1)
    loud = frame(38) + 40
    link.inner_data(weak, loud, 5050)
    link.fill(link.gain, [0], weak, link.length, WEAK_LEVEL * link.gain[0][weak])
    case.write(frame(30) + 40, pm.REG_CTRL, 0x0003)

    # both loud
    for b in (0, 1):
        link.fill(link.gain, [b], loud, link.length, 3.0)
        link.fill(link.agc, [b], loud, link.length, 127)
    return case


# ---------------------------------------------------------------------------
# 6 recovery
# ---------------------------------------------------------------------------

WRONG_ANGLE = 6.0
TURN_INTERVALS = (9, 16)
RECOVERY_FADE = 18
GATE_INTERVAL = 28
DRAIN_CYCLES = 320


def recovery():
    link = Link(4100, 606)
    traffic(link, 606, snr_db=40.0, step_sd=0.0005)
    case = Case("recovery", link,
                "The data symbols of every branch turn slowly by 6 degrees against the pilots"
                " while the common-phase loop (KI_SHIFT 2, CLR_LEVEL 255) follows part of the"
                " turn.  A deep fade with a lost pilot flag freezes the loop, the defaults are"
                " restored and clean signal returns with the loop at a wrong angle of about"
                " 3.8 degrees.  After the recovery, branch 0 is disabled and its clock gate"
                " closes before the end.",
                "2.9 wrong-angle recovery, 2.9 weight restart, 2.10")
    case.write(150, pm.REG_CPE, 0xFF21)
    fade = frame(RECOVERY_FADE)
    link.turn_data(frame(TURN_INTERVALS[0]), frame(TURN_INTERVALS[1]), fade,
                   math.radians(WRONG_ANGLE))
    for b in range(4):
        link.fill(link.gain, [b], fade - 40, fade + 208, 0.05 * link.gain[b][fade - 40])
    drop_last_pilot_flag(link, range(4), RECOVERY_FADE)
    case.write(fade + 60, pm.REG_CPE, pm.RESET_CPE)
    case.read(fade + 140, pm.REG_CPE_PHASE)

    # branch 0 off, with time left for its clock gate to close
    off = frame(GATE_INTERVAL) + 40
    case.write(off, pm.REG_CTRL, 0x000E)
    if off + RING_LAND + LAND_TOLERANCE + DRAIN_CYCLES + 16 >= link.length:
        raise AssertionError("recovery: the clock gate of branch 0 closes after the end")
    return case


# ---------------------------------------------------------------------------
# 7 rejoin_weak
# ---------------------------------------------------------------------------

WEAK_LATE = 8
WEAK_MISS = 24


def rejoin_weak():
    link = Link(4800, 707)
    traffic(link, 707, snr_db=40.0, step_sd=0.0005)
    link.fill(link.snr_db, [3], 0, link.length, 20.0)
    case = Case("rejoin_weak", link,
                "Branches 0 to 2 at 40 dB and branch 3 at 20 dB.  Branch 3 sends no pilot"
                " flags for its first groups, joins at weight 0, gets no share when it settles"
                " and is held low by LMS.  It then misses one pilot group, is left out and"
                " rejoins at weight 0 while the other weights run on, again with no share.",
                "2.2, 2.4, 2.9 weight restart")
    drop_pilot_flags(link, [3], 0, WEAK_LATE)
    drop_pilot_flags(link, [3], WEAK_MISS, 1)
    case.read(frame(WEAK_MISS - 1) + 50, pm.REG_STATUS)
    case.read(frame(WEAK_MISS + 1) + 50, pm.REG_STATUS)
    case.read(frame(WEAK_MISS + 2) + 50, pm.REG_MISSED)
    return case


# ---------------------------------------------------------------------------
# 8 no_branch
# ---------------------------------------------------------------------------

LOCK_LOSS_GROUP = 33


def no_branch():
    link = Link(4600, 808)
    traffic(link, 808, snr_db=35.0, step_sd=0.001)
    case = Case("no_branch", link,
                "Branches 2 and 3 disabled from the start.  Branch 1 runs two symbols late for"
                " two intervals and realigns.  While it waits for its four measured groups,"
                " branch 0 loses its pilot flags.  Frame lock holds on branch 1, no branch is"
                " included, the outputs are erasures with dec_valid high and both loops hold"
                " until branch 1 rejoins alone.  Later both branches miss one pilot group,"
                " frame lock is lost and dec_valid falls.",
                "2.3, 2.9 erasures, 2.9 weight restart, 2.9 output")
    case.write(150, pm.REG_CTRL, 0x0003)
    link.fill(link.shift, [1], frame(10) + 60, frame(12) + 60, 2)
    drop_pilot_flags(link, [0], 15, 12)
    case.read(frame(16) + 50, pm.REG_STATUS)
    case.read(frame(17) + 30, pm.REG_WEIGHT + 0)
    case.read(frame(17) + 100, pm.REG_CPE_PHASE)
    case.read(frame(18) + 40, pm.REG_STATUS)
    case.read(frame(18) + 110, pm.REG_WEIGHT + 1)
    case.read(frame(19) + 50, pm.REG_CPE_PHASE)
    case.read(frame(25) + 50, pm.REG_STATUS)

    # both branches unaligned for a group
    drop_pilot_flags(link, [0, 1], LOCK_LOSS_GROUP, 1)
    return case


# ---------------------------------------------------------------------------
# 9 ring_deadlock
# ---------------------------------------------------------------------------

def ring_deadlock():
    link = Link(3300, 909)
    traffic(link, 909)
    case = Case("ring_deadlock", link,
                "Symbol-domain resets of 20 cycles and of 3 cycles (shorter than one ring"
                " period), each while the request of a ring access is pending.  Behind the"
                " second access two frames follow back to back, the last one a ring cycle"
                " after the expired request is withdrawn, and both are refused.  The next"
                " accesses succeed.",
                "I 3.3, I 6")
    case.read(frame(9) + 50, pm.REG_STATUS)

    first = frame(10) + 47
    case.write(first, pm.REG_MISSED, 0x0000, "open")
    case.sym_reset(first + 12, 20)
    case.read(first + OPEN_SPACING, pm.REG_CTRL)
    case.write(first + OPEN_SPACING + 80, pm.REG_CPE, CLR_ONLY_48)
    case.read(first + OPEN_SPACING + 160, pm.REG_CPE)

    second = first + OPEN_SPACING + 280
    expired_train(case, second)
    case.read(second + OPEN_SPACING, pm.REG_CPE)
    case.read(second + OPEN_SPACING + 64, pm.REG_CTRL)
    case.write(second + OPEN_SPACING + 128, pm.REG_LMS, 0x0007)
    case.read(second + OPEN_SPACING + 208, pm.REG_LMS)
    case.read(frame(23) + 50, pm.REG_STATUS)
    case.read(frame(24) + 50, UNLISTED)
    return case


# ---------------------------------------------------------------------------
# 10 coef_table
# ---------------------------------------------------------------------------

# Every coefficient of the four tables is written with its own value, a
# Wiener tap moved by a few LSB, and read back.  Most writes land while the
# branches are included, each where no track point reads its row within
# COEF_MARGIN cycles, so the outputs after the rewrite follow the new tables.
COEF_SPACING = 48
COEF_MARGIN = 12
COEF_JITTER = 24
COEF_SEED = 1010
COEF_ERROR_RATIO = 1.25


def coef_values():
    """A distinct value for every entry, none equal to its reset value."""
    rng = random.Random(COEF_SEED)
    base = wiener.table(POINTS, 0.002, 35.0)
    linear = pm.linear_table(POINTS)
    used = set()
    values = {}
    for b in range(4):
        for p in range(POINTS):
            for j in range(4):
                v = base[p][j] + rng.randint(-COEF_JITTER, COEF_JITTER)
                while v in used or v == linear[p][j]:
                    v += 1
                used.add(v)
                values[(b, p, j)] = v
    return values


def read_position(edge):
    """Interval position of the symbol whose track point stage I1 reads at `edge`."""
    return (edge - pm.TRACK_LEAD - frame(0)) % 128


def row_clear(point, position):
    span = 128 // POINTS
    first = span * point
    return all(min((position - n) % 128, (n - position) % 128) > COEF_MARGIN
               for n in range(first, first + span))


def coef_table():
    link = Link(1, 1010)
    case = Case("coef_table", link,
                "Four branches at 35 dB with independent phase noise (0.002 rad per symbol)."
                "  Every coefficient of the four tables is written with its own value, a"
                " Wiener tap for this link moved by up to %d LSB, most of them while the"
                " branches are included, each write landing where no track point reads its"
                " row, and then"
                " every coefficient is read back.  The outputs after the rewrite follow the"
                " new tables." % COEF_JITTER,
                "2.7, I 4.1, I 4.2", spacing=COEF_SPACING)
    values = coef_values()
    pending = sorted(values)
    cycle = 150
    while pending:
        position = read_position(cycle + case.land)
        entry = next((e for e in pending if row_clear(e[1], position)), None)
        if entry is not None:
            case.write(cycle, coef_address(*entry), values[entry] & 0x3FFF)
            pending.remove(entry)
        cycle += COEF_SPACING
    for entry in sorted(values):
        case.read(cycle, coef_address(*entry))
        cycle += COEF_SPACING
    length = cycle + 200

    link = Link(length, 1010)
    traffic(link, 1010, snr_db=35.0, step_sd=0.002)
    case.link = link
    case.length = length
    case.values = values
    return case


def check_coef_table(case, pins, outputs, read_values, saved):
    """Every read gives the written value, and each branch's new table reaches
    the outputs: a run without that branch's writes differs."""
    written = {}
    for index, ev in enumerate(case.events):
        if ev["kind"] == KIND_WRITE:
            written[ev["addr"]] = ev["data"]
    for index, ev in enumerate(case.events):
        if ev["kind"] == KIND_READ:
            want = pm.sign_extend(written[ev["addr"]], 14) & 0xFFFF
            if read_values[index] != want:
                raise AssertionError("coef_table: read of 0x%04x gives 0x%04x, not 0x%04x"
                                     % (ev["addr"], read_values[index], want))
    reset = case.reset_cycles()
    differ = []
    for b in range(4):
        mine = [i for i, ev in enumerate(case.events)
                if ev["kind"] == KIND_WRITE and (ev["addr"] - pm.REG_COEF) >> 8 == b]
        start = case.events[mine[0]]["cycle"] + case.land - LAND_TOLERANCE
        stop = min(case.length, case.events[mine[-1]]["cycle"] + case.land + 2048)
        model = copy.deepcopy(saved[start])
        writes, reads = landing_schedule(case)
        dropped = {case.events[i]["cycle"] + case.land for i in mine}
        count = 0
        for n in range(start, stop):
            out, _ = model.step(pins[n], reset[n],
                                () if n in dropped else writes.get(n, ()),
                                [case.events[i]["addr"] for i in reads.get(n, [])])
            count += out != outputs[n]
        if count == 0:
            raise AssertionError("coef_table: the table of branch %d does not reach the outputs" % b)
        differ.append((b, len(mine), start, stop, count))

    # The new tables track as well as the reset ones: decision errors after
    # the rewrite against a run that keeps the linear tables.
    plain = copy.copy(case)
    plain.events = [ev for ev in case.events if ev["kind"] != KIND_WRITE]
    linear = simulate(plain, pins, POINTS)[1]
    after = max(ev["cycle"] for ev in case.events if ev["kind"] == KIND_WRITE) + case.land
    errors = [decision_errors(case.link, run, after, case.length) for run in (outputs, linear)]
    if errors[0][0] > COEF_ERROR_RATIO * max(errors[1][0], 1):
        raise AssertionError("coef_table: %d decision errors with the new tables, %d with the"
                             " linear ones" % (errors[0][0], errors[1][0]))
    unread = sum(1 for (b, p, j) in case.values if j == (1 if p < POINTS // 2 else 2))
    return {"branches": differ, "errors": errors, "after": after, "unread": unread}


# ---------------------------------------------------------------------------
# 11 restart_low
# ---------------------------------------------------------------------------

# Pilot-only LMS at full step (PILOT_SHIFT 0, MU_SHIFT 15) turns every weight
# negative when the track of the pilots is half a turn off: a common phase
# ramp of RESTART_TURN per interval, and point 0 of each table set to
# extrapolate half a turn further.  Point 0 covers the pilots.  Data
# decisions do not care about the sign.  The branches run at RESTART_GAIN
# with AGC tag 64, so the weights settle near -16384 / RESTART_GAIN together,
# and three branches that leave give the fourth a sum below -32768.
RESTART_TURN = 2 * math.pi / 5
RESTART_GAIN = 0.3
RESTART_LMS = 0x000F
RESTART_GROUPS = (18, 30, 42, 54)


def restart_taps():
    """Point 0 taps: theta = w1 + (c2*d2 + c3*d3) / 4096, with d2 one ramp
    step and d3 two, gives the mean phase of the point's symbols plus half a
    turn."""
    centre = (128 // POINTS - 1) / 2.0 - 1.5
    c3 = 4096
    c2 = int(math.floor(4096 * ((math.pi + RESTART_TURN * centre / 128) / RESTART_TURN - 2)
                        + 0.5))
    linear = pm.linear_table(POINTS)[0]
    return [linear[0], linear[1], c2, c3]


def restart_low():
    groups = RESTART_GROUPS
    length = frame(groups[-1]) + LATENCY + 3 * 128
    link = Link(length, 1111)
    rng = random.Random(1111)
    for b in range(4):
        link.add_phase([b], 0, link.length, rng.uniform(-math.pi, math.pi))
        link.fill(link.gain, [b], 0, link.length, RESTART_GAIN)
        link.fill(link.snr_db, [b], 0, link.length, 40.0)
    link.add_ramp(range(4), 0, RESTART_TURN / 128)
    case = Case("restart_low", link,
                "Four branches at 40 dB and %.1f of their nominal level with AGC tag 64,"
                " under a common phase ramp of %.0f degrees per interval.  Point 0 of every table is written to"
                " extrapolate half a turn further, so the pilots leave the derotators negated,"
                " and LMS runs on the pilots alone at full step (LMS 0x%04x), which turns every"
                " weight negative.  Four times, three branches leave together while every"
                " weight is negative, and the one that stays, branch 0, 1, 2 and 3 in turn,"
                " takes their weights with a sum below -32768.  The three rejoin at weight 0"
                " and settle one per interval with shares of the largest, negative, weight."
                % (RESTART_GAIN, math.degrees(RESTART_TURN), RESTART_LMS),
                "2.7, 2.9 LMS, 2.9 weight restart, sat16")
    case.write(150, pm.REG_LMS, RESTART_LMS)
    taps = restart_taps()
    cycle = 150 + ACCESS_SPACING
    for b in range(4):
        for j in range(4):
            if taps[j] != pm.linear_table(POINTS)[0][j]:
                case.write(cycle, coef_address(b, 0, j), taps[j] & 0x3FFF)
                cycle += ACCESS_SPACING
    for n, b in enumerate(range(4)):
        drop_last_pilot_flag(link, [c for c in range(4) if c != b], groups[n])
        case.read(frame(groups[n]) + 50, pm.REG_WEIGHT + b)
    case.read(frame(groups[-1]) + 200, pm.REG_STATUS)
    return case


# ---------------------------------------------------------------------------
# 12 ring_slow
# ---------------------------------------------------------------------------

# The node samples the acknowledge of a request at the fourth ring edge after
# the request, and the symbol side performs the access at its third edge after
# it.  Three symbol periods and the two crossings, each bounded to 11.904 ns,
# must fit in four ring periods, so clk_sym must run at 22.1 MHz or more.  The
# case runs at 45 ns.  Its pair of writes sits at the phase that leaves the
# least time in the simulation, where the crossings take no time.
SLOW_PERIOD_PS = 45000
SLOW_LAND = 6
SLOW_LENGTH = 2400
CROSSING_PS = 11904


def access_margin(case, cycle, crossing=0):
    """Time from the acknowledge of the access of a frame sent for `cycle` to
    the ring edge at which the node samples it, in ps, with both crossings
    taking `crossing` ps."""
    header = ring_edge_after(cycle, case.period)
    seen = ring_time(header + 3) + crossing
    n = next(n for n in range(cycle, cycle + 64) if sym_rise(n, case.period) > seen)
    return ring_time(header + 7) - sym_rise(n + 2, case.period) - crossing


def check_margins(case):
    """The interface's bound on the clocks, every access in time with and
    without the crossings, and every frame sent by the testbench at the ring
    edge that the generator gives."""
    if 3 * case.period + 2 * CROSSING_PS >= 4 * RING_PERIOD_PS:
        raise AssertionError("%s: three periods of %d ps and two crossings of %d ps are not"
                             " shorter than four ring periods"
                             % (case.name, case.period, CROSSING_PS))
    accesses = [ev["cycle"] for ev in case.events if ev["outcome"] == "ok"]
    margins = {}
    for crossing in (0, CROSSING_PS):
        margins[crossing] = []
        for cycle in accesses:
            margin = access_margin(case, cycle, crossing)
            if margin <= 0:
                raise AssertionError("%s: access at %d misses its deadline by %d ps with"
                                     " crossings of %d ps" % (case.name, cycle, -margin,
                                                              crossing))
            margins[crossing].append(margin)

    # The testbench rounds period_ns * 1000 + 0.5 to whole ps, which gives
    # one ps more than the period.
    bench_period = case.period + 1
    for cycle in accesses:
        if ring_edge_after(cycle, bench_period) != ring_edge_after(cycle, case.period):
            raise AssertionError("%s: the testbench sends the frame at %d one ring edge later"
                                 % (case.name, cycle))
    return tuple((min(found), max(found)) for found in margins.values())


def ring_slow():
    link = Link(SLOW_LENGTH, 1212)
    traffic(link, 1212)
    case = Case("ring_slow", link,
                "The symbol clock at %.0f ns (%.2f MHz), just inside the slowest that the"
                " interface allows against the 40 ns ring clock.  Accesses at a range of clock"
                " phases succeed, one of them with the symbol side performing it %%.1f ns"
                " before the node's deadline sample.  A write of 0 to CTRL sent right behind"
                " a write to CPE is refused, and CPE and CTRL read back as the first write"
                " left them." % (SLOW_PERIOD_PS / 1000.0, 1e6 / SLOW_PERIOD_PS),
                "I 3.3", period_ps=SLOW_PERIOD_PS, land=SLOW_LAND)
    case.read(frame(9) + 50, pm.REG_STATUS)
    case.write(frame(10) + 20, pm.REG_CPE, CLR_ONLY_48)
    case.read(frame(10) + 90, pm.REG_CPE)

    # the pair at the phase with the least margin in interval 11
    slots = range(frame(11) + 30, frame(11) + 80)
    pair = min(slots, key=lambda n: access_margin(case, n))
    busy_pair(case, pair, (pm.REG_CPE, CLR_ONLY_64), (pm.REG_CTRL, 0x0000))
    case.read(pair + 70, pm.REG_CPE)
    case.read(pair + 140, pm.REG_CTRL)
    for k, addr in enumerate((pm.REG_STATUS, pm.REG_CTRL, pm.REG_CPE, pm.REG_LMS,
                              pm.REG_PILOT, pm.REG_MISSED)):
        case.read(frame(13) + 50 + 67 * k, addr)
    case.read(frame(17) + 50, pm.REG_STATUS)
    case.summary = case.summary % (access_margin(case, pair) / 1000.0)
    return case


# ---------------------------------------------------------------------------
# 13 rejoin_good
# ---------------------------------------------------------------------------

# Four good branches with the Wiener table of their link loaded over the
# ring.  Once the table is in, the branches of REJOIN_BRANCHES in turn miss
# one pilot group, are left out for seven intervals and join again.  The
# testbench counts symbol errors over the REJOIN_WINDOW output cycles from
# each join against the transmitted points, and reads the joiner's WEIGHT
# just after its window.
REJOIN_SEED = 1313
REJOIN_SNR = 40.0
REJOIN_STEP = 0.002
REJOIN_BRANCHES = (3, 2, 1, 0, 3, 2)
REJOIN_WINDOW = 2000
REJOIN_SPACING = 48
LEAVE_MARGIN = 512
INTERVALS_OUT = 7
INNER_SPAN = 24
REJOIN_TAIL = 64

# The next leave reaches the outputs LEAVE_GAP cycles after a read lands at
# the earliest, so the inner points and the landing tolerance of the read
# stay in the full set.
LEAVE_GAP = 64

GRADE_NAMES = {1: "half", 2: "three eighths", 3: "one eighth"}


class Rejoin:

    def __init__(self, branch, group, landing):
        self.branch = branch
        self.group = group
        self.join = frame(group + 5) + LATENCY
        self.window = (self.join, self.join + REJOIN_WINDOW - 1)
        self.landing = landing

    @property
    def read(self):
        return self.landing - RING_LAND


def rejoin_schedule():
    """Table writes (cycle, branch, point, tap, value), each landing where no
    track point reads its row, as in coef_table."""
    taps = wiener.table(POINTS, REJOIN_STEP, REJOIN_SNR)
    linear = pm.linear_table(POINTS)
    pending = [(b, p, j) for b in range(4) for p in range(POINTS) for j in range(4)
               if taps[p][j] != linear[p][j]]
    writes = []
    cycle = 150
    while pending:
        position = read_position(cycle + RING_LAND)
        entry = next((e for e in pending if row_clear(e[1], position)), None)
        if entry is not None:
            writes.append((cycle,) + entry + (taps[entry[1]][entry[2]],))
            pending.remove(entry)
        cycle += REJOIN_SPACING
    return writes


def weight_read_landing(after):
    """First landing cycle from `after` around which INNER_SPAN symbols on
    each side in C4 are data symbols."""
    n = after
    while any(Link.position(t) < 4
              for t in range(n - LATENCY - INNER_SPAN, n - LATENCY + INNER_SPAN)):
        n += 1
    return n


def rejoin_events(first_group):
    rejoins = []
    group = first_group
    for branch in REJOIN_BRANCHES:
        end = frame(group + 5) + LATENCY + REJOIN_WINDOW - 1
        rejoins.append(Rejoin(branch, group, weight_read_landing(end + INNER_SPAN + 1)))
        group = next(k for k in range(group, group + 1000)
                     if frame(k - 2) + LATENCY >= rejoins[-1].landing + LEAVE_GAP)
    return rejoins


def rejoin_good(leave=True):
    writes = rejoin_schedule()
    last = writes[-1][0] + RING_LAND
    rejoins = rejoin_events(next(k for k in range(1000) if frame(k - 2) >= last + LEAVE_MARGIN))
    length = rejoins[-1].landing + REJOIN_TAIL

    link = Link(length, REJOIN_SEED)
    traffic(link, REJOIN_SEED, snr_db=REJOIN_SNR, step_sd=REJOIN_STEP)
    for k, rejoin in enumerate(rejoins):
        if leave:
            drop_last_pilot_flag(link, [rejoin.branch], rejoin.group)

        # Inner points around each read keep the data step of LMS at 0, so
        # the weight holds over the landing tolerance.  They follow the window.
        centre = rejoin.landing - LATENCY
        link.inner_data(centre - INNER_SPAN, centre + INNER_SPAN, REJOIN_SEED + k)

    groups = [r.group for r in rejoins]
    case = Case("rejoin_good", link,
                "Four branches at %.0f dB with independent phase noise (%.3f rad per symbol)"
                " and the Wiener table of this link written over the ring (%d coefficients)."
                "  Branches %s in turn then miss pilot flag 3 of groups %s, are left out"
                " for %d intervals, join at weight 0 and settle one interval later.  The"
                " testbench counts symbol errors over the %d outputs from each join and"
                " reads the joiner's WEIGHT after them.  It runs in the run of rejoin_weak."
                % (REJOIN_SNR, REJOIN_STEP, len(writes), _series(REJOIN_BRANCHES),
                   _series(groups), INTERVALS_OUT, REJOIN_WINDOW),
                "2.7, 2.9 weight restart", spacing=REJOIN_SPACING)
    for cycle, b, p, j, value in writes:
        case.write(cycle, coef_address(b, p, j), value & 0x3FFF)
    for rejoin in rejoins:
        case.read(rejoin.read, pm.REG_WEIGHT + rejoin.branch)
    case.rejoins = rejoins
    return case


def _series(values):
    values = [str(v) for v in values]
    return ", ".join(values[:-1]) + " and " + values[-1]


def window_figures(case, outputs, read_values):
    """Wrong and total data decisions of each window, and the joiner's WEIGHT
    read after it."""
    reads = {case.events[i]["cycle"]: value for i, value in read_values.items()}
    return [(decision_errors(case.link, outputs, r.window[0], r.window[1] + 1),
             pm.sign_extend(reads[r.read], 16)) for r in case.rejoins]


def rejoin_figures(case, outputs, read_values, steady, release):
    """Window figures of the case against the run without the leaves, and
    of the release 1.0 restart against the same bounds."""
    rows = []
    runs = zip(window_figures(case, outputs, read_values), window_figures(case, *steady),
               window_figures(case, *release))
    for rejoin, (now, plain, old) in zip(case.rejoins, runs):
        start, stop = rejoin.window
        if not outputs[start - 1][0] or any(not out[0] for out in outputs[start:stop + 1]):
            raise AssertionError("rejoin_good: dec_valid low in the window from %d" % start)
        if now[0][1] != plain[0][1] or old[0][1] != plain[0][1]:
            raise AssertionError("rejoin_good: the runs differ in data decisions in the"
                                 " window from %d" % start)
        if plain[1] <= 0:
            raise AssertionError("rejoin_good: WEIGHT%d is %d without the leaves"
                                 % (rejoin.branch, plain[1]))
        rows.append({"wrong": now[0][0], "steady": plain[0][0], "old": old[0][0],
                     "total": plain[0][1], "weight": now[1], "steady_weight": plain[1],
                     "old_weight": old[1]})
    figures = {"rows": rows}
    for key in ("wrong", "steady", "old", "total"):
        figures[key] = sum(row[key] for row in rows)
    figures["bound"] = 2 * figures["steady"]
    for key, weight in (("ratio", "weight"), ("old_ratio", "old_weight")):
        figures[key] = min(row[weight] / row["steady_weight"] for row in rows)
    figures["errors_met"] = figures["wrong"] <= figures["bound"]
    figures["weights_met"] = all(2 * row["weight"] >= row["steady_weight"] for row in rows)
    figures["old_errors_met"] = figures["old"] <= figures["bound"]
    figures["old_weights_met"] = all(2 * row["old_weight"] >= row["steady_weight"]
                                     for row in rows)
    if figures["old_errors_met"] and figures["old_weights_met"]:
        raise AssertionError("rejoin_good: the release 1.0 restart meets the rejoin bounds"
                             " (%d wrong, bound %d), so the check cannot tell the rules apart"
                             % (figures["old"], figures["bound"]))
    return figures


def window_lines(case, figures):
    """Lines of the testbench's window file, laid out as the README gives them."""
    head = [len(case.rejoins), figures["steady"], figures["total"], figures["bound"]]
    for rejoin, row in zip(case.rejoins, figures["rows"]):
        head += [rejoin.window[0], rejoin.window[1], rejoin.branch, rejoin.read,
                 row["steady_weight"] & 0xFFFF]
    lines = ["%06x" % value for value in head]
    for rejoin in case.rejoins:
        for n in range(rejoin.window[0], rejoin.window[1] + 1):
            li, lq = case.link.levels[n - LATENCY]
            lines.append("00%02x%02x" % (li & 0xFF, lq & 0xFF))
    return lines


def settle_rows(name, model):
    """Settle decisions as README events, at the edge where the weights move."""
    rows = []
    for edge, joiner, ref, error, ref_error, grade, amount in model.settle_decisions:
        if ref < 0:
            rows.append((name, "Branch %d settles with no other branch to take from" % joiner,
                         edge))
        elif grade:
            rows.append((name, "Branch %d settles against branch %d (errors %d and %d):"
                         " %s of the weight of branch %d, %d, moves to it"
                         % (joiner, ref, error, ref_error, GRADE_NAMES[grade], ref, amount),
                         edge + 1))
        else:
            rows.append((name, "Branch %d settles against branch %d (errors %d and %d):"
                         " no share, it keeps the 1.0 start" % (joiner, ref, error, ref_error),
                         edge))
    return rows


# clk_sym and clk_ring return to the phases of time 0 every 625 symbol
# cycles (7.44 us, 186 ring cycles).
PHASE_REPEAT = 625


def release_run(case, pins):
    """Outputs and reads of the case with the release 1.0 restart."""
    held = pm.REJOIN_SETTLE
    pm.REJOIN_SETTLE = False
    try:
        return simulate(case, pins, POINTS)[1:3]
    finally:
        pm.REJOIN_SETTLE = held


def release_change(case, outputs, read_values, old_outputs, old_reads):
    """Outputs and reads that differ from a run with the release 1.0 restart."""
    differ = [n for n, (a, b) in enumerate(zip(outputs, old_outputs)) if a != b]
    reads = [case.events[i]["cycle"] for i in sorted(read_values)
             if read_values[i] != old_reads.get(i)]
    return {"first": differ[0] if differ else None, "count": len(differ), "reads": reads}


def check_no_share(model):
    if not model.settle_decisions:
        raise AssertionError("rejoin_weak: branch 3 never settles")
    for decision in model.settle_decisions:
        if decision[5]:
            raise AssertionError("rejoin_weak: the weak branch gets a share at %d" % decision[0])


# A join reaches the outputs five edges after the weight restart.
JOIN_TO_OUTPUT = 5


def check_rejoins(case, trace, model):
    """Each window opens at a join of its branch, the four branches stay in
    the set until the read has landed, and the joiner settles in the window."""
    edges = []
    for rejoin in case.rejoins:
        edge = rejoin.join - JOIN_TO_OUTPUT
        if edge not in check_join(trace, rejoin.branch):
            raise AssertionError("rejoin_good: branch %d does not join at %d"
                                 % (rejoin.branch, edge))
        for n in range(edge, rejoin.landing + LAND_TOLERANCE + 1):
            if trace[n][3] != 0xF or trace[n][4] != 0xF:
                raise AssertionError("rejoin_good: a branch is left out at %d, after the"
                                     " join at %d" % (n, edge))
        if not any(d[1] == rejoin.branch and edge < d[0] <= rejoin.window[1]
                   for d in model.settle_decisions):
            raise AssertionError("rejoin_good: branch %d does not settle in the window"
                                 " from %d" % (rejoin.branch, rejoin.window[0]))
        edges.append(edge)
    return edges


# ---------------------------------------------------------------------------
# 14 reenable
# ---------------------------------------------------------------------------

# One branch at a time is disabled and enabled again by two CTRL writes while
# all four are included.  F is the first edge that samples BR_EN low and E
# the first that samples it high again.  The lengths come from the edges that
# perform the two writes, so the model lands them at those edges exactly.
# Symbol n is read at edge n + 277, and its interval k stays included only if
# group k+2 was measured before F, at frame(k + 2) + 5.  The symbol read at E
# can therefore be live only for E - F of 142 or less, with F right after that
# decision.  The headers of two accesses must lie REENABLE_HEADERS ring cycles
# apart, so the shortest disables are 40 and 41 cycles, and 143 and 321 are
# never the distance between two performing edges.
REENABLE_SEED = 1414
REENABLE_LENGTHS = (41, 141, 319, 322, 142, 320, 144, 40)
REENABLE_BRANCHES = (0, 1, 2, 3, 0, 1, 2, 3)
REENABLE_SPACING = 36
REENABLE_HEADERS = 12
REENABLE_START = 8
READ_LAG = 277
R4_LAG = pm.DELAY_TO_X0 + 4
LIVE_LIMIT = 142
SHORT_OFFSET = 38
REJOIN_CYCLES = 1200
REENABLE_TAIL = 128
DRAIN_LAST = 319
NEAR_OFFSETS = 8
CLEARANCE_PS = 500


def request_cycle(edge):
    """Event cycle of a write that the symbol side performs at `edge`, with
    the widest clearance of its request from the symbol edges, or None."""
    cycles = [c for c in range(edge - 20, edge - 10) if perform_edge(c) == edge]
    return max(cycles, key=request_clearance) if cycles else None


def reenable_slot(first_k, length):
    """Interval k, F, E and the two write cycles of the first disable of
    `length` cycles whose F lies just after the decision of group k+2, or for
    a short disable while interval k is read.  A live disable ends while the
    last symbols of interval k are still read.  Of the slots in one interval
    the one whose requests lie farthest from a symbol edge is taken."""
    if length <= LIVE_LIMIT:
        offsets = range(min(SHORT_OFFSET, LIVE_LIMIT - length), LIVE_LIMIT - length + 1)
    else:
        offsets = range(NEAR_OFFSETS)
    for k in range(first_k, first_k + 128):
        slots = []
        for offset in offsets:
            fall = frame(k + 2) + pm.DECISION + 1 + offset
            rise = fall + length
            off, on = request_cycle(fall - 1), request_cycle(rise - 1)
            if (off is not None and on is not None and on - off >= REENABLE_SPACING
                    and ring_edge_after(on) - ring_edge_after(off) >= REENABLE_HEADERS):
                clearance = min(request_clearance(off), request_clearance(on))
                slots.append((clearance, -offset, k, fall, rise, off, on))
        if slots and max(slots)[0] >= CLEARANCE_PS:
            return max(slots)[2:]
    raise AssertionError("reenable: no ring timing gives a disable of %d cycles" % length)


def reenable():
    episodes = []
    first_k = REENABLE_START
    for branch, length in zip(REENABLE_BRANCHES, REENABLE_LENGTHS):
        k, fall, rise, off, on = reenable_slot(first_k, length)
        episodes.append({"branch": branch, "length": length, "k": k, "fall": fall,
                         "rise": rise, "off": off, "on": on})
        first_k = next(n for n in range(k, k + 64)
                       if frame(n + 2) + pm.DECISION + 1 >= rise + REJOIN_CYCLES)
    length = episodes[-1]["rise"] + REJOIN_CYCLES + REENABLE_TAIL

    link = Link(length, REENABLE_SEED)
    traffic(link, REENABLE_SEED, snr_db=35.0, step_sd=0.001)
    case = Case("reenable", link,
                "All four branches included, then one branch at a time disabled by a CTRL"
                " write and enabled again after %s symbol cycles, counted from the first"
                " edge that samples BR_EN low, branches %s in turn.  The writes are placed"
                " by the ring timing, so the edges that perform them are exact.  After the"
                " disables of %d cycles or less the symbol read at the re-enable edge is"
                " still live, the last of its interval for %s cycles, and each branch"
                " rejoins and settles before the next disable."
                % (_series(REENABLE_LENGTHS), _series(REENABLE_BRANCHES), LIVE_LIMIT,
                   _series([n for n in REENABLE_LENGTHS if LIVE_LIMIT - SHORT_OFFSET
                            < n <= LIVE_LIMIT])),
                "2.4, 2.5, 2.10, I 4.2", spacing=REENABLE_SPACING)
    for ep in episodes:
        enables = 0xF & ~(1 << ep["branch"])
        case.write(ep["off"], pm.REG_CTRL, enables, land=ep["fall"] - 1)
        case.write(ep["on"], pm.REG_CTRL, 0xF, land=ep["rise"] - 1)
    case.episodes = episodes
    return case


def check_reenable(case, trace, model):
    """All four included at F; the symbol read at E live exactly for the
    short disables; every live symbol read within the drain; and the branch
    back in the sum, settled, before the next disable."""
    def included(n, branch):
        return (trace[n + R4_LAG][4] >> branch) & 1

    rows = []
    ends = [ep["fall"] for ep in case.episodes[1:]] + [case.length]
    for ep, end in zip(case.episodes, ends):
        b, fall, rise = ep["branch"], ep["fall"], ep["rise"]
        if trace[fall][4] != 0xF:
            raise AssertionError("reenable: set 0x%x at F %d" % (trace[fall][4], fall))
        symbol = rise - READ_LAG
        live = included(symbol, b)
        if live != (ep["length"] <= LIVE_LIMIT):
            raise AssertionError("reenable: symbol %d read at E %d is %s"
                                 % (symbol, rise, "live" if live else "dead"))
        gap = next(n for n in range(fall - READ_LAG, end - R4_LAG) if not included(n, b))
        last = gap - 1
        if last + READ_LAG > fall + DRAIN_LAST:
            raise AssertionError("reenable: live symbol %d read after the drain" % last)
        back = next((n for n in range(gap, end - R4_LAG) if included(n, b)), None)
        if back is None:
            raise AssertionError("reenable: branch %d does not rejoin after %d" % (b, rise))
        join = back + R4_LAG
        settle = next((d for d in model.settle_decisions if d[1] == b and join < d[0] < end),
                      None)
        if settle is None or any(trace[n][4] != 0xF for n in range(settle[0], end)):
            raise AssertionError("reenable: branch %d not settled and included before %d"
                                 % (b, end))
        position = (symbol - frame(0)) % 128
        rows.append(dict(ep, symbol=symbol, position=position, live=live,
                         last_read=last + READ_LAG, join=join, settle=settle[0]))
    return rows


# ---------------------------------------------------------------------------
# 15 ring_reset_write
# ---------------------------------------------------------------------------

# A coefficient write is pending on the symbol side from the ring edge that
# samples its status word, where the node raises the request, to the third
# symbol edge after it, which performs the write.  A ring reset falls in each
# symbol cycle of that span and in the cycle before and after it.  Before the
# request the frame is lost and the word keeps its value, and after the
# performing edge the write is done.  In between the interface leaves open
# whether the symbol side performs the write, so those writes carry the value
# that the word already holds.  Either way the table keeps it, and only a
# write that lands in another word or register can change the outputs.
#
# The testbench sends the frames of a case run second (+then) at the same ring
# edges as those of a case run first, so one placement serves both.  The first
# four resets are placed against the request that the testbench gives.  The
# last four are placed against a request one ring edge (40 ns) later, so in
# the testbench they fall 18 to 42 ns after the performing edge.  The three
# inside the later pending span carry the value held, and the last write is
# performed before its reset.  The model lands that write at the later
# performing edge, and the check below holds the outputs equal at the earlier
# one.  The testbench finds a frame's ring edge with a period of 11905 ps
# (longint'() of 11904.5), so the writes keep to cycles where both periods
# give one edge.
PENDING_SEED = 1515
PENDING_BRANCH = 1
PENDING_WORD = (10, 0)
NEXT_WORD = (5, 3)
PENDING_FIRST = 0x0213
PENDING_VALUES = {"before": 0x02C6, "after": 0x0375}
NEXT_VALUES = (0x0151, 0x01E4, 0x0262, 0x02D9, 0x0348, 0x0199, 0x0227, 0x02A4)
PENDING_TIMINGS = (("before", 0), ("request", 0), ("first", 0), ("second", 0),
                   ("request", 1), ("first", 1), ("second", 1), ("after", 1))
PENDING_START = frame(9)
PENDING_RESET = 40
PIN_MARGIN_PS = 2000
AFTER_RELEASE = 80
BENCH_PERIOD_PS = SYM_PERIOD_PS + 1


def late_request(cycle, late):
    """Request of a write frame sent for `cycle`, taken `late` ring edges after
    the edge that the testbench gives."""
    return ring_time(ring_edge_after(cycle) + 3 + late)


def late_perform(cycle, late):
    """Symbol edge that performs that write, the third after the request."""
    request = late_request(cycle, late)
    n = next(n for n in range(cycle, cycle + 64) if sym_rise(n) > request)
    return n + 2


def late_clearance(cycle, late):
    request = late_request(cycle, late)
    n = late_perform(cycle, late) - 2
    return min(sym_rise(n) - request, request - sym_rise(n - 1))


def pending_slot(timing, cycle, late):
    """Ring reset cycle for a write frame sent for `cycle` and placed against
    the testbench's request (late 0) or one ring edge later (late 1), or None
    when the clock phases leave less than PIN_MARGIN_PS around the request or
    the testbench would send the frame at another edge."""
    if ring_edge_after(cycle, BENCH_PERIOD_PS) != ring_edge_after(cycle):
        return None
    request = late_request(cycle, late)
    n = late_perform(cycle, late) - 2
    if late_clearance(cycle, late) < PIN_MARGIN_PS:
        return None
    if timing == "before":
        reset = max(m for m in range(n - 2, n + 1) if pin_time(m) <= request - PIN_MARGIN_PS)
    elif timing == "request":
        reset = n
        if pin_time(n) < request + PIN_MARGIN_PS:
            return None
    else:
        reset = n + {"first": 1, "second": 2, "after": 3}[timing]
    fall = pin_time(reset)
    edge = first_edge_after(fall)
    if min(ring_time(edge) - fall, fall - ring_time(edge - 1)) < PIN_MARGIN_PS:
        return None
    return reset


def reset_length(start):
    """Reset length from PENDING_RESET on whose release keeps EDGE_MARGIN_PS
    from the ring edges."""
    for length in range(PENDING_RESET, PENDING_RESET + 8):
        edge = first_edge_after(pin_time(start + length))
        if (ring_time(edge) - pin_time(start + length) >= EDGE_MARGIN_PS
                and pin_time(start + length) - ring_time(edge - 1) >= EDGE_MARGIN_PS):
            return length
    raise AssertionError("ring_reset_write: no release clear of the ring edges after %d" % start)


def quiet_write(cycle, point, exact=False, late=0):
    """First cycle from `cycle` whose write lands where no track point reads
    the row of `point`, at the modelled landing or at the performing edge."""
    while True:
        land = late_perform(cycle, late) if exact else cycle + RING_LAND
        if row_clear(point, read_position(land)):
            return cycle
        cycle += 1


def ring_reset_write():
    link = Link(1, PENDING_SEED)
    case = Case("ring_reset_write", link,
                "Four branches at 35 dB with independent phase noise (0.002 rad per symbol)."
                "  A coefficient write of branch %d is followed by a ring-domain reset alone,"
                " falling before the request, in each symbol cycle in which the write is"
                " pending on the symbol side, and after the performing edge, the same in a"
                " case run first and in one run second (+then).  The word keeps its value"
                " when the reset comes before the request and takes the new one when it"
                " comes after the performing edge.  Writes whose outcome the interface"
                " leaves open carry the value already held.  After each reset the word is"
                " read back and the next write, to another word, is performed and read"
                " back.  Word 0 of the table, word 0 of branch 0 and CTRL are read at the"
                " end." % PENDING_BRANCH,
                "I 3.3, I 4.1, I 6, 2.7")
    word = coef_address(PENDING_BRANCH, *PENDING_WORD)
    other = coef_address(PENDING_BRANCH, *NEXT_WORD)
    case.write(150, word, PENDING_FIRST)
    held = PENDING_FIRST
    cycle = PENDING_START
    case.resets = []
    for (timing, late), value in zip(PENDING_TIMINGS, NEXT_VALUES):
        exact = timing == "after"
        while True:
            cycle = quiet_write(cycle, PENDING_WORD[0], exact, late)
            reset = pending_slot(timing, cycle, late)
            if reset is not None:
                break
            cycle += 1
        data = PENDING_VALUES.get(timing, held)
        outcome = {"before": "lost", "after": "performed"}.get(timing, "open")
        case.train(cycle, [(KIND_WRITE, word, data, outcome)])
        case.events[-1]["late"] = late
        if exact:
            case.events[-1]["land"] = late_perform(cycle, late)
            held = data
        length = reset_length(reset)
        case.ring_reset(reset, length)
        case.resets.append({"timing": timing, "late": late, "cycle": cycle, "reset": reset,
                            "length": length, "data": data, "outcome": outcome})

        after = reset + length + AFTER_RELEASE
        case.read(after, word)
        after = quiet_write(after + ACCESS_SPACING, NEXT_WORD[0])
        case.write(after, other, value)
        case.read(after + ACCESS_SPACING, other)
        cycle = after + 2 * ACCESS_SPACING
    for addr in (coef_address(PENDING_BRANCH, 0, 0), coef_address(0, 0, 0), pm.REG_CTRL,
                 word, other):
        case.read(cycle, addr)
        cycle += ACCESS_SPACING
    length = cycle + 200

    link = Link(length, PENDING_SEED)
    traffic(link, PENDING_SEED, snr_db=35.0, step_sd=0.002)
    case.link = link
    case.length = length
    return case


def check_ring_reset_write(case, pins, outputs, read_values):
    """Read back as the rules give it, and outputs that would show the other
    outcome of a certain write, or an open write landing in word 0 of the
    table or in CTRL."""
    word = coef_address(PENDING_BRANCH, *PENDING_WORD)
    reset = pm.PdvcModel(POINTS)
    held = {}
    for index, ev in enumerate(case.events):
        if ev["kind"] == KIND_WRITE and ev["outcome"] in ("ok", "performed"):
            held[ev["addr"]] = held_value(ev)
        elif ev["kind"] == KIND_READ:
            want = held.get(ev["addr"], reset.read(ev["addr"]))
            if read_values[index] != want:
                raise AssertionError("ring_reset_write: read at %d of 0x%04x gives 0x%04x,"
                                     " not 0x%04x" % (ev["cycle"], ev["addr"],
                                                      read_values[index], want))

    def differ(index, addr, outcome):
        variant = copy.copy(case)
        variant.events = [dict(ev) for ev in case.events]
        ev = variant.events[index]
        ev["addr"], ev["outcome"] = addr, outcome
        ev["land"] = late_perform(ev["cycle"], ev.get("late", 0))
        other = simulate(variant, pins, POINTS)[1]
        return sum(1 for a, b in zip(outputs, other) if a != b)

    # The write after the performing edge is placed one ring edge late.  The
    # testbench performs it at the earlier edge, which must leave the outputs
    # as they are.
    for index, ev in enumerate(case.events):
        if ev["kind"] == KIND_WRITE and ev["outcome"] == "performed":
            variant = copy.copy(case)
            variant.events = [dict(e) for e in case.events]
            variant.events[index]["land"] = late_perform(ev["cycle"], 1 - ev["late"])
            if simulate(variant, pins, POINTS)[1] != outputs:
                raise AssertionError("ring_reset_write: the write at %d changes the outputs"
                                     " when it lands one ring edge %s" % (
                                         ev["cycle"], "earlier" if ev["late"] else "later"))

    rows = []
    for entry in case.resets:
        index = next(i for i, ev in enumerate(case.events) if ev["cycle"] == entry["cycle"])
        if entry["outcome"] == "lost":
            shown = {"performed": differ(index, word, "performed")}
        elif entry["outcome"] == "performed":
            shown = {"lost": differ(index, word, "lost")}
        else:
            shown = {"in word 0": differ(index, coef_address(PENDING_BRANCH, 0, 0),
                                         "performed"),
                     "in CTRL": differ(index, pm.REG_CTRL, "performed")}
        if min(shown.values()) == 0:
            raise AssertionError("ring_reset_write: the outputs do not show the write at %d"
                                 % entry["cycle"])
        rows.append(dict(entry, shown=shown, perform=late_perform(entry["cycle"], 0),
                         bench=bench_place(entry)))
    return rows


def bench_place(entry):
    """Where the reset falls against the testbench's request and symbol edges,
    with n the first edge after the request."""
    fall = pin_time(entry["reset"])
    request = late_request(entry["cycle"], 0)
    n = late_perform(entry["cycle"], 0) - 2
    marks = (request, sym_rise(n), sym_rise(n + 1), sym_rise(n + 2))
    place = sum(1 for mark in marks if fall > mark)
    if entry["outcome"] == "performed" and place < 4:
        raise AssertionError("ring_reset_write: the reset at %d falls before the write at %d"
                             " is performed" % (entry["reset"], entry["cycle"]))
    if entry["outcome"] == "lost" and place > 0:
        raise AssertionError("ring_reset_write: the reset at %d falls after the request of"
                             " the write at %d" % (entry["reset"], entry["cycle"]))
    if place == 4:
        return "%.1f ns after n + 2" % ((fall - marks[3]) / 1000.0)
    return ("before the request", "between the request and n", "between n and n + 1",
            "between n + 1 and n + 2")[place]


# ---------------------------------------------------------------------------
# 16 double_join
# ---------------------------------------------------------------------------

# Three branches miss one group together, so the fourth stays alone with
# every weight.  Two of the three return in one interval beside it and the
# staying branch leaves in the next, while the third is still out.  LMS runs
# on the pilots alone, so the weights hold between pilot groups and can be
# read over the ring.  The staying branch runs at a gain of 1.1 with AGC tag
# 64, too strong, so the pilot steps lower both joiners and the one with the
# smaller gain keeps the larger weight.  That is branch 2, at half gain with
# AGC tag 64.  In the first episode it joins second and receives the leaving
# weight, so the first joiner is left near 0.  In the second it joins first,
# receives the weight and gives a share to the other.  Data symbols are inner
# points, so the gains do not turn data decisions.
JOIN_SEED = 1616
JOIN_SNR = 45.0
JOIN_LMS = 0x007F
JOIN_GAINS = (1.1, 1.0, 0.5, 1.0)
JOIN_EPISODES = ((12, 0, 1, 2, 3), (29, 0, 2, 3, 1))
JOIN_READ = (290, 354)


def double_join():
    length = frame(JOIN_EPISODES[-1][0] + 14) + LATENCY + 200
    link = Link(length, JOIN_SEED)
    rng = random.Random(JOIN_SEED)
    for b in range(4):
        link.add_phase([b], 0, link.length, rng.uniform(-math.pi, math.pi))
        link.fill(link.gain, [b], 0, link.length, JOIN_GAINS[b])
        link.fill(link.snr_db, [b], 0, link.length, JOIN_SNR)
    link.inner_data(0, link.length, JOIN_SEED)
    case = Case("double_join", link,
                "Four branches at %.0f dB with inner-point data and LMS on the pilots alone (LMS"
                " 0x%04x).  Three branches miss one pilot group together, so branch 0 stays"
                " alone, two of the three return at one interval boundary beside it, and"
                " branch 0 leaves one interval later, while the third is still out.  The"
                " weight of branch 0 goes to the larger of the two pending weights, and the"
                " joiners settle one per interval.  Branches 0 and 2 run at 1.1 and 0.5 of"
                " their level with AGC tag 64.  With branches 1 and 2 joining, branch 2"
                " receives and branch 1 is left near 0; with branches 2 and 3, branch 2"
                " receives and branch 3 takes a share of it.  The weights are read over the"
                " ring between pilot groups." % (JOIN_SNR, JOIN_LMS),
                "2.4, 2.9 weight restart, 2.9 settle, I 4.1")
    case.write(150, pm.REG_LMS, JOIN_LMS)
    case.episodes = []
    for g, stay, early, late, out in JOIN_EPISODES:
        drop_last_pilot_flag(link, [early, late, out], g)
        drop_last_pilot_flag(link, [out], g + 3)
        drop_last_pilot_flag(link, [stay], g + 8)
        reads = ((g + 5, early, late), (g + 6, stay, late), (g + 7, early, late),
                 (g + 9, out, late), (g + 14, stay, early))
        for k, *branches in reads:
            for offset, b in zip(JOIN_READ, branches):
                case.read(frame(k) + offset, pm.REG_WEIGHT + b)
        case.episodes.append({"group": g, "stay": stay, "early": early, "late": late,
                              "out": out})
    return case


def check_double_join(case, trace, model):
    """Each episode: the join of two branches beside the one that stays, its
    leave one interval later with the weight going to a pending branch, and
    the two settles that follow."""
    rows = []
    restarts = [(n, trace[n - 1][4], trace[n - 1][3], trace[n - 1][2], trace[n][2])
                for n in range(1, len(trace)) if trace[n - 1][3] != trace[n - 1][4]]
    for ep in case.episodes:
        stay, early, late = ep["stay"], ep["early"], ep["late"]
        pair = (1 << early) | (1 << late)
        join = next((r for r in restarts if r[1] == 1 << stay and r[2] == (1 << stay) | pair),
                    None)
        if join is None:
            raise AssertionError("double_join: branches %d and %d never join beside %d"
                                 % (early, late, stay))
        leave = next((r for r in restarts if r[0] > join[0]), None)
        if leave is None or leave[0] != join[0] + 128 or leave[1] != join[2] or leave[2] != pair:
            raise AssertionError("double_join: branch %d does not leave one interval after"
                                 " the join at %d" % (stay, join[0]))
        before, after = leave[3], leave[4]
        receiver = max((early, late), key=lambda b: (before[b], -b))
        if receiver != min((early, late), key=lambda b: JOIN_GAINS[b]):
            raise AssertionError("double_join: branch %d receives at %d" % (receiver, leave[0]))
        if after[receiver] != pm.sat(before[receiver] + before[stay], 16) or after[stay] != 0:
            raise AssertionError("double_join: the weight of branch %d does not go to %d"
                                 % (stay, receiver))
        settles = [d for d in model.settle_decisions if join[0] < d[0] < leave[0] + 2 * 128 + 8]
        if [d[1] for d in settles] != [early, late] or settles[0][2] != stay:
            raise AssertionError("double_join: settles %s after the join at %d"
                                 % (settles, join[0]))
        final = trace[settles[1][0] + 1][2]
        rows.append(dict(ep, join=join[0], leave=leave[0], before=before, after=after,
                         receiver=receiver, settles=settles, final=final))
    return rows


# ---------------------------------------------------------------------------
# 17 frame_stretch
# ---------------------------------------------------------------------------

# Branches 1 to 3 slip late by STRETCH_SLIP symbols after group STRETCH_GROUP
# has been measured, so they see that group's pilots again and realign on
# them.  One interval later they are aligned again and move the frame, which
# stretches interval STRETCH_GROUP + 1 by the slip.
STRETCH_SEED = 1818
STRETCH_SLIP = 49
STRETCH_GROUP = 10
STRETCH_AT = 20
STRETCH_TAIL = 200


def frame_stretch():
    k = STRETCH_GROUP
    length = frame(k + 6) + STRETCH_SLIP + LATENCY + 128 + STRETCH_TAIL
    link = Link(length, STRETCH_SEED)
    traffic(link, STRETCH_SEED)
    link.fill(link.shift, [1, 2, 3], frame(k) + STRETCH_AT, link.length, STRETCH_SLIP)
    case = Case("frame_stretch", link,
                "Four branches with reset tables.  Branches 1 to 3 slip %d symbols late after"
                " pilot group %d, realign on that group's pilots seen again, and one interval"
                " later move the frame %d symbols later, so the interval of group %d lasts"
                " %d symbols.  Branch 0 keeps its timing and alone measures group %d.  The"
                " window shift of interval %d comes before any phase of the next group, so"
                " its 128 symbols leave as erasures with dec_valid high and both loops hold."
                % (STRETCH_SLIP, k, STRETCH_SLIP, k + 1, 128 + STRETCH_SLIP, k + 1, k),
                "2.3, 2.6, 2.7, 2.9 erasures")
    return case


# ---------------------------------------------------------------------------
# 18 frame_shorten
# ---------------------------------------------------------------------------

# Only branches 2 and 3 are enabled, each on a pilot timing of its own, so
# neither can move the frame while the other is aligned on it.  The branch
# that holds the frame slips by SHORTEN_SLIP symbols before a group start and
# is unaligned at that frame boundary, so the other takes the frame one edge
# later.  An offset of d symbols between the two timings then shortens the
# interval to d symbols: first d = 5, where the group is decided as usual,
# then d = 4, where it is decided at the next boundary.  Branch 3 moves to
# its new offset two groups before the second switch.
SHORTEN_SEED = 1919
SHORTEN_CTRL = 0x000C
SHORTEN_SLIP = 3
SHORTEN_GROUPS = (9, 18)
SHORTEN_LEADS = (5, 4)
SHORTEN_AT = 20
SHORTEN_TAIL = 160


def shorten_boundary(j):
    """Input cycle of position 0 of frame interval j of the branch-2 timing."""
    first, _ = SHORTEN_GROUPS
    return frame(first) + SHORTEN_LEADS[0] + 128 * (j - first - 1)


def frame_shorten():
    first, second = SHORTEN_GROUPS
    lead_first, lead_second = SHORTEN_LEADS
    late = shorten_boundary(second)
    length = late + lead_second + 128 * 5 + LATENCY + SHORTEN_TAIL
    link = Link(length, SHORTEN_SEED)
    traffic(link, SHORTEN_SEED)
    link.fill(link.shift, [2], 0, link.length, lead_first)
    link.fill(link.shift, [3], frame(first) - SHORTEN_AT, link.length, SHORTEN_SLIP)

    # second shortening
    move = shorten_boundary(second - 2) - (lead_first - SHORTEN_SLIP) - SHORTEN_AT
    link.fill(link.shift, [3], move, link.length, lead_first + lead_second)
    link.fill(link.shift, [2], late - SHORTEN_AT, link.length, lead_first + SHORTEN_SLIP)
    case = Case("frame_shorten", link,
                "Branches 2 and 3 enabled, branch 2 aligned %d symbols after branch 3, which"
                " holds the frame and is included.  Branch 3 slips %d symbols before group"
                " %d and branch 2 takes the frame one edge after that boundary, so the"
                " interval lasts %d symbols and no branch measured its group.  The window"
                " shift two intervals back finds no phase of that group, and its 128"
                " symbols leave as erasures.  Later branch 3 moves to %d symbols after"
                " branch 2, branch 2 slips %d symbols, and branch 3 takes the frame at an"
                " interval of %d symbols.  That group is decided at the next boundary as"
                " missed by both branches, which MISSED shows."
                % (lead_first, SHORTEN_SLIP, first, lead_first, lead_second, SHORTEN_SLIP,
                   lead_second),
                "2.3, 2.4, 2.6, 2.7, 2.9 erasures, I 4.1")
    case.write(150, pm.REG_CTRL, SHORTEN_CTRL)
    case.write(late - 60, pm.REG_MISSED, 0x000F)
    case.read(late + 60, pm.REG_MISSED)
    return case


# ---------------------------------------------------------------------------
# 19 single_join, release 2.2 only
# ---------------------------------------------------------------------------

# Only branches 0 and 1 are enabled, at one SNR, so when branch 1 misses a
# pilot group branch 0 stays alone and is the single reference of the settle
# that follows the rejoin.  The SNR of each episode puts the joiner at no
# grade, grade 2 and grade 3 of release 2.1.  WEIGHT1 and WEIGHT0 are read
# after each settle, each landing inside inner points, as in rejoin_good.
SINGLE_SEED = 1717
SINGLE_ENABLES = 0x0003
SINGLE_STAY = 0
SINGLE_JOINER = 1
SINGLE_FIRST = 9
SINGLE_SPACING = 9
SINGLE_SNRS = (30.0, 36.0, 34.0)
SINGLE_GRADES = (0, 2, 3)
SINGLE_TAIL = 64

# The joiner's first full interval is g + 5 for a miss of group g, and its
# settle is decided where position 0 of interval g + 6 reaches C4.
SETTLE_AFTER_MISS = 6


def single_join():
    groups = [SINGLE_FIRST + SINGLE_SPACING * k for k in range(len(SINGLE_SNRS))]
    landings = []
    for g in groups:
        decision = frame(g + SETTLE_AFTER_MISS) + LATENCY
        joiner = weight_read_landing(decision + LAND_TOLERANCE)
        landings.append((joiner, weight_read_landing(joiner + ACCESS_SPACING)))
    length = landings[-1][1] + LAND_TOLERANCE + SINGLE_TAIL

    link = Link(length, SINGLE_SEED)
    traffic(link, SINGLE_SEED, snr_db=SINGLE_SNRS[0], step_sd=0.0)
    pair = [SINGLE_STAY, SINGLE_JOINER]
    for k, (g, snr) in enumerate(zip(groups, SINGLE_SNRS)):
        link.fill(link.snr_db, pair, frame(g - 2), length, snr)
        drop_last_pilot_flag(link, [SINGLE_JOINER], g)
        for n, landing in enumerate(landings[k]):
            centre = landing - LATENCY
            link.inner_data(centre - INNER_SPAN, centre + INNER_SPAN, SINGLE_SEED + 2 * k + n)
    case = Case("single_join", link,
                "Only branches %d and %d enabled, at one SNR with fixed phase offsets and"
                " own gains.  Branch %d misses pilot flag 3 of groups %s, joins beside branch"
                " %d alone at weight 0 and settles one interval later with branch %d as the"
                " single reference, at %s dB per branch.  Release 2.1 gives these joins %s;"
                " release 2.2 raises grades 2 and 3 one step.  WEIGHT%d and WEIGHT%d are read"
                " after each settle."
                % (SINGLE_STAY, SINGLE_JOINER, SINGLE_JOINER, _series(groups), SINGLE_STAY,
                   SINGLE_STAY, _series("%.0f" % snr for snr in SINGLE_SNRS),
                   _series(grade_word(grade) for grade in SINGLE_GRADES), SINGLE_JOINER,
                   SINGLE_STAY),
                "2.9 weight restart, 2.9 settle, I 4.1")
    case.write(150, pm.REG_CTRL, SINGLE_ENABLES)
    for joiner, stay in landings:
        case.read(joiner - RING_LAND, pm.REG_WEIGHT + SINGLE_JOINER)
        case.read(stay - RING_LAND, pm.REG_WEIGHT + SINGLE_STAY)
    case.groups = groups
    case.landings = landings
    return case


def grade_word(grade):
    return "grade %d" % grade if grade else "no grade"


def plain_grade(error, ref_error):
    """Grade of releases 1.1 to 2.1 from the two interval error sums."""
    for k, (scale_j, scale_r, _, _) in enumerate(pm.SETTLE_GRADES):
        if scale_j * error <= scale_r * ref_error:
            return k + 1
    return 0


def raised_grade(grade):
    return grade - 1 if grade > 1 else grade


def check_single_join(case, trace, model, read_values, base):
    """Each episode: branch 1 joins beside branch 0 alone, the pair stays
    included until both reads have landed, and the settle against branch 0
    takes the release 2.1 grade raised one step, with a share that differs
    from release 2.1 wherever that grade is 2 or 3."""
    pair = (1 << SINGLE_STAY) | (1 << SINGLE_JOINER)
    joins = check_join(trace, SINGLE_JOINER)
    if len(joins) != len(case.groups):
        raise AssertionError("single_join: %d joins for %d episodes" % (len(joins),
                                                                        len(case.groups)))
    reads = {case.events[i]["cycle"]: i for i in read_values}
    bit = 1 << SINGLE_JOINER
    leaves = [n for n in range(1, len(trace))
              if trace[n - 1][4] & bit and not trace[n - 1][3] & bit]
    rows = []
    for k, (g, join) in enumerate(zip(case.groups, joins)):
        leave = max((n for n in leaves if n < join), default=None)
        if leave is None or (join - leave) % 128:
            raise AssertionError("single_join: no leave of whole intervals before the join"
                                 " at %d" % join)
        if trace[join - 1][4] != 1 << SINGLE_STAY:
            raise AssertionError("single_join: branch %d joins beside set 0x%x at %d"
                                 % (SINGLE_JOINER, trace[join - 1][4], join))
        last = case.landings[k][1] + LAND_TOLERANCE
        if any(trace[n][3] != pair or trace[n][4] != pair for n in range(join, last + 1)):
            raise AssertionError("single_join: the pair is not included from %d to %d"
                                 % (join, last))
        edge = frame(g + SETTLE_AFTER_MISS) + LATENCY
        found = [d for d in model.settle_decisions if d[0] == edge]
        old = [d for d in base["decisions"] if d[0] == edge]
        for rule, decisions in (("2.2", found), ("2.1", old)):
            if [d[1:3] for d in decisions] != [(SINGLE_JOINER, SINGLE_STAY)]:
                raise AssertionError("single_join: release %s settles %s at %d"
                                     % (rule, decisions, edge))
        now, then = found[0], old[0]
        want = SINGLE_GRADES[k]
        if then[5] != want or plain_grade(now[3], now[4]) != want:
            raise AssertionError("single_join: the join at %d takes grade %d in release 2.1"
                                 " and %d from the release 2.2 errors, not %d"
                                 % (join, then[5], plain_grade(now[3], now[4]), want))
        if now[5] != raised_grade(want):
            raise AssertionError("single_join: release 2.2 grades the join at %d %d"
                                 % (join, now[5]))
        if want > 1 and now[6] == then[6]:
            raise AssertionError("single_join: share %d in both releases at %d"
                                 % (now[6], edge))
        weights = []
        for landing in case.landings[k]:
            index = reads[landing - RING_LAND]
            weights.append((pm.sign_extend(base["read_values"][index], 16),
                            pm.sign_extend(read_values[index], 16)))
        if want > 1 and weights[0][0] == weights[0][1]:
            raise AssertionError("single_join: WEIGHT%d after the settle at %d reads %d in"
                                 " both releases" % (SINGLE_JOINER, edge, weights[0][0]))
        rows.append({"group": g, "snr": SINGLE_SNRS[k], "out": (join - leave) // 128,
                     "join": join, "settle": edge,
                     "now": now, "then": then, "weights": weights,
                     "landings": case.landings[k]})
    raised = min(row["settle"] for row in rows if row["now"][5] != row["then"][5])
    first = base["change"]["first"]
    if first is None or first <= raised:
        raise AssertionError("single_join: first output that differs from release 2.1 at %s,"
                             " the first raised settle at %d" % (first, raised))
    return rows


# ---------------------------------------------------------------------------
# Checks on what each case is meant to show
# ---------------------------------------------------------------------------

ACQUISITION_LIMIT = 1100
REACQUISITION_LIMIT = 1185
RECOVERY_LIMIT = 3 * 128
QUIET_BEFORE_KICK = 16
ERASURE_RUN = 256


def first_valid(outputs, start=0):
    for n in range(start, len(outputs)):
        if outputs[n][0]:
            return n
    raise AssertionError("dec_valid never rises")


def check_acquisition(case, outputs):
    valid = first_valid(outputs)
    if valid > ACQUISITION_LIMIT:
        raise AssertionError("%s: dec_valid first at %d" % (case.name, valid))
    resets = case.sym_resets[1:]
    for k, (start, length) in enumerate(resets):
        if k + 1 < len(resets) and resets[k + 1][0] < start + length + REACQUISITION_LIMIT:
            continue
        again = first_valid(outputs, start + length)
        if again > start + length + REACQUISITION_LIMIT:
            raise AssertionError("%s: dec_valid %d cycles after a reset"
                                 % (case.name, again - start - length))
    return valid


def decisions_correct(link, outputs, start, stop):
    for n in range(start, stop):
        valid, pilot, rel, q, i = outputs[n]
        if not valid or pilot:
            continue
        li, lq = link.levels[n - LATENCY]
        if pm.slice_level(i) != li or pm.slice_level(q) != lq:
            return False
    return True


def decision_errors(link, outputs, start, stop):
    """Wrong data decisions, and data decisions, among the valid outputs."""
    wrong = total = 0
    for n in range(start, stop):
        valid, pilot, rel, q, i = outputs[n]
        if not valid or pilot:
            continue
        li, lq = link.levels[n - LATENCY]
        total += 1
        wrong += pm.slice_level(i) != li or pm.slice_level(q) != lq
    return wrong, total


def kick_reactions(pins, kicked, plain):
    """Each kick changes its own output, the next change comes exactly one loop
    delay later, and in between every output equals the branch-0 input."""
    rows = []
    for cycle, delay in ((PHASE_KICK, PHASE_KICK_DELAY),
                         (AMPLITUDE_KICK, AMPLITUDE_KICK_DELAY)):
        out = cycle + LATENCY
        if kicked[out] == plain[out]:
            raise AssertionError("kick at %d leaves its own output unchanged" % cycle)
        after = next((n for n in range(out + 1, len(kicked)) if kicked[n] != plain[n]), None)
        if after is None or after - out != delay:
            raise AssertionError("kick at %d: first reaction at %s, not %d cycles later"
                                 % (cycle, after, delay))
        for n in list(range(out - QUIET_BEFORE_KICK, out)) + list(range(out + 1, after + 1)):
            i, q = pins[n - LATENCY][0][0], pins[n - LATENCY][0][1]
            if ((kicked[n][4], kicked[n][3]) == (i, q)) != (n != after):
                raise AssertionError("kick at %d: output %d against the branch-0 input"
                                     % (cycle, n))
        rows.append((cycle, out, after, delay))
    if kicked[:PHASE_KICK + LATENCY] != plain[:PHASE_KICK + LATENCY]:
        raise AssertionError("outputs differ before the phase kick")
    return rows


def check_recovery(case, outputs, model):
    fade = frame(RECOVERY_FADE)
    clears = [e for e in model.clear_edges if e > fade + LATENCY]
    if not clears:
        raise AssertionError("recovery: the loop is never cleared")
    for n in range(clears[0], clears[0] + RECOVERY_LIMIT):
        if decisions_correct(case.link, outputs, n, n + 2 * 128):
            return clears[0], n
    raise AssertionError("recovery: outputs not correct within %d cycles of the clear"
                         % RECOVERY_LIMIT)


def check_saturation(model):
    for key in ("weight_high", "weight_low", "y_sat", "z_sat", "out_sat"):
        if model.stats[key] == 0:
            raise AssertionError("loops: %s never reached" % key)


def check_erasures(outputs, trace):
    """A long run of erasures with dec_valid high, over which both loops hold.
    The first two cycles of the run still carry the last update."""
    run = 0
    for n, out in enumerate(outputs):
        if out[0] and out[2] == 0 and out[3] == 0 and out[4] == 0:
            run += 1
            if run >= ERASURE_RUN:
                start = n - ERASURE_RUN + 1
                if any(trace[k][:3] != trace[start + 2][:3] for k in range(start + 2, n + 1)):
                    raise AssertionError("no_branch: loops move during erasures")
                return start
        else:
            run = 0
    raise AssertionError("no_branch: no run of erasures with dec_valid high")


def low_restarts(trace):
    """Weight restarts at which the receiving weight saturates at -32768, as
    (edge, receiver, weights before, include set before)."""
    found = []
    for n in range(1, len(trace)):
        present, coming = trace[n - 1][4], trace[n - 1][3]
        stay = present & coming
        if coming == present or not stay:
            continue
        before = trace[n - 1][2]
        receiver = max((b for b in range(4) if (stay >> b) & 1), key=lambda b: (before[b], -b))
        total = before[receiver] + sum(before[b] for b in range(4) if (present & ~coming) >> b & 1)
        if total < -32768:
            if trace[n][2][receiver] != -32768:
                raise AssertionError("restart at %d leaves weight %d" % (n, trace[n][2][receiver]))
            found.append((n, receiver, before, present))
    return found


def check_restart_low(trace):
    """Each branch in turn receives at a restart that saturates low, with every
    included weight negative."""
    found = low_restarts(trace)
    if [receiver for _, receiver, _, _ in found] != list(range(4)):
        raise AssertionError("restart_low: low restarts at %s"
                             % [(n, r) for n, r, _, _ in found])
    for n, receiver, before, present in found:
        if present != 0xF or any(w >= 0 for w in before):
            raise AssertionError("restart_low: restart at %d with weights %s" % (n, before))
    return [(n, receiver, sum(before)) for n, receiver, before, _ in found]


def low_transfers(trace):
    """Weight restarts at which the receiving weight saturates at -32768."""
    edges = []
    for n in range(1, len(trace)):
        present, coming = trace[n - 1][4], trace[n - 1][3]
        stay = present & coming
        if coming == present or not stay:
            continue
        before = trace[n - 1][2]
        receiver = max((b for b in range(4) if (stay >> b) & 1), key=lambda b: (before[b], -b))
        total = before[receiver] + sum(before[b] for b in range(4) if (present & ~coming) >> b & 1)
        if total < -32768:
            if trace[n][2][receiver] != -32768:
                raise AssertionError("restart at %d leaves weight %d" % (n, trace[n][2][receiver]))
            edges.append(n)
    if not edges:
        raise AssertionError("loops: no weight restart saturates low")
    return edges


def check_lock_loss(outputs):
    """dec_valid falls at the delayed boundary of the interval whose newest
    group comes after the lost alignment, and stays low to the end."""
    fall = frame(LOCK_LOSS_GROUP - 2) + LATENCY
    if not outputs[fall - 1][0] or any(out != pm.ZERO_OUTPUT for out in outputs[fall:]):
        raise AssertionError("no_branch: dec_valid does not fall at %d" % fall)
    return fall


def check_join(trace, branch):
    """At every join of `branch` its weight starts at 0 and no other moves."""
    joins = []
    for n in range(1, len(trace)):
        coming, present = trace[n - 1][3], trace[n - 1][4]
        if (coming >> branch) & 1 and not (present >> branch) & 1 and present:
            before, after = trace[n - 1][2], trace[n][2]
            if after[branch] != 0:
                raise AssertionError("join of branch %d at %d: weight %d"
                                     % (branch, n, after[branch]))
            for b in range(4):
                if b != branch and after[b] != before[b]:
                    raise AssertionError("join of branch %d at %d moves weight %d"
                                         % (branch, n, b))
            joins.append(n)
    if not joins:
        raise AssertionError("branch %d never joins" % branch)
    return joins


def interval_length(model, start):
    edges = model.boundary_edges
    if start not in edges:
        raise AssertionError("no frame boundary at edge %d" % start)
    return edges[edges.index(start) + 1] - start


def check_erased(case, outputs, trace, start):
    """The interval from input cycle `start` leaves as 128 erasures with
    dec_valid high and both loops held, and the interval before it is
    combined.  The first two erasures still carry the last loop update."""
    first = start + LATENCY
    if not any(out[2] for out in outputs[first - 128:first]):
        raise AssertionError("%s: the interval before input cycle %d is not combined"
                             % (case.name, start))
    for n in range(first, first + 128):
        out = outputs[n]
        if not out[0] or out[2] or out[3] or out[4]:
            raise AssertionError("%s: output %d is not an erasure" % (case.name, n))
        if n >= first + 2 and trace[n][:3] != trace[first + 1][:3]:
            raise AssertionError("%s: loops move at %d during erasures" % (case.name, n))
    return first


def check_stretch(case, outputs, trace, model):
    k = STRETCH_GROUP
    switch = frame(k + 1) + STRETCH_SLIP + 1
    if model.switch_edges[1:] != [switch]:
        raise AssertionError("frame_stretch: frame switches at %s" % model.switch_edges)
    if interval_length(model, frame(k + 1)) != 128 + STRETCH_SLIP:
        raise AssertionError("frame_stretch: interval %d is not stretched" % (k + 1))
    return switch, check_erased(case, outputs, trace, frame(k))


def check_shorten(case, outputs, trace, model, read_values):
    first, second = SHORTEN_GROUPS
    starts = (frame(first), shorten_boundary(second))
    switches = [start + 1 for start in starts]
    if model.switch_edges[1:] != switches:
        raise AssertionError("frame_shorten: frame switches at %s" % model.switch_edges)
    erased = []
    for start, lead in zip(starts, SHORTEN_LEADS):
        if interval_length(model, start) != lead:
            raise AssertionError("frame_shorten: interval at %d is not %d symbols"
                                 % (start, lead))
        erased.append(check_erased(case, outputs, trace, start - 256))
    missed = [read_values[i] for i, ev in enumerate(case.events)
              if ev["kind"] == KIND_READ and ev["addr"] == pm.REG_MISSED]
    if missed != [SHORTEN_CTRL]:
        raise AssertionError("frame_shorten: MISSED reads %s" % missed)
    return switches, erased


# ---------------------------------------------------------------------------
# README
# ---------------------------------------------------------------------------


def _title(text):
    return [text, "=" * len(text), ""]


def _para(text):
    return textwrap.wrap(text, 78) + [""]


def _list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1",
             "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return lines + [""]


def workload_settle(work):
    decisions = [d for d in work["decisions"] if d[1] == 3]
    if not decisions or not decisions[0][5]:
        return ""
    edge, _, ref, _, _, grade, amount = decisions[0]
    text = ("  It settles at cycle %d, where %s of the weight of branch %d (%d) moves to it."
            % (edge + 1, GRADE_NAMES[grade], ref, amount))
    if work["release"]["first"] is None:
        text += ("  The branches are noise-free and equal there, so no output differs from"
                 " the release 1.0 restart.")
    return text


def settle_section(facts):
    lines = _para(
        "A branch that joins a non-empty set starts at weight 0 and settles one interval"
        " later: its error over its first full interval is compared with that of the"
        " largest weight, and it takes a share of that weight (specification 2.9).  The"
        " settles are listed with the events in section 3.  The generator runs every"
        " case again with the release 1.0 restart, and the following table gives, for"
        " each case, the settles with and without a share, the first output that"
        " differs, the number of outputs that differ and the ring reads that differ.")
    rows = []
    for name, entry in facts.items():
        if "release" not in entry:
            continue
        decisions = entry["decisions"]
        change = entry["release"]
        rows.append(("``%s``" % name, sum(1 for d in decisions if d[5]),
                     sum(1 for d in decisions if not d[5]),
                     "none" if change["first"] is None else change["first"], change["count"],
                     ", ".join(str(c) for c in change["reads"]) or "none"))
    lines += _list_table(("Case", "With a share", "Without", "First output that differs",
                          "Outputs that differ", "Reads that differ (event cycle)"),
                         rows, (16, 8, 8, 12, 10, 16))
    text = ("A case without a settle, or whose settles give no share, gives the same bits"
            " as with the release 1.0 restart.")
    work = facts.get("workload")
    if work and any(d[5] for d in work["decisions"]) and work["release"]["first"] is None:
        text += ("  The workload settles once in its noise-free start, where every branch"
                 " carries the same symbols, so its outputs do not change and it does not"
                 " show the settle at the ports.")
    return lines + _para(text)


def settle_cell(entry, rejoin):
    edge, _, ref, error, ref_error, grade, amount = next(
        d for d in entry["decisions"] if d[1] == rejoin.branch and d[0] > rejoin.join)
    if not grade:
        return "%d, against branch %d (errors %d and %d), no share" % (edge, ref, error,
                                                                      ref_error)
    return ("%d, against branch %d (errors %d and %d), %s of its weight (%d)"
            % (edge + 1, ref, error, ref_error, GRADE_NAMES[grade], amount))


def bounds_verdict(errors, weights):
    if errors and weights:
        return "meets both bounds"
    if errors:
        return "meets the error bound and misses the weight bound"
    if weights:
        return "misses the error bound and meets the weight bound"
    return "misses both bounds"


def rejoin_section(entry):
    case = entry["case"]
    figures = entry["rejoin"]
    writes = sum(1 for ev in case.events if ev["kind"] == KIND_WRITE)
    count = len(case.rejoins)
    lines = _para(
        "rejoin_good runs four branches at %.0f dB with phase noise of %.3f rad per symbol."
        "  The %d coefficients of the Wiener table for that link that differ from the reset"
        " table are written from cycle %d, %d cycles apart, each landing where no track"
        " point reads its row.  Branches %s then miss pilot flag 3 of one group each in"
        " turn, so that the symbols of each leave the sum for %d intervals, and join again"
        " at weight 0.  The window of a join is the %d outputs from its first output."
        "  The joiner's WEIGHT is read just after the window, and the next leave reaches"
        " the outputs at least %d cycles after that read has landed, so every window and"
        " every read sees all four branches.  Inner points (levels of 1) are sent for %d"
        " data symbols on each side of the symbol in C4 at each landing, so the data step"
        " of LMS is 0 there and the read does not depend on the landing cycle.  The joins"
        " are listed in the following table, with the settle of each joiner (cycle at"
        " which the weights move)."
        % (REJOIN_SNR, REJOIN_STEP, writes, case.events[0]["cycle"], REJOIN_SPACING,
           _series(REJOIN_BRANCHES), INTERVALS_OUT, REJOIN_WINDOW, LEAVE_GAP, INNER_SPAN))
    rows = [(k, r.branch, r.group, "%d to %d" % r.window, settle_cell(entry, r), r.read)
            for k, r in enumerate(case.rejoins)]
    lines += _list_table(("Window", "Branch", "Group missed", "Outputs", "Settle",
                          "Read of WEIGHT"), rows, (8, 8, 8, 14, 40, 10))
    lines += _para(
        "The same case without the leaves gives the steady figures, and the same case"
        " with the release 1.0 restart the figures of that rule.  The window file"
        " window.hex holds the lines listed in the following table, in hexadecimal,"
        " with n windows.")
    lines += _list_table(("Line", "Content"), [
        (0, "Number of windows, n"),
        (1, "Wrong data decisions over the windows without the leaves"),
        (2, "Data decisions over the windows, the same in every run"),
        (3, "Bound on the wrong data decisions with the leaves, twice line 1"),
        ("4 + 5k to 8 + 5k", "Window k: first and last output cycle, branch, event cycle of"
                             " the read of its WEIGHT, and that WEIGHT without the leaves"
                             " (16 bits)"),
        ("4 + 5n on", "Transmitted point of each output cycle of the windows in turn, the I"
                      " level in bits 15:8 and the Q level in bits 7:0 (8-bit two's"
                      " complement)")],
        (16, 60))
    lines += _para(
        "The testbench slices dec_i and dec_q of every valid data output of the windows"
        " and counts the decisions that differ from the transmitted point.  It fails when"
        " the count over all windows is above the bound, when its number of data"
        " decisions differs from line 2, or when the WEIGHT of a joiner is below half of"
        " its value without the leaves.  The bound is held in whole decisions, twice the"
        " steady count, so a steady count of 0 allows no error.  The model's figures are"
        " given in the following tables.")
    rows = [(k, rejoin.branch, row["wrong"], row["steady"], row["old"], row["weight"],
             row["steady_weight"], row["old_weight"])
            for k, (rejoin, row) in enumerate(zip(case.rejoins, figures["rows"]))]
    lines += _list_table(("Window", "Branch", "Wrong", "Wrong without the leaves",
                          "Wrong with the 1.0 restart", "WEIGHT", "WEIGHT without the leaves",
                          "WEIGHT with the 1.0 restart"), rows, (8, 8, 8, 10, 10, 8, 10, 10))
    total = float(figures["total"])
    lines += _list_table(("Over the %d windows" % count, "Release 1.1", "Without the leaves",
                          "Release 1.0 restart", "Bound"), [
        ("Wrong data decisions (of %d)" % figures["total"], figures["wrong"],
         figures["steady"], figures["old"], "at most %d" % figures["bound"]),
        ("SER (%)", "%.3f" % (100.0 * figures["wrong"] / total),
         "%.3f" % (100.0 * figures["steady"] / total), "%.3f" % (100.0 * figures["old"] / total),
         "at most %.3f" % (100.0 * figures["bound"] / total)),
        ("Lowest ratio of a joiner's WEIGHT to its value without the leaves",
         "%.4f" % figures["ratio"], "1", "%.4f" % figures["old_ratio"], "at least 0.5")],
        (30, 12, 12, 12, 12))
    met = figures["errors_met"] and figures["weights_met"]
    lines += _para(
        "Release 1.1 %s and the release 1.0 restart %s, %s  The generator stops when the"
        " release 1.0 restart meets both bounds."
        % (bounds_verdict(figures["errors_met"], figures["weights_met"]),
           bounds_verdict(figures["old_errors_met"], figures["old_weights_met"]),
           "so the check tells the two rules apart." if met else
           "so rejoin_good fails in the testbench and is listed as a miss."))
    return lines


def _against(value):
    if value == 0:
        return "at"
    return "%d %s" % (abs(value), "before" if value < 0 else "after")


def reenable_section(entry):
    rows = entry["reenable"]
    lines = _para(
        "reenable disables one branch at a time with a write of CTRL and enables it again"
        " with a second write, while all four branches are included.  F is the first edge"
        " that samples BR_EN low and E the first that samples it high again, so the branch"
        " is disabled for E - F cycles.  The model lands both writes at the edges that"
        " perform them: the node raises the request at the ring edge that samples the"
        " status word, and the symbol side performs the access at its third edge after"
        " the request (interface, section 3.3).  Every request lies at least %.1f ns from"
        " a symbol edge." % (CLEARANCE_PS / 1000.0))
    lines += _para(
        "Symbol n is read at edge n + %d.  Its interval k is included only if pilot group"
        " k+2 was measured, at edge %d + 128(k+2) + %d, so the symbol read at E is live"
        " only when that decision came before F.  This holds for E - F of up to %d cycles,"
        " with F right after the decision and the last symbol of interval k read at E."
        "  The gate of section 2.10 passes every edge up to F + %d and every edge from E"
        " on, and the section selects the read bank at every edge that the gate passes"
        " except E.  When E - F is %d or less and the symbol due at E is live, a read that"
        " is not selected there puts a stale or unknown word into the sum.  The model"
        " reads every symbol, so the testbench finds such a skip at the outputs.  The"
        " disables are listed in the following table, with the symbol due at E (input"
        " cycle and interval position), the edge at which the last live symbol of the"
        " branch is read, and the edges at which the branch rejoins the sum in R4 and"
        " settles." % (READ_LAG, frame(0), pm.DECISION, LIVE_LIMIT, DRAIN_LAST, LIVE_LIMIT))
    table = []
    for row in rows:
        table.append((row["branch"], row["fall"], row["rise"], row["length"],
                      _against(row["rise"] - row["fall"] - DRAIN_LAST),
                      "%d (%d)" % (row["symbol"], row["position"]),
                      "yes" if row["live"] else "no",
                      "F + %d" % (row["last_read"] - row["fall"]), row["join"],
                      row["settle"] + 1))
    lines += _list_table(("Branch", "F", "E", "E - F", "E against F + %d" % DRAIN_LAST,
                          "Symbol due at E", "Live", "Last live read", "Rejoins",
                          "Settles"), table, (7, 7, 7, 6, 10, 12, 6, 9, 8, 8))
    lines += _para(
        "The last live symbol of a disabled branch is read by F + %d at the latest, well"
        " inside the drain to F + %d." % (max(row["last_read"] - row["fall"] for row in rows),
                                           DRAIN_LAST))
    lines += _para(
        "Disables of 1, 2, 143 and 321 cycles cannot be made on this testbench.  Two"
        " accesses need their headers at least %d ring cycles apart, one deadline and"
        " one round trip of the handshake, so that the node is idle again when the"
        " second status word arrives, which gives at least %d cycles.  The edges that"
        " perform accesses follow the ring edges, %.2f symbol cycles apart, so two of"
        " them j ring cycles apart differ by j times %.2f rounded down or up: 141 or 142"
        " for 42 ring cycles, 144 or 145 for 43, 319 or 320 for 95 and 322 or 323 for"
        " 96.  The case uses %d and %d for the shortest disables, for which the symbol"
        " due at E can be live at any interval position of E - F - 15 or more, 144 for the"
        " shortest after 142, whose symbol due at E is dead at every placement, and 322,"
        " after which the gate stays closed for the two edges F + 320 and F + 321"
        " instead of one.  Each branch settles before the next disable, so every"
        " disable starts from four included branches."
        % (REENABLE_HEADERS, min(REENABLE_LENGTHS), RING_PERIOD_PS / SYM_PERIOD_PS,
           RING_PERIOD_PS / SYM_PERIOD_PS, min(REENABLE_LENGTHS),
           sorted(REENABLE_LENGTHS)[1]))
    return lines


NUMBER_WORDS = {4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten"}


def pending_section(entry):
    rows = entry["pending"]
    point, tap = PENDING_WORD
    lines = _para(
        "ring_reset_write writes coefficient %d of point %d of branch %d and follows the"
        " write with a ring-domain reset alone, %s times.  The write is pending on the"
        " symbol side from the ring edge that samples its status word, where the node"
        " raises the request, up to the third symbol edge after the request, which"
        " performs it (interface, section 3.3).  With n the first symbol edge after the"
        " request, the first four resets fall before the request, between the request"
        " and n, between n and n + 1, and between n + 1 and the performing edge n + 2."
        "  Every fall keeps %.0f ns from the ring edges, every release %.0f ns, and the"
        " request that each reset is placed against keeps %.0f ns from the symbol edges."
        % (tap, point, PENDING_BRANCH, NUMBER_WORDS[len(rows)], PIN_MARGIN_PS / 1000.0,
           EDGE_MARGIN_PS / 1000.0, PIN_MARGIN_PS / 1000.0))
    performed = [row for row in rows if row["outcome"] == "performed"]
    nearest = min(pin_time(row["reset"]) - sym_rise(row["perform"]) for row in rows
                  if pin_time(row["reset"]) > sym_rise(row["perform"]))
    lines += _para(
        "The testbench sends the frames of a case run second in a bench run (+then) at"
        " the same ring edges as those of a case run first, so the case has the same"
        " timing in both places.  The last %s resets are placed against a request one"
        " ring edge, 40 ns, later than the testbench gives, so they fall after the"
        " performing edge.  Those inside the later pending span carry the value held."
        "  The last write is performed, and the model lands it at the later performing"
        " edge, %s symbol cycles after the testbench's, where the outputs are the same."
        "  The nearest of the four falls %.1f ns after the performing edge, so no reset"
        " falls in the symbol cycle just after it.  Every write frame lies where the"
        " testbench's ring edge, found with a period of %d ps, is the one that the"
        " generator gives."
        % (NUMBER_WORDS[sum(1 for row in rows if row["late"])],
           ", ".join(str(late_perform(row["cycle"], 1) - row["perform"]) for row in performed),
           nearest / 1000.0, BENCH_PERIOD_PS))
    lines += _para(
        "A reset before the request loses the frame (interface, section 6), so the word"
        " keeps its value.  A reset after the performing edge comes after the write, and"
        " only the answer is lost.  Between them the interface leaves open whether the"
        " symbol side performs the write, but the node holds the address, the data and"
        " the command in registers without reset (section 3.3), so a write that is"
        " performed goes to the word that its frame names.  These writes carry the value"
        " that the word already holds, so both outcomes leave the same table.  Every"
        " write of the %s carries flags[1], because its answer is lost, and the model"
        " lands the performed one at an exact edge.  After each reset the word"
        " is read back, a write to coefficient %d of point %d follows as the next write,"
        " and that word is read back too.  Word 0 of the table, word 0 of branch 0 and"
        " CTRL are read at the end.  The resets are listed in the following table, with"
        " the outputs that differ in a model run with the other outcome of a certain"
        " write, or with an open write landing in word 0 of the table or in CTRL, and"
        " where the reset falls against the testbench's request and symbol edges."
        % (NUMBER_WORDS[len(rows)], NEXT_WORD[1], NEXT_WORD[0]))
    names = {"before": "before the request", "request": "between the request and n",
             "first": "between n and n + 1", "second": "between n + 1 and n + 2",
             "after": "just after n + 2"}
    outcomes = {"lost": "not performed", "open": "open, value held",
                "performed": "performed"}
    places = {0: "request", 1: "request + 40 ns"}
    table = []
    for row in rows:
        shown = ", ".join("%s: %d" % item for item in row["shown"].items())
        table.append((names[row["timing"]], places[row["late"]], row["cycle"], row["perform"],
                      row["reset"], row["length"], "0x%04x" % row["data"],
                      outcomes[row["outcome"]], shown, row["bench"]))
    lines += _list_table(("Reset placed", "Against", "Write cycle", "Performing edge",
                          "Reset cycle", "Length", "Value", "Outcome",
                          "Outputs that differ, with the write", "In the testbench"),
                         table,
                         (14, 7, 7, 9, 7, 6, 7, 11, 14, 11))
    return lines


def double_join_section(entry):
    rows = entry["double"]
    lines = _para(
        "double_join runs LMS on the pilots alone (LMS 0x%04x) with inner-point data, so"
        " the weights move only at pilot groups, restarts and settles, and each read of a"
        " WEIGHT lands between pilot groups.  Branches 0 and 2 run at %.1f and %.1f of"
        " their level with AGC tag 64.  Three branches miss pilot flag 3 of one group"
        " together, so branch 0 stays alone with every weight.  Two of the three join at"
        " one boundary beside it, and branch 0 misses flag 3 of the group that makes it"
        " leave one interval later, while the third branch is still out.  Alone, branch"
        " 0 is too strong, so the pilot steps lower the weights of both joiners, and the"
        " one with the smaller gain, branch 2, holds the larger weight when branch 0 leaves"
        " and receives its weight (specification, section 2.9).  The first joiner settles"
        " at the next S0 against branch 0, whose weight is then 0, and the second one"
        " interval later against the first.  The episodes are listed in the following"
        " table, with the weights before and after the leave and after the second"
        " settle." % (JOIN_LMS, JOIN_GAINS[0], JOIN_GAINS[2]))
    table = []
    for row in rows:
        settles = []
        for edge, joiner, ref, error, ref_error, grade, amount in row["settles"]:
            share = ("%s of its weight, %d" % (GRADE_NAMES[grade], amount) if grade
                     else "no share")
            settles.append("%d: branch %d against branch %d, %s" % (edge + 1, joiner, ref,
                                                                    share))
        table.append((row["group"], "%d and %d" % (row["early"], row["late"]), row["join"],
                      row["leave"], "%s to %s" % (row["before"], row["after"]),
                      "; ".join(settles), "%s" % (row["final"],)))
    lines += _list_table(("Group missed", "Joiners", "Join", "Leave", "Weights at the leave",
                          "Settles", "Weights after"), table, (8, 8, 7, 7, 24, 30, 16))
    first = rows[0]
    lines += _para(
        "In the first episode branch %d receives, and branch %d, as good a branch as the"
        " others, settles against the weight of 0 that branch 0 left and keeps a weight of"
        " %d, as the design review describes for this order of events (Pabna-DVC design"
        " review, section 6).  In the second branch %d receives and branch %d takes a"
        " share of it."
        % (first["receiver"], first["early"], first["final"][first["early"]],
           rows[1]["receiver"], rows[1]["late"]))
    return lines


def write_readme(directory, facts):
    lines = ["=" * 20, "Pabna-DVC test cases", "=" * 20, ""]
    lines += _para(
        "Each folder holds one case for the Pabna-DVC testbench: the branch inputs"
        " (stim.hex), the expected outputs (expect.hex), and the resets and ring accesses"
        " (events.hex).  The .hex files and this page are generated by model/gen_cases.py"
        " and must not be edited by hand.")

    lines += _title("1 Cases")
    lines += _para(
        "The cases are listed in the following table.  Every case starts with power-on"
        " resets of both domains from cycle 0, %d cycles long, and pilot group k (the"
        " start of interval k) enters at input cycle %d + 128k.  Section numbers refer to"
        " the Pabna-DVC block specification, and those marked I to the Pabna-DVC"
        " interface." % (POWER_ON_RESET, frame(0)))
    rows = []
    for name, entry in facts.items():
        case = entry["case"]
        rows.append(("``%s``" % name, case.length, entry["valid"], case.summary, case.sections))
    lines += _list_table(("Case", "Cycles", "First dec_valid", "Exercises", "Sections"),
                         rows, (14, 7, 8, 55, 16))
    sized = dict(SIZES).values()
    plain = [n for n in facts if n not in sized]
    total = sum(facts[n]["case"].length for n in plain)
    words = {9: "nine", 10: "ten", 11: "eleven", 12: "twelve", 13: "thirteen",
             14: "fourteen", 15: "fifteen", 16: "sixteen", 17: "seventeen",
             18: "eighteen"}
    lines += _para(
        "The %s cases without a size suffix hold %d cycles together.  The cases"
        " workload_p32 and workload_p64 have no params file, so the script that runs"
        " them must set INTERP_POINTS for the build." % (words.get(len(plain), len(plain)), total))
    if "rejoin_good" in facts:
        lines += _para(
            "The bench runs rejoin_good in the run of rejoin_weak (plusargs +case=rejoin_weak"
            " +then=rejoin_good).  After rejoin_weak the testbench waits for a symbol cycle"
            " that is a multiple of %d, where the two clocks have the phases of time 0 again,"
            " and starts rejoin_good there with the power-on resets of both domains.  A case"
            " run second gets the clock phases and ring edges that it would have as the"
            " first case, and the clk_sym period of +period_ns." % PHASE_REPEAT)
    if "frame_stretch" in facts or "frame_shorten" in facts:
        lines += _para(
            "In the same way frame_stretch runs after no_branch and frame_shorten after"
            " recovery.")
    slow = [n for n in plain if facts[n]["case"].period_ps]
    for n in slow:
        lines += _para(
            "The case %s is made for a symbol clock of %.3f ns, which its events.hex"
            " carries as a kind 6 line at cycle 0 (the period in picoseconds, address"
            " field high and data field low).  The testbench runs it at that period"
            " whatever +period_ns says.  It can run only as the first case of a run,"
            " because the testbench stops a second case that needs another clock."
            % (n, facts[n]["case"].period_ps / 1000.0))

    work = facts.get("workload")
    if work:
        lines += _title("2 Loop delays in the workload")
        lines += _para(
            "The workload opens with noise-free branches at phase offsets of 0, 90, 180"
            " and 270 degrees, unit gain and AGC tag 64, so the outputs equal the input of"
            " branch 0 (i and q) %d cycles earlier.  Two kicks are placed in this stretch"
            " on corner symbols (63, 63).  The kicked output and the first later output"
            " that differs from a run without the kick are given in the following"
            " table." % LATENCY)
        rows = [("Common phase, %.1f rad on all branches" % PHASE_KICK_ANGLE,)
                + work["kicks"][0],
                ("Common amplitude, %.1f times on all branches" % AMPLITUDE_KICK_GAIN,)
                + work["kicks"][1]]
        lines += _list_table(("Kick", "Input cycle", "Kicked output", "First reaction",
                              "Delay"), rows, (40, 12, 12, 12, 8))
        lines += _para(
            "In the %d outputs before each kicked output, and between it and its first"
            " reaction, every output equals the branch-0 input %d cycles earlier, and the"
            " reaction output does not, so both delays can be measured from the ports."
            "  The phase kick reaches C4 at the edge where branch 3 leaves (its pilot"
            " flag 3 of group %d is cleared), so the weight restart replaces its LMS"
            " update and only the common-phase loop reacts.  On the diagonal corner the"
            " amplitude kick gives a phase detector output of 0, so only the LMS loop"
            " reacts.  The sized cases show the same kicks and delays.  Branch 3 rejoins"
            " at weight 0 at cycle %d.%s"
            % (QUIET_BEFORE_KICK, LATENCY, LEAVE_GROUP, work["joins"][0],
               workload_settle(work)))
        lines += _para(
            "Noise, phase noise and branch gains start at input cycle %d.  Pilot flag 3"
            " of group %d is cleared on every branch, so intervals %d to %d are erasures"
            " and the noisy part starts from equal weights."
            % (WORKLOAD_NOISE, RESTART_GROUP, RESTART_GROUP - 2, RESTART_GROUP + 4))

    rows = []
    if "recovery" in facts:
        clear, recovered = facts["recovery"]["recovery"]
        rows.append(("``recovery``", "Loop cleared by the wrong-angle check", clear))
        rows.append(("``recovery``", "Every data decision correct from", recovered))
    if "no_branch" in facts:
        rows.append(("``no_branch``", "Erasures with dec_valid high from",
                     facts["no_branch"]["erasures"]))
    if "no_branch" in facts:
        rows.append(("``no_branch``", "dec_valid falls after frame lock is lost",
                     facts["no_branch"]["lock_loss"]))
    if "rejoin_weak" in facts:
        for n in facts["rejoin_weak"]["joins"]:
            rows.append(("``rejoin_weak``", "Branch 3 joins at weight 0, others unchanged", n))
    if "rejoin_good" in facts:
        for rejoin, n in zip(facts["rejoin_good"]["case"].rejoins, facts["rejoin_good"]["joins"]):
            rows.append(("``rejoin_good``", "Branch %d joins at weight 0, others unchanged"
                         % rejoin.branch, n))
    if "loops" in facts:
        for n in facts["loops"]["low_transfers"]:
            rows.append(("``loops``", "Branches 1 to 3 leave, weight 0 saturates at -32768", n))
    if "double_join" in facts:
        for row in facts["double_join"]["double"]:
            rows.append(("``double_join``", "Branches %d and %d join beside branch %d at"
                         " weight 0" % (row["early"], row["late"], row["stay"]), row["join"]))
            rows.append(("``double_join``", "Branch %d leaves, its weight %d goes to"
                         " pending branch %d" % (row["stay"], row["before"][row["stay"]],
                                                 row["receiver"]), row["leave"]))
    if "frame_stretch" in facts:
        switch, erased = facts["frame_stretch"]["stretch"]
        rows.append(("``frame_stretch``", "Frame switch, interval %d lasts %d symbols"
                     % (STRETCH_GROUP + 1, 128 + STRETCH_SLIP), switch))
        rows.append(("``frame_stretch``", "First of the 128 erasures of interval %d"
                     % STRETCH_GROUP, erased))
    if "frame_shorten" in facts:
        switches, erased = facts["frame_shorten"]["shorten"]
        for switch, lead, first in zip(switches, SHORTEN_LEADS, erased):
            rows.append(("``frame_shorten``", "Frame switch, interval of %d symbols" % lead,
                         switch))
            rows.append(("``frame_shorten``", "First of the 128 erasures two intervals"
                         " earlier", first))
    for name, entry in facts.items():
        rows += entry.get("settles", [])
    if "restart_low" in facts:
        for n, receiver, total in facts["restart_low"]["low_restarts"]:
            rows.append(("``restart_low``", "Every weight negative, the three other branches"
                         " leave and weight %d saturates at -32768 (sum %d)" % (receiver, total), n))
    if rows:
        lines += _title("3 Expected events")
        lines += _para("The events below are given by the edge at which they happen.")
        lines += _list_table(("Case", "Event", "Cycle"), rows, (16, 60, 10))

    lines += _title("4 Ring accesses")
    lines += _para(
        "The model performs a ring write %d cycles after its event cycle and samples a"
        " read at the same cycle (%d cycles in ring_slow, whose symbol clock is"
        " slower).  For every access with flags 0, the generator"
        " confirmed that landing %d cycles earlier or later gives the same outputs and"
        " read data.  An access whose outcome depends on the phase of the clocks"
        " against a reset carries flags[1].  It is a read, a write of 0 to MISSED, a"
        " write to an unlisted address or a write of the value already held, so it"
        " changes nothing either way.  The lone header of reset_ring (below) carries"
        " flags[1] too, although its outcome is certain, because it is never answered."
        "  Every access is a full frame with HOP 0."
        % (RING_LAND, SLOW_LAND, LAND_TOLERANCE))
    if "reenable" in facts or "ring_reset_write" in facts:
        lines += _para(
            "Two cases land writes at the exact edge that performs them, which the"
            " generator finds from the ring timing of the testbench given below: the"
            " node raises the request at the ring edge that samples the status word, and"
            " the symbol side performs the access at its third edge after the request."
            "  These are the CTRL writes of reenable, which set the length of each"
            " disable and are not moved by %d cycles, and the write of ring_reset_write"
            " that a ring reset follows just after its performing edge.  That write and"
            " the other writes followed by a ring reset carry flags[1], because the reset"
            " loses their answers.  The section on the ring reset at a pending table"
            " write gives their outcomes." % LAND_TOLERANCE)
    lines += _para(
        "Some accesses are placed on consecutive cycles, so that the testbench sends"
        " their frames back to back.  Their outcomes follow from the clock phases of"
        " the testbench, clk_sym rising first at half a period and clk_ring rising at"
        " 7 ns and every 40 ns after.  From these the generator finds the ring edge of"
        " every frame word and keeps every reset pin change at least %.0f ns from a"
        " ring edge.  The trains are listed in the following table, by the cycle of"
        " their first frame." % (EDGE_MARGIN_PS / 1000.0))
    rows = []
    for name, entry in facts.items():
        for cycle, frames, outcome in entry["case"].trains:
            rows.append(("``%s``" % name, cycle, frames, outcome))
    lines += _list_table(("Case", "Cycle", "Frames", "Outcome"), rows, (14, 8, 30, 40))
    lines += _para(
        "In the cut train the node must drop every word up to the next idle cycle.  Read"
        " from the cut frame's address word or data word on, the words form writes to"
        " CTRL of 0 or of a later header, whose TAG is chosen not to end in 0xF, so a"
        " node that starts a frame there changes BR_EN.  In the expired train the"
        " request of the first frame is withdrawn at its deadline, 10 ring cycles after"
        " its header, and the third status word comes one ring cycle later, inside the"
        " wait of 6 ring cycles and after the node has seen the reset's release.")
    lines += _para(
        "The node leaves a ring reset at the third ring edge that samples rst_ring_n"
        " high.  The lone header in reset_ring is captured at that edge, after idle"
        " cycles, and carries flags[1] because it is never answered.  The testbench"
        " finds such a header from the pin and the ring edges alone and checks that it"
        " leaves unchanged with ring_out_valid high and that the three words behind it"
        " leave with ring_out_valid low.  Had the node acted on it, every branch would"
        " be disabled.")
    if "ring_slow" in facts:
        (low, high), (crossed_low, crossed_high) = facts["ring_slow"]["margins"]
        lines += _para(
            "The node must have sampled the acknowledge of a request by the fourth ring"
            " edge after the request, and the symbol side performs the access at its"
            " third edge after the request.  The interface (section 3.3) bounds the"
            " symbol clock there: three symbol periods and the two crossings, each"
            " bounded to %.3f ns, must be shorter than four ring periods, so clk_sym"
            " must run at 22.1 MHz or more.  In ring_slow, at %.0f ns, the symbol edge"
            " that performs each access comes %.1f to %.1f ns before that ring edge, the"
            " least for the first write of the pair, which the generator places at the"
            " phase with the least time.  With both crossings at their bound the"
            " acknowledge still arrives %.1f to %.1f ns before it.  The status word of a"
            " frame right behind arrives at that same ring edge, after the access, so"
            " the frame cannot disturb it."
            % (CROSSING_PS / 1000.0, SLOW_PERIOD_PS / 1000.0, low / 1000.0, high / 1000.0,
               crossed_low / 1000.0, crossed_high / 1000.0))

    section = 5
    settle_at = None
    if "coef_table" in facts:
        coef = facts["coef_table"]["coef"]
        case = facts["coef_table"]["case"]
        values = case.values
        writes = [ev for ev in case.events if ev["kind"] == KIND_WRITE]
        lines += _title("5 Coefficient tables")
        lines += _para(
            "coef_table writes all %d coefficients, %d points by 4 taps of each branch,"
            " %d cycles apart from cycle %d to %d, and reads each back in the same order"
            " from cycle %d.  Every value is the tap of a Wiener table for 0.002 rad per"
            " symbol and 35 dB moved by a random amount of up to %d LSB, bumped until it"
            " differs from every other written value and from the entry's reset value, so"
            " a write that is lost, or that lands in another entry, is seen in the read"
            " back.  The values run from %d to %d.  Each write lands at least %d cycles"
            " from the cycles at which stage I1 reads its point, so the table is never"
            " read in the window in which the write may land.  All but the first %d"
            " writes land after the first valid output, while the branches are included."
            % (len(values), POINTS, case.spacing, writes[0]["cycle"], writes[-1]["cycle"],
               writes[-1]["cycle"] + case.spacing, COEF_JITTER, min(values.values()),
               max(values.values()), COEF_MARGIN,
               sum(1 for ev in writes if ev["cycle"] + case.land < facts["coef_table"]["valid"])))
        lines += _para(
            "The tap of the nearest pilot phase multiplies a difference of 0 (section 2.7"
            " of the specification), so %d of the entries, tap 1 of points 0 to %d and tap"
            " 2 of points %d to %d, can reach no output and are checked by the read back"
            " alone.  For each branch the generator ran the model without that branch's"
            " writes, from its first write to 2048 cycles after its last, and counted the"
            " outputs that differ, as listed in the following table."
            % (coef["unread"], POINTS // 2 - 1, POINTS // 2, POINTS - 1))
        rows = [(b, count_writes, start, stop, count)
                for b, count_writes, start, stop, count in coef["branches"]]
        lines += _list_table(("Branch", "Writes", "From cycle", "To cycle", "Outputs that differ"),
                             rows, (10, 10, 12, 12, 16))
        (wrong, total), (wrong_linear, _) = coef["errors"]
        lines += _para(
            "From cycle %d, after the last write, %d of %d data decisions are wrong with the"
            " new tables and %d with the reset tables, so the loops work as before.  The"
            " generator stops when the new tables give more than %.2f times as many."
            % (coef["after"], wrong, total, wrong_linear, COEF_ERROR_RATIO))
        section += 1

    if "restart_low" in facts:
        lines += _title("%d Weight restarts that saturate low" % section)
        lines += _para(
            "restart_low makes every weight negative on purpose.  Under a common phase"
            " ramp of %.0f degrees per interval the pilot phases of groups k-1, k+1 and k+2"
            " differ from that of group k by -1, 1 and 2 steps.  Point 0, which covers the"
            " pilots, is written with taps %s in every table, which put its track half a turn"
            " beyond the mean phase of its symbols, so every pilot leaves the derotator"
            " negated.  LMS runs on the pilots alone (LMS 0x%04x: PILOT_SHIFT 0, and"
            " MU_SHIFT 15, which leaves the data symbols without effect) and drives the"
            " weights together until their sum times the branch gain of %.1f is -1.  Data"
            " decisions do not care about the sign.  The last pilot flag of a group is"
            " cleared on three branches at groups %s, so the fourth branch, 0, 1, 2 and 3"
            " in turn, receives their weights.  The events are listed in section 3."
            % (math.degrees(RESTART_TURN), restart_taps(), RESTART_LMS, RESTART_GAIN,
               ", ".join(str(g) for g in RESTART_GROUPS)))
        section += 1

    if any("release" in entry for entry in facts.values()):
        lines += _title("%d Weight settle" % section)
        settle_at = section
        section += 1
        lines += settle_section(facts)

    if "rejoin_good" in facts:
        lines += _title("%d Rejoin window" % section)
        section += 1
        lines += rejoin_section(facts["rejoin_good"])

    if "reenable" in facts:
        lines += _title("%d Branch re-enable" % section)
        section += 1
        lines += reenable_section(facts["reenable"])

    if "ring_reset_write" in facts:
        lines += _title("%d Ring reset at a pending table write" % section)
        section += 1
        lines += pending_section(facts["ring_reset_write"])

    if "double_join" in facts:
        lines += _title("%d Two joins beside one branch" % section)
        section += 1
        lines += double_join_section(facts["double_join"])

    if "loops" in facts:
        stats = facts["loops"]["stats"]
        lines += _title("%d Limits" % section)
        section += 1
        lines += _para(
            "The loop integrator and the loop filter output never reach their 20-bit"
            " limits (%d and %d saturated updates in loops), so the saturating add of"
            " section 2.9 is not exercised.  The decision-directed detector cannot hold"
            " one sign for long, because 4096-QAM decisions fail beyond about 1 degree"
            " and the pilot track removes any lasting frequency offset."
            % (stats["integ_sat"], stats["lf_sat"]))
        lines += _para("The saturations that loops reaches are counted in the following"
                       " table.")
        rows = [("Weight at +32767", stats["weight_high"]),
                ("Weight at -32768", stats["weight_low"]),
                ("Derotated symbol, sat13 (branch symbols)", stats["y_sat"]),
                ("Sum, sat14", stats["z_sat"]),
                ("Output, sat12", stats["out_sat"])]
        lines += _list_table(("Saturation", "Count"), rows, (60, 10))
        lines += _para(
            "The low weight limit is reached by the random walk of MU_SHIFT 0 and by one"
            " weight restart, where three branches leave while every weight is negative"
            " and the sum of all four is below -32768, and in restart_low by four more,"
            " one for each branch.  No weight restart or settle saturates high."
            "  Outside frame_stretch and frame_shorten, a frame-timing switch happens"
            " only at acquisition, while no branch is included.  No case changes"
            " PILOT.PATTERN.")

    lines += _title("%d Generation" % section)
    lines += _para(
        "``python3 model/gen_cases.py`` rebuilds every folder and this page.  For each"
        " case it runs the model and checks the ring rules above and the purpose of the"
        " case: dec_valid within %d cycles of power-on (%d after a later reset), the"
        " kick reactions, the recovery, the saturations, the saturating restart, the"
        " erasures, the loss of frame lock, the joins at weight 0, the settles without"
        " a share in rejoin_weak, the joins and settles in the windows of rejoin_good"
        " and the release 1.0 restart missing its bounds, the ring timing of"
        " the trains and the lone header, the TAGs of the cut train, the read back and"
        " the reach of every coefficient table, the four low restarts of restart_low,"
        " the access timing of ring_slow, the length of every disable in reenable with"
        " the symbol due at its re-enable live or dead and the branch back and settled"
        " before the next, the ring timing of the resets in ring_reset_write with the read"
        " back and the reach of each outcome, the joins, leaves, receivers and settles"
        " of double_join, and the switches, interval lengths, erasures and MISSED read of"
        " frame_stretch and frame_shorten.  It stops with an error when a check fails."
        "  It also runs every case with the release 1.0 restart for section %d, and"
        " writes the window file of rejoin_good."
        % (ACQUISITION_LIMIT, REACQUISITION_LIMIT, settle_at))
    with open(os.path.join(directory, "README.rst"), "w") as f:
        f.write("\n".join(lines).rstrip() + "\n")


def share_text(grade, amount):
    return "%s, %d" % (GRADE_NAMES[grade], amount) if grade else "none"


def settle_pairs(name, entry):
    """Settle decisions of release 2.1 and 2.2 side by side, which must fall at
    the same edges with the same joiners and references."""
    now, then = entry["decisions"], entry["base"]["decisions"]
    if [d[:3] for d in now] != [d[:3] for d in then]:
        raise AssertionError("%s: the settles of release 2.1 and 2.2 fall apart: %s against %s"
                             % (name, then, now))
    return list(zip(then, now))


def write_readme_22(directory, facts):
    title = "Pabna-DVC test cases of release 2.2"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += _para(
        "Release 2.2 changes the settle of a joining branch (specification, section 2.9)."
        "  When the reference set ``first & ~pending`` holds a single branch, grades 2 and"
        " 3 are raised one step, so grade 2 moves half of the reference's weight and grade"
        " 3 three eighths.  A joiner that meets no grade still gets nothing.  A single"
        " staying branch makes the decisions itself, so its own error reads low and an"
        " equally good joiner was graded down (Pabna-DVC design review, section 6, finding"
        " F1).  Each folder holds one case in the layout of the release 2.1 cases in"
        " tests/cases.  The .hex files and this page are generated by model/gen_cases.py"
        " and must not be edited by hand.")

    own = [n for n, entry in facts.items() if entry.get("own")]
    changed = [n for n, entry in facts.items() if not entry.get("own") and entry["changed"]]
    same = [n for n, entry in facts.items() if not entry.get("own") and not entry["changed"]]

    lines += _title("1 Cases")
    lines += _para(
        "The generator builds every release 2.1 case with both settles and keeps here the"
        " cases whose files differ, together with %s, which release 2.2 alone has.  The"
        " testbench reads them with +cases=tests/cases_22.  They are listed in the"
        " following table." % (_series(own) if len(own) > 1 else own[0]))
    rows = []
    for name in changed + own:
        entry = facts[name]
        case = entry["case"]
        if entry.get("own"):
            files, why = "new", case.summary
        else:
            pairs = settle_pairs(name, entry)
            raised = sum(1 for _, d in pairs if d[5] != plain_grade(d[3], d[4]))
            files = ", ".join(entry["changed"])
            why = ("%d of its %d settles %s raised against a single reference, and the"
                   " later settles follow from the changed weights."
                   % (raised, len(pairs), "is" if raised == 1 else "are"))
        rows.append(("``%s``" % name, case.length, entry["valid"], files, why))
    lines += _list_table(("Case", "Cycles", "First dec_valid", "Files that differ from"
                          " release 2.1", "Why here"), rows, (14, 7, 8, 12, 55))
    settles = sum(len(facts[n]["decisions"]) for n in same)
    lines += _para(
        "The other %d release 2.1 cases give the same files under release 2.2 and are run"
        " from tests/cases: %s."
        "  None of their %d settles meets grade 2 or 3 against a single reference."
        % (len(same), ", ".join(same), settles))
    for name in same:
        entry = facts[name]
        if any(d[5] != plain_grade(d[3], d[4]) for d in entry["decisions"]):
            raise AssertionError("%s: a settle is raised, but the files do not change" % name)

    lines += _title("2 Settle events")
    lines += _para(
        "The settles of the cases in this folder are listed in the following table, by the"
        " edge of the decision (S0), with the interval error sums of joiner and reference"
        " and the share in each release.  A share moves at the next edge.  A settle is"
        " raised where release 2.2 gives a higher grade than the release 2.1 table for"
        " the same error sums.")
    rows = []
    for name in changed + own:
        for then, now in settle_pairs(name, facts[name]):
            rows.append(("``%s``" % name, now[0], "%d against %d" % (now[1], now[2]),
                         "%d and %d, %s" % (then[3], then[4], share_text(then[5], then[6])),
                         "%d and %d, %s" % (now[3], now[4], share_text(now[5], now[6])),
                         "yes" if now[5] != plain_grade(now[3], now[4]) else "no"))
    lines += _list_table(("Case", "S0", "Joiner against reference", "Release 2.1: errors,"
                          " share", "Release 2.2: errors, share", "Raised"),
                         rows, (14, 7, 10, 25, 25, 7))
    lines += _para("The outputs and ring reads that differ from release 2.1 are given in the"
                   " following table.")
    rows = []
    for name in changed + own:
        change = facts[name]["base"]["change"]
        rows.append(("``%s``" % name, change["first"], change["count"],
                     ", ".join(str(c) for c in change["reads"]) or "none"))
    lines += _list_table(("Case", "First output that differs", "Outputs that differ",
                          "Reads that differ (event cycle)"), rows, (14, 12, 12, 30))

    if "single_join" in facts:
        rows = facts["single_join"]["single"]
        lines += _title("3 Single staying branch")
        lines += _para(
            "single_join enables branches %d and %d alone (CTRL 0x%04x at cycle 150), with"
            " fixed phase offsets, own gains with the AGC tag that undoes them, and the"
            " default loop settings.  Branch %d misses pilot flag 3 of groups %s, is left"
            " out for %s intervals and joins beside branch %d alone at weight 0.  It settles"
            " one interval later, and its reference set is branch %d alone.  Both branches"
            " change SNR together at the first interval that branch %d misses.  WEIGHT%d is"
            " read after each settle and WEIGHT%d %d cycles later, each landing inside %d"
            " inner-point data symbols on each side of the symbol in C4, so the data step"
            " of LMS is 0 around it.  The episodes are listed in the following table, with"
            " the error ratio of joiner to reference in the release 2.2 run."
            % (SINGLE_STAY, SINGLE_JOINER, SINGLE_ENABLES, SINGLE_JOINER,
               _series(r["group"] for r in rows),
               " or ".join(str(n) for n in sorted({r["out"] for r in rows})),
               SINGLE_STAY, SINGLE_STAY,
               SINGLE_JOINER, SINGLE_JOINER, SINGLE_STAY,
               rows[0]["landings"][1] - rows[0]["landings"][0], INNER_SPAN))
        table = []
        for r in rows:
            then, now = r["then"], r["now"]
            table.append((r["group"], "%.0f" % r["snr"], r["join"], r["settle"],
                          "%.3f" % (now[3] / now[4]),
                          "%s, %s" % (grade_word(then[5]), share_text(then[5], then[6])),
                          "%s, %s" % (grade_word(now[5]), share_text(now[5], now[6])),
                          "%d and %d" % (r["weights"][0][0], r["weights"][1][0]),
                          "%d and %d" % (r["weights"][0][1], r["weights"][1][1])))
        lines += _list_table(("Group missed", "SNR (dB)", "Join", "S0", "Error ratio",
                              "Release 2.1", "Release 2.2", "WEIGHT%d and WEIGHT%d, 2.1"
                              % (SINGLE_JOINER, SINGLE_STAY), "WEIGHT%d and WEIGHT%d, 2.2"
                              % (SINGLE_JOINER, SINGLE_STAY)),
                             table, (7, 6, 7, 7, 7, 16, 16, 12, 12))
        lines += _para(
            "Grade 1 needs an error ratio of at most 19/16, grade 2 at most 27/16 and grade"
            " 3 at most 19/8.  The joiner at %.0f dB meets no grade and keeps its start at"
            " 0 in both releases, and the outputs agree up to the first raised settle."
            % rows[0]["snr"])

    lines += _title("%d Generation" % (4 if "single_join" in facts else 3))
    lines += _para(
        "``python3 model/gen_cases.py --release 2.2`` rebuilds this folder and this page,"
        " and without the option the generator writes tests/cases for release 2.1.  With"
        " the option it runs every case with the settle of release 2.2, checks it as for"
        " release 2.1, runs it again with the settle of release 2.1 and writes it only"
        " when a file differs.  For single_join it also checks that branch %d joins"
        " beside branch %d alone, that the pair stays included until both reads have"
        " landed, that release 2.1 gives the joins %s, that release 2.2 raises grades 2"
        " and 3 one step from the same error sums, and that the shares, the WEIGHT%d"
        " reads and the outputs differ between the releases wherever a grade is raised."
        "  It stops with an error when a check fails."
        % (SINGLE_JOINER, SINGLE_STAY, _series(grade_word(g) for g in SINGLE_GRADES),
           SINGLE_JOINER))
    with open(os.path.join(directory, "README.rst"), "w") as f:
        f.write("\n".join(lines).rstrip() + "\n")


# ---------------------------------------------------------------------------
# Generation
# ---------------------------------------------------------------------------

CASES = (workload, reset_sym, reset_ring, branch_events, loops, recovery,
         rejoin_weak, no_branch, ring_deadlock, coef_table, restart_low, ring_slow,
         rejoin_good, reenable, ring_reset_write, double_join, frame_stretch, frame_shorten)
CASES_22 = (single_join,)
SIZES = ((32, "workload_p32"), (64, "workload_p64"))
POINTS = 16
RELEASE_FOLDERS = {"2.1": "cases", "2.2": "cases_22"}


def build(case, points, entry):
    check_events(case)
    pins = case.link.pins()
    starts = {ev["cycle"] + case.land - LAND_TOLERANCE for ev in case.events
              if ev["kind"] == KIND_WRITE and ev["outcome"] == "ok" and "land" not in ev}
    model, outputs, read_values, saved, trace, sampled = simulate(
        case, pins, points, starts, landing_probes(case))
    check_probes(case, read_values, sampled)
    check_writes_steady(case, pins, saved)
    entry["valid"] = check_acquisition(case, outputs)
    entry["stats"] = dict(model.stats)
    entry["read_values"] = read_values
    entry["saved"] = saved
    lines = event_lines(case, read_values)
    check_cut_tags(case, lines)
    entry["files"] = case_files(pins, outputs, lines)
    return pins, outputs, model, trace


def plain_workload(points):
    plain = workload("plain", kicks=False)
    return simulate(plain, plain.link.pins(), points)[1]


def rule_run(case, pins, points, settle_22):
    held = pm.SETTLE_22
    pm.SETTLE_22 = settle_22
    try:
        return simulate(case, pins, points)
    finally:
        pm.SETTLE_22 = held


def base_run(case, pins, points, entry, outputs):
    """Files, settles and reads of the case with the settle of release 2.1."""
    model, base_outputs, read_values = rule_run(case, pins, points, False)[:3]
    files = dict(entry["files"])
    files["expect.hex"] = file_text(pack_output(out) for out in base_outputs)
    files["events.hex"] = file_text(event_lines(case, read_values))
    return {"files": files, "decisions": list(model.settle_decisions),
            "outputs": base_outputs, "read_values": read_values,
            "change": release_change(case, outputs, entry["read_values"], base_outputs,
                                     read_values)}


def keep_case(directory, entry, release):
    """Write the case, or for release 2.2 only a case of its own or one whose
    files differ from release 2.1."""
    name = entry["case"].name
    if release == "2.2":
        base = entry["base"]
        base.pop("outputs", None)
        entry["changed"] = [n for n in sorted(entry["files"])
                            if entry["files"][n] != base["files"].get(n)]
        base.pop("files")
        if not entry["changed"] and not entry.get("own"):
            drop_files(os.path.join(directory, name), entry.pop("files"))
            return
    write_files(os.path.join(directory, name), entry.pop("files"))


def drop_files(directory, files):
    """Remove what an earlier run left of a case that no longer differs."""
    for name in files:
        path = os.path.join(directory, name)
        if os.path.exists(path):
            os.remove(path)
    if os.path.isdir(directory) and not os.listdir(directory):
        os.rmdir(directory)


def generate(directory, only=None, release="2.1"):
    facts = {}
    makers = CASES + (CASES_22 if release == "2.2" else ())
    for make in makers:
        if only and make.__name__ not in only:
            continue
        case = make()
        entry = facts.setdefault(case.name, {"case": case, "own": make in CASES_22})
        pins, outputs, model, trace = build(case, POINTS, entry)
        if release == "2.2":
            entry["base"] = base_run(case, pins, POINTS, entry, outputs)
        entry["settles"] = settle_rows("``%s``" % case.name, model)
        entry["decisions"] = list(model.settle_decisions)
        old = release_run(case, pins)
        entry["release"] = release_change(case, outputs, entry["read_values"], *old)
        if make is workload:
            entry["kicks"] = kick_reactions(pins, outputs, plain_workload(POINTS))
            entry["joins"] = check_join(trace, 3)
            for points, name in SIZES:
                sized = workload(name)
                facts[name] = {"case": sized}
                sized_pins, sized_out, sized_model, _ = build(sized, points, facts[name])
                facts[name]["decisions"] = list(sized_model.settle_decisions)
                facts[name]["kicks"] = kick_reactions(sized_pins, sized_out, plain_workload(points))
                if release == "2.2":
                    facts[name]["base"] = base_run(sized, sized_pins, points, facts[name],
                                                   sized_out)
                facts[name].pop("saved", None)
                keep_case(directory, facts[name], release)
        elif make is recovery:
            entry["recovery"] = check_recovery(case, outputs, model)
        elif make is loops:
            check_saturation(model)
            entry["low_transfers"] = low_transfers(trace)
        elif make is no_branch:
            entry["erasures"] = check_erasures(outputs, trace)
            entry["lock_loss"] = check_lock_loss(outputs)
        elif make is rejoin_weak:
            entry["joins"] = check_join(trace, 3)
            check_no_share(model)
        elif make is rejoin_good:
            entry["joins"] = check_rejoins(case, trace, model)
            plain = rejoin_good(leave=False)
            plain_pins = plain.link.pins()
            steady = simulate(plain, plain_pins, POINTS)[1:3]
            entry["rejoin"] = rejoin_figures(case, outputs, entry["read_values"], steady, old)
            entry["files"]["window.hex"] = file_text(window_lines(case, entry["rejoin"]))
            if release == "2.2":
                base = entry["base"]
                steady = rule_run(plain, plain_pins, POINTS, False)[1:3]
                figures = rejoin_figures(case, base["outputs"], base["read_values"], steady, old)
                base["files"]["window.hex"] = file_text(window_lines(case, figures))
        elif make is coef_table:
            entry["coef"] = check_coef_table(case, pins, outputs, entry["read_values"],
                                               entry["saved"])
        elif make is restart_low:
            entry["low_restarts"] = check_restart_low(trace)
        elif make is ring_slow:
            entry["margins"] = check_margins(case)
        elif make is reenable:
            entry["reenable"] = check_reenable(case, trace, model)
        elif make is ring_reset_write:
            entry["pending"] = check_ring_reset_write(case, pins, outputs, entry["read_values"])
        elif make is double_join:
            entry["double"] = check_double_join(case, trace, model)
        elif make is frame_stretch:
            entry["stretch"] = check_stretch(case, outputs, trace, model)
        elif make is frame_shorten:
            entry["shorten"] = check_shorten(case, outputs, trace, model, entry["read_values"])
        elif make is single_join:
            entry["single"] = check_single_join(case, trace, model, entry["read_values"],
                                                entry["base"])
        entry.pop("saved", None)
        keep_case(directory, entry, release)
        print("%-14s %6d cycles, dec_valid at %d%s" % (case.name, case.length, entry["valid"],
                                                      written_note(entry, release)))
    return facts


def written_note(entry, release):
    if release != "2.2":
        return ""
    if entry.get("own"):
        return ", release 2.2 only"
    if entry["changed"]:
        return ", differs from release 2.1 in %s" % ", ".join(entry["changed"])
    return ", as in release 2.1"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Generate the Pabna-DVC test cases.")
    parser.add_argument("--release", choices=("2.1", "2.2"), default="2.1",
                        help="settle rule of the cases; 2.2 writes only the cases that"
                        " differ from 2.1, and its own")
    parser.add_argument("--out", help="case folder, by default tests/cases for 2.1 and"
                        " tests/cases_22 for 2.2")
    parser.add_argument("--only", nargs="*", help="build only these cases and no README")
    args = parser.parse_args()
    out = args.out or os.path.join(here, "..", "tests", RELEASE_FOLDERS[args.release])
    pm.SETTLE_22 = args.release == "2.2"
    facts = generate(out, args.only, args.release)
    if args.only:
        return
    if args.release == "2.2":
        write_readme_22(out, facts)
    else:
        write_readme(out, facts)


if __name__ == "__main__":
    main()
