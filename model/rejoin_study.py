# ===========================================================================
# rejoin_study.py : rejoin weights of release 1.0 and 1.1 compared
# ===========================================================================

import argparse
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdvc_model as pm
import gen_cases as gc
import wiener

# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

LENGTH = 20000
SEEDS = (1, 2, 3, 4, 5, 6)
STEP_SD = 0.002
CONFIGURE = 10
LEAVE_GROUP = 70
JOINER = 3
WINDOW = 2000
SETTLED_FROM = 10000
LATE_WEIGHT = 1700
STEADY_SPAN = (4000, 10)
RESTART_TO_OUTPUT = 5
LATENCY = gc.LATENCY

# joiner SNR per scenario, the other branches at 40 dB
SCENARIOS = (("good", 40.0), ("weak", 20.0), ("mid37", 37.0), ("mid34", 34.0),
             ("mid30", 30.0))

# Settle grades of each rule.  The draft is the first 1.1 rule, the
# release rule is the model's own.
GRADES = {"draft": ((16, 19, 1, 1), (16, 27, 1, 2), (8, 19, 1, 3)),
          "1.1": pm.SETTLE_GRADES}

DATA = 1
WRONG = 2


def build(seed, joiner_snr, leave):
    link = gc.Link(LENGTH, seed)
    rng = random.Random(seed * 7 + 3)
    snr = [40.0, 40.0, 40.0, joiner_snr]
    for b in range(4):
        link.add_phase([b], 0, LENGTH, rng.uniform(-math.pi, math.pi))
        gc.normalized(link, b, 0, rng.uniform(0.6, 1.3))
        link.fill(link.snr_db, [b], 0, LENGTH, snr[b])
        link.add_wiener(b, 0, STEP_SD, seed * 8 + b)
    if leave:
        gc.drop_last_pilot_flag(link, [JOINER], LEAVE_GROUP)
    return link, snr


def run(job):
    seed, joiner_snr, leave, rule, points = job
    pm.REJOIN_SETTLE = rule != "1.0"
    pm.SETTLE_GRADES = GRADES.get(rule)
    link, snr = build(seed, joiner_snr, leave)
    pins = link.pins()
    model = pm.PdvcModel(points)
    marks = bytearray(LENGTH)
    weights = []
    included = bytearray(LENGTH)
    for n in range(LENGTH):
        # The tables are loaded straight after the power-on reset, as the
        # ring would load them before the first pilot group is used.
        if n == CONFIGURE:
            for b in range(4):
                model.coef[b] = [list(row) for row in wiener.table(points, STEP_SD, snr[b])]
        included[n] = model.c4[8][0]
        out, _ = model.step(pins[n], n < CONFIGURE)
        weights.append(model.w)
        valid, pilot, rel, q, i = out
        if valid and not pilot and n >= LATENCY:
            li, lq = link.levels[n - LATENCY]
            wrong = pm.slice_level(i) != li or pm.slice_level(q) != lq
            marks[n] = WRONG if wrong else DATA
    return {"job": job, "marks": bytes(marks), "weights": weights,
            "included": bytes(included), "settles": list(model.settle_decisions)}


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def errors(result, start, stop):
    marks = result["marks"][start:stop]
    return marks.count(WRONG), marks.count(WRONG) + marks.count(DATA)


def leave_and_join(result):
    """Output cycles at which the joiner's symbols stop and start again."""
    bit = 1 << JOINER
    left = None
    for n in range(SETTLED_FROM - 2000, LENGTH):
        on = result["included"][n] & bit
        if left is None and not on:
            left = n
        elif left is not None and on:
            return left, n
    raise AssertionError("branch %d does not rejoin" % JOINER)


def percent(wrong, total):
    return 100.0 * wrong / total if total else float("nan")


