# ===========================================================================
# pdvc_model.py : cycle-based reference model of Pabna-DVC
# ===========================================================================

import math

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

DELAY_TO_X0 = 279
WINDOW_SHIFT = 276
TRACK_LEAD = 277
DECISION = 5
CORDIC_ENTRY = 5
HOLDOFF = 512
WRITTEN_FULL = 512
NO_POSITION = 255
HISTORY = 512

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
        41, 20, 10, 5, 3, 1, 1, 0)

EQUAL_SHARE = (0, 16384, 8192, 5461, 4096)

REG_CTRL = 0x0000
REG_PILOT = 0x0001
REG_CPE = 0x0002
REG_LMS = 0x0003
REG_STATUS = 0x0004
REG_MISSED = 0x0005
REG_WEIGHT = 0x0008
REG_CPE_PHASE = 0x000C
REG_COEF = 0x1000

RESET_CTRL = 0x000F
RESET_PILOT = 0x001B
RESET_CPE = 0x1031
RESET_LMS = 0x007B

ZERO_OUTPUT = (0, 0, 0, 0, 0)

# ---------------------------------------------------------------------------
# Open readings
# ---------------------------------------------------------------------------
# The specification leaves the details below open.  The model takes the
# simplest reading of each, and a flag selects the other reading where one is
# written out.
#
#  1  A ring read samples the register before the edge at which it is
#     performed (READ_BEFORE_EDGE).
#  2  written[b] counts every input capture with BR_EN as held before the
#     edge, and clears on a foreign group start at that edge.
#  3  A frame switch loads fpos with bpos[best] + 1 from before the edge
#     (SWITCH_TO_NEW_BPOS takes bpos[best] after the edge instead).
#  4  Accumulation, group decision, CORDIC turns and window shift are timed
#     from the edges T after which fpos is 0, and groups are counted from
#     reset, which is boundary 0.  A group whose position 0 was captured
#     before a switch has no T, so it gets no decision and good keeps its
#     value.  The shift of interval k expects group (k + 2) mod 4, counted at
#     T_k.  The three shifts after reset that replay the reset and the two
#     boundaries before it are not made, because every entry that they would
#     fill leaves the window before any interval can be included.
#  5  STATUS.MEASURED, good and valid change at T + 5, or at the next
#     boundary when it comes at T + 4 or earlier, and the lock bit of the
#     newest group is taken there.  MISSED takes the miss one edge later,
#     where it wins over a clear performed at that edge.
#  6  The wrong-angle clear fires at every bad group that follows a bad group
#     (CLEAR_SECOND_ONLY fires once per run).  A group with no branch
#     included is not bad.
#  7  The weights of leaving branches are added to the receiver and saturated
#     once (LEAVE_SUM_SAT_ONCE).
#  8  STATUS.ALIGNED shows hits >= 2 whether or not the branch is enabled
#     (ALIGNED_NEEDS_EN).
#  9  The input registers reset to 0, so the first symbol after a reset sees
#     a previous pilot flag of 0.
# 10  Clock gates, chip selects and stale SRAM words are not modelled.  They
#     cannot reach the ports, because a branch is included only for symbols
#     written while it was enabled and after 512 written symbols.

READ_BEFORE_EDGE = True
SWITCH_TO_NEW_BPOS = False
CLEAR_SECOND_ONLY = False
LEAVE_SUM_SAT_ONCE = True
ALIGNED_NEEDS_EN = False

# Release 1.1 settles a joining branch one interval after the restart.  False
# gives the release 1.0 weights exactly.
REJOIN_SETTLE = True

# Settle grades, tested in turn: the first (a, b, m, s) with
# a*err[j] <= b*err[r] moves (m*w[r]) >>> s from branch r to branch j.
SETTLE_GRADES = ((16, 19, 1, 1), (16, 27, 3, 3), (8, 19, 1, 3))

# Release 2.2 raises grades 2 and 3 by one step when the reference set holds
# a single branch.  False gives releases 1.1 to 2.1.
SETTLE_22 = False

