#!/usr/bin/env python3
# ===========================================================================
# eco_nets.py : finds and checks the nets a functional change joins
# ===========================================================================

"""
find:  eco_nets.py find CHANGE.py LIBERTY NETLIST ROLES.tsv
check: eco_nets.py check CHANGE.py LIBERTY BEFORE.v AFTER.v REPORT

CHANGE.py gives roles(values), the function of each net family that the
change reads or cuts, and next_state(values, release), the next state of
each register that the change alters.
"""

import importlib.util
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim as sim


def load_change(path):
    spec = importlib.util.spec_from_file_location("change", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def signatures(values):
    table = {}
    for net, word in values.items():
        table.setdefault(word.tobytes(), []).append(net)
    return table


# ---------------------------------------------------------------------------
# Net families and their roots
# ---------------------------------------------------------------------------

def find(change, liberty, netlist, out_path):
    functions = sim.read_functions(liberty)
    instances = sim.read_netlist(netlist)
    values, drivers = sim.simulate(instances, functions)
    registers = {}
    for name, (master, pins) in instances.items():
        if master in functions and functions[master][0]:
            for pin in functions[master][1]:
                if pins.get(pin):
                    registers[sim.plain(pins[pin])] = (name, pin)
    table = signatures(values)
    rows = []
    for family, flags in sorted(change.roles(values).items()):
        word = sim.pack(flags)
        if flags.min() == flags.max():
            raise SystemExit("eco_nets: role %s is constant on the random patterns" % family)
        members = [(net, "+") for net in table.get(word.tobytes(), [])]
        members += [(net, "-") for net in table.get((~word).tobytes(), [])]
        if not members:
            raise SystemExit("eco_nets: no net carries role %s" % family)
        names = {net for net, _ in members}
        roots = []
        for net, polarity in members:
            if net in registers:
                roots.append((net, polarity, registers[net][0], True))
                continue
            if net not in drivers:
                continue
            name, pin = drivers[net]
            master, pins = instances[name]
            inputs = {sim.plain(n) for p, n in pins.items() if p != pin}
            roots.append((net, polarity, name, not (inputs & names)))
        if sum(1 for r in roots if r[3]) != 1:
            raise SystemExit("eco_nets: role %s has %d roots" % (family, sum(1 for r in roots if r[3])))
        for net, polarity, name, root in roots:
            rows.append((family, polarity, net, "root" if root else "derived", name))
    with open(out_path, "w") as handle:
        handle.write("# Made by flow/eco_nets.py from %s\n" % os.path.basename(netlist))
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("eco_nets: %d roles, %d nets" % (len({r[0] for r in rows}), len(rows)))


# ---------------------------------------------------------------------------
# Check of the changed netlist
# ---------------------------------------------------------------------------

def state_inputs(instances, functions):
    """Every input pin of a register, clock gate or macro, as (instance, pin) -> net."""
    pins = {}
    for name, (master, connections) in instances.items():
        if master in functions and not functions[master][0]:
            continue
        outputs = functions.get(master, (True, {}))[1]
        for pin, net in connections.items():
            if pin in outputs or pin.startswith("dout") or not net:
                continue
            pins[(name, pin)] = sim.plain(net)
    return pins


def check(change, liberty, before_path, after_path, report_path):
    functions = sim.read_functions(liberty)
    before = sim.read_netlist(before_path)
    after = sim.read_netlist(after_path)
    before_values, _ = sim.simulate(before, functions)
    after_values, _ = sim.simulate(after, functions)
    old = change.next_state(before_values, change.RELEASE_BEFORE)
    new = change.next_state(after_values, change.RELEASE_AFTER)
    lines = []
    failures = 0

    for name in sorted(new):
        instance = change.REGISTERS[name]
        pin = before[instance][1]["D"]
        seen_before = sim.bits(before_values, sim.plain(pin))
        seen_after = sim.bits(after_values, sim.plain(after[instance][1]["D"]))
        good = bool((seen_before == old[name]).all() and (seen_after == new[name]).all())
        moved = int((old[name] != new[name]).sum())
        failures += not good
        lines.append("%s  %-28s release %s before, %s after, %d of %d patterns changed" % (
            "PASS" if good else "FAIL", name, change.RELEASE_BEFORE, change.RELEASE_AFTER, moved, sim.PATTERNS))

    changed = {change.REGISTERS[name] for name in new}
    inputs_before = state_inputs(before, functions)
    inputs_after = state_inputs(after, functions)
    other = 0
    for key, net in sorted(inputs_before.items()):
        if key[0] in changed and key[1] == "D":
            continue
        if key[0].startswith(change.SPARE_PREFIX):
            continue
        net_after = inputs_after.get(key)
        if net_after is None or not np.array_equal(before_values[net], after_values[net_after]):
            other += 1
            if other <= 10:
                lines.append("FAIL  %s/%s differs" % key)
    failures += other > 0
    lines.append("%s  other register, gate and macro inputs: %d of %d differ" % (
        "PASS" if other == 0 else "FAIL", other, len(inputs_before)))
    lines.append("%d passed, %d failed" % (len(lines) - failures, failures))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "find":
        find(load_change(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5])
    elif len(sys.argv) == 7 and sys.argv[1] == "check":
        sys.exit(check(load_change(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6]))
    else:
        raise SystemExit(__doc__)
