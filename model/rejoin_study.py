# ===========================================================================
# rejoin_study.py : rejoin weights and settle grades of the releases
# ===========================================================================

import argparse
import array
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
GRADE_LENGTH = 12000
SEEDS = (1, 2, 3, 4, 5, 6)
BASELINE_SEEDS = SEEDS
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

# (name, SNR of the staying branches, SNR of the joiner)
SCENARIOS = (("good", 40.0, 40.0), ("weak", 40.0, 20.0), ("mid37", 40.0, 37.0),
             ("mid36", 40.0, 36.0), ("mid34", 40.0, 34.0), ("mid30", 40.0, 30.0),
             ("equal37", 37.0, 37.0), ("equal36", 36.0, 36.0), ("equal34", 34.0, 34.0),
             ("equal30", 30.0, 30.0))
SNR = {name: (staying, joiner) for name, staying, joiner in SCENARIOS}
EQUAL = ("good", "equal37", "equal36", "equal34", "equal30")

# Branches 0 to count-1 stay, the joiner is branch 3, and the branches
# between are disabled from the table load on.
STAYING = (1, 2, 3)

# Settle grades of each rule.  The draft is the first 1.1 rule.
DRAFT_GRADES = ((16, 19, 1, 1), (16, 27, 1, 2), (8, 19, 1, 3))
RELEASE_GRADES = pm.SETTLE_GRADES

DATA = 1
WRONG = 2


# ---------------------------------------------------------------------------
# Rules tried beside release 2.2
# ---------------------------------------------------------------------------

def single(refs):
    return not refs & (refs - 1)


class TwoStepModel(pm.PdvcModel):
    """A single reference gives grade 1 wherever 1.1 gives a grade."""

    def _grade(self, error, ref_error, refs):
        grade = super()._grade(error, ref_error, refs)
        return 1 if grade and single(refs) else grade


class FloorModel(pm.PdvcModel):
    """Release 2.2, and a single reference gives grade 2 where 1.1 gives none."""

    def _grade(self, error, ref_error, refs):
        grade = super()._grade(error, ref_error, refs)
        return 2 if not grade and single(refs) else grade


# The donor-level rule needs two comparators and a level test that the
# settle does not have.  DONOR_LEVEL lies halfway between the largest donor
# sum beside one 40 dB branch and the smallest beside one 34 dB branch in
# seeds 1 to 24.
DONOR_LEVEL = 1832


class LevelModel(pm.PdvcModel):
    """A single reference grades by its own error: at DONOR_LEVEL or more,
    grade 1 up to 19/8 and grade 2 up to 27/8, below it grade 1 up to 21/16
    and grade 2 up to 19/8."""

    def _grade(self, error, ref_error, refs):
        if not single(refs):
            return super()._grade(error, ref_error, refs)
        if ref_error >= DONOR_LEVEL:
            limits = ((8, 19), (8, 27))
        else:
            limits = ((16, 21), (8, 19))
        for grade, (scale_j, scale_r) in enumerate(limits, 1):
            if scale_j * error <= scale_r * ref_error:
                return grade
        return 0


MODELS = {"1.0": pm.PdvcModel, "draft": pm.PdvcModel, "1.1": pm.PdvcModel,
          "2.2": pm.PdvcModel, "two-step": TwoStepModel, "floor": FloorModel,
          "level": LevelModel}
RULES = tuple(MODELS)


def use_rule(rule):
    if rule not in MODELS:
        raise ValueError("unknown rule %s" % rule)
    pm.REJOIN_SETTLE = rule != "1.0"
    pm.SETTLE_GRADES = DRAFT_GRADES if rule == "draft" else RELEASE_GRADES
    pm.SETTLE_22 = rule in ("2.2", "floor")
    return MODELS[rule]


