.. ===========================================================================
.. specification.rst : Pabna-DVC block specification
.. ===========================================================================

==================================
Pabna-DVC diversity combiner block
==================================

1 Design
========

Pabna-DVC combines the four diversity branches of a long-haul microwave
modem. Each branch demodulator delivers one timing-recovered symbol per symbol
clock (12-bit I and Q, a pilot flag and a 7-bit AGC tag). The block delays
every branch by a little more than two pilot intervals, measures the phase of
each branch's pilot groups, interpolates a phase track for each branch,
derotates the delayed symbols and combines them with adaptive real weights. A
decision-directed common-phase loop removes the phase that the branches share.
One combined symbol leaves per clock toward the LDPC decoder, with a reliability
byte, so the block runs at 84 MBd.

The block is one flat level named ``pdvc``. It holds about 57,400 standard cells
and eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and is signed off in
sky130hd at 84 MHz (ss, 1.60 V, 100 C).

This document describes release 2.0. Its function is that of release 1.1,
which added the settle of a joining branch to release 1.0 (section 2.9).
Release 2.0 adds clock gates to the register groups that load on few edges
(section 2.10), and its ports give the same bits as release 1.1's in every
cycle. The ports, the ring framing and the register map are the same in all
three releases.

The ports, the ring framing and the register map are given in the interface
document (Pabna-DVC interface, sections 2 to 5). This document gives the
function, the cycle timing, the arithmetic, the clocks and the physical plan.
The arithmetic below is exact: the reference model and the RTL give the same
bits on every port in every cycle.

1.1 Number formats
------------------

Every signed quantity is two's complement. The notation used below is listed
in the following table.

=================  ==========================================================
Notation           Meaning
=================  ==========================================================
``sN``, ``uN``     signed or unsigned N-bit integer
``a >>> n``        arithmetic shift right (rounds toward minus infinity)
``rnd(a, n)``      ``(a + 2**(n-1)) >>> n``, round half up; ``rnd(a, 0) = a``
``satN(a)``        clamp ``a`` to the range of ``sN``
``wrap16(a)``      ``a`` modulo 2**16, read as ``s16``
angle              ``u16`` binary angle, 2**16 units per turn
=================  ==========================================================

All phases are binary angles, so sums and differences of phases wrap modulo
one turn with no extra logic. A pilot phase is therefore unwrapped against any
other phase simply by forming ``wrap16`` of the difference.

2 Operation
===========

2.1 Symbol time and frame timing
--------------------------------

Cycle ``t`` is the rising edge of ``clk_sym`` at which the input register of
each branch captures the branch pins. Symbol ``n`` of a branch is the one
captured at edge ``n``.

Pilots come in groups of four consecutive symbols at the start of each
128-symbol interval. The branch demodulator marks every pilot symbol with
``br<b>_pilot``. The block keeps one frame position counter ``fpos``, the
interval position (0 to 127) of the symbol in the input registers. The edges at
which ``fpos`` is 0 are the frame boundaries ``T_k``. Interval ``k`` holds the
symbols captured from ``T_k`` to ``T_k + 127``. Its symbols at positions 0 to 3
are pilot group ``k``.

2.2 Branch alignment
--------------------

Each branch checks its own pilot flags against the 128-symbol spacing with its
own position counter ``bpos[b]``, which advances by one every cycle modulo 128.

* A group start is a symbol whose pilot flag is 1 while the previous symbol of
  the branch had flag 0.
* A group start seen when ``bpos[b]`` would become 0 at that edge is on time:
  the hit count ``hits[b]`` increments, saturating at 3.
* A group start seen at any other position is foreign: ``bpos[b]`` is set so
  that this symbol is position 0, and ``hits[b]`` becomes 1.
* When ``bpos[b]`` reaches 0 with no group start, the group is missed and
  ``hits[b]`` becomes 0.
* The branch is aligned while ``hits[b] >= 2``.

A disabled branch (``CTRL.BR_EN[b]`` = 0) keeps checking its pilots, so it is
aligned again when it is enabled, but it takes no part in the frame timing.

2.3 Frame timing and frame lock
-------------------------------

The frame timing is the pilot position shared by most of the enabled, aligned
branches. In every cycle the block counts, for the current frame timing, the
enabled aligned branches whose ``bpos`` equals ``fpos`` (``n_cur``), and for
each enabled aligned branch ``b`` the enabled aligned branches whose ``bpos``
equals ``bpos[b]`` (``n[b]``). The best candidate is the branch with the
largest ``n[b]``, ties going to the lowest-numbered branch. When ``n[best] >
n_cur`` and the hold-off counter is 0, ``fpos`` is loaded so that it equals
``bpos[best]`` from the next edge on, and the hold-off counter is loaded with
512. The hold-off counter
counts down by one each cycle. A switch therefore needs strictly more branches
on the new position than on the old one, and switches are at least 512 cycles
apart, so one faded branch never moves the frame.