def rejoin_figures(leave, steady):
    """Window figures of one seed against the run without the leave."""
    left, join = leave_and_join(leave)
    stop = join + WINDOW
    weight = leave["weights"][stop - 1][JOINER]
    held = steady["weights"][stop - 1][JOINER]
    # Run 4 timed its weights from the restart edges, five edges before the
    # first output of the new set.
    restart_left = left - RESTART_TO_OUTPUT
    restart_join = join - RESTART_TO_OUTPUT
    before = [w[JOINER] for w in
              leave["weights"][restart_left - STEADY_SPAN[0]:restart_left - STEADY_SPAN[1]]]
    return {"left": left, "join": join,
            "window": errors(leave, join, stop), "steady": errors(steady, join, stop),
            "weight": weight, "held": held,
            "late": leave["weights"][restart_join + LATE_WEIGHT][JOINER],
            "before": sum(before) / len(before),
            "settled": errors(leave, SETTLED_FROM, LENGTH),
            "settled_steady": errors(steady, SETTLED_FROM, LENGTH),
            "settles": [d for d in leave["settles"] if d[0] >= left]}


def total(rows, key):
    wrong = sum(row[key][0] for row in rows)
    count = sum(row[key][1] for row in rows)
    return wrong, count


# ---------------------------------------------------------------------------
# Loop delays and latency
# ---------------------------------------------------------------------------

def loop_delays(points):
    case = gc.workload()
    pins = case.link.pins()
    outputs = gc.simulate(case, pins, points)[1]
    return gc.kick_reactions(pins, outputs, gc.plain_workload(points))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report_baseline(results):
    print("Release 1.0 baseline, %d points, seeds %s" % (BASELINE_POINTS, list(SEEDS)))
    print("  %-6s %12s %12s %10s %10s" % ("seed", "SER leave %", "SER no %", "w +1700", "w before"))
    rows = []
    for seed in SEEDS:
        leave = results[(seed, 40.0, True, "1.0", BASELINE_POINTS)]
        steady = results[(seed, 40.0, False, "1.0", BASELINE_POINTS)]
        row = rejoin_figures(leave, steady)
        rows.append(row)
        print("  %-6d %12.3f %12.3f %10d %10.0f"
              % (seed, percent(*row["settled"]), percent(*row["settled_steady"]),
                 row["late"], row["before"]))
    print("  mean   %12.3f %12.3f %10s %10.0f"
          % (sum(percent(*r["settled"]) for r in rows) / len(rows),
             sum(percent(*r["settled_steady"]) for r in rows) / len(rows),
             "%d..%d" % (min(r["late"] for r in rows), max(r["late"] for r in rows)),
             sum(r["before"] for r in rows) / len(rows)))
    print()


def report_rejoin(results, points, rules):
    print("Rejoin of branch %d, %d points, window of %d output cycles from the join,"
          " seeds %s" % (JOINER, points, WINDOW, list(SEEDS)))
    print("  %-11s %-5s %10s %7s %7s %6s %7s %7s %7s  %s"
          % ("joiner", "rule", "errors", "SER %", "steady", "ratio", "weight", "steady",
             "w/w", "grade (seed: grade)"))
    summary = {}
    for name, snr in SCENARIOS:
        for rule in rules:
            rows = []
            for seed in SEEDS:
                leave = results[(seed, snr, True, rule, points)]
                steady = results[(seed, snr, False, "1.0", points)]
                rows.append(rejoin_figures(leave, steady))
            wrong, count = total(rows, "window")
            base, base_count = total(rows, "steady")
            ratio = wrong / base if base else float("inf")
            weight = sum(r["weight"] for r in rows)
            held = sum(r["held"] for r in rows)
            worst = min(r["weight"] / r["held"] for r in rows)
            shares = " ".join("%d:%s" % (seed, ",".join(str(d[5]) for d in r["settles"]) or "-")
                              for seed, r in zip(SEEDS, rows))
            print("  %-11s %-5s %5d/%-4d %7.3f %7.3f %6.2f %7d %7d %7.4f  %s"
                  % ("%s %.0f dB" % (name, snr), rule, wrong, base, percent(wrong, count),
                     percent(base, base_count), ratio, weight, held, worst, shares))
            summary[(name, rule)] = {"wrong": wrong, "base": base, "count": count,
                                     "ratio": ratio, "weight": weight, "held": held,
                                     "worst": worst, "rows": rows}
    print("  errors, SER and weights summed over the seeds, joined run against the run"
          " without the leave; w/w: lowest per-seed ratio of the weights")
    print()
    return summary