def build(seed, name, leave):
    staying_snr, joiner_snr = SNR[name]
    link = gc.Link(LENGTH, seed)
    rng = random.Random(seed * 7 + 3)
    snr = [staying_snr, staying_snr, staying_snr, joiner_snr]
    for b in range(4):
        link.add_phase([b], 0, LENGTH, rng.uniform(-math.pi, math.pi))
        gc.normalized(link, b, 0, rng.uniform(0.6, 1.3))
        link.fill(link.snr_db, [b], 0, LENGTH, snr[b])
        link.add_wiener(b, 0, STEP_SD, seed * 8 + b)
    if leave:
        gc.drop_last_pilot_flag(link, [JOINER], LEAVE_GROUP)
    return link, snr


def run(task):
    seed, name, staying, leave, rule, points, length = task
    model_class = use_rule(rule)
    link, snr = build(seed, name, leave)
    pins = link.pins()
    model = model_class(points)
    marks = bytearray(length)
    # s16 weights of the four branches after every edge
    weights = array.array("h")
    included = bytearray(length)
    for n in range(length):
        # The tables and the enables are loaded straight after the power-on
        # reset, as the ring would load them before the first pilot group.
        if n == CONFIGURE:
            for b in range(4):
                model.coef[b] = [list(row) for row in wiener.table(points, STEP_SD, snr[b])]
            model.br_en = ((1 << staying) - 1) | (1 << JOINER)
        included[n] = model.c4[8][0]
        out, _ = model.step(pins[n], n < CONFIGURE)
        weights.extend(model.w)
        valid, pilot, rel, q, i = out
        if valid and not pilot and n >= LATENCY:
            li, lq = link.levels[n - LATENCY]
            wrong = pm.slice_level(i) != li or pm.slice_level(q) != lq
            marks[n] = WRONG if wrong else DATA
    return {"task": task, "marks": bytes(marks), "weights": weights,
            "included": bytes(included), "settles": list(model.settle_decisions)}


def job(seed, name, staying, leave, rule, points, length=LENGTH):
    return (seed, name, staying, leave, rule, points, length)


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
    for n in range(SETTLED_FROM - 2000, len(result["included"])):
        on = result["included"][n] & bit
        if left is None and not on:
            left = n
        elif left is not None and on:
            return left, n
    raise AssertionError("branch %d does not rejoin" % JOINER)


def percent(wrong, total):
    return 100.0 * wrong / total if total else float("nan")


def joiner_settle(result):
    """The joiner's settle after its leave: (edge, j, r, err_j, err_r, grade, T)."""
    left, _ = leave_and_join(result)
    found = [d for d in result["settles"] if d[0] >= left and d[1] == JOINER]
    if len(found) != 1:
        raise AssertionError("%s: %d settles of the joiner" % (result["task"], len(found)))
    return found[0]


def joiner_weight(result, n):
    return result["weights"][4 * n + JOINER]


def rejoin_figures(leave, steady):
    """Window figures of one seed against the run without the leave."""
    left, join = leave_and_join(leave)
    stop = join + WINDOW
    weight = joiner_weight(leave, stop - 1)
    held = joiner_weight(steady, stop - 1)
    # Run 4 timed its weights from the restart edges, five edges before the
    # first output of the new set.
    restart_left = left - RESTART_TO_OUTPUT
    restart_join = join - RESTART_TO_OUTPUT
    before = [joiner_weight(leave, n) for n in
              range(restart_left - STEADY_SPAN[0], restart_left - STEADY_SPAN[1])]
    return {"left": left, "join": join,
            "window": errors(leave, join, stop), "steady": errors(steady, join, stop),
            "weight": weight, "held": held,
            "late": joiner_weight(leave, restart_join + LATE_WEIGHT),
            "before": sum(before) / len(before),
            "settled": errors(leave, SETTLED_FROM, LENGTH),
            "settled_steady": errors(steady, SETTLED_FROM, LENGTH),
            "settles": [d for d in leave["settles"] if d[0] >= left]}


def total(rows, key):
    wrong = sum(row[key][0] for row in rows)
    count = sum(row[key][1] for row in rows)
    return wrong, count


def grade_text(grade):
    return str(grade) if grade else "-"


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

BASELINE_POINTS = 32