Frame lock holds while any enabled branch is aligned.

2.4 Pilot measurement and branch inclusion
------------------------------------------

At each frame boundary ``T_k`` the state after edge ``T_k + 4`` decides, for
each branch, whether pilot group ``k`` was measured:

``measured[b][k] = BR_EN[b] and aligned[b] and (bpos[b] == fpos)`` and the
branch's pilot flags at frame positions 0, 1, 2 and 3 were all 1.

A frame switch can bring the next boundary ``T_{k+1}`` to ``T_k + d`` with
``d`` of 4 or less. Interval ``k`` then lacks frame positions ``d`` to 3, so
no branch measured group ``k``: it is decided at edge ``T_k + d``, with the
state after edge ``T_k + d - 1`` and ``measured[b][k] = 0`` for every branch.

The count ``good[b]`` of consecutive measured groups (saturating at 4) becomes
0 on an unmeasured group. The count ``written[b]`` of the edges that sample
``BR_EN[b]`` high (saturating at 512) restarts from 0 at an edge that samples
it low and when a foreign group start realigns the branch. The group is valid
when

``valid[b][k] = measured[b][k] and good[b] >= 4 and written[b] >= 512``

where ``good`` includes group ``k``. The valid bit travels with the group's
pilot phase to the interpolator, so a branch whose turn a frame boundary
stops (section 2.6) has no valid group ``k``.

Interval ``k`` of branch ``b`` is included in the sum and in the LMS update
when the four pilot groups around it, ``k-1``, ``k``, ``k+1`` and ``k+2``, are
all valid. A branch that misses one group is therefore left out of the four
intervals that use that group's phase and, because ``good`` restarts, of the
three that follow (seven in all, eight if it also loses alignment). A branch
that realigns or is re-enabled rejoins only after four consecutive measured
groups and 512 written symbols, at an interval boundary of the delayed stream. The included set is
reported in ``STATUS.INCLUDED``.

Interval ``k`` takes as its lock bit the frame lock of the last group decided
before its window shift (outcome taken at ``T + 5``, or at ``T_k + d`` for a
group cut to ``d`` symbols). Without a frame switch, that is group ``k+2``,
at ``T_{k+2} + 4``.

2.5 Delay line
--------------

Each branch writes every symbol into one of its two SRAM banks: even symbols
into bank A, odd symbols into bank B, at address ``(n >> 1) mod 256``, as one
32-bit word (``{agc[6:0], pilot, q[11:0], i[11:0]}`` from bit 31 down). The
SRAM captures the write of symbol ``n`` at edge ``n + 2`` and the read of
symbol ``n`` at edge ``n + 277``. The read delay of 275 cycles is odd, so in
every cycle one bank is written and the other is read, and only port 0 of each
SRAM is used. The capture register of the bank takes the read data at edge
``n + 278``, and the delayed symbol register ``X0`` holds symbol ``n`` after
edge ``n + 279``.

The delayed stream is the stream of ``X0``. Its interval boundaries follow the
frame timing exactly 279 cycles later, including any switch of the frame
timing. Writes use chip select only while the branch is enabled, and reads only
while its clock gate is open (section 2.10).

2.6 Pilot phase estimator
-------------------------

The estimator strips the known QPSK pilot from each pilot symbol and adds the
four symbols of a group. The pilot pattern register ``PILOT.PATTERN`` gives two
bits for pilot symbol ``j`` (0 to 3): bit ``2j`` set means that the pilot's I
is negative, bit ``2j+1`` that its Q is negative. With ``pi`` and ``pq`` equal
to plus or minus 1, the stripped symbol is

``si = i*pi + q*pq`` and ``sq = q*pi - i*pq``.

The accumulator of branch ``b`` takes ``si`` and ``sq`` of the symbols at frame
positions 0 to 3 at edges ``T_k + 1`` to ``T_k + 4`` (``s16``, starting from
0 at position 0).

One CORDIC serves the four branches in turn. Branch ``b``'s sum enters the
CORDIC's first register at edge ``T_k + 5 + b``. The first register folds the
vector into the right half-plane: with ``x`` and ``y`` sign-extended to
``s20`` and shifted left by 2, if ``x < 0`` then ``x = -x``, ``y = -y`` and
``z = 0x8000``, else ``z = 0``. Eight further registers each perform two
vectoring iterations, ``i`` from 0 to 15:

``d = +1 if y < 0 else -1``;
``x' = x - d*(y >>> i)``; ``y' = y + d*(x >>> i)``; ``z' = (z - d*A[i]) mod 2**16``

