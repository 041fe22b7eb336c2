.. ===========================================================================
.. r07_first_signoff.rst : first sign-off timing and layout checks
.. ===========================================================================

=========================================
Run 7: first sign-off timing and layout
=========================================

1 Run
=====

The first layout that ``make gds`` built at 16 points (try c of run 6) was
judged with ``signoff run signoff/pdvc.toml --only timing,layout`` at
``-j 4``, in its own output folder. The run took 16 min 43 s.

2 Results
=========

Placement, antenna, grid, slack (45 of 45 items), corners, macros,
exceptions, constrained, sdc and routing passed. Sign-off's own figures were
+0.865 ns of setup slack and +0.118 ns of hold slack. Five checks failed with
the following lines.

.. code-block:: text

   ERROR power        0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:261355: ERROR: Cannot add cell
           `\clk_tap_ne' because a signal with the same name was already created
   ERROR ir           0 of 1 items passed
   FAIL  electrical   14 of 19 items passed
           fail slew/func/ss_100C_1v60: 528 pins over; worst scan_en_buf_1_3/A 1.645 ns (at most 1)
           fail port_buffers: 37 ports meet logic with no buffer or pad between: br0_pilot, ...
   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 6 of 70610 loaded nets have no or partial parasitics
           (unrouted or open?): clk_tap_ne, clk_tap_nw, clk_tap_se, clk_tap_sw, clk_trunk_0 and 1 more
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 154.33 ps (at most 150),
           u_derot2.broadcast[5]$_DFF_PP0_/CLK; 38 of 9003 pins over

3 Causes and fixes
==================

The clock stage named each trunk and tap cell's output net after the cell, and
a net and a cell of one name break both the written netlist and the SPEF name
map, which failed power, drop and parasitics together. The output nets now
take ``_out``.

The constraints hold ``scan_en`` at 0, so the flow's timer saw no slew on the
``scan_en`` tree, whose upper nets reach 600 um with 32 loads, while sign-off
judges it. Design repair in the place and route stages now runs with
``scan_en`` freed. Freed through the clock stage as well, it made every tree
about 0.3 ns later, so it stays held there.

Repair had left 37 ports without a buffer, and the place stage now puts one on
every port but the clocks and ``test_mode``.

The leaf trees gave 0.245 ns at ss on the worst register clock pin, 0.154 ns at
tt. The tree builder now bounds the sink slew at 0.25 ns, which it meets with
4/5 of that.

The drop (``ir``) and the power figure were not obtained in this run.
