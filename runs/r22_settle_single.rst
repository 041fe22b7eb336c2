.. ===========================================================================
.. r22_settle_single.rst : settle grading with one staying branch, model study
.. ===========================================================================

========================================================
Run 22: settle grading with one staying branch (model)
========================================================

1 Cause
=======

The settle grades a joiner by its error sum over its first full interval
against that of the donor, both measured against the combined decisions. With
one staying branch the donor makes those decisions by itself, so its own error
reads low and an equally good joiner is graded down (design review, section
6, finding F1). The study below measured the bias over 24 seeds. For equal
joiners the ratio of the two error sums averages 1.25 at 40 dB per branch,
1.59 at 36 dB, 1.88 at 34 dB and 2.74 at 30 dB with one staying branch,
against 1.03, 1.08, 1.19 and 1.53 with three. Release 1.1 therefore gives the
joiner beside one staying branch mostly grade 2 at 40 to 36 dB, grade 3 at 34
dB and no share at 30 dB.

2 Rule
======

Release 2.2 keeps the three conditions and the three shares, and raises grades
2 and 3 by one step when ``first & ~pending`` holds a single branch (block
specification, section 2.9). A joiner that meets ``16*acc[j] <= 27*acc[r]``
first then takes ``w[r] >>> 1``, and one that meets ``8*acc[j] <= 19*acc[r]``
first takes ``(3*w[r]) >>> 3``. Grade 1 and no grade are unchanged, so ``go``
and every case with two or more staying branches keep the bits of release 1.1.

In the combiner the rule is a recode of the share select ``share_shift[b]``
(1 for a half, 2 for three eighths, 3 for an eighth, 0 for none) in front of
the share multiplexer, with ``ref = first & ~pending`` (``references`` in the
RTL):

=====================  ============================================================
Signal                 Logic
=====================  ============================================================
``single``             ``~((ref[0] | ref[1]) & (ref[2] | ref[3]))
                       & ~(ref[0] & ref[1]) & ~(ref[2] & ref[3])``
``select[b][1]``       ``share_shift[b][1] & (share_shift[b][0] | ~single)``
``select[b][0]``       ``share_shift[b][0] ^ (share_shift[b][1] & single)``
=====================  ============================================================

``single`` is also true for an empty set, which takes no share. ``shared[b]``
keeps testing ``share_shift[b]``, since the recode never turns a share into
none. The gates are estimated by kind in the following table. No flop, no
comparator and no multiplexer is added.

==========  =====  ====================================================
Kind        Cells  Use
==========  =====  ====================================================
NOR2        2      ``ref[0] | ref[1]`` and ``ref[2] | ref[3]``, inverted
OR2         1      no branch in both halves
NAND2       3      no pair in a half, twice, and ``~single``
AND2        5      the two pair tests, and ``share_shift[b][1] & single``
INV         5      ``single``, and ``select[b][1]`` from the OAI21
OAI21       4      ``~select[b][1]``
XOR2        4      ``select[b][0]``
All         24
==========  =====  ====================================================

The recode adds two gates to the path from the error comparators through the
share multiplexer into ``T``, whose slack was not checked.

3 Study
=======

The study extends run 14 with the same bit-exact model, six seeds (1 to 6),
20,000 symbols, Wiener phase noise of 0.002 rad per symbol, the Wiener tables
and 16 points. Branch 3 misses pilot flag 3 of group 70, is left out for seven
intervals and joins again, and the window is the 2,000 outputs from its first
output. With ``n`` staying branches, branches 0 to ``n - 1`` stay. The
branches between are disabled with the table load at cycle 10 and therefore
never align or join. Every branch keeps its own channel and noise in every
count, which gives the staying branches and the joiner the same signals
whatever the count. The staying branches are at 40 dB with the joiner at 40,
37, 36, 34, 30 and 20 dB, or all branches are at the joiner's SNR (equal
joiners). The figures below were made by

::

    python3 model/rejoin_study.py --rules 1.1,2.2,two-step,floor,level --grade-seeds 24