with ``A[i] = round(atan(2**-i) * 65536 / (2*pi))``. The angle ``z`` after the
sixteenth iteration (edge ``T_k + 13 + b``) is the pilot phase, registered at
the estimator output with the group's valid bit and its number ``k mod 4`` at
edge ``T_k + 14 + b``, and written into the interpolator's newest-phase
register at edge ``T_k + 15 + b``.

The sixteen values of ``A`` are 8192, 4836, 2555, 1297, 651, 326, 163, 81,
41, 20, 10, 5, 3, 1, 1 and 0.

Groups are numbered from reset, which counts as boundary 0. The turns are
counted from the last frame boundary, so a boundary stops them: when a frame
switch brings ``T_{k+1}`` to ``T_k + d``, the turns of group ``k`` are made
only for the branches ``b`` below ``d - 4``, and the other branches get no
phase of group ``k`` (none at all for ``d`` of 4 or less).

2.7 Phase interpolator
----------------------

Each branch has an interpolator with a coefficient table of ``P`` points by 4
taps (``P = INTERP_POINTS``, 16 in this build, section 7). Point ``p`` covers the
``S = 128 / P`` symbols at interval positions ``p*S`` to ``p*S + S - 1``. A
coefficient is ``s14`` with 12 fraction bits.

The window holds four phases ``w[0..3]`` with their valid bits. A fifth
register holds the newest phase with its valid bit and group number. At the
window shift for interval ``k``, all four interpolators shift together:
``w[0..2] = w[1..3]`` and ``w[3]`` takes the newest phase, so the window
becomes the phases of groups ``k-1`` to ``k+2``. ``w[3]`` is valid only when
the newest phase is valid and its group number is ``(k + 2) mod 4``: a window
entry whose group's phase has not arrived by its shift is not valid, whether
the register still holds an earlier group (an interval stretched by a frame
switch, or a turn that a boundary stopped) or already a later one (an interval
shortened by a switch). The shift happens at edge ``T_k + 276``, three cycles
before position 0 of the interval reaches ``X0``, and takes the newest-phase
register as it stands before that edge. Without a switch, the newest phase of
branch 3 arrives at ``T_{k+2} + 18 = T_k + 274``, so the shift has two cycles
in hand at every value of ``P``. The include bit of interval ``k`` is the AND
of the four valid bits after the shift.

The track point is formed relative to the nearest pilot phase, so that a track
never jumps at a wrap. With ``near = w[1]`` for ``p < P/2`` and ``w[2]``
otherwise:

``d[j] = wrap16(w[j] - near)``; ``theta[p] = (near + rnd(sum_j c[p][j]*d[j], 12)) mod 2**16``.

The sum is exact (``s32``). The pipeline registers the differences and the
coefficients of the point (stage I1), the four products (I2) and ``theta`` (I3),
so that ``theta`` of the point of the symbol in ``X0`` is in the track register
in the same cycle as the symbol.

The table's reset value is linear interpolation between the two pilot groups
that bound the interval: with ``a = (p*S + (S-1)/2 - 1.5) / 128``, the taps are
``0``, ``4096*(1-a)``, ``4096*a`` and ``0``, where ``4096*a = 32*p*S + 16*S - 64``
is an integer. Wiener coefficients
for the link's phase noise and SNR are loaded over the ring.

2.8 Derotator
-------------

For each branch, with ``X0`` and the track register holding symbol ``n`` after
edge ``u = n + 279``:

======  =========  ==========================================================
Stage   Edge       Registered value
======  =========  ==========================================================
R1      ``u+1``    ``phi = (theta + cpe) mod 2**16``, where ``cpe`` is the
                   branch's broadcast register; ``xs = rnd(x * agc, 6)``
                   (``s13``, I and Q, ``agc`` unsigned, so 64 is unity gain)
R2      ``u+2``    ``cos(phi)``, ``sin(phi)`` from the quarter-wave table
R3      ``u+3``    ``xs_i*cos``, ``xs_q*sin``, ``xs_q*cos``, ``xs_i*sin``
R4      ``u+4``    ``y_i = sat13(rnd(xs_i*cos + xs_q*sin, 12))``,
                   ``y_q = sat13(rnd(xs_q*cos - xs_i*sin, 12))``
======  =========  ==========================================================

The rotation removes the phase ``phi`` (``y = xs * exp(-j*phi)``). The table
index is ``a = ((phi + 32) >> 6) mod 1024``, with quadrant ``a[9:8]`` and
offset ``o = a[7:0]``. The quarter-wave table holds
``Q[m] = round(4096 * sin(2*pi*m/1024))`` for ``m`` from 0 to 256, so
``Q[256] = 4096``. Then

