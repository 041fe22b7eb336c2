.. ===========================================================================
.. r31_sram_model_reset.rst : SRAM model through a reset of a closed bank
.. ===========================================================================

=====================================================================
Run 31: the SRAM model through a symbol reset of a closed bank
=====================================================================

1 Cause
=======

The SRAM model, one of the locked testbench files, stopped every case run
second after ``loops``. It finds the symbol reset only from a ``csb0`` or
``web0`` that moves between rising edges. ``loops`` ends with the clock
gates of branches 2 and 3 closed and the pins of their bank B at their reset
values, so the reset at the second case's start moves neither pin. The model
stayed in its closed state, the reset returned ``BR_EN`` to 1, and the
gate's first pass after the release was taken as a leak. The same run with
``reset_sym`` second, on the model then in the project, gave::

    FAIL  bench        15 of 16 items passed, 14 s
        fail run/case=loops,then=reset_sym: ... u_intake2.u_bank_b.u_sram:
        clock gate passes edge 6260 with BR_EN low and the drain over

The first edge after the release writes nothing, because the input register
holds no symbol yet, and the bank is selected for its read at the edge
after. The RTL does what the specification says (section 2.10).

2 Fix
=====

The corrected model was copied in from the lock. It takes a pass of a
closed gate with the bank deselected as a fault only when the next edge
leaves the bank deselected too. The bench's ``loops`` run now goes on with
``reset_sym`` (``+case=loops +then=reset_sym`` in ``design.json``). No RTL,
constraint or flow file changed.

3 Results
=========

The sign-off command's function checks were run on the working tree with
``make bench THREADS=8`` (``--only lock,design,bench,coverage,mutants``),
and the lines below are from its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 192 s
        note: survivor 92 (control): ... u_ring_node.idle stuck at 1 ...
        note: survivor 108 (control): ... u_interp0.load_i3 is never reset

With the same bench binary, 108 runs paired six first cases with each of the
18 cases without a size suffix (verification plan, section 2.1). The results
are compared with those of the earlier model in the following table.

======================================  ===================  ===============
Runs                                    Earlier model        Corrected model
======================================  ===================  ===============
``loops``, then 17 other cases          stopped, edge 6260   pass
five other first cases, then 17 cases   pass                 pass
six first cases, then ``ring_slow``     clock error          clock error
three cases outside the bench, first    pass                 pass
======================================  ===================  ===============

The three cases outside the bench are ``ring_reset_write``, ``reenable`` and
``double_join``.

Copies of the RTL with one change each were run through the bench check
(verification plan, section 4). Drains of 319 and 321 edges failed
``branch_events``, ``loops``, ``recovery`` and ``no_branch`` at the edges
that the earlier model gave. A gate that also passes every 101st edge while
closed failed the same four runs (``clock gate passes edge 1512 with BR_EN
low and the drain over`` in ``branch_events``). One that passes every 102nd
edge passed, within the check's listed limit that a single pass is seen only
after a pause of one parity (verification plan, section 5).

The whole sign-off was then run from an empty build folder with ``make
signoff THREADS=8``, on a clean clone of the commit before this change with
the new design file and SRAM model, which are the only build inputs that
changed. It ended SIGNOFF PASS (30 checks), with the gate-level check at 24
of 24 items (512 s) on the new ``loops`` run among the others, and every own
check passed. The layout came out as release 2.4's (run 30), as the figures
in the following table show.

==========================================  ==========  ==========
Figure                                      Run 30      Run 31
==========================================  ==========  ==========
Cells after synthesis (sign-off's count)    57,394      57,394
Setup slack, func, ss (ns)                  +0.475      +0.475
Hold slack, ff (ns)                         +0.129      +0.129
Power at tt (mW)                            122.22      122.22
==========================================  ==========  ==========

4 Not covered
=============

The check now misses a closed gate that passes the one edge just before the
bank's next access, since it cannot tell that edge from the first after a
reset. ``ring_slow`` still runs only first.
