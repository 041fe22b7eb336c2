.. ===========================================================================
.. r06_skew_offsets.rst : SRAM clock offsets at 16 points
.. ===========================================================================

=================================
Run 6: SRAM clock offsets
=================================

1 Run
=====

The clock stage was run five times on the placement of run 5's second pass,
each time routed and judged by the clock check, to set the SRAM ``clk0``
offsets of the skew plan (+0.25 ns within 0.15 ns) at 16 points. The figures
below are from the clock check, with the global-route estimate (GR) or with
this flow's extraction (SPEF).

2 Results
=========

The variants are given in the following table, each with its worst figures.

=====  ==========================================  ===================  ==========  =========
Try    Clock stage                                 Offsets, final       Skew        Verdict
=====  ==========================================  ===================  ==========  =========
a      delay cells before the SRAM pins, timed     0.25 to 0.43 (SPEF)  0.441 ns    2a off
       on the placement estimate
b      as a, timed on global routes                0.18 to 0.33 (SPEF)  0.545 ns    passes
c      as b, capture trees allowed 0.3 ns before   0.27 to 0.39 (SPEF)  0.689 ns    skew over
       the planned lead
d      as b, with the sink slew bound              0.06 to 0.34 (GR),   0.469 ns    3a off,
                                                   0.16 to 0.43 (SPEF)              3b off
e      each SRAM pin tried on its leaf net, the    0.20 to 0.34 at the  see run 8
       net above it and behind one of seven cells  clock stage
=====  ==========================================  ===================  ==========  =========

In try a, the offsets set at 0.23 to 0.27 ns on the placement estimate moved
by up to 0.17 ns once routed. In try b the global-route estimate came within
about 0.05 ns of the extraction, but one clkbuf_2 before an SRAM pin added
0.29 to 0.41 ns at ss against the 0.12 ns that the script assumed, so an
offset below the window could not be raised into it without overshooting.
Try c kept branch 1's capture tree 0.54 ns before the latest tree to spare it a
cell, and the spread of the unscheduled registers went over 0.6 ns. In try d
the same sink was 0.059 ns with the estimate and 0.171 ns extracted, while its
neighbour behind a cell was 0.344 and 0.433 ns.

3 Decision
==========

The clock stage reads arrivals on global routes, keeps each capture tree at
the planned lead or later, and sets each SRAM pin by choosing among its leaf
net, the nearest net above it of the same polarity and one cell fed from that
net, which gives steps of a few tens of picoseconds. Run 8 showed that the
cells fed from the net above still came out up to 0.24 ns later extracted than
estimated, which the ECO stage now trims on the extracted layout.
