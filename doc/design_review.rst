.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
Pabna-DVC design review
==========================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each fault below comes with the
case that shows it. The fixes are part of the Pabna-DVC block specification,
and the last column names the test or run that covers each one. Findings R1 to
R10 come from the first review, S1 to S4 from a second review of the plan, and
W1 to W5 from writing the specification and the reference model. F1 to F8
come from the review of the settle of release 1.1 (section 6), in which the
changed specification was worked through against the requirements alone, G1
to G5 from the review of release 2.0's clock gating (section 7), and H1 to H7
from the review of release 2.2's grading (section 8).

2 Findings
==========

The findings and their fixes are listed in the following table.

=====  ========  =====================================  ======================================  ========================================
ID     Severity  Failing case                           Fix                                     Covered by
=====  ========  =====================================  ======================================  ========================================
R1     high      SRAM clock 1.0 ns early: every         SRAM ``clk0`` scheduled +0.25 ns        Skew script at ss and ff after the
                 capture edge falls after the SRAM's    late against its bank's capture         tree (capture clocked before
                 next rising edge, when read data is    registers                               ``clk0``); bench through the SRAM
                 gone, while timing and RTL                                                     model
                 simulation pass
R2     medium    P = 64: the last point of interval     A fifth register holds the newest       ``checks/p_variants.sh`` (P = 16
                 k is formed after branch 0's next      phase; all windows shift together       and 64), bench at P = 32
                 phase arrives, so a window that        on the delayed interval boundary
                 shifts on arrival uses the wrong       (specification 2.7)
                 phases
R3     high      A fade on branch 0, the only frame     Frame timing by majority of enabled     bench case ``branch_events``
                 reference, takes the three healthy     aligned branches, hysteresis and a      (faded branch 0)
                 branches out and drops                 hold-off; lock while any branch is
                 ``dec_valid``                          aligned (specification 2.3)
R4     high      Dropping one of four equal branches    Weights restart on a change of the      bench cases ``branch_events``,
                 leaves the slicer at 0.75 of scale     included set; LMS also runs on          ``rejoin_weak``
                 and LMS settles at a false gain        pilots against the known pilot
R5     high      A re-enabled branch rejoins after      Rejoin after four measured groups       bench case ``branch_events``
                 one pilot group with a stale delay     and 512 written symbols, at a
                 line and stale phases                  delayed interval boundary; the
                                                        include flag travels with the
                                                        stream (specification 2.4)
R6     high      A one-sided reset creates or           Held registers without reset, a         bench cases ``reset_sym``,
                 corrupts a configuration transfer      two-cycle ignore and a wait for the     ``reset_ring``,
                                                        other side's signal low after each      ``ring_deadlock``
                                                        reset, symbol reset state
                                                        synchronized into the ring node
R7     medium    Chain 8 ports timed on                 ``scan_in[8]``, ``scan_out[8]`` on      shift-mode constraints and timing;
                 ``clk_scan``, so ``scan_out[8]`` is    the north edge, timed on                scan shift simulation
                 unconstrained                          ``clk_ring``
R8     high      A -1.0 ns SRAM offset and a +0.5 ns    SRAM offset +0.25 ns, loop offsets      Skew and insertion-delay script
                 loop offset leave no range for the     at most +0.3 ns, latest unscheduled     after the tree
                 tree's base latency                    flop planned at 2.8 ns
R9     medium    SRAM address pins cannot get 0.04      Address drivers within 30 um of the     Floorplan check; macro-pin list in
                 ns transition from the logic band      pins, masks tied high, pins listed      the sign-off configuration
                                                        as macro pins held to the
                                                        constraints' limit
R10    medium    Tap cells left out of utilization      Core sized as (cells + taps +           Floorplan stage report and
                 take the core to 46.9 %                macros) / 0.46                          floorplan check
S1     high      A fade leaves the common-phase         Known-pilot decisions in the phase      bench case ``recovery``
                 integrator at 5 degrees; most          detector on pilots; integrator
                 decisions are then wrong and the       cleared after two consecutive bad
                 decision-directed detector has no      pilot groups; loop held while no
                 pull, so output stays wrong            branch is included
                 with ``dec_valid`` high
S2     high      A symbol reset while the ring          The node withdraws a request that       bench case ``ring_deadlock``
                 node's request waits for               misses its deadline and holds it
                 acknowledge deadlocks the              low for one synchronizer round
                 handshake, and every later access      trip before the next request
                 fails                                  (interface 3.3)
S3     medium    With frame lock held but no branch     ``dec_valid`` rises only with some      bench case ``no_branch``
                 included, ``dec_valid`` stays high     branch included; with none,
                 on meaningless symbols and both        erasures (``dec_rel`` = 0) and
                 loops adapt on them                    both loops held
S4     medium    A weak branch that rejoins resets      A joining branch starts at weight       bench case ``rejoin_weak``
                 every weight to equal shares, and      0; a leaving branch's weight goes
                 about 28 % of decisions per axis       to the largest staying weight;
                 go wrong until LMS readapts            equal shares only from an empty set
W1     medium    A restart decided on the symbol        The restart compares the set of the     bench cases ``branch_events``,
                 entering C1 takes effect one symbol    symbol in R3 with that in R4, so        ``rejoin_weak``
                 late, so the first symbol of a new     the new weights meet the first
                 set is weighted with the old           symbol of the new set
                 weights
W2     medium    A frame switch inside the 279-cycle    Switches at least 512 cycles apart      bench case ``branch_events``
                 look-ahead would need a queue of       (hold-off), so one pending switch
                 pending switches for the delayed       suffices
                 stream
W3     low       A 255-cycle read delay leaves the      Read delay of 275 cycles (odd), X0      bench latency figure (288 of 290)
                 window shift before branch 3's         at 279, window shift at T + 276,
                 phase of group k+2 arrives once        two cycles after the last phase
                 the bank registers by the SRAM add
                 a stage
W4     high      The LMS update shifted with >>>        Rounded update; pilot symbols take      bench cases ``workload``, ``loops``;
                 rounds down, so every update pushes    their own step shift (PILOT_SHIFT       model study of run 4
                 the weights up; at 30 dB per branch    7, data MU_SHIFT 11), so the known
                 the gain drifts 3.4 % and SER rises    pilots outweigh the false settling
                 to 69 %, and after a fade the          points of decision-directed updates
                 decision-directed update stays at a
                 false gain
W5     medium    The wrong-angle clear fired only       CLR_LEVEL default 16 LSB (1.5           bench case ``recovery``; model study
                 above 3.1 degrees while the loop       degrees) and KI_SHIFT 3, recovery       of run 4
                 pulls in only about 1 degree, so       within two pilot groups from 1.5 to
                 starts of 1.5 to 3.5 degrees stayed    5 degrees
                 wrong for tens of groups
=====  ========  =====================================  ======================================  ========================================

3 Checked and found sound
=========================

The review also worked through the following and found them sound: the
alternating-bank scheme with an odd read delay, port-0 pins facing the band in
R0 and MX, the loop register counts (11 of 12 and 5 of 8), the port budgets,
the stage depths at ss with prefix adders and tree multipliers, static IR of
about 40 mV over the SRAM rows with 1.6 um met5 straps at 150 um pitch, and the
hold-buffer budget.

4 Known weakness
================

In release 1.0 a branch that rejoins starts at weight 0 (S4), and sign-error
LMS then raises its weight only through the other branches' noise. A good
branch that rejoins therefore adds little to the sum for a long time: in the
study of release 1.1 its weight 1,700 symbols after the join was -10 to 20 of
a steady 4,098, and the output SER over the 2,000 symbols after the join at
40 dB per branch was 0.413 % against 0.069 % steady (48 against 8 errors over
six seeds). Release 1.1 removes this with the settle (block specification,
section 2.9): 7 errors against the same 8, and every joiner at 0.748 or more
of its steady weight at the end of the window (run 14, runs directory).

What remains is given with the findings of section 6. The grading is biased
against a joiner when few branches stay (F1), a joiner can miss its share
when the only reference leaves while two branches are pending (F2), and a
share taken from spread weights leaves them off equal (F6). Release 2.2
raises grades 2 and 3 by one step while a single branch stays, which gives
an equal joiner the grade of three staying branches at 40 to 36 dB per
branch and moves the 34 dB joiner from grade 3 to grade 2 (run 22, bench
case ``single_join``). The 30 dB joiner still gets no share, and joiners
below a single 40 dB branch lose 4 to 14 % more errors than in release 1.1 at
30 to 37 dB, so F1 stays open. The review of section 8 adds three limits of
the rule (H1 to H3).

The review of release 2.0's gating (section 7) named two cases that no test
reached, a branch enabled again fewer than about 142 cycles after it was
disabled (G3) and a ring reset in the cycle of a pending table write (G5).
Bench cases on release 2.1's RTL decided both in run 21: neither arises. A
third case showed F2 as the specification gives it, so F2 remains a weakness
of the rule, not of the RTL.

5 State
=======

The state of every finding in the release run (run 13, runs directory) is
given in the following table. A bench case passes when it passes in the
sign-off's bench, gate-level and mutant checks.

=====  ==============================================  ==========================================
ID     Covering test or run                            State in run 13
=====  ==============================================  ==========================================
R1     clock check on sign-off's parasitics            every capture register clocked before its
                                                       SRAM, by 0.172 ns at ss and 0.079 ns at ff
R2     ``checks/p_variants.sh``, bench at P = 16       passes at 16 and 64 points
R3     bench case ``branch_events``                    passes
R4     bench cases ``branch_events``, ``rejoin_weak``  pass
R5     bench case ``branch_events``                    passes
R6     bench cases ``reset_sym``, ``reset_ring``,      pass
       ``ring_deadlock``
R7     shift-mode timing, scan shift run               shift setup +1.010 ns at ss; all nine
                                                       chains shift
R8     clock check                                     latest sink 3.049 ns at ss (limit 3.5),
                                                       latest unscheduled flop 2.918 ns
                                                       against the planned 2.8 ns
R9     floorplan check, macro-pin list, electrical     pass; worst address-pin slew 0.333 ns
       check                                           at ss
R10    floorplan stage report, floorplan check         utilization 46.3 % after routing
S1     bench case ``recovery``                         passes
S2     bench case ``ring_deadlock``                    passes
S3     bench case ``no_branch``                        passes
S4     bench case ``rejoin_weak``                      passes; weakness of section 4 stands
W1     bench cases ``branch_events``, ``rejoin_weak``  pass
W2     bench case ``branch_events``                    passes
W3     bench latency figure                            288 of 290 cycles
W4     bench cases ``workload``, ``loops``             pass
W5     bench case ``recovery``                         passes
=====  ==============================================  ==========================================

R8's plan put the latest unscheduled flop at 2.8 ns, and the tree reaches
2.918 ns. The limit that it served, 3.5 ns at every sink with the offsets,
is met with 0.451 ns to spare.

6 Review of the release 1.1 settle
==================================

The settle of a joining branch changes the architecture, so the changed
specification was given with the requirements to a reviewer who had no part
in it, and who worked the cases below through it edge by edge: a join at the
edge of a leave, all four joining from an empty set, a leave and rejoin
within the hold-off, saturation of the share, joins during erasures and while
the ring writes LMS settings, two joins at once, frame switches and resets
while a branch is pending, and the cycle budgets. The findings are listed in
the following table.

=====  ========  =====================================  ======================================  ========================================
ID     Severity  Failing case                           Fix, or reason for none                 Covered by
=====  ========  =====================================  ======================================  ========================================
F1     medium    With one staying branch, that branch   None in 1.1. The bias only grades a     Model study of run 14 (joiners at 37,
                 makes the decisions, so its own        joiner down, never up, so no joiner     34 and 30 dB give 15, 31 and 44 errors
                 error is small and an equally good     does worse than in 1.0. At 40 dB with   against 48, 52 and 45 in 1.0); not
                 joiner is graded down: grade 2 at      three staying branches 97 % of equal    covered at low SNR with one staying
                 36 dB, grade 3 at 34 dB and no share   joiners take grade 1. The proposed      branch; listed in section 4
                 at 30 dB per branch                    pilot-only error over four intervals
                                                        would settle three intervals later
                                                        and miss the SER target of the window
F2     low       Two branches pending and the only      None in 1.1: it needs two joins in one  Bench case ``double_join`` (run 21):
                 non-pending branch leaves: its weight  interval and the reference's leave      the RTL gives the shares of section
                 goes to a pending branch, and the      within the next, and the branch left    2.9, and the second joiner keeps 9;
                 other pending branch can end near 0    near 0 then behaves as in release 1.0   listed in section 4
F3     low       Unclear whether ``first & ~pending``   Text: ``pending`` as held before the    Model and RTL agree on every case
                 uses ``pending`` before or after       edge, so ``r`` never equals ``j``       (bench, run 14)
                 ``pending[j]`` is cleared; the after
                 reading lets ``r`` equal ``j``
F4     low       "keeps its start at 0" reads as a      Text: ``w[j]`` is left to LMS           Bench case ``rejoin_weak`` (no share,
                 reset of ``w[j]``                                                              outputs equal to release 1.0)
F5     low       ``steady``, the restart guards at S0   Text states the invariant; the logic    Not reachable by any input; stated in
                 and the edge after it, and bit 16 of   is kept so that the rule does not rest  the specification, section 2.9
                 ``acc`` never act, so they cannot be   on it
                 tested
F6     low       A share of half the largest weight     Text narrows the claim; no rule         Model study of run 14; bench case
                 restores equal weights only when the   change, since the total is kept and     ``branch_events``
                 joiner's old weight went wholly to     the result is still 0.7 dB better
                 that branch; otherwise 0.46 to 0.51    than release 1.0
                 dB below equal combining
F7     low       Which ``w[r]`` forms ``T``, when a     Text: the weight before the edge;       Bench cases ``branch_events``,
                 second joiner settles, and whether     the second joiner one interval later;   ``loops``, ``restart_low``
                 ``j`` and ``r`` take an LMS step at    no LMS step for ``j`` and ``r``
                 the transfer are not stated
F8     low       Section 2.7 says the window never      Text qualifies the sentence; no         Not covered by a test (the window
                 shifts on a phase arrival, which a     change, since the window touched has    touched is never used)
                 frame switch that shortens an          its valid bits at 0
                 interval to 5 symbols or less breaks
=====  ========  =====================================  ======================================  ========================================

The reviewer found sound: a join at the edge of a leave in every order, all
four joining from an empty set (equal shares, nothing pending), the hold-off
(the shortest outage is seven intervals), saturation (``w[r] - T`` never
saturates, and ``w[j] + T`` stays below 17,200 at the default shifts), joins
during erasures and lock changes, ring writes of MU_SHIFT and PILOT_SHIFT
(which the settle does not use), resets of either domain, and the budgets
(LMS loop 5 registers, common-phase loop 11, latency 288 cycles).


7 Review of the release 2.0 clock gating
========================================

The unit gates of release 2.0 change the architecture, so an independent
review, given only the requirements and the changed specification (section
2.10), worked these cases through it edge by edge: a
coefficient write at the first edge after each domain's reset ends; a ring
write to a row that stage I1 reads in that cycle; a pilot at the edge at
which ``BR_EN`` changes; entry into scan shift with gates closed and the
return to function mode; a gate's enable at reset and in the four-state
check; the enables' setup at ss and hold at ff; and gated flops against the
0.6 ns skew bound. The findings are listed in the following table.

=====  ========  =====================================  ======================================  ========================================
ID     Severity  Failing case                           Fix, or reason for none                 Covered by
=====  ========  =====================================  ======================================  ========================================
G1     high      The tree plan counts no gate delay:    The flow hangs every unit gate on a     The flow's clock check and sign-off's
                 a gated flop is a gate's delay and     gate tap of its quadrant, which the     clock and insertion checks in the
                 its own small tree later than its      tree balances against the other taps    release run (run 19): insertion and
                 ungated neighbours, which threatens    with the gate and the gated net         unscheduled skew within the limits
                 the 3.5 ns insertion limit and the     included, and keeps the gated nets      at every sink
                 0.6 ns skew bound                      short (the clocking document,
                                                        section on gates)
G2     medium    Section 2.10 does not say whether a    Text: the input registers, the pilot    Bench case ``branch_events`` (branch 2
                 branch's input registers and pilot     check and the write index stay on the   disabled mid-interval and enabled
                 check sit behind the branch gate; if   free clock, as in releases 1.0 and      again, outputs equal to the model's)
                 they did, a branch enabled again       1.1; no logic change
                 would see a false group start two
                 edges later
G3     medium    A branch disabled for fewer than       None in 2.0: the branch gate and the    Bench case ``reenable`` (run 21): does
                 about 142 cycles and enabled again     chip selects are those of release 1.0   not arise, since the read select
                 skips the read at the first edge       and 1.1, whose outputs 2.0 keeps bit    stays active while the drain runs;
                 that samples ``BR_EN`` high, so one    for bit; the branch rejoins through     section 2.10 of the specification
                 live symbol of the delayed stream is   the settle of section 2.9 in any case   now says so
                 not read
G4     medium    The capture registers behind a         None in the logic: the layout keeps     Sign-off's hold check at ff, all modes
                 branch gate and the ungated SRAM       the SRAM offsets of the skew plan and   (release run, run 19)
                 clock cannot share a local branch,     repairs hold at ff from the buffer
                 so the read data's hold at ff rests    budget
                 on the tree
G5     low       A ring reset while a table write is    None: the word gate's enable and the    Bench case ``ring_reset_write`` (run
                 pending clears the held address, so    table write use the same held address   21): does not arise, since the held
                 the enable moves to word 0 in the      and strobe, so the word that loads is   address has no reset
                 cycle of the reset                     the one that release 1.1 writes
=====  ========  =====================================  ======================================  ========================================

The review found sound: a coefficient write at the first edge after either
domain's reset (the word gate opens during reset and for the write, and
``load_i1`` follows the write); a ring write to the row that stage I1 reads
at that edge (I1 gets the old word, and loads the new one at the next edge);
a pilot at the edge at which ``BR_EN`` changes (no unit gate sits behind a
branch gate, so no two gates are in series); scan entry with gates closed
and the return (``scan_en`` opens every gate, and must settle a cycle ahead
of the first capture edge); the gates' enables at reset, which hold no X at
a control output in the four-state check; and the enables' timing, which
comes from registers a full cycle ahead. The counts of section 2.10 agree
with the RTL; the estimator's phase output counts 16 flops without its
valid bit.