# The interval error sums are 17 bits.  A frame switch can stretch an
# interval to 255 symbols, whose sum of 510 per symbol needs 17 bits.
ERROR_SUM_MASK = 0x1FFFF


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _sine_tables():
    quarter = [int(math.floor(4096 * math.sin(2 * math.pi * m / 1024) + 0.5))
               for m in range(257)]
    table = []
    for phi in range(65536):
        index = ((phi + 32) >> 6) & 1023
        quadrant = index >> 8
        offset = index & 255
        if quadrant == 0:
            sine, cosine = quarter[offset], quarter[256 - offset]
        elif quadrant == 1:
            sine, cosine = quarter[256 - offset], -quarter[offset]
        elif quadrant == 2:
            sine, cosine = -quarter[offset], -quarter[256 - offset]
        else:
            sine, cosine = -quarter[256 - offset], quarter[offset]
        table.append((cosine, sine))
    return table


COS_SIN = _sine_tables()


def linear_table(points):
    span = 128 // points
    rows = []
    for p in range(points):
        late = 32 * p * span + 16 * span - 64
        rows.append([0, 4096 - late, late, 0])
    return rows


def cordic_pair(token, first):
    x, y, z, branch = token
    for i in (first, first + 1):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), (z - ATAN[i]) & 0xFFFF
        else:
            x, y, z = x + (y >> i), y - (x >> i), (z + ATAN[i]) & 0xFFFF
    return (x, y, z, branch)


def slice_level(z):
    level = 2 * (z >> 5) + 1
    if level > 63:
        return 63
    if level < -63:
        return -63
    return level