in 16 min 43 s at four processes. It also gave run 4's baseline and run 14's
figures again bit for bit (three staying branches), runs without the leave
equal to release 1.0 in every seed, scenario, count and rule, and the
workload's kick delays of 11 and 5 cycles and latency of 288 cycles for 1.0,
1.1 and 2.2. Two more runs repeated the scenarios over more seeds (section 5).

With one staying branch the releases compare as follows, errors in the window
and joiner weights at its end summed over the six seeds, against the same
seeds without the leave (steady). The window holds 11,616 data symbols.

==============  ======  ======  ======  ======  ======  ======  ======  ======
Joiner          Errors  Errors  Errors  Steady  Weight  Weight  Weight  Steady
(staying/join)  1.0     1.1     2.2     errors  1.0     1.1     2.2     weight
==============  ======  ======  ======  ======  ======  ======  ======  ======
40/40 dB        906     183     174     117     18      40,894  49,058  49,067
40/20 dB        935     935     935     9,675   62      62      62      48,065
40/37 dB        926     316     317     288     12      32,713  47,002  49,005
40/36 dB        916     412     392     399     -1      24,512  42,903  48,958
40/34 dB        917     561     537     798     17      16,370  38,820  48,862
40/30 dB        929     929     929     2,910   43      43      43      48,745
37/37 dB        2,340   703     605     514     35      36,805  49,050  49,070
36/36 dB        2,983   1,275   1,012   840     57      32,712  46,996  49,049
34/34 dB        4,707   3,772   2,222   1,852   14      12,249  36,769  49,030
30/30 dB        7,756   7,642   7,369   5,296   57      2,080   6,150   48,980
==============  ======  ======  ======  ======  ======  ======  ======  ======

The lowest per-seed ratio of joined to steady weight of the 40 dB joiner rises
from 0.749 to 0.999. With two and three staying branches release 2.2 gives the
bits of release 1.1 in every scenario, as the following table shows for both.

==============  ======  ======  ======  ======  ======  ======  ======  ======
Joiner          Two staying                     Three staying
--------------  ------------------------------  ------------------------------
(staying/join)  Errors  Errors  Steady  Weight  Errors  Errors  Steady  Weight
                1.0     1.1     errors  1.1     1.0     1.1     errors  1.1
==============  ======  ======  ======  ======  ======  ======  ======  ======
40/40 dB        182     54      27      31,349  48      7       8       23,529
40/20 dB        200     200     7,815   18      46      46      5,917   17
40/37 dB        172     64      53      21,790  48      15      16      16,352
40/36 dB        190     88      78      19,057  53      14      14      16,331
40/34 dB        186     100     148     13,568  52      31      37      12,216
40/30 dB        181     181     793     -11     45      44      217     996
37/37 dB        709     197     154     29,986  270     57      56      23,515
36/36 dB        1,098   314     287     30,000  467     122     104     23,507
34/34 dB        2,331   1,023   838     24,560  1,200   470     387     21,467
30/30 dB        5,728   5,005   3,670   8,211   4,135   2,732   2,451   18,350
==============  ======  ======  ======  ======  ======  ======  ======  ======

The steady weights are 32,179 to 32,739 with two staying branches and 23,892
to 24,559 with three. Without the leave a 20 or 30 dB joiner keeps the equal
share that it got at acquisition, so those steady runs are no reference, as in
run 14.

The grades of equal joiners over seeds 1 to 24 are given in the following
table as the number of seeds with grade 1, 2, 3 and none, with the mean error
ratio. Release 2.2 changes only the one-staying column. The last column counts
the seeds whose grade with one staying branch equals their grade with three.

=====  =====================  =====================  ===========  ===========  ==========
SNR    One staying, 1.1       One staying, 2.2       Two staying  Three        Same as
                                                                  staying      three,
                                                                               1.1 / 2.2