The state of each finding is given in the following table, from the release
run of release 2.0 (run 19, runs directory), and for G3 and G5 from the cases
that run 21 added on release 2.1.

=====  ==============================================  ==========================================
ID     Covering test or run                            State
=====  ==============================================  ==========================================
G1     clock check on sign-off's parasitics            latest sink 3.160 ns (limit 3.5); unscheduled
                                                       skew 0.600 ns, at its 0.6 ns limit
G2     bench case ``branch_events``                    passes
G3     bench case ``reenable`` (run 21, release 2.1)   passes: does not arise
G4     sign-off's hold check at ff, clock check        hold +0.121 ns worst at ff; every capture
                                                       register clocked before its SRAM, by
                                                       0.081 ns or more at ff
G5     bench case ``ring_reset_write`` (run 21,        passes: does not arise
       release 2.1)
=====  ==============================================  ==========================================


8 Review of the release 2.2 grading
===================================

Release 2.2 raises the settle's grades 2 and 3 by one step when a single
branch stays (block specification, section 2.9, finding F1). The changed
section was given with the requirements alone to a reviewer who had no part
in it, who worked through a join with one, two and three staying branches, a
leave and each domain's reset during the settle, two joins in one interval,
saturation of the share and the cycle budgets, with numbers from a small
simulation of the reviewer's own. The findings are listed in the following
table, with the fix or the reason for none.

