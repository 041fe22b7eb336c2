.. ===========================================================================
.. r26_held_route.rst : release 2.2 routed onto held pin contacts
.. ===========================================================================

=================================================
Run 26: release 2.2 routed onto held pin contacts
=================================================

1 Cause
=======

Release 2.2 failed the frozen check on li1 and mcon, with 46 pin contacts new
or moved (run 24), because the incremental route gives every rerouted net its
pin contacts anew. The held route (Pabna-DVC layout flow, section 7.6) routes
the 53 changed nets again so that each existing pin keeps the contact that
release 2.1 has there, and only the used spares' outputs get new ones.

2 Run
=====

The held route ran as ``make change-held THREADS=4`` in a clone whose build
folder holds release 2.1's final DEF (run 20) and release 2.2's final DEF, edit
list and SRAM LEF (run 24). It took 62 s for three rounds of route, splice and
check, each route about 9 s with the copy of 77,055 nets (1,422,891 shapes) as
special nets. A second run gave the same final DEF byte for byte. The checks
were then run on ``build/pdvc22_held/final/pdvc.def`` with
``signoff/pdvc22_held.toml``, which is release 2.2's configuration with that
DEF:

* ``signoff run signoff/pdvc22_held.toml --only frozen`` (120 s),
* ``--only routing,antenna`` (290 s at four threads),
* ``--only slack,electrical`` (245 s).

The plan found every pin of the edit list on a changed net, a held contact on
200 of the 231 pins of the changed nets (one each), and none on the 31 spare
outputs. Five nets whose pins did not change had been moved by release 2.2's
route, one of them with a contact (``_052386_``), and take release 2.1's wiring
again. The old driver of ``grade2_0`` lost all its loads and keeps its contact
with a met1 patch of 0.084 um2.

The rounds differed in the antenna check alone, since the held pins hide their
gates from the router. The rounds are listed in the following table.

=====  ====================================  ==========  ========  =====
Round  Nets kept above met1                  Violations  Antennas  Opens
=====  ====================================  ==========  ========  =====
1      none                                  0           2         0
2      ``grade1_3_old``, ``pending[3]``      0           1         0
3      as 2 and ``_010566_``                 0           0         0
=====  ====================================  ==========  ========  =====

The check was seen to fail on two bad inputs made from the final DEF: one met2
segment of ``eco_settle_single_any01`` taken out (the net open in two groups,
five router violations) and one contact of ``eco_settle_single_raise`` taken
out (the net open, 48 router violations). Both exited 1.

3 Results
=========

The held route against release 2.2 is given in the following table. The
contact counts compare the ``L1M1`` vias of each DEF with release 2.1's, and
the other figures are the sign-off's.

=======================================  ======================  ======================
Figure                                   Held route              Release 2.2 (run 24)
=======================================  ======================  ======================
Frozen li1 changes                       31                      46
Frozen mcon changes                      31                      46
Frozen via4, met5, cells, pins, tree     0                       0
Contacts new, gone against release 2.1   31, 0                   67, 37
New contacts on a spare output           31 of 31                n/a
Nets rerouted                            53                      57
Router violations (own check)            0                       0
Antenna (sign-off)                       pass, 0 nets            pass
Routing (sign-off)                       pass, 0 opens, 0 rules  pass
Setup WNS func at ss                     -0.118 ns               +0.066 ns
Slew over 1.0 ns at ss                   3 pins, 1.023 ns        none
Hold WNS at ff                           +0.120 ns               +0.120 ns
=======================================  ======================  ======================

The frozen check ended as follows, every change a new contact at a spare's
output::

    fail layer/li1: 31 changes: _046956_ (L1M1_PR new at 1894.05 1165.01), _051451_ (L1M1_PR new at 1897.73 1166.37), ...
    fail layer/mcon: 31 changes: ...

4 Timing
========

The held route misses the setup limit of 0 by 0.118 ns, on release 2.2's
worst path from ``pending[3]`` to ``transfer[0]``, and the slew limit at three
pins of ``_049121_`` (1.023 ns). The route is untimed and keeps off met1,
whose tracks the special nets fill, so the new wire runs on met2 and met3.
Release 2.2 ran ``pending[3]`` 88.9 um on met1 and 61.3 um on met2, and the
held route 1.6 um on met1, 46.2 um on met2 and 97.4 um on met3 and met4, for
the same length. Its load went from 38.7 fF to 44.5 fF, and ``_047029_`` and
``net11195`` each gained about 4.5 fF. Two tries did not mend it, each judged
by the same sign-off timing:

=====================================================  ==========  ==================
Try                                                    WNS ss      Antennas left
=====================================================  ==========  ==================
met1 to met3 only                                      -0.139 ns   0 after round 1
timed route, with the flow's Liberty and constraints   -0.105 ns   1 after round 3
=====================================================  ==========  ==================

5 Not checked
=============

* The held layout fails setup and slew, so it cannot replace release 2.2 as
  it stands. The goal of +0.30 ns was not reached by release 2.2 either.
* li1 and mcon still change at the 31 spare outputs, which carry no contact in
  release 2.1. The frozen check fails on them as specified.
* DRC and LVS of the GDS, power, the bench, equivalence and the other
  sign-off checks were not run on the held layout, and no GDS was merged.
* The held route was built from DEFs. Whether the session crashes when it
  starts from a database was not tried.
* The router's wiring check still counts one fault, the contact of the lone
  pin, which its rule check leaves out on a net of one pin.