=====  =====================  =====================  ===========  ===========  ==========
40 dB  10/13/1/0, 1.25        23/1/0/0               18/6/0/0     22/2/0/0     11 / 23
37 dB  0/22/2/0, 1.47         22/2/0/0               13/11/0/0    19/5/0/0     4 / 19
36 dB  0/18/6/0, 1.59         18/6/0/0               12/12/0/0    19/5/0/0     3 / 17
34 dB  0/2/22/0, 1.88         2/22/0/0               0/24/0/0     13/11/0/0    0 / 13
30 dB  0/0/1/23, 2.74         0/1/0/23               0/2/22/0     0/22/2/0     0 / 1
=====  =====================  =====================  ===========  ===========  ==========

The mean error ratios are 1.09, 1.19, 1.23, 1.43 and 1.87 with two staying
branches and 1.03, 1.06, 1.08, 1.19 and 1.53 with three, at 40 to 30 dB.
Release 2.2 gives the equal joiner beside one staying branch the commonest
grade of three staying branches at 40, 37 and 36 dB. At 34 dB it gives grade 2
where three staying branches give grade 1 in 13 seeds and grade 2 in 11, and
at 30 dB it gives no share where they give grade 2. The study reports:

::

    Targets, rule 2.2
      1 staying, mid37, errors no more than 1.1                  MISSED  317 against 316 (1:+4 2:+4 3:-6 4:+8 5:+18 6:-27)
      1 staying, equal34, commonest grade as with 3 staying      MISSED  2 against 1
      1 staying, equal30, commonest grade as with 3 staying      MISSED  - against 2

Every other target of rule 2.2 is met over the six seeds. Section 5 repeats
the one-staying scenarios over 48 seeds, which turns up two more misses.

4 Other rules
=============

Two more rules of the same family were tried, where the logic may use only
the three conditions, the size of ``first & ~pending`` and the existing
shares.

* ``two-step`` gives grade 1 for every condition when a single branch stays.
  It was chosen because at 34 dB the bias (1.88 against 1.19) is larger than
  the step of about 1.4 between two conditions, so one step falls short.
* ``floor`` is release 2.2 that also gives grade 2 with a single staying
  branch when no condition holds. It was chosen because the equal joiner at 30
  dB meets no condition (ratios 2.36 to 3.24), which leaves this rule as the
  only one of the family that gives that joiner its grade.

With one staying branch they give the errors of the following table over the
six seeds, beside a third rule, ``level``, that is not of the family and is
described below. With two and three staying branches all three give the bits
of release 1.1.

==============  ======  ======  ========  ======  ======
Joiner          Errors  Errors  Errors    Errors  Errors
(staying/join)  1.1     2.2     two-step  floor   level
==============  ======  ======  ========  ======  ======
40/40 dB        183     174     174       174     177
40/20 dB        935     935     935       8,099   935
40/37 dB        316     317     321       317     293
40/36 dB        412     392     442       392     333
40/34 dB        561     537     804       537     499
40/30 dB        929     929     929       1,559   929
37/37 dB        703     605     605       605     667
36/36 dB        1,275   1,012   953       1,012   1,054
34/34 dB        3,772   2,222   2,132     2,222   2,132
30/30 dB        7,642   7,369   7,360     5,767   5,758
==============  ======  ======  ========  ======  ======

``two-step`` gives the equal 34 dB joiner grade 1 in all 24 seeds (13 as with
three staying, as many as release 2.2), and costs the 34 dB joiner beside a
40 dB branch 243 errors against release 1.1. ``floor`` gives the equal 30 dB
joiner grade 2 in all 24 seeds, and gives shares to the 30 and 20 dB joiners
beside a 40 dB branch, which cost 630 and 7,164 errors.

The error ratio cannot tell these joiners apart. With one staying branch it is
1.00 to 1.69 for the equal 40 dB joiner and 1.26 to 1.92 for a 37 dB joiner
beside a 40 dB branch, 1.57 to 2.35 for the equal 34 dB joiner and 1.64 to 2.33
beside a 40 dB branch, and 2.36 to 3.24 and 2.40 to 3.26 at 30 dB (seeds 1 to
24). Every rule of the family gives a pair of such joiners the same grade. A
larger share helps the equal joiner and costs the joiner below a 40 dB branch
(section 5). No rule of the family therefore meets the goal without doing worse
than release 1.1.

