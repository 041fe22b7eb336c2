.. ===========================================================================
.. r14_rejoin_settle.rst : settle of a joining branch, model study
.. ===========================================================================

==============================================
Run 14: settle of a joining branch (model)
==============================================

1 Cause
=======

Release 1.0 starts a branch that joins a non-empty set at weight 0, and
sign-error LMS raises it only through the other branches' noise. The study
below reproduced run 4 first, bit for bit at its 32 points: output SER over
symbols 10,000 to 19,999 of 0.471 % with the rejoin and 0.057 % without. The
joiner's weight 1,700 symbols after the join was -10 to 20 over the six seeds
(run 4 quoted 12 to 20), and its steady weight before the leave is 4,098 (run
4's 4,045 averaged in the first 51 edges after the leave, at weight 0).

2 Rule and study
================

The settle (block specification, section 2.9) measures every branch's error
against the decisions over the joiner's first full interval and moves a graded
share of the largest weight to the joiner one edge after the interval ends.
The figures were made by ``python3 model/rejoin_study.py --rules draft,1.1`` in
the patched copy of the sources (``make eco-source``): the bit-exact model, six
seeds (1 to 6), 20,000 symbols, four branches with 0.002 rad per symbol of
Wiener phase noise each, the Wiener table loaded, 16 points. Branch 3 misses
pilot flag 3 of group 70, is left out for seven intervals and joins again. The
window is the 2,000 outputs from the first output of the join, and steady
figures are those of the same seeds without the leave.

The draft moved a quarter of the largest weight in grade 2. Over one interval
the error ratio of two 40 dB branches spreads by about 0.20, so 16 % of good
joiners fall in grade 2, and seed 4 ended its window at 0.4995 of its steady
weight, a miss. Grade 2 now moves three eighths, and the lowest seed ends at
0.748. The two releases compare as follows, errors and weights summed over the
six seeds.

==============  ============  ============  ============  ======  ======  ======
Joiner          Errors 1.0    Errors 1.1    Steady        Weight  Weight  Steady
                (SER %)       (SER %)       (SER %)       1.0     1.1     weight
==============  ============  ============  ============  ======  ======  ======
40 dB           48 (0.413)    7 (0.060)     8 (0.069)         13  23,529  24,559
37 dB           48 (0.413)    15 (0.129)    16 (0.138)        18  16,352  24,480
34 dB           52 (0.448)    31 (0.267)    37 (0.319)        19  12,216  24,285
30 dB           45 (0.387)    44 (0.379)    see below        -13     996  23,892
20 dB           46 (0.396)    46 (0.396)    see below         17      17  23,327
==============  ============  ============  ============  ======  ======  ======

Without the leave a 20 or 30 dB branch keeps the equal share that it got at
acquisition, so those steady runs (50.9 % and 1.87 % SER) are no reference.
The 40 dB joiner meets both targets: 7 errors against twice 8, and at least
0.748 of its steady weight in every seed. The 20 dB joiner gets no share and
gives the bits of release 1.0. The workload's kick delays stay 11 and 5 cycles
and the latency 288 cycles.

3 Bench
=======

The testbench measures the same targets on the RTL in case ``rejoin_good``
(seed 1313, fixed before any run), run after ``rejoin_weak`` in one bench run.
Branches 3, 2, 1, 0, 3 and 2 in turn miss one pilot group and join again, and
errors are counted over the six windows of 2,000 outputs against the
transmitted points. The bound is twice the errors of the same link without the
leaves over the same windows, which the generator takes from the model.

======  ======  =====  ==============  ======  ==============
Window  Branch  Wrong  Without leaves  WEIGHT  Without leaves
======  ======  =====  ==============  ======  ==============
0       3       1      0               4078    4077
1       2       0      0               4104    4091
2       1       6      6               3058    4070
3       0       2      1               3438    4081
4       3       2      2               4903    4072
5       2       4      1               4892    4082
======  ======  =====  ==============  ======  ==============

Summed, 15 wrong decisions of 11,616 against a bound of 20 (0.129 % against
0.086 % without the leaves), and the lowest joiner weight is 0.751 of its
value without the leaves (window 2, grade 2). With release 1.0's rule the same
case gives 910 wrong decisions and joiner weights of -23 to 8, so the check
sees the rule, and the released RTL fails it in a scratch copy.

4 Not covered
=============

With ten steady errors, the spread of the counts is about as large as the
margin of five, so the bench separates release 1.0 from 1.1 clearly but could
not tell a rule with a true error ratio of 1.5 from one of 2.5, and another
seed could miss by chance. The six events share one link, so each starts from
weights that the ones before moved. The steady figures come from the model,
which is sound only because the RTL matches the model on every case. About
0.8 % of good joiners should fall in grade 3 and end near a quarter of their
steady weight; none of the six seeds or six windows did. The review findings
F1, F2 and F6 (design review, section 6) are not covered at low SNR.