def report_baseline(results):
    print("Release 1.0 baseline, %d points, seeds %s" % (BASELINE_POINTS, list(BASELINE_SEEDS)))
    print("  %-6s %12s %12s %10s %10s" % ("seed", "SER leave %", "SER no %", "w +1700", "w before"))
    rows = []
    for seed in BASELINE_SEEDS:
        leave = results[job(seed, "good", 3, True, "1.0", BASELINE_POINTS)]
        steady = results[job(seed, "good", 3, False, "1.0", BASELINE_POINTS)]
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


def report_rejoin(results, points, rules, staying):
    print("Rejoin of branch %d with %d staying, %d points, window of %d output cycles"
          " from the join, seeds %s" % (JOINER, staying, points, WINDOW, list(SEEDS)))
    print("  %-14s %-8s %10s %7s %7s %6s %7s %7s %7s  %s"
          % ("joiner", "rule", "errors", "SER %", "steady", "ratio", "weight", "steady",
             "w/w", "grade (seed: grade)"))
    summary = {}
    for name, staying_snr, joiner_snr in SCENARIOS:
        for rule in rules:
            rows = []
            for seed in SEEDS:
                leave = results[job(seed, name, staying, True, rule, points)]
                steady = results[job(seed, name, staying, False, "1.0", points)]
                rows.append(rejoin_figures(leave, steady))
            wrong, count = total(rows, "window")
            base, base_count = total(rows, "steady")
            ratio = wrong / base if base else float("inf")
            weight = sum(r["weight"] for r in rows)
            held = sum(r["held"] for r in rows)
            worst = min(r["weight"] / r["held"] for r in rows)
            shares = " ".join("%d:%s" % (seed, ",".join(grade_text(d[5]) for d in r["settles"])
                                         or "-") for seed, r in zip(SEEDS, rows))
            print("  %-14s %-8s %5d/%-4d %7.3f %7.3f %6.2f %7d %7d %7.4f  %s"
                  % ("%s %.0f/%.0f" % (name, staying_snr, joiner_snr), rule, wrong, base,
                     percent(wrong, count), percent(base, base_count), ratio, weight, held,
                     worst, shares))
            summary[(name, rule)] = {"wrong": wrong, "base": base, "count": count,
                                     "ratio": ratio, "weight": weight, "held": held,
                                     "worst": worst, "rows": rows}
    print("  joiner: name, staying and joiner SNR in dB; errors, SER and weights summed over"
          " the seeds, joined run against the run without the leave; w/w: lowest per-seed"
          " ratio of the weights")
    print()
    return summary


def report_seeds(summary, name, rules, staying):
    print("Per seed, %s joiner, %d staying: window errors joined/steady, weight/steady at the"
          " window end" % (name, staying))
    for rule in rules:
        rows = summary[(name, rule)]["rows"]
        cells = ["%d: %d/%d %d/%d" % (seed, row["window"][0], row["steady"][0], row["weight"],
                                      row["held"]) for seed, row in zip(SEEDS, rows)]
        print("  %-8s %s" % (rule, "  ".join(cells)))
    print()


def report_donor(results, points):
    """Interval error sums at the joiner's settle, release 1.1."""
    print("Error sums at the joiner's settle, rule 1.1, %d points, seeds %s"
          % (points, list(SEEDS)))
    print("  %-14s %7s %15s %15s" % ("joiner", "staying", "err_r", "err_j/err_r"))
    for staying in STAYING:
        for name, staying_snr, joiner_snr in SCENARIOS:
            found = [joiner_settle(results[job(seed, name, staying, True, "1.1", points)])
                     for seed in SEEDS]
            ratios = [d[3] / d[4] for d in found]
            print("  %-14s %7d %7d..%-6d %7.2f..%-6.2f"
                  % ("%s %.0f/%.0f" % (name, staying_snr, joiner_snr), staying,
                     min(d[4] for d in found), max(d[4] for d in found), min(ratios),
                     max(ratios)))
    print("  err_r: error sum of the donor over the joiner's first full interval, err_j that"
          " of the joiner")
    print()