A rule outside the family would have to tell these joiners apart by another
measure. The donor's own error is the one at hand, since a branch that makes
wrong decisions raises it. Over seeds 1 to 24 the donor's sum beside one 40 dB
branch is 1,315 to 1,784, against 1,873 to 2,292 beside one 34 dB branch and
1,985 to 2,406 beside one 30 dB branch. The rule ``level`` was built on that.
With a single staying branch whose sum is at least 1,832, grade 1 holds up to
``8*acc[j] <= 19*acc[r]`` and grade 2 up to ``8*acc[j] <= 27*acc[r]``. Below
1,832, grade 1 holds up to ``16*acc[j] <= 21*acc[r]`` and grade 2 up to
``8*acc[j] <= 19*acc[r]``. Grade 3 is not used, and two or more staying
branches keep the grades of release 1.1. The level and the ratio 21/16 were
picked on seeds 1 to 24, where ``level`` meets every target (section 5). It
fails on seeds 25 to 48, where the donor's sum beside one 40 dB branch reaches
2,098.

``level`` needs two comparators per branch that the settle does not have
(``16*acc[j]`` against ``21*acc[r]``, with an adder for ``21*acc[r]``, and
``8*acc[j]`` against ``27*acc[r]``) and a level test of ``acc[b]``. That is
about 250 cells per branch, or 1,000 in all as the settle is built. With the
donor's sum selected first it would be about 330, and the weight comparison
would then run ahead of the thresholds. The 2,039 spare cells of release 2.1
are spread over the whole die (integration notes, section 15), so neither
form is a metal-only change.

5 More seeds
============

The one-staying scenarios were repeated over two further sets of 24 seeds by

::

    python3 model/rejoin_study.py --rules 1.1,2.2,level --seeds 24 --no-baseline
    python3 model/rejoin_study.py --rules 1.1,2.2,level --seeds 25-48 --no-baseline --no-loops

in 29 min 47 s and 31 min 58 s. With two and three staying branches all three
rules again gave the bits of release 1.1. With one staying branch they give
the errors of the following table, summed over 24 seeds (46,464 data symbols
in the windows).

==============  ======  ======  ======  ======  ======  ======
Joiner          Seeds 1 to 24           Seeds 25 to 48
--------------  ----------------------  ----------------------
(staying/join)  1.1     2.2     level   1.1     2.2     level
==============  ======  ======  ======  ======  ======  ======
40/40 dB        824     730     753     926     749     832
40/20 dB        3,908   3,908   3,908   4,149   4,149   4,149
40/37 dB        1,224   1,295   1,187   1,548   1,528   1,421
40/36 dB        1,807   1,552   1,354   2,054   1,874   1,626
40/34 dB        2,314   2,407   2,120   2,580   2,537   2,506
40/30 dB        3,856   3,856   3,856   3,951   4,488   5,189
37/37 dB        3,307   2,677   2,871   3,840   2,889   3,019
36/36 dB        5,715   4,199   4,113   6,228   4,350   4,304
34/34 dB        14,551  9,054   8,451   15,202  9,320   8,533
30/30 dB        30,751  30,478  22,969  30,981  30,981  22,918
==============  ======  ======  ======  ======  ======  ======

Release 2.2 does worse than release 1.1 in three places. On seeds 1 to 24 the
37 and 34 dB joiners below a 40 dB branch lose 71 and 93 errors (5.8 % and
4.0 %). The seeds in which release 2.2 raises grade 2 to grade 1 cause it: 18 of
the 22 such seeds lose errors at 37 dB, and the five such seeds at 34 dB lose
38 to 68 each, while the seeds raised from grade 3 to grade 2 mostly gain. On
seeds 25 to 48 the 30 dB joiner below a 40 dB branch meets grade 3 in four
seeds, whose raise to grade 2 costs 104 to 171 errors each, 537 in all.

The grades of equal joiners on seeds 25 to 48 are given in the following
table, in the form of the grade table of section 3.

=====  ===========  ===========  ===========  ===========
SNR    One staying  One staying  One staying  Three
       1.1          2.2          ``level``    staying
