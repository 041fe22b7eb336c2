.. ===========================================================================
.. r16_release_10_again.rst : release 1.0 signed off again, with its lock
.. ===========================================================================

==============================================
Run 16: release 1.0 signed off again
==============================================

1 Cause
=======

Run 13 signed off release 1.0 from a clone that had no locked limits beside
it, so the sign-off's lock check had nothing to compare and was not
applicable. Since then the testbench gained the clock gate check in the SRAM
model and the case ``recovery`` its disable of branch 0 (verification plan,
section 1.7), and the sign-off settings moved into a block file that the
release 1.1 configuration shares. Release 1.0's RTL and layout scripts did
not change.

2 Run
=====

``make signoff THREADS=6`` ran in a fresh clone of commit ``8c4a096``, placed
beside the locked limits as the lock check expects, with an empty build
folder. It rebuilt release 1.0 to GDS, whose final DEF came out byte for byte
equal to run 13's, and ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 3814 s
    SIGNOFF PASS pdvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the project's copy of the limits with the locked
file (0 of 1 missing or changed) and found them included. Every own check
passed, as listed in the following table.

=======================  ======  ==================================================
Step                     Result  Figures
=======================  ======  ==================================================
sign-off                 PASS    setup +0.916 ns, hold +0.107 ns, power 148.75 mW
clock check              pass    insertion 3.049 ns, skew 0.452 ns, hold buffers
                                 0.39 %, misses 0
floorplan and scan       pass    65 of 65
four-state reset check   pass    2,000 cycles, no unknown
size variants            pass    32 and 64 points
scan shift               pass    all nine chains
=======================  ======  ==================================================

The mutant check drew the same 50 mutants as run 13 and caught 30 of 30 over
all modules and 19 of 20 in the control logic. Mutants 98 and 99 are now
caught by the clock gate check, and only 92 survives (verification plan,
section 7.2). Coverage stayed at 100 % of lines and 273 of 276 branches.

3 Not covered
=============

Commits after ``8c4a096`` change no input of release 1.0's layout or bench.
The sign-off command alone was run again on the final commit of release 1.1
in the same clone (section 4 of run 17), since its pending list holds a row
of the release 1.1 configuration.
