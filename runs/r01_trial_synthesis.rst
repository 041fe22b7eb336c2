.. ===========================================================================
.. r01_trial_synthesis.rst : trial synthesis at 16, 32 and 64 points
.. ===========================================================================

=================================
Run 1: trial synthesis
=================================

1 Purpose
=========

The trial synthesis sets ``INTERP_POINTS``, the number of phase-track points
per pilot interval, to the allowed value that comes nearest the planned
40,000 cells. It was run with ``make synth`` (synthesis script in tools/, ss
Liberty, SRAM view last, 3 threads) on the tree of commit ``786018d`` with the
datapath units then in progress and not yet committed, once for each value,
with the default parameter changed in a scratch copy of the top.

2 Results
=========

The counts below include the eight SRAM instances. Slack is the synthesis
tool's path report with ideal clocks and unbuffered fan-out, which is
pessimistic against its own layout estimate (met with 0.00 to 0.05 ns to
spare in all three).

======  ========  =========  ===================  ========  ========
Points  Cells     Registers  Std-cell area mm2    WNS ns    TNS ns
======  ========  =========  ===================  ========  ========
16      57,956    9,003      0.576                -2.92     -898
32      71,301    12,587     0.743                -2.41     -913
64      97,373    19,755     1.083                -2.68     -756
======  ========  =========  ===================  ========  ========

Each point adds 224 table bits over the four branches, and with their write
enables and the two read multiplexers (track and ring read-back) about 3.8
cells per bit, so the tables alone are about 13,500 cells at 16 points. The
remainder, about 44,000 cells, is mostly the 48 multipliers of the
interpolators, derotators and combiner, and the CORDIC (3,800 cells).

3 Decision
==========

16 points is the value nearest 40,000 cells, and the block is built with it.
It still exceeds the planned count by 45 %. The limits' ceiling of 80,000 cells
holds, and the utilization target sets the outline from the real area, so
the plan's figure of about 40,000 cells is listed as missed in the README.
No unit was shrunk to reach a size.

The worst paths are the CORDIC's two chained 20-bit iterations per stage and
the LMS weight update, both within a few tenths of a nanosecond after
placement repair (run 2).