=====  ===========  ===========  ===========  ===========
40 dB  6/17/1/0     23/1/0/0     15/9/0/0     14/8/2/0
37 dB  0/20/4/0     20/4/0/0     12/12/0/0    18/6/0/0
36 dB  0/16/8/0     16/8/0/0     19/5/0/0     15/9/0/0
34 dB  0/0/24/0     0/24/0/0     24/0/0/0     10/13/1/0
30 dB  0/0/0/24     0/0/0/24     0/24/0/0     0/23/1/0
=====  ===========  ===========  ===========  ===========

Three staying branches give the equal 34 dB joiner grade 2 most often here and
grade 1 on seeds 1 to 24, so at 34 dB the goal is a near tie that one interval
of errors cannot settle. Release 2.2 gives the commonest grade at 40 to 34 dB
on these seeds and none at 30 dB. ``level`` misses 34 dB, ties 12 to 12 at 37
dB, and does worse than release 1.1 at 30 dB below a 40 dB branch (1,238
errors more).

Release 1.1 itself gives a 40 dB joiner grade 3 in some seeds and so misses
run 14's target of half the steady weight in every seed: with one staying
branch on both seed sets (lowest ratio 0.250 and 0.249), and with two and
three staying branches on seeds 25 to 48 (0.250 and 0.248). Release 2.2 meets
it with one staying branch (0.750 and 0.749) and keeps the misses of release
1.1 with two and three.

6 Choice
========

No rule of the family meets the goal. The equal joiners need a raise that
costs the joiners below a single 40 dB branch, whose error ratios are the same,
and ``level``, the one rule outside the family that met every target on the
seeds it was built on, fails on fresh seeds and needs about 1,000 cells. No
rule was found that meets the goal.

The block specification (section 2.9) and the model take the sketch of the
integration notes (section 15.2) as release 2.2, since it comes nearest to the
goal at an estimated 24 cells and no flop. It gives equal joiners beside one
staying branch the commonest grade of three staying branches at 40 to 36 dB
on both sets of 24 seeds and at 34 dB on seeds 25 to 48, and it removes 38 % of the errors of the
equal 34 dB joiner. It misses the goal at 30 dB, and it does worse than release
1.1 below a 40 dB branch at 37 and 34 dB on seeds 1 to 24 and at 30 dB on seeds
25 to 48, which breaks the target that no case does worse than release 1.1.
Release 2.2 takes this rule all the same: it is the best figure of the
three attempts of the family, ``level`` is neither sound on fresh seeds nor
possible from the spares, and going back to release 1.1's grading would keep
every miss of finding F1. The misses stay listed with the release.

The model takes the rule as ``SETTLE_22``, and False keeps releases 1.1 to
2.1. With the default, ``python3 model/gen_cases.py`` gives every case of the
bench bit for bit (43 s).

7 Not covered
=============

* The goal is not met at 30 dB by any rule tried that does no worse than
  release 1.1, and at 34 dB it changes with the seeds.
* Release 2.2 does worse than release 1.1 in three one-staying scenarios
  (section 5). They are kept as misses.
* ``level`` fails on seeds 25 to 48 and is not proposed for use.
* Release 1.1 misses run 14's weight target for 40 dB joiners in grade 3, at
  every staying count, and release 2.2 keeps that miss with two and three
  staying branches.
* Two staying branches also grade equal joiners down (grade 2 at 34 dB and
  grade 3 at 30 dB where three give 1 or 2 and 2). Release 2.2 leaves that as
  it is.
* The gate count of section 2 is an estimate by hand from the RTL. The
  change as built from the spares takes 31 cells, because the netlist holds
  the three conditions rather than ``share_shift[b]``, and its worst path into
  ``T`` has +0.066 ns at ss (run 23).
* This study changed neither the RTL nor the bench. The RTL patch and the
  bench case ``single_join`` of release 2.2 exercise the rule (run 24).
* Each scenario rests on one leave per seed, and the steady runs are no
  reference for 20 and 30 dB joiners.