=====  ========  =====================================  ======================================  ========================================
ID     Severity  Failing case                           Fix, or reason for none                 Covered by
=====  ========  =====================================  ======================================  ========================================
H1     medium    The raise acts at every SNR, but the   None in 2.2: telling a noisy reference  Model study of run 22: below a 40 dB
                 bias that it corrects shows only at    from a good one needs comparators on    branch the 37 and 34 dB joiners lose
                 low SNR; beside a 44 dB branch a       the reference's error, about 1,000      5.8 % and 4.0 % more errors than in
                 joiner 7 dB worse is raised to 3/8     cells, which the spares cannot hold     1.1 on seeds 1 to 24, and the 30 dB
                 and the combined SNR falls below the   (run 22, rule ``level``, which also     joiner 14 % on seeds 25 to 48; listed
                 staying branch's                       failed on fresh seeds)                  in section 4
H2     low       After two joins beside one branch,     None: the sequence keeps release        Not covered by a test; listed in
                 a leave of the second joiner at the    2.1's grading, which is never worse     section 4
                 next boundary leaves it in             than in 2.1
                 ``first & ~pending``, so the third
                 column is used although one branch
                 decides
H3     low       A weak branch that rejoined with no    None: the rule counts included          Not covered by a test; listed in
                 share still counts as staying, so a    branches, and a weight test would       section 4
                 later equal joiner beside the strong   need comparators
                 branch is not raised
H4     low       The single test did not say which      Text: ``pending`` as held before the    Bench case ``single_join`` (run 24):
                 ``pending`` it reads, and the same     edge, as for the donor                  the shares of the model, 8197 at the
                 edge clears ``pending[j]``                                                     raised grade 2
H5     medium    Section 2.9 gives reset values for     None: each domain's reset is given in   Bench cases ``reset_sym``,
                 the settle's registers only            the interface document, section 6,      ``reset_ring``, ``ring_reset_write``
                                                        and section 3; the change adds no       (release 2.2 bench, run 24)
                                                        register
H6     low       "Gets back about half of the weight    Text: with equal weights the branch     Bench case ``branch_events``
                 that its leave gave away" is wrong:    gets back, at grade 1, what its leave
                 with (8192, 8192) the rejoiner gets    gave away
                 all 8192 back
H7     medium    ``steady``, bit 16 of ``acc`` and      None: as F5 (section 6), unchanged      Mutant draws of the release 2.2 bench
                 the two restart guards never act, so   by release 2.2                          (run 24)
                 no test reaches them
=====  ========  =====================================  ======================================  ========================================

The reviewer found sound: the transfer at the end of the joiner's first full
interval from the last column with one staying branch and from the third with
two or three, the order of two joins at one boundary, a join at the settle
boundary, a leave of the joiner before it settles and of the single staying
branch, whose weight is then 0, a symbol-domain reset between S0 and the edge
after it, which clears ``go``, and a ring-domain reset, which cannot reach
the settle. ``T`` fits 16 bits, ``w[r] - T`` never saturates, ``w[j] + T``
saturates only as it could in release 2.1, and the raise never gives a share
where release 2.1 gave none. The change adds no register, so the LMS loop
keeps 5 registers, the common-phase loop 11 and the latency 288 cycles.
