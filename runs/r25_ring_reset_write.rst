.. ===========================================================================
.. r25_ring_reset_write.rst : bench case made to hold in either place
.. ===========================================================================

==================================================
Run 25: a bench case made to hold in either place
==================================================

1 Cause
=======

The case ``ring_reset_write`` (run 21) passed as the first case of a bench
run and failed with 134 errors whenever it ran second (``+then``). The fault
lies in the testbench, which is one of the locked files, not in the RTL.
When a second case starts, the testbench takes the ring edge of its start as
``int'(t / 40 ns + 0.5)`` at a whole number of ring periods, and the cast
already rounds, so the ring base comes out one edge late (1117 where the ring
edge count was 1116, after ``reset_ring``). Every frame of the second case
then goes out 40 ns late, while the case's ring resets keep their symbol
cycles.

The first wrong transfer is the write to 0x1128 that was placed just before
the reset following its performing edge. Run second, its request would rise
after ``rst_ring_n`` falls, so it never rises, the frame is lost and the word
keeps 0x0213. Two read-backs and 132 outputs then mismatch::

    ERROR ring edge 1929: event 25 (cycle 2694, address 0x1128): read 0x0213, expected 0x0375

The case's own timing is sound: its pending writes raise their requests 2.0
to 5.7 ns from symbol edges. The 0.5 ns margin that run 21 quoted is that of
``reenable``. The state that an earlier case leaves does not matter, since a
second case starts with both domains reset. The testbench also finds a
frame's ring edge with a period of 11,905 ps (``longint'`` of 11,904.5),
which moves some frames of every case by one edge without harm.

2 Fix
=====

The testbench is locked, so the case is mended. The case generator
(``model/gen_cases.py``, section 15) now makes the three resets inside the
pending span twice, once for the frame timing of a case run first and once
for one run second, each on a write that carries the value already held. The
reset before the request is placed for the first place, where it stays before
the request when the frame comes one edge later, and the reset after the
performing edge for the second place, where it stays after the write when
the frame comes one edge earlier. A model run checks that the earlier landing
leaves the outputs as they are. Write frames keep to cycles where 11,904 and
11,905 ps give the same ring edge. The case now has 8 resets and 4,434
cycles, where it had 5 and 3,410. Every other case file, in ``tests/cases``
and in ``tests/cases_22``, regenerates byte for byte (commit ``1f9e6c6``).

3 Results
=========

The runs before and after the change are given in the following table. Each
row ran in the simulator and in Verilator with the same result, on release
2.1's RTL and on release 2.2's patched copy.

=============================================  ==================  ===================
Run                                            Before              After
=============================================  ==================  ===================
``ring_reset_write`` first                     pass                pass
``ring_reset_write`` after 14 other cases      134 errors          pass
ring clock moved by up to 2 ns, a copy of      not tried           pass, first and
the testbench                                                      second
held address cleared by the ring reset         1,441 errors,       2,458 first, 1,440
                                               first only          second
table index cleared by the ring reset          616 errors,         1,147 first, 390
                                               first only          second
=============================================  ==================  ===================

All 12 runs of the design file and all 12 runs of release 2.2's design file
pass in both simulators.

4 Not covered
=============

The testbench's late frames remain. ``reset_ring`` and ``ring_deadlock`` fail
when run second (313 and 442 errors), and any case after ``loops`` stops at
the SRAM model's clock gate check, which still counts branches 2 and 3 as
closed from the first case. No configured run puts any of them in those
places, and both stay listed in the README. A fix of the testbench (the ring
base and symbol base without the added half, and the period of a second case
taken from ``+period_ns``) was tried on a copy, where it let
``ring_reset_write`` pass after 13 cases, but the locked testbench is not
changed. The sign-off's bench, coverage and mutant runs were not part of this
run; they ran in CI afterwards. No gate-level or real-delay simulation was
run.