def distance(level, error):
    if (level == 63 and error >= 0) or (level == -63 and error <= 0):
        return 16
    d = 16 - abs(error)
    return d if d > 0 else 0


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class PdvcModel:

    def __init__(self, interp_points=16):
        if interp_points not in (16, 32, 64):
            raise ValueError("INTERP_POINTS must be 16, 32 or 64")
        self.points = interp_points
        self.span = 128 // interp_points
        self.edge = 0
        self.stats = {"integ_sat": 0, "lf_sat": 0, "weight_high": 0, "weight_low": 0,
                      "y_sat": 0, "z_sat": 0, "out_sat": 0, "clears": 0,
                      "switches": 0, "restarts": 0, "settles": 0}
        self.clear_edges = []
        self.switch_edges = []
        self.boundary_edges = []
        self.settle_decisions = []
        self._reset_state()

    # -----------------------------------------------------------------------
    # Reset state
    # -----------------------------------------------------------------------

    def _reset_state(self):
        zero4 = (0, 0, 0, 0)
        self.br_en = RESET_CTRL
        self.pattern = RESET_PILOT
        self.cpe_reg = RESET_CPE
        self.lms = RESET_LMS
        self.missed = 0
        self.miss_pending = 0
        self.coef = [linear_table(self.points) for _ in range(4)]

        self.in_pilot = zero4
        self.bpos = zero4
        self.hits = zero4
        self.written = zero4
        self.fpos = 0
        self.holdoff = 0
        self.position = [NO_POSITION] * HISTORY
        self.symbols = [((0, 0, 0),) * 4] * HISTORY
        self.in_sym = ((0, 0, 0),) * 4

        self.group = 0
        self.group_of = [0] * HISTORY
        self.acc = ((0, 0),) * 4
        self.flags_and = zero4
        self.good = zero4
        self.valid = zero4
        self.measured = 0
        self.newest_lock = 0
        self.cord = (None,) * 9
        self.est_out = None
        self.newest = (0, 0, 0, 0)
        self.newest_valid = zero4
        self.newest_group = zero4

        self.win = ((0, 0, 0, 0),) * 4
        self.win_valid = ((0, 0, 0, 0),) * 4
        self.win_lock = 0
        no_tag = (0, 0, NO_POSITION)
        self.i1 = (((0,) * 9,) * 4, no_tag)
        self.i2 = (((0,) * 5,) * 4, no_tag)
        self.i3 = (zero4, no_tag)
        self.x0 = ((0, 0, 0),) * 4

        self.r1 = (zero4, zero4, zero4, no_tag)
        self.r2 = (zero4, zero4, zero4, zero4, no_tag)
        self.r3 = (((0, 0, 0, 0),) * 4, no_tag)
        self.r4 = (zero4, zero4, no_tag)
        self.c1 = (zero4, zero4, zero4, zero4, no_tag)
        self.c2 = (zero4, zero4, zero4, zero4, no_tag)
        self.c3 = (0, 0, zero4, zero4, no_tag)
        self.c4 = (0, 0, 1, 1, -16, -16, zero4, zero4, no_tag)
        self.pd = 0
        self.clear = 0
        self.group_big = 0
        self.bad_run = 0
        self.dec_flag = 0
        self.out = ZERO_OUTPUT
        self.integ = 0
        self.lf = 0
        self.cpe = zero4
        self.w = zero4
        self.err_sum = zero4
        self.first_set = 0
        self.steady = 0
        self.pending = 0
        self.settle = (0, 0, 0, 0)

    # -----------------------------------------------------------------------
    # Register access
    # -----------------------------------------------------------------------

    def read(self, addr):
        addr &= 0xFFFF
        if addr == REG_CTRL:
            return self.br_en
        if addr == REG_PILOT:
            return self.pattern
        if addr == REG_CPE:
            return self.cpe_reg
        if addr == REG_LMS:
            return self.lms
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_MISSED:
            return self.missed
        if REG_WEIGHT <= addr < REG_WEIGHT + 4:
            return self.w[addr - REG_WEIGHT] & 0xFFFF
        if addr == REG_CPE_PHASE:
            return (self.lf >> 4) & 0xFFFF
        if REG_COEF <= addr < REG_COEF + 1024:
            branch, offset = divmod(addr - REG_COEF, 256)
            point, tap = divmod(offset, 4)
            if point < self.points:
                return self.coef[branch][point][tap] & 0xFFFF
        return 0

    def status(self):
        aligned = 0
        for b in range(4):
            if self.hits[b] >= 2 and (not ALIGNED_NEEDS_EN or (self.br_en >> b) & 1):
                aligned |= 1 << b
        lock = any(self.hits[b] >= 2 and (self.br_en >> b) & 1 for b in range(4))
        return (aligned | (self.measured << 4) | (self.c1[4][0] << 8)
                | (int(lock) << 12) | (self.out[0] << 13))

    def _write(self, addr, data, new_miss):
        addr &= 0xFFFF
        data &= 0xFFFF
        if addr == REG_CTRL:
            self.br_en = data & 0xF
        elif addr == REG_PILOT:
            self.pattern = data & 0xFF
        elif addr == REG_CPE:
            self.cpe_reg = data
        elif addr == REG_LMS:
            self.lms = data & 0xFF
        elif addr == REG_MISSED:
            self.missed = (self.missed & ~data & 0xF) | new_miss
        elif REG_COEF <= addr < REG_COEF + 1024:
            branch, offset = divmod(addr - REG_COEF, 256)
            point, tap = divmod(offset, 4)
            if point < self.points:
                row = list(self.coef[branch][point])
                row[tap] = sign_extend(data, 14)
                self.coef[branch][point] = row

    # -----------------------------------------------------------------------
    # One rising edge of clk_sym
    # -----------------------------------------------------------------------

    def step(self, pins, reset_active=False, writes=(), reads=()):
        """pins: four (i, q, pilot, agc) tuples captured at this edge.
        writes: (addr, data) performed at this edge; reads: addresses.
        Returns the outputs after the edge and the read data."""
        e = self.edge
        self.edge = e + 1

        if reset_active:
            self._reset_state()
            return ZERO_OUTPUT, [None] * len(reads)

        read_data = [self.read(a) for a in reads] if READ_BEFORE_EDGE else None

        position = self.position
        br_en = self.br_en
        pattern = self.pattern
        cpe_reg = self.cpe_reg
        points = self.points
        span = self.span

        # branch alignment
        bpos = self.bpos
        hits = self.hits
        new_bpos = [0] * 4
        new_hits = [0] * 4
        new_written = [0] * 4
        in_pilot = self.in_pilot
        written = self.written
        for b in range(4):
            pilot = pins[b][2]
            start = pilot and not in_pilot[b]
            wrap = bpos[b] == 127
            count = written[b] + 1 if written[b] < WRITTEN_FULL else WRITTEN_FULL
            if not (br_en >> b) & 1:
                count = 0
            if start:
                new_bpos[b] = 0
                if wrap:
                    new_hits[b] = hits[b] + 1 if hits[b] < 3 else 3
                else:
                    new_hits[b] = 1
                    count = 0
            else:
                new_bpos[b] = (bpos[b] + 1) & 127
                new_hits[b] = 0 if wrap else hits[b]
            new_written[b] = count

        # frame timing
        fpos = self.fpos
        holdoff = self.holdoff
        active = [((br_en >> b) & 1) and hits[b] >= 2 for b in range(4)]
        lock = 1 if any(active) else 0

        n_cur = 0
        for b in range(4):
            if active[b] and bpos[b] == fpos:
                n_cur += 1
        best = -1
        n_best = 0
        for b in range(4):
            if active[b]:
                count = 0
                for c in range(4):
                    if active[c] and bpos[c] == bpos[b]:
                        count += 1
                if count > n_best:
                    best, n_best = b, count
        if best >= 0 and n_best > n_cur and holdoff == 0:
            if SWITCH_TO_NEW_BPOS:
                new_fpos = new_bpos[best]
            else:
                new_fpos = (bpos[best] + 1) & 127
            new_holdoff = HOLDOFF
            self.stats["switches"] += 1
            self.switch_edges.append(e)
        else:
            new_fpos = (fpos + 1) & 127
            new_holdoff = holdoff - 1 if holdoff else 0

        position[e & 511] = new_fpos
        boundary = new_fpos == 0
        if boundary:
            self.boundary_edges.append(e)
        group = self.group
        new_group = (group + 1) & 3 if boundary else group
        self.group_of[e & 511] = new_group

        # edges since the last boundary, up to 8
        since = next((j for j in range(1, 9) if position[(e - j) & 511] == 0), None)

        # pilot accumulation
        in_sym = self.in_sym
        acc = self.acc
        flags_and = self.flags_and
        new_acc = acc
        new_flags = flags_and
        for j in range(1, 5):
            if position[(e - j) & 511] == 0:
                neg_i = (pattern >> (2 * (j - 1))) & 1
                neg_q = (pattern >> (2 * (j - 1) + 1)) & 1
                new_acc = []
                new_flags = []
                for b in range(4):
                    i, q = in_sym[b][0], in_sym[b][1]
                    pi = -1 if neg_i else 1
                    pq = -1 if neg_q else 1
                    si = i * pi + q * pq
                    sq = q * pi - i * pq
                    if j == 1:
                        new_acc.append((si, sq))
                        new_flags.append(in_pilot[b])
                    else:
                        new_acc.append((acc[b][0] + si, acc[b][1] + sq))
                        new_flags.append(flags_and[b] & in_pilot[b])
                new_acc = tuple(new_acc)
                new_flags = tuple(new_flags)
                break

        # group decision
        good = self.good
        valid = self.valid
        new_good = good
        new_valid = valid
        new_measured = self.measured
        new_miss = 0
        new_newest_lock = self.newest_lock
        # A boundary at T + 4 or earlier decides the group as measured by no
        # branch, in place of the decision at T + 5.
        cut_short = boundary and since is not None and since < DECISION
        if since == DECISION or cut_short:
            new_good = [0] * 4
            new_valid = [0] * 4
            new_measured = 0
            for b in range(4):
                measured = (not cut_short and ((br_en >> b) & 1) and hits[b] >= 2
                            and bpos[b] == fpos and flags_and[b])
                if measured:
                    new_measured |= 1 << b
                    new_good[b] = good[b] + 1 if good[b] < 4 else 4
                    new_valid[b] = 1 if (new_good[b] >= 4 and written[b] >= WRITTEN_FULL) else 0
                elif ((br_en >> b) & 1) and lock:
                    new_miss |= 1 << b
            new_good = tuple(new_good)
            new_valid = tuple(new_valid)
            new_newest_lock = lock

        # CORDIC, one branch per turn
        cord = self.cord
        entry = None
        if since is not None and CORDIC_ENTRY <= since < CORDIC_ENTRY + 4:
            b = since - CORDIC_ENTRY
            ai, aq = acc[b]
            x = ai << 2
            y = aq << 2
            tag = (b, new_valid[b], group)
            if x < 0:
                entry = (-x, -y, 0x8000, tag)
            else:
                entry = (x, y, 0, tag)
        new_cord = [entry]
        for k in range(8):
            token = cord[k]
            new_cord.append(None if token is None else cordic_pair(token, 2 * k))
        new_cord = tuple(new_cord)

        last = cord[8]
        new_est_out = None if last is None else (last[2], last[3])
        est_out = self.est_out
        new_newest = self.newest
        new_newest_valid = self.newest_valid
        new_newest_group = self.newest_group
        if est_out is not None:
            phase, (b, group_valid, group_number) = est_out
            new_newest = list(new_newest)
            new_newest_valid = list(new_newest_valid)
            new_newest_group = list(new_newest_group)
            new_newest[b] = phase
            new_newest_valid[b] = group_valid
            new_newest_group[b] = group_number
            new_newest = tuple(new_newest)
            new_newest_valid = tuple(new_newest_valid)
            new_newest_group = tuple(new_newest_group)

        # window shift
        win = self.win
        win_valid = self.win_valid
        new_win = win
        new_win_valid = win_valid
        new_win_lock = self.win_lock
        if position[(e - WINDOW_SHIFT) & 511] == 0:
            newest = self.newest
            due = (self.group_of[(e - WINDOW_SHIFT) & 511] + 2) & 3
            arrived = [self.newest_valid[b] and self.newest_group[b] == due for b in range(4)]
            new_win = tuple((win[b][1], win[b][2], win[b][3], newest[b]) for b in range(4))
            new_win_valid = tuple((win_valid[b][1], win_valid[b][2], win_valid[b][3],
                                   1 if arrived[b] else 0) for b in range(4))
            new_win_lock = self.newest_lock

        # I1: differences and coefficients of the track point
        pos = position[(e - TRACK_LEAD) & 511]
        point = pos // span if pos < 128 else 0
        near_index = 1 if point < points // 2 else 2
        inc = 0
        rows = []
        coef = self.coef
        for b in range(4):
            wp = win[b]
            near = wp[near_index]
            c = coef[b][point]
            rows.append((((wp[0] - near + 32768) & 0xFFFF) - 32768,
                         ((wp[1] - near + 32768) & 0xFFFF) - 32768,
                         ((wp[2] - near + 32768) & 0xFFFF) - 32768,
                         ((wp[3] - near + 32768) & 0xFFFF) - 32768,
                         c[0], c[1], c[2], c[3], near))
            wv = win_valid[b]
            if wv[0] and wv[1] and wv[2] and wv[3]:
                inc |= 1 << b
        new_i1 = (tuple(rows), (inc, self.win_lock, pos))

        # I2: products
        rows, tag = self.i1
        new_i2 = (tuple((r[0] * r[4], r[1] * r[5], r[2] * r[6], r[3] * r[7], r[8])
                        for r in rows), tag)

        # I3: track point
        rows, tag = self.i2
        new_i3 = (tuple((r[4] + ((r[0] + r[1] + r[2] + r[3] + 2048) >> 12)) & 0xFFFF
                        for r in rows), tag)

        # X0: delayed symbol
        symbols = self.symbols
        symbols[e & 511] = tuple((p[0], p[1], p[3]) for p in pins)
        new_x0 = symbols[(e - DELAY_TO_X0) & 511]

        # R1: phase and AGC scaling
        theta, tag = self.i3
        x0 = self.x0
        cpe = self.cpe
        new_r1 = (tuple((theta[b] + cpe[b]) & 0xFFFF for b in range(4)),
                  tuple((x0[b][0] * x0[b][2] + 32) >> 6 for b in range(4)),
                  tuple((x0[b][1] * x0[b][2] + 32) >> 6 for b in range(4)),
                  tag)

        # R2: cosine and sine
        phi, xs_i, xs_q, tag = self.r1
        cs = [COS_SIN[p] for p in phi]
        new_r2 = (tuple(v[0] for v in cs), tuple(v[1] for v in cs), xs_i, xs_q, tag)

        # R3: products
        cos_, sin_, xs_i, xs_q, tag = self.r2
        new_r3 = (tuple((xs_i[b] * cos_[b], xs_q[b] * sin_[b], xs_q[b] * cos_[b],
                         xs_i[b] * sin_[b]) for b in range(4)), tag)

        # R4: derotated symbol
        prods, tag = self.r3
        y_i = []
        y_q = []
        for b in range(4):
            ic, qs, qc, is_ = prods[b]
            yi = (ic + qs + 2048) >> 12
            yq = (qc - is_ + 2048) >> 12
            if yi > 4095 or yi < -4096 or yq > 4095 or yq < -4096:
                self.stats["y_sat"] += 1
            y_i.append(sat(yi, 13))
            y_q.append(sat(yq, 13))
        new_r4 = (tuple(y_i), tuple(y_q), tag)

        # C1: weighting
        w = self.w
        y_i, y_q, tag_r4 = self.r4
        new_c1 = (tuple(w[b] * y_i[b] for b in range(4)),
                  tuple(w[b] * y_q[b] for b in range(4)), y_i, y_q, tag_r4)

        # C2: branch contributions
        m_i, m_q, yd_i, yd_q, tag = self.c1
        inc = tag[0]
        new_c2 = (tuple(((m_i[b] + 8192) >> 14) if (inc >> b) & 1 else 0 for b in range(4)),
                  tuple(((m_q[b] + 8192) >> 14) if (inc >> b) & 1 else 0 for b in range(4)),
                  yd_i, yd_q, tag)

        # C3: sum
        v_i, v_q, yd_i, yd_q, tag = self.c2
        zi = v_i[0] + v_i[1] + v_i[2] + v_i[3]
        zq = v_q[0] + v_q[1] + v_q[2] + v_q[3]
        if zi > 8191 or zi < -8192 or zq > 8191 or zq < -8192:
            self.stats["z_sat"] += 1
        new_c3 = (sat(zi, 14), sat(zq, 14), yd_i, yd_q, tag)

        # C4: slicer
        zi, zq, yd_i, yd_q, tag = self.c3
        pos = tag[2]
        if pos < 4:
            li = -37 if (pattern >> (2 * pos)) & 1 else 37
            lq = -37 if (pattern >> (2 * pos + 1)) & 1 else 37
        else:
            li = slice_level(zi)
            lq = slice_level(zq)
        new_c4 = (zi, zq, li, lq, zi - 16 * li, zq - 16 * lq, yd_i, yd_q, tag)

        # C5: phase detector, output register, wrong-angle check
        zi, zq, li, lq, ei, eq, yd_i, yd_q, tag = self.c4
        inc, interval_lock, pos = tag
        if inc:
            eei = 127 if ei > 127 else (-128 if ei < -128 else ei)
            eeq = 127 if eq > 127 else (-128 if eq < -128 else eq)
            new_pd = eeq * li - eei * lq
        else:
            new_pd = 0

        dec_flag = self.dec_flag
        if pos == 0:
            if interval_lock and inc:
                dec_flag = 1
            elif not interval_lock:
                dec_flag = 0

        clear_level = (cpe_reg >> 8) & 0xFF
        big = 1 if (abs(ei) > clear_level or abs(eq) > clear_level) else 0
        group_big = self.group_big
        bad_run = self.bad_run
        new_clear = 0
        if pos == 0:
            group_big = big
        elif pos < 4:
            group_big = group_big & big
        if pos == 3:
            if group_big and inc:
                bad_run = bad_run + 1 if bad_run < 3 else 3
            else:
                bad_run = 0
            new_clear = 1 if bad_run == 2 or (bad_run == 3 and not CLEAR_SECOND_ONLY) else 0

        if dec_flag:
            if inc:
                rel = 16 * min(distance(li, ei), distance(lq, eq))
                rel = 1 if rel < 1 else (255 if rel > 255 else rel)
            else:
                rel = 0
            oi = sat(zi, 12)
            oq = sat(zq, 12)
            if oi != zi or oq != zq:
                self.stats["out_sat"] += 1
            new_out = (1, 1 if pos < 4 else 0, rel, oq, oi)
        else:
            new_out = ZERO_OUTPUT

        # W: branch errors against the decision
        tag_r3 = self.r3[1]
        set_old = tag_r4[0]
        set_new = tag_r3[0]
        level_i = 16 * li
        level_q = 16 * lq
        errors = tuple(min(abs(yd_i[b] - level_i), 255) + min(abs(yd_q[b] - level_q), 255)
                       for b in range(4))

        # W: settle decision at delayed position 0
        pending = self.pending
        go = self.settle[0]
        new_settle = (0,) + self.settle[1:]
        if pos == 0:
            first_set = self.first_set
            joiners = pending & first_set
            refs = first_set & ~pending
            if self.steady and joiners:
                j = (joiners & -joiners).bit_length() - 1
                pending &= ~(1 << j)
                decision = [e, j, -1, self.err_sum[j], None, 0, 0]
                if refs:
                    r = -1
                    for b in range(4):
                        if (refs >> b) & 1 and (r < 0 or w[b] > w[r]):
                            r = b
                    grade = self._grade(self.err_sum[j], self.err_sum[r], refs)
                    # A restart at this same edge changes the weights that
                    # the transfer was sized from, so it drops the transfer.
                    if grade and set_new == set_old:
                        times, shift = SETTLE_GRADES[grade - 1][2:]
                        new_settle = (1, j, r, (times * w[r]) >> shift)
                    decision[2:] = [r, self.err_sum[j], self.err_sum[r], grade,
                                    new_settle[3] if new_settle[0] else 0]
                if REJOIN_SETTLE:
                    self.settle_decisions.append(tuple(decision))
            new_err_sum = errors
            new_first_set = inc
            new_steady = 1
        else:
            new_err_sum = tuple((self.err_sum[b] + errors[b]) & ERROR_SUM_MASK
                                for b in range(4))
            new_first_set = self.first_set
            new_steady = self.steady & (inc == self.first_set)
        if not REJOIN_SETTLE:
            go = 0
            new_settle = (0, 0, 0, 0)

        # W: LMS update, weight restart or settle transfer
        if set_new != set_old:
            self.stats["restarts"] += 1
            new_w = self._restart(w, set_old, set_new)
            stay = set_old & set_new
            pending = (pending & stay) | ((set_new & ~set_old) if stay else 0)
            if not REJOIN_SETTLE:
                pending = 0
        else:
            both = inc & set_old
            if go:
                _, j, r, amount = self.settle
                both &= ~((1 << j) | (1 << r))
            if both:
                # PILOT_SHIFT on pilot symbols, MU_SHIFT on data symbols
                shift = (self.lms >> 4) & 0xF if pos < 4 else self.lms & 0xF
                sgi = (ei > 0) - (ei < 0)
                sgq = (eq > 0) - (eq < 0)
                new_w = list(w)
                for b in range(4):
                    if (both >> b) & 1:
                        x = sgi * yd_i[b] + sgq * yd_q[b]
                        delta = (x + (1 << (shift - 1))) >> shift if shift else x
                        value = w[b] - delta
                        if value > 32767:
                            self.stats["weight_high"] += 1
                            value = 32767
                        elif value < -32768:
                            self.stats["weight_low"] += 1
                            value = -32768
                        new_w[b] = value
                new_w = tuple(new_w)
            else:
                new_w = w
            if go:
                new_w = list(new_w)
                new_w[j] = self._settle_sat(w[j] + amount)
                new_w[r] = self._settle_sat(w[r] - amount)
                new_w = tuple(new_w)
                self.stats["settles"] += 1

        # C6: loop filter
        if self.clear:
            new_integ = 0
            new_lf = 0
            self.stats["clears"] += 1
            self.clear_edges.append(e)
        else:
            pd = self.pd
            kp = cpe_reg & 0xF
            ki = (cpe_reg >> 4) & 0xF
            new_integ = self.integ + (pd >> ki)
            if new_integ > 524287 or new_integ < -524288:
                self.stats["integ_sat"] += 1
                new_integ = 524287 if new_integ > 0 else -524288
            new_lf = new_integ + (pd >> kp)
            if new_lf > 524287 or new_lf < -524288:
                self.stats["lf_sat"] += 1
                new_lf = 524287 if new_lf > 0 else -524288

        # C7: broadcast to the derotators
        value = (self.lf >> 4) & 0xFFFF
        new_cpe = (value, value, value, value)

        # commit
        self.in_pilot = tuple(p[2] for p in pins)
        self.in_sym = tuple((p[0], p[1]) for p in pins)
        self.bpos = tuple(new_bpos)
        self.hits = tuple(new_hits)
        self.written = tuple(new_written)
        self.fpos = new_fpos
        self.holdoff = new_holdoff
        self.group = new_group
        self.acc = new_acc
        self.flags_and = new_flags
        self.good = new_good
        self.valid = new_valid
        self.measured = new_measured
        self.newest_lock = new_newest_lock
        self.cord = new_cord
        self.est_out = new_est_out
        self.newest = new_newest
        self.newest_valid = new_newest_valid
        self.newest_group = new_newest_group
        self.win = new_win
        self.win_valid = new_win_valid
        self.win_lock = new_win_lock
        self.i1 = new_i1
        self.i2 = new_i2
        self.i3 = new_i3
        self.x0 = new_x0
        self.r1 = new_r1
        self.r2 = new_r2
        self.r3 = new_r3
        self.r4 = new_r4
        self.c1 = new_c1
        self.c2 = new_c2
        self.c3 = new_c3
        self.c4 = new_c4
        self.pd = new_pd
        self.clear = new_clear
        self.group_big = group_big
        self.bad_run = bad_run
        self.dec_flag = dec_flag
        self.out = new_out
        self.integ = new_integ
        self.lf = new_lf
        self.cpe = new_cpe
        self.w = new_w
        self.err_sum = new_err_sum
        self.first_set = new_first_set
        self.steady = new_steady
        self.pending = pending
        self.settle = new_settle
        miss = self.miss_pending
        self.miss_pending = new_miss
        self.missed |= miss

        if not READ_BEFORE_EDGE:
            read_data = [self.read(a) for a in reads]
        for addr, data in writes:
            self._write(addr, data, miss)
        return new_out, read_data

    def _grade(self, error, ref_error, refs):
        for k, (scale_j, scale_r, _, _) in enumerate(SETTLE_GRADES):
            if scale_j * error <= scale_r * ref_error:
                break
        else:
            return 0
        # A single reference makes the decisions by itself, so its own error
        # reads low against the joiner's.
        if SETTLE_22 and k and not refs & (refs - 1):
            k -= 1
        return k + 1

    def _settle_sat(self, value):
        if value > 32767:
            self.stats["weight_high"] += 1
        elif value < -32768:
            self.stats["weight_low"] += 1
        return sat(value, 16)

    def _restart(self, w, set_old, set_new):
        members_new = [b for b in range(4) if (set_new >> b) & 1]
        if set_new == 0:
            return w
        stay = set_old & set_new
        if set_old == 0 or stay == 0:
            share = EQUAL_SHARE[len(members_new)]
            return tuple(share if (set_new >> b) & 1 else 0 for b in range(4))
        new_w = list(w)
        receiver = -1
        for b in range(4):
            if (stay >> b) & 1 and (receiver < 0 or w[b] > w[receiver]):
                receiver = b
        leaving = set_old & ~set_new
        gift = [w[b] for b in range(4) if (leaving >> b) & 1]
        if LEAVE_SUM_SAT_ONCE:
            total = w[receiver] + sum(gift)
        else:
            total = w[receiver]
            for value in gift:
                total = sat(total + value, 16)
        if total > 32767:
            self.stats["weight_high"] += 1
        elif total < -32768:
            self.stats["weight_low"] += 1
        new_w[receiver] = sat(total, 16)
        for b in range(4):
            if (leaving >> b) & 1:
                new_w[b] = 0
            elif (set_new >> b) & 1 and not (set_old >> b) & 1:
                new_w[b] = 0
        return tuple(new_w)

    # -----------------------------------------------------------------------
    # Whole-state view, for comparing two runs
    # -----------------------------------------------------------------------

    def state_key(self):
        skip = ("edge", "stats", "clear_edges", "switch_edges", "boundary_edges",
                "settle_decisions", "position", "symbols", "group_of")
        items = tuple((k, repr(v)) for k, v in sorted(self.__dict__.items()) if k not in skip)
        e = self.edge
        recent = tuple((self.position[(e - k) & 511], self.group_of[(e - k) & 511])
                       for k in range(1, 300))
        delayed = tuple(self.symbols[(e - k) & 511] for k in range(1, 300))
        return items, recent, delayed
