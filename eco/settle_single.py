# ===========================================================================
# settle_single.py : nets and next state of the settle change
# ===========================================================================

import numpy as np

import netlist_sim as sim

RELEASE_BEFORE = "2.1"
RELEASE_AFTER  = "2.2"
SPARE_PREFIX   = "spare_"
REGISTERS      = {"transfer[%d]" % bit: "u_combiner.transfer[%d]$_DFF_PP0_" % bit for bit in range(16)}


def _settle(values):
    error = [sim.word(values, "u_combiner.interval_error[%d]" % b, 17) for b in range(4)]
    weight = [sim.word(values, "u_combiner.weight[%d]" % b, 16, signed=True) for b in range(4)]
    first = [sim.bits(values, "u_combiner.first_set[%d]" % b) for b in range(4)]
    pending = [sim.bits(values, "u_combiner.pending[%d]" % b) for b in range(4)]
    candidates = [first[b] & pending[b] for b in range(4)]
    references = [first[b] & (1 - pending[b]) for b in range(4)]
    joiner = np.full(sim.PATTERNS, 0)
    for b in (3, 2, 1, 0):
        joiner = np.where(candidates[b] == 1, b, joiner)
    joiner_error = np.choose(joiner, error)
    single = sum(references) == 1
    return error, weight, references, joiner_error, single


def _grades(error, joiner_error, b):
    return (16 * joiner_error <= 19 * error[b],
            16 * joiner_error <= 27 * error[b],
            8 * joiner_error <= 19 * error[b])


# ---------------------------------------------------------------------------
# Net families
# ---------------------------------------------------------------------------

def roles(values):
    error, _, references, joiner_error, _ = _settle(values)
    families = {"first_3": sim.bits(values, "u_combiner.first_set[3]"),
                "pending_3": sim.bits(values, "u_combiner.pending[3]")}
    for b in range(4):
        half, three_eighths, eighth = _grades(error, joiner_error, b)
        families["grade1_%d" % b] = half.astype(np.int64)
        families["grade2_%d" % b] = three_eighths.astype(np.int64)
        families["grade3_%d" % b] = eighth.astype(np.int64)
        families["reference_%d" % b] = references[b]
    return families


# ---------------------------------------------------------------------------
# Next state of the transfer register
# ---------------------------------------------------------------------------

def next_state(values, release):
    error, weight, references, joiner_error, single = _settle(values)
    transfer = np.zeros(sim.PATTERNS, np.int64)
    for b in range(4):
        donor = references[b].astype(bool)
        for c in range(4):
            if c < b:
                donor &= ~references[c].astype(bool) | (weight[b] > weight[c])
            elif c > b:
                donor &= ~references[c].astype(bool) | (weight[b] >= weight[c])
        half, three_eighths, eighth = _grades(error, joiner_error, b)
        if release == "2.2":
            half, three_eighths = half | (single & three_eighths), three_eighths | (single & eighth)
        share = np.where(half, weight[b] >> 1, np.where(three_eighths, (3 * weight[b]) >> 3, weight[b] >> 3))
        transfer |= np.where(donor, share & 0xFFFF, 0)
    return {name: (transfer >> bit) & 1 for bit, name in enumerate(REGISTERS)}