def equal_grades(results, rule, name, staying, seeds, points):
    """Joiner settles of the equal-joiner runs, one per seed."""
    found = []
    for seed in seeds:
        full = job(seed, name, staying, True, rule, points)
        short = job(seed, name, staying, True, rule, points, GRADE_LENGTH)
        found.append(joiner_settle(results[full if full in results else short]))
    return found


def modal(grades):
    return max(sorted(set(grades)), key=grades.count)


def report_grades(results, rules, seeds, points):
    """Grades of equal joiners by staying count, and the goal against three."""
    print("Grades of equal joiners, %d points, seeds %d to %d" % (points, seeds[0], seeds[-1]))
    print("  %-8s %-8s %7s %13s %13s %6s %5s %5s %5s %5s  %s"
          % ("joiner", "rule", "staying", "err_j/err_r", "mean", "mode", "1", "2", "3", "-",
             "same as 3 staying"))
    goal = {}
    for name in EQUAL:
        for rule in rules:
            three = [d[5] for d in equal_grades(results, rule, name, 3, seeds, points)]
            for staying in STAYING:
                found = equal_grades(results, rule, name, staying, seeds, points)
                grades = [d[5] for d in found]
                ratios = [d[3] / d[4] for d in found]
                same = sum(a == b for a, b in zip(grades, three))
                print("  %-8s %-8s %7d %6.2f..%-5.2f %13.2f %6s %5d %5d %5d %5d  %d of %d"
                      % ("%.0f dB" % SNR[name][1], rule, staying, min(ratios), max(ratios),
                         sum(ratios) / len(ratios), grade_text(modal(grades)),
                         grades.count(1), grades.count(2), grades.count(3), grades.count(0),
                         same, len(seeds)))
                goal[(name, rule, staying)] = (modal(grades), modal(three), same)
    print("  err_j/err_r: interval error sum of the joiner over that of the donor; mode: the"
          " commonest grade, - none; same: seeds whose grade equals that with three staying")
    print()
    return goal


def report_targets(summaries, goal, rule):
    checks = []
    for staying in STAYING:
        summary = summaries[staying]
        good, weak10, weak = (summary[("good", rule)], summary[("weak", "1.0")],
                              summary[("weak", rule)])
        checks += [
            ("%d staying, good rejoin, SER at most twice steady" % staying,
             good["wrong"] <= 2 * good["base"],
             "%d errors against %d" % (good["wrong"], good["base"])),
            ("%d staying, good rejoin, weight half of steady" % staying, good["worst"] >= 0.5,
             "lowest ratio %.4f" % good["worst"]),
            ("%d staying, weak rejoin, SER no higher than 1.0" % staying,
             weak["wrong"] <= weak10["wrong"],
             "%d against %d errors" % (weak["wrong"], weak10["wrong"])),
        ]
        if rule not in ("1.1", "draft"):
            for name, _, _ in SCENARIOS:
                before, after = summary[(name, "1.1")], summary[(name, rule)]
                seeds = " ".join("%d:%+d" % (seed, a["window"][0] - b["window"][0])
                                 for seed, a, b in zip(SEEDS, after["rows"], before["rows"]))
                checks.append(("%d staying, %s, errors no more than 1.1" % (staying, name),
                               after["wrong"] <= before["wrong"],
                               "%d against %d (%s)" % (after["wrong"], before["wrong"], seeds)))
                if name in EQUAL:
                    checks.append(("%d staying, %s, lowest w/w no lower than 1.1"
                                   % (staying, name), after["worst"] >= before["worst"],
                                   "%.4f against %.4f" % (after["worst"], before["worst"])))
    for name in EQUAL:
        mode, three, same = goal[(name, rule, 1)]
        checks.append(("1 staying, %s, commonest grade as with 3 staying" % name,
                       mode == three, "%s against %s" % (grade_text(mode), grade_text(three))))
    print("Targets, rule %s" % rule)
    for text, ok, detail in checks:
        print("  %-58s %-7s %s" % (text, "met" if ok else "MISSED", detail))
    print()


