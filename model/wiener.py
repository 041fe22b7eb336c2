# ===========================================================================
# wiener.py : Wiener phase interpolation coefficients
# ===========================================================================

import argparse
import math

PILOT_LEVEL = 37
LEVEL_LSB = 16
QAM_POWER = 2 * LEVEL_LSB * LEVEL_LSB * 1365


def _solve(matrix, rhs):
    n = len(rhs)
    a = [row[:] + [rhs[i]] for i, row in enumerate(matrix)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        if abs(a[col][col]) < 1e-18:
            raise ValueError("singular system")
        for r in range(n):
            if r != col:
                factor = a[r][col] / a[col][col]
                for k in range(col, n + 1):
                    a[r][k] -= factor * a[col][k]
    return [a[i][n] / a[i][i] for i in range(n)]


def pilot_phase_variance(snr_db):
    """Variance (rad^2) of the phase of one four-symbol pilot sum."""
    noise_axis = QAM_POWER / (2 * 10 ** (snr_db / 10))
    amplitude = PILOT_LEVEL * LEVEL_LSB * math.sqrt(2)
    return noise_axis / (4 * amplitude * amplitude)


def point_weights(point, points, step_sd, snr_db):
    """Four taps for track point `point`, summing to one.

    The phase is a Wiener process with `step_sd` rad per symbol.  The target
    is the mean phase over the point's symbols, and each pilot group gives the
    mean phase over its four symbols plus independent measurement noise."""
    span = 128 // points
    target = [point * span + k for k in range(span)]
    groups = [[128 * (j - 1) + k for k in range(4)] for j in range(4)]
    var_step = step_sd * step_sd
    var_meas = pilot_phase_variance(snr_db)

    def cross(a, b):
        return sum(abs(s - t) for s in a for t in b) / (len(a) * len(b))

    # E[(target - g_i)(target - g_j)] for the Wiener process
    m = [[0.0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            value = 0.5 * var_step * (cross(target, groups[i]) + cross(target, groups[j])
                                      - cross(groups[i], groups[j])
                                      - 0.5 * cross(target, target)
                                      - 0.5 * cross(target, target))
            m[i][j] = value + (var_meas if i == j else 0.0)

    # minimise c'Mc subject to sum(c) = 1
    kkt = [[2 * m[i][j] for j in range(4)] + [1.0] for i in range(4)]
    kkt.append([1.0, 1.0, 1.0, 1.0, 0.0])
    solution = _solve(kkt, [0.0, 0.0, 0.0, 0.0, 1.0])
    return solution[:4]


def quantize(weights):
    taps = [int(math.floor(c * 4096 + 0.5)) for c in weights]
    for tap in taps:
        if not -8192 <= tap <= 8191:
            raise ValueError("coefficient outside s14")
    return taps


def table(points, step_sd, snr_db):
    return [quantize(point_weights(p, points, step_sd, snr_db)) for p in range(points)]


def main():
    parser = argparse.ArgumentParser(description="Print a Wiener interpolation table.")
    parser.add_argument("--points", type=int, default=32, choices=(16, 32, 64))
    parser.add_argument("--step-sd", type=float, default=0.002)
    parser.add_argument("--snr-db", type=float, default=30.0)
    args = parser.parse_args()
    for p, taps in enumerate(table(args.points, args.step_sd, args.snr_db)):
        print("%2d  %6d %6d %6d %6d" % (p, *taps))


if __name__ == "__main__":
    main()