=========  ================  ================
Quadrant   ``sin``           ``cos``
=========  ================  ================
0          ``Q[o]``          ``Q[256-o]``
1          ``Q[256-o]``      ``-Q[o]``
2          ``-Q[o]``         ``-Q[256-o]``
3          ``-Q[256-o]``     ``Q[o]``
=========  ================  ================

Both values are ``s14``.

2.9 Combiner
------------

The combiner weights and adds the four derotated symbols, slices the sum, and
runs the LMS weight loop and the common-phase loop. Its stages follow the
derotator's:

======  ==========  =========================================================
Stage   Edge        Registered value
======  ==========  =========================================================
C1      ``u+5``     ``w[b]*y[b]`` for I and Q (``s16`` by ``s13``)
C2      ``u+6``     ``v[b] = inc[b] ? rnd(w[b]*y[b], 14) : 0``
C3      ``u+7``     ``z = sat14(v[0] + v[1] + v[2] + v[3])``
C4      ``u+8``     level ``L``, error ``e``, as below
C5      ``u+9``     phase detector ``pd``, and the output register ``dec_*``
C6      ``u+10``    loop integrator and loop filter output
C7      ``u+11``    ``cpe`` broadcast register in each derotator
W       ``u+9``     weights ``w[b]``, updated from the symbol in C4
======  ==========  =========================================================

``inc`` is the include set of the symbol's interval (section 2.4).

**Slicer.** The 4096-QAM levels are the odd integers from -63 to 63 on each
axis, at 16 LSB of ``z`` per unit, so a level is ``16*L``. The slicer gives
``L = clamp(2*(z >>> 5) + 1, -63, 63)`` on each axis. On a pilot symbol (delayed
positions 0 to 3) the decision is the known pilot instead: ``L = -37`` where the
pattern bit is set, else ``+37``. The error is ``e = z - 16*L`` (``s15``).

**Reliability.** On each axis the distance to the nearest decision boundary is
``dist = 16`` when ``|L| = 63`` and ``e`` points outward (same sign as ``L``,
or zero), else ``max(0, 16 - |e|)``. The reliability is
``rel = clamp(16*min(dist_i, dist_q), 1, 255)``, and 0 when no branch is
included. A reliability of 0 marks an erasure.

**Output.** At edge ``u+9`` the output register takes ``dec_i = sat12(z_i)``,
``dec_q = sat12(z_q)``, ``dec_rel = rel`` and ``dec_pilot`` (the delayed
position is 0 to 3) for the symbol in C4, together with ``dec_valid``. While
``dec_valid`` is 0, the other outputs are 0. Input symbol ``n``
therefore leaves at edge ``n + 288``, a latency of 288 cycles against the
290 allowed.

``dec_valid`` is a flag that changes only at a delayed interval boundary: it
rises at the first boundary whose interval has its lock bit set and at least
one branch included, and falls at a boundary whose interval has its lock bit
clear. While ``dec_valid`` is high and no branch is included, the output
carries ``dec_i = dec_q = 0`` and ``dec_rel = 0`` (erasures). The weights and
the loop integrator then hold, and the loop filter output falls back to the
integrator, since ``pd`` is 0.

**Phase detector.** With ``ee = sat8(e)`` on each axis,
``pd = ee_q*L_i - ee_i*L_q`` (``s16``), and 0 when no branch is included. On
pilot symbols ``L`` is the known pilot, so the detector cannot lock to a wrong
decision there.