def check_unchanged(results, points, rule):
    """Runs without a leave never settle, so every rule gives the 1.0 bits."""
    for seed in SEEDS:
        for name, _, _ in SCENARIOS:
            for staying in STAYING:
                a = results[job(seed, name, staying, False, "1.0", points)]
                b = results[job(seed, name, staying, False, rule, points)]
                if a["marks"] != b["marks"] or a["weights"] != b["weights"] or b["settles"]:
                    raise AssertionError("seed %d, %s, %d staying: rule %s differs without a"
                                         " leave" % (seed, name, staying, rule))
    print("Runs without a leave: rule %s gives the 1.0 outputs and weights in every seed,"
          " scenario and staying count" % rule)
    print()


def main():
    global SEEDS
    parser = argparse.ArgumentParser(description="Rejoin study of the weight restart and"
                                     " settle.")
    parser.add_argument("--points", type=int, default=16, choices=(16, 32, 64))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-baseline", action="store_true")
    parser.add_argument("--no-loops", action="store_true")
    parser.add_argument("--rules", default="1.1,2.2", help="settle rules besides 1.0: "
                        + ", ".join(RULES[1:]))
    parser.add_argument("--seeds", default=str(len(SEEDS)), help="seeds 1 to N, or A-B")
    parser.add_argument("--grade-seeds", type=int, default=0,
                        help="seeds 1 to N for the grades of equal joiners besides --seeds")
    args = parser.parse_args()
    first, _, last = args.seeds.rpartition("-")
    SEEDS = tuple(range(int(first or 1), int(last) + 1))
    rules = args.rules.split(",")
    for rule in rules:
        use_rule(rule)
    if "1.1" not in rules and any(rule not in ("1.0", "draft") for rule in rules):
        parser.error("rules after 1.1 are judged against 1.1")
    grade_seeds = tuple(sorted(set(SEEDS) | set(range(1, args.grade_seeds + 1))))

    jobs = []
    if not args.no_baseline:
        jobs += [job(seed, "good", 3, leave, "1.0", BASELINE_POINTS)
                 for seed in BASELINE_SEEDS for leave in (True, False)]
    for name, _, _ in SCENARIOS:
        for staying in STAYING:
            for seed in SEEDS:
                jobs += [job(seed, name, staying, True, rule, args.points)
                         for rule in ["1.0"] + rules]
                jobs += [job(seed, name, staying, False, rule, args.points)
                         for rule in ["1.0"] + rules]
            jobs += [job(seed, name, staying, True, rule, args.points, GRADE_LENGTH)
                     for seed in grade_seeds if seed not in SEEDS and name in EQUAL
                     for rule in rules]
    jobs = list(dict.fromkeys(jobs))

    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
        results = {r["task"]: r for r in pool.imap_unordered(run, jobs, chunksize=4)}

    if not args.no_baseline:
        report_baseline(results)
    for rule in rules:
        check_unchanged(results, args.points, rule)
    summaries = {}
    for staying in STAYING:
        summaries[staying] = report_rejoin(results, args.points, ["1.0"] + rules, staying)
        report_seeds(summaries[staying], "good", ["1.0"] + rules, staying)
    if "1.1" in rules:
        report_donor(results, args.points)
    goal = report_grades(results, rules, grade_seeds, args.points)
    for rule in rules:
        report_targets(summaries, goal, rule)

    if not args.no_loops:
        for rule in ["1.0"] + [rule for rule in rules if MODELS[rule] is pm.PdvcModel]:
            use_rule(rule)
            kicks = loop_delays(args.points)
            print("Workload kicks, rule %s: %s" % (rule, ", ".join(
                "input %d, kicked output %d, first reaction %d, delay %d" % row
                for row in kicks)))
        print("Latency: every output in the kick windows equals the branch-0 input %d"
              " cycles earlier" % LATENCY)


if __name__ == "__main__":
    main()