def report_seeds(summary, name, rules):
    print("Per seed, %s joiner: window errors joined/steady, weight/steady at the window end"
          % name)
    for rule in rules:
        rows = summary[(name, rule)]["rows"]
        cells = ["%d: %d/%d %d/%d" % (seed, row["window"][0], row["steady"][0], row["weight"],
                                      row["held"]) for seed, row in zip(SEEDS, rows)]
        print("  %-5s %s" % (rule, "  ".join(cells)))
    print()


def report_targets(summary, rule):
    good, weak10, weak = summary[("good", rule)], summary[("weak", "1.0")], summary[("weak", rule)]
    checks = [
        ("good rejoin, SER at most twice steady", good["wrong"] <= 2 * good["base"],
         "%d errors against %d" % (good["wrong"], good["base"])),
        ("good rejoin, weight at least half of steady, every seed", good["worst"] >= 0.5,
         "lowest ratio %.4f" % good["worst"]),
        ("weak rejoin, SER no higher than 1.0", weak["wrong"] <= weak10["wrong"],
         "%d against %d errors" % (weak["wrong"], weak10["wrong"])),
    ]
    for name, _ in SCENARIOS[2:]:
        before, after = summary[(name, "1.0")], summary[(name, rule)]
        checks.append(("%s, SER no higher than 1.0" % name, after["wrong"] <= before["wrong"],
                       "%d against %d errors" % (after["wrong"], before["wrong"])))
    print("Targets, rule %s" % rule)
    for text, ok, detail in checks:
        print("  %-56s %-7s %s" % (text, "met" if ok else "MISSED", detail))
    print()


def check_unchanged(results, points, rule):
    """Runs without a leave never settle, so every rule gives the 1.0 bits."""
    for seed in SEEDS:
        for _, snr in SCENARIOS:
            a = results[(seed, snr, False, "1.0", points)]
            b = results[(seed, snr, False, rule, points)]
            if a["marks"] != b["marks"] or a["weights"] != b["weights"] or b["settles"]:
                raise AssertionError("seed %d, %.0f dB: rule %s differs without a leave"
                                     % (seed, snr, rule))
    print("Runs without a leave: rule %s gives the 1.0 outputs and weights in every seed"
          % rule)
    print()


BASELINE_POINTS = 32


def main():
    parser = argparse.ArgumentParser(description="Rejoin study of the weight restart.")
    parser.add_argument("--points", type=int, default=16, choices=(16, 32, 64))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-baseline", action="store_true")
    parser.add_argument("--no-loops", action="store_true")
    parser.add_argument("--rules", default="1.1", help="settle rules besides 1.0: "
                        + ", ".join(GRADES))
    args = parser.parse_args()
    rules = args.rules.split(",")

    jobs = []
    if not args.no_baseline:
        jobs += [(seed, 40.0, leave, "1.0", BASELINE_POINTS)
                 for seed in SEEDS for leave in (True, False)]
    for _, snr in SCENARIOS:
        for seed in SEEDS:
            jobs += [(seed, snr, True, rule, args.points) for rule in ["1.0"] + rules]
            jobs += [(seed, snr, False, rule, args.points) for rule in ("1.0", rules[-1])]
    jobs = list(dict.fromkeys(jobs))

    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
        results = {r["job"]: r for r in pool.imap_unordered(run, jobs)}

    if not args.no_baseline:
        report_baseline(results)
    check_unchanged(results, args.points, rules[-1])
    summary = report_rejoin(results, args.points, ["1.0"] + rules)
    report_seeds(summary, "good", ["1.0"] + rules)
    for rule in rules:
        report_targets(summary, rule)

    if not args.no_loops:
        for rule in ("1.0", "1.1"):
            pm.REJOIN_SETTLE = rule != "1.0"
            kicks = loop_delays(args.points)
            print("Workload kicks, rule %s: %s" % (rule, ", ".join(
                "input %d, kicked output %d, first reaction %d, delay %d" % row
                for row in kicks)))
        print("Latency: every output in the kick windows equals the branch-0 input %d"
              " cycles earlier" % LATENCY)


if __name__ == "__main__":
    main()