**Loop filter.** With ``KP = CPE.KP_SHIFT`` and ``KI = CPE.KI_SHIFT``, at each
edge ``integ' = sat20(integ + (pd >>> KI))`` and
``lf = sat20(integ' + (pd >>> KP))``. The broadcast register of every
derotator takes ``cpe = lf[19:4]`` one cycle later. The integrator is a 20-bit
saturating add and updates every cycle.

**Wrong-angle recovery.** A pilot group in the delayed stream is bad when some
branch is included for it and all four of its pilot symbols have
``max(|e_i|, |e_q|) > CPE.CLR_LEVEL``. At every bad group that follows a bad
group, at the edge at which its fourth pilot symbol's ``pd`` reaches the loop
filter, ``integ`` and ``lf`` are cleared to 0. A group with no branch included
counts as good. A loop that a fade left at a wrong angle, where most decisions
are wrong and the decision-directed detector has little pull, is so brought
back within three pilot groups. The default level of 16 LSB is about 1.5
degrees on a pilot, above which the loop's own pull-in does not reach.

**LMS.** Each weight is ``s16`` with 14 fraction bits (16384 is unity). For the
symbol ``m`` in C4, with ``sg(a)`` equal to -1, 0 or +1, and the step shift
``S = LMS.PILOT_SHIFT`` when ``m`` is a pilot symbol and ``S = LMS.MU_SHIFT``
otherwise, ``delta[b] = rnd(sg(e_i)*y_i[b] + sg(e_q)*y_q[b], S)`` and
``w[b] = sat16(w[b] - delta[b])`` for each branch included both for ``m`` and
for the symbol in R4. The derotated symbols ``y[b]`` are delayed to meet
``e``. The update also runs on pilot symbols, against the known pilot, with a
step 16 times larger by default. Decision-directed updates have false
settling points where outer decisions slip by one level (near gains of 0.97,
1.03 and 0.5), and the pilots pull the weights out of them only when their
step is at least about 12 times the data step. The rounding keeps the update
unbiased. ``MU_SHIFT`` = 15 leaves the data symbols without effect, which gives
a pilot-only update.

**Weight restart.** Let ``O`` be the include set of the symbol in R4, which
C1 weights at this edge with the present weights, and ``N`` the set of the
symbol in R3, which C1 weights at the next edge. When ``N`` differs from ``O``,
the weights are set at this edge instead of updated:

* ``O`` empty: every branch of ``N`` gets the equal share (16384, 8192, 5461 or
  4096 for 1 to 4 branches), the others 0.
* ``N`` empty: the weights hold.
* otherwise, the branches that leave give their weights to the largest weight
  among the branches that stay (ties to the lowest number, with saturation),
  and their own weights become 0. A joining branch starts at 0 and leaves the
  other weights unchanged. If no branch stays, ``N`` gets equal shares.

A branch that joins while ``O`` and ``N`` share a branch settles at the end of
its first full interval (a second branch that joins at the same boundary, one
interval after the first). It then takes a share of the largest weight, sized
by its error against that branch's error, and a weak branch gets no share. A
weak branch that rejoins therefore cannot disturb the weights that LMS has
found for the others, and the combined gain stays near unity when a branch
leaves or joins, because neither step changes the total of the weights. A good
branch that left and rejoins while the others stayed at equal weights gets
back, at grade 1, the weight that its leave gave away. Where the weights were
spread, the share leaves the weights somewhat off equal, which LMS evens out
slowly.

**Restart details.** The leaving weights and the receiving weight are added
and saturated once. The largest weight is chosen by signed comparison. Every
branch outside ``N`` is set to 0, which equals the rule above because the
weights outside a non-empty set are already 0. At a restart ``pending`` (see
Settle) becomes ``(pending & O & N) | (N & ~O)`` when ``O & N`` is not empty,
and 0 otherwise. Both loops and the settle run with or without ``dec_valid``,
gated only by the include set.

**Settle.** For the symbol in C4, with its include set ``inc``, its delayed
position ``pos``, its levels ``L`` (the known pilot on positions 0 to 3) and
the derotated symbols ``y[b]`` delayed to meet them, the error of every branch
is

``a[b] = min(|y_i[b] - 16*L_i|, 255) + min(|y_q[b] - 16*L_q|, 255)``.

The settle keeps the registers listed in the following table. The
symbol-domain reset clears them all.

============  ========  =====================================================
Register      Format    Content
============  ========  =====================================================
``acc[b]``    ``u17``   sum of ``a[b]`` over the interval so far
``first``     4 bits    include set of the first symbol of the interval
``steady``    1 bit     the include set has not changed within the interval
``pending``   4 bits    branches that joined a non-empty set and have not
                        settled
``go``        1 bit     a transfer is due at the next edge
``j``, ``r``  2 bits    branch that takes and branch that gives
``T``         ``s16``   amount of the transfer
============  ========  =====================================================

An edge at which ``pos`` is 0 is called S0, and the registers then describe
the interval that has just ended. If ``steady`` is 1 and ``pending & first``
is not empty, ``j`` is its lowest-numbered branch and ``pending[j]`` is
cleared. If ``first & ~pending`` is not empty too, with ``pending`` as held
before this edge, ``r`` is its branch with the largest weight held before this
edge (signed comparison, ties to the lowest number), and the first grade of
the following table whose condition holds registers ``T`` with ``go`` = 1.
When ``first & ~pending``, with ``pending`` as held before this edge, has
exactly one bit set, ``T`` is taken from the last column, which raises grades
2 and 3 by one step. ``w[r]`` in the table
is the weight held before this edge, before the LMS step that this edge
takes.

=====  ==========================  ====================  ====================
Grade  Condition                   ``T``                 ``T``, one reference
=====  ==========================  ====================  ====================
1      ``16*acc[j] <= 19*acc[r]``  ``w[r] >>> 1``        ``w[r] >>> 1``
2      ``16*acc[j] <= 27*acc[r]``  ``(3*w[r]) >>> 3``    ``w[r] >>> 1``
3      ``8*acc[j] <= 19*acc[r]``   ``w[r] >>> 3``        ``(3*w[r]) >>> 3``
=====  ==========================  ====================  ====================

The error ratios 19/16, 27/16 and 19/8 are about 1.5, 4.5 and 7.5 dB of noise
power. A single staying branch makes the decisions by itself, so its own error
reads low against the joiner's, and the last column makes up one grade step of
that bias. Releases 1.1 to 2.1 take ``T`` from the third column whatever the
reference set holds. ``3*w[r]`` is formed exactly before the shift. In every
other case, and when ``N`` differs from ``O`` at S0, ``go`` is 0 and ``w[j]``
is left to LMS (``pending[j]`` is cleared all the same). Then the next
interval starts with ``acc[b] = a[b]``, ``first = inc`` and ``steady`` = 1. At
every other edge ``acc[b] = acc[b] + a[b]``, ``steady`` stays 1 only while
``inc`` equals ``first``, and ``go`` is 0.

At the edge after S0, when ``N`` equals ``O`` and ``go`` is 1,
``w[j] = sat16(w[j] + T)`` and ``w[r] = sat16(w[r] - T)``. ``j`` and ``r``
take no LMS step at this edge, and every other branch takes its LMS step. A restart at that edge drops the transfer. Two
branches that join at once settle one per interval, the lower number first,
and the second takes its share from the largest weight that is not pending at
its own S0. A frame switch can stretch an interval to 255 symbols, whose error
sum of at most 130,050 still fits ``acc``. A branch is included only for
intervals whose four pilot groups were measured at the frame position, so an
included interval holds exactly 128 symbols with one include set, and a
restart falls five edges before S0. The ``steady`` flag, the seventeenth bit
of ``acc`` and the two guards against a restart at S0 and at the edge after it
therefore never act in operation. They are kept so that the rule does not rest
on that argument, and no test reaches them. The transfer uses only registered
values, so the LMS loop keeps its 5 registers and the latency stays 288
cycles.

Release 1.0 has no settle and none of its registers, so a branch that joins a
non-empty set keeps its start at 0 and regains weight only through LMS.

**Loop delays.** The common-phase loop holds 11 registers (R1, R2, R3, R4, C1,
C2, C3, C4, C5, C6, C7), against the 12 allowed: the correction applied to
symbol ``n`` uses ``pd`` of symbol ``n - 11``. The LMS loop holds 5 (W, C1, C2,
C3, C4), against the 8 allowed.

2.10 Clock gating and chip selects
----------------------------------

Every clock gate is the ``pdvc_icg`` wrapper of a
``sky130_fd_sc_hd__sdlclkp`` cell. The cell latches its enable while the
clock is low, and ``scan_en`` on its test enable opens it in shift mode. A
gate passes edge ``e`` when its enable is 1 in the cycle before ``e``. The
SRAMs are never clock-gated.

**Unit gates.** The register groups in the table below load on few edges, so
each sits behind gates of its own and holds its value without a multiplexer
between loads. A gate drives at most 36 flops, through one clock buffer
beside them where it has four or more (Pabna-DVC clock tree, section 1).
The counts are those of the whole block, and the duty is the share of the
edges at which the enable is 1 in the power workload of the testbench. ``R``
stands for the symbol-domain reset being asserted.

=========================  =====  ======  ================================  =======
Group                      Gates  Flops   Enable                            Duty
=========================  =====  ======  ================================  =======
Coefficient word           256    3,584   ``R`` or a ring write to the      0
(one ``s14`` each)                        word (``coef_we`` and its
                                          address)
Newest phase               4      68      ``R`` or the branch's new phase   0.78 %
Window                     8      272     ``R`` or the window shift         0.78 %
Track stage I1             20     544     ``load_i1``, below                12.5 %
Track stage I2             20     544     ``load_i1`` one edge later        12.5 %
Track register I3          4      64      ``load_i1`` two edges later       12.5 %
Pilot sums                 4      128     ``R`` or positions 0 to 3         3.1 %
CORDIC fold register       1      35      the sum of a branch enters        3.1 %
CORDIC stages 1 to 8       15     408     the stage before holds a vector   3.1 %
Estimator phase output     1      16      the CORDIC's last stage is valid  3.1 %
=========================  =====  ======  ================================  =======

The 333 unit gates hold 5,663 of the block's 9,115 flops. Stage I1 reads the
window, the table row of the current point and the point number, so its
enable ``load_i1`` is 1 in the cycle after any of them changed: after a
window shift, after a write to the branch's table, or when the point number
differs from that of the edge before. Stages I2 and I3 load one and two edges
after I1. The flags behind ``load_i1`` are 1 while the symbol-domain reset is
asserted and at the first edge after it, so every stage of the pipeline loads
as an ungated one would. A stage that holds its value therefore holds what it
would have loaded, and ``theta`` is the same in every cycle.

A gate whose flops have a reset value is open while the reset is asserted. A
flop behind a closed gate is still cleared by its asynchronous reset in
silicon, but a simulator clears it only on an edge of its clock or of its
reset, and the reset may be low from time zero.

A coefficient word is written at the edge that performs the ring access, as
before. A read of the word by stage I1 at that edge gets the old value, and
the edge after it gets the new one, since ``load_i1`` is 1 after every write
to the table. The enable of a word gate comes from the ring node's held
address, which is stable for two symbol cycles before the edge, through the
same bounded crossing as the table's data.

**Branch gates.** A branch's intake and derotator flops sit behind one clock
gate whose enable is ``BR_EN[b]`` or a drain counter. The counter is loaded
with 320 at every edge that samples ``BR_EN[b]`` high, counts down to 0 at the
edges after, and is cleared by the symbol-domain reset. With ``F`` the first
edge that samples ``BR_EN[b]`` low, the gate passes every edge up to
``F + 319`` and none from ``F + 320`` until an edge samples ``BR_EN[b]`` high
again. The 320 cycles are long enough for the delayed stream to leave the
branch. The branch's input registers, its pilot flag, its write index and
count and its chip selects stay on the free clock, so a disabled branch
still checks its pilots and the first symbol after ``BR_EN`` rises is
written; the bank controls, read addresses, read-data capture and the
derotator sit behind the gate. No unit gate sits behind a branch gate.

**Chip selects.** A bank's chip select is active for a write at edge ``e``
only when edge ``e - 1`` sampled ``BR_EN[b]`` high, and for a read only at an
edge that the branch gate passes. The bank that is read at an edge
(section 2.5) is selected at every edge that the gate passes, except the
first edge that samples ``BR_EN[b]`` high after the gate has closed, so the
last read of a drain is at edge ``F + 319``. A branch enabled again before
``F + 320``, while its drain still runs, keeps every read. Both chip selects
are inactive while ``scan_en`` is 1.

3 Clocks, resets and modes
==========================

The clocks and modes carry these names in the constraints and the sign-off
configuration. The table below lists them.

==============  ================  ====================================  =========
Clock           Source port       Period                                Modes
==============  ================  ====================================  =========
``clk_sym``     ``clk_sym``       11.904 ns (84.005 MHz)                func
``clk_scan``    ``clk_sym``       40 ns                                 shift
``clk_ring``    ``clk_ring``      40 ns, asynchronous to ``clk_sym``    func, shift
==============  ================  ====================================  =========

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, and mode ``shift``
holds both at 1. Uncertainty is 0.35 ns for setup and 0.05 ns for hold on every
clock. OCV is 5 %, and 10 % on the SRAMs, whose timing view is typical only.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer. With ``rst_sym_n`` first sampled high
at edge ``r``, edge ``r + 2`` is the first that updates the symbol-domain
logic, and the symbol captured there is the first written. ``test_mode``
bypasses both synchronizers so that the reset pins act directly in shift
mode. The effect of
each reset alone is given in the interface document (section 6).

Scan is full scan with 8 chains in the symbol domain, shifted by ``clk_scan``,
and one chain in the ring domain (``scan_in[8]``, ``scan_out[8]``), shifted by
``clk_ring`` and timed on it. Chains never cross domains and never end on a
synchronizer's first stage. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp``
with ``scan_en`` on its test enable.

4 Cycle budgets
===============

The budgets below are the specification's and hold at every value of ``P``.
The counts follow from sections 2.5 to 2.9.

============================  =======  =====================================
Path                          Limit    Design
============================  =======  =====================================
Branch pin to ``dec_*`` pin   290      288: 279 to ``X0``, 9 to the output
Common-phase loop             12       11 registers
LMS weight loop               8        5 registers
Loop integrator               1        20-bit saturating add in one cycle
============================  =======  =====================================

The 279 cycles to ``X0`` are set by the look-ahead: interval ``k`` needs pilot
group ``k+2``, which starts 256 cycles after the interval, and whose phase is
in the newest-phase register of branch 3 18 cycles later (4 to accumulate, 1
to wait for its CORDIC turn after branch 0, 3 more turns, 9 CORDIC registers
and 1 output register). The window shift follows two cycles later, and the
track register three cycles after that.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a 1.5:1 rectangle, long side east-west, at 46 % utilization,
where utilization is the area of standard cells, tap cells and macros over the
core area. With standard-cell area ``A_c`` after scan, tree and repair, tap
area ``A_t`` and eight SRAMs of 479.78 by 397.5 um (1.526 mm2), the core is
``(A_c + A_t + 1.526) / 0.46`` mm2, with height ``sqrt(area / 1.5)``. The
figures from the synthesized area are recorded in the README and in the run
records.

5.2 Macros and regions
----------------------

The SRAMs stand in two rows of four along the north and south core edges,
flush with the edge: the north row in orientation R0, the south row in MX, so
that every port-0 pin faces the logic band between the rows. Each branch's two
banks are adjacent with 60 um channels between macros: branch 0 north-west,
branch 1 north-east, branch 2 south-west and branch 3 south-east. Both rows
start about 280 um from the west edge, which leaves the south-west corner for
the clock entry, the reset synchronizers and the scan pins. The middle channel
of the north row is 120 um wide and carries the ring pins.

The logic follows the data flow: input registers at the west edge, each
intake's bank registers and capture registers against its SRAMs' pins, the
derotators beside their intakes, the estimator and the interpolators in the
middle of the band, the combiner at the centre so that its broadcast to the four
phase adders is about equal, and the output registers at the east edge. These
regions are placement guides, not fences.

5.3 Pins
--------

The pins stand on the edges that the following table gives.

==========================================  =====================================
Pins                                        Edge
==========================================  =====================================
``clk_sym``, ``rst_sym_n``                  west, at the south-west corner
``br<b>_*``                                 west
``dec_*``                                   east
``clk_ring``, ``rst_ring_n``, ``ring_*``    north, in the middle SRAM channel
``scan_in[8]``, ``scan_out[8]``             north, beside the ring pins
``test_mode``, ``scan_en``,                 south, west of the SRAM row
``scan_in[7:0]``, ``scan_out[7:0]``
==========================================  =====================================

5.4 Power grid
--------------

Signals route on met1 to met4, and met5 carries only the grid. The grid has
met1 rails, met4 straps running north-south and met5 straps running east-west
across the whole die, over the SRAMs too, where they join each macro's met4
supply ring. Supply enters at both ends of every met5 strap on the west and
east die edges, where the modem top's grid joins, and these points are the
sources of the static IR analysis, with each SRAM taken at 7 mW. The limit is
3 % per rail.

6 Clock tree and skew plan
==========================

The symbol clock enters at the south-west corner. A trunk of large clock
buffers on met3 and met4 with a double-width rule runs to the centre of the
band and branches to the quadrants. The leaf level is clustered by the tree
builder under a skew bound. The unscheduled flops are balanced to within
0.6 ns, and insertion delay at every sink, offsets included, is at most 3.5 ns
at ss with the late derate. A clock buffer driving a millimetre of trunk takes
about 0.4 to 0.5 ns at ss, and the farthest flops are about 3.9 mm of wire from
the entry, so the latest unscheduled flop is planned at 2.8 ns at most, which
leaves room for a +0.3 ns offset and its 0.15 ns tolerance.

The skew plan is a committed table that the clock-tree stage reads and the
hand-off reports with achieved offsets. Every offset is held within 0.15 ns of
plan at ss. The planned offsets are listed in the following table.

=============================  ==================  ================================
Sinks                          Offset              Path that needs it
=============================  ==================  ================================
SRAM ``clk0``, all eight       +0.25 ns against    Read data comes after the
                               the bank's capture  falling edge and is valid only
                               registers           until shortly after the SRAM's
                                                   next rising edge, so the capture
                                                   register must be clocked first.
                                                   The half-cycle read path keeps
                                                   about 4.4 ns at ss.
Loop registers named after     up to +0.3 ns       A common-phase or LMS loop stage
the first placed timing                            that cannot take another
                                                   register
=============================  ==================  ================================

Each SRAM clock pin gets its delay cells after the tree is built. The SRAM
address pins carry a 0.04 ns transition limit in the typical-only view that no
cell meets at ss with the pin's own load. Their drivers are placed within
about 30 um of the pins, and the pins are listed as macro pins held to the
constraints' transition limit, with that reason. Hold is repaired at ff from a
fixed budget of hold buffers, under 8 % of the standard-cell area.

7 Size
======

``INTERP_POINTS`` sets the size of the four coefficient tables, which are held
in flip-flops (224 bits per point over the four branches), and moves the cell
count more than any other choice. Throughput and latency do not depend on it.
The trial synthesis at ss gave the counts in the run record of the trial
synthesis (runs directory). Of the allowed values 16, 32 and 64, 16 comes
nearest the planned 40,000 cells, so the block is built with 16 points,
8 symbols per track point.
