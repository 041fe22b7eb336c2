.. ===========================================================================
.. r04_lms_study.rst : LMS step and common-phase defaults, model study
.. ===========================================================================

===========================================
Run 4: LMS step and common-phase defaults
===========================================

1 Cause
=======

With the first defaults (LMS ``delta = (...) >>> MU_SHIFT``, MU_SHIFT 8, CPE
KP 1, KI 6, CLR_LEVEL 32) the reference model showed three faults. The
shift rounds down, so each update pushed the weights up by half an LSB: at
30 dB per branch the gain drifted 3.4 % up and the SER rose to 69 %.
Decision-directed sign-error LMS has false settling points where outer
decisions slip by one level (gains near 0.97, 1.03 and 0.5), so after a
256-symbol fade every seed stayed stuck. The wrong-angle clear fired only
above 3.1 degrees, while the loop pulls itself in from about 1 degree.

2 Study
=======

The bit-exact model was run in a scratch copy, 20,000 symbols a scenario,
SER and MER over symbols 10,000 to 19,999, six seeds, with 0.002 rad per
symbol Wiener phase noise on each branch and the Wiener table loaded. The
candidates were a rounded update (A), A with a separate pilot step (B), B with
decision-directed updates only above a reliability (C), and pilot-only LMS
(D). Selected rows (SER % / MER dB) follow.

=============================  ==========  ==========  ==========  =============
Candidate                      40 dB       35 dB       30 dB       256-symbol fade
=============================  ==========  ==========  ==========  =============
first defaults                 0.17/43.0   16.1/37.3   68.9/27.8   stuck 6 of 6
A, MU 8                        0.16/43.1   2.17/39.6   22.9/35.1   recovers
B, MU 11, PILOT 7              0.16/43.1   2.14/39.7   21.9/35.2   recovers
D, pilot only                  0.14/43.1   2.07/39.7   21.3/35.3   recovers
B, MU 11, PILOT 7, CPE 0x1031  0.06/43.6   1.64/39.9   20.9/35.3   recovers
=============================  ==========  ==========  ==========  =============

The pilot step must be at least about 12 times the data step for the 4
pilots of each interval to outweigh the 124 data updates at every false
point, so the shifts differ by 4. A ratio of 8 stayed stuck at -3 % gain in
one seed of three. Pilot-only LMS was robust but the slowest to pull in from
gain errors of 0.5 and 2. KI_SHIFT 3 (a time constant of about 31 symbols,
0.36 rad of phase lag with the 11-cycle loop) tracks the common phase left
between pilot groups, where KI_SHIFT 6 (about 245 symbols) did not. CLR_LEVEL
16 recovered from starts of 1.5 to 5 degrees within two pilot groups and
never cleared falsely at 30 dB per branch or above.

3 Change
========

The specification now has ``delta = rnd(..., S)`` with ``S`` the new
``LMS.PILOT_SHIFT`` on pilot symbols and ``LMS.MU_SHIFT`` otherwise, LMS reset
0x007B (MU 11, PILOT 7) and CPE reset 0x1031 (KP 1, KI 3, CLR_LEVEL 16). The
hardware cost is a 4-bit shift multiplexer and the rounding bit as a carry-in
in the weight stage. The LMS loop stays at 5 registers.

4 Not fixed
===========

A branch that rejoins at weight 0 regains weight only through the other
branches' noise: 12 to 20 of a steady 4,045 after 1,700 symbols. This is
listed as a known weakness in the design review.
