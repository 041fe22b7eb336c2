.. ===========================================================================
.. r11_npc_and_extraction.rst : npc.2 padding and sign-off extraction
.. ===========================================================================

=============================================
Run 11: npc.2 padding and sign-off extraction
=============================================

1 Run
=====

Two misses of run 10 were read in its reports before any change, and the flow
of commit ``11cefe9`` was then run in place from the floorplan to the GDS with
8 threads, the die now fixed at 2767.36 x 1846.88 um. The sign-off command was
not run on this layout; run 12 is the whole sign-off of the same commit from
an empty build folder.

2 npc.2 markers
===============

The 9 markers of run 10 were read from the DRC report of the GDS and matched
with the cells of the final DEF. Every marker stands at the west edge of an
``and2_0``, whose npc shape covers the whole cell from 0.745 to 1.90 um, where
the neighbour's shape is lower. The neighbours are given in the following
table.

=========  =========  ============  ==========================
Right      Left       Markers       Orientations
=========  =========  ============  ==========================
and2_0     o21ai_0    6             N and FS
and2_0     o21ai_1    1             FS
and2_0     buf_1      2             FS
=========  =========  ============  ==========================

The run 10 layout had 121 abutments of an ``and2_0`` with another cell, 9 of
which broke the rule. A mirrored ``and2_0`` brings the same shape to its east
edge, so the cell now gets a site of room on both sides, as the tie cell
already did, before every legalization: placement, clock tree, both route
legalizations and the ECO. After each stage of this run the final DEF holds no
``and2_0`` or tie cell that abuts another cell. The DRC itself is judged in
run 12.

3 Extraction
============

The route stage, the ECO stage and the clock check had timed the layout on the
router's own extraction, with the same rules file as sign-off. The three
extractions of the run 10 layout give the offsets in the following table, in
ns at ss, late against the mean of each bank's capture registers. OpenROAD
reads the DEF as sign-off does, with the rules' first model and per-cut via
resistance.

==============================  ==========  ==========  ==============
SRAM ``clk0``                   Sign-off    Router      OpenROAD, DEF
==============================  ==========  ==========  ==============
``u_intake0.u_bank_a.u_sram``   0.100       0.143       0.100
``u_intake0.u_bank_b.u_sram``   0.219       0.250       0.219
``u_intake1.u_bank_a.u_sram``   0.208       0.254       0.208
``u_intake1.u_bank_b.u_sram``   0.166       0.201       0.166
``u_intake2.u_bank_a.u_sram``   0.142       0.203       0.142
``u_intake2.u_bank_b.u_sram``   0.211       0.259       0.211
``u_intake3.u_bank_a.u_sram``   0.282       0.338       0.282
``u_intake3.u_bank_b.u_sram``   0.296       0.358       0.296
Setup WNS at ss                 +0.860      +0.707      +0.860
Hold WNS at ff                  +0.082      +0.089      +0.082
==============================  ==========  ==========  ==============

The router's extractor keeps every piece of metal (1.9 million against 0.45
million merged segments) and reads the SRAM offsets 0.03 to 0.06 ns high, so
the ECO of run 10 saw no miss where sign-off saw one. The via resistance
changes nothing in it. The flow now writes the DEF and extracts each corner
in its own OpenROAD process with sign-off's settings, which gives sign-off's
figures to the picosecond on this layout. The flow's estimate before routing
is unchanged.

4 Offsets
=========

The flow now aims every offset within 0.075 ns of plan, half the tolerance,
and the route stage counts offsets outside that aim. On global routes at the
clock stage, every SRAM-pin choice of ``u_intake1.u_bank_a`` and
``u_intake1.u_bank_b`` fell short of the plan (at most 0.097 and 0.120 ns), so
their capture registers moved to a clkbuf_16 of their own fed two stages
higher in the branch's gated tree, and the choices were tried again. The route
stage then found 2 offsets outside the aim on the new extraction, and the ECO
stage swapped the SRAM pins' cells. The offsets at each step are given in the
following table.

==============================  ===========  ==========  ===========
SRAM ``clk0``                   Clock stage  ECO         Final
==============================  ===========  ==========  ===========
``u_intake0.u_bank_a.u_sram``   0.188        0.260       0.268
``u_intake0.u_bank_b.u_sram``   0.235        0.217       0.217
``u_intake1.u_bank_a.u_sram``   moved        0.297       0.300
``u_intake1.u_bank_b.u_sram``   0.203        0.251       0.251
``u_intake2.u_bank_a.u_sram``   0.234        0.180       0.180
``u_intake2.u_bank_b.u_sram``   0.207        0.240       0.240
``u_intake3.u_bank_a.u_sram``   0.232        0.298       0.297
``u_intake3.u_bank_b.u_sram``   0.246        0.287       0.291
==============================  ===========  ==========  ===========

The clock stage column is on global routes, the others on the new extraction.
The clock check passes on the final layout: latest insertion delay 3.049 ns,
unscheduled skew 0.452 ns, all eight offsets within the aim, every capture
register clocked before its SRAM at ss and ff, hold buffers 0.39 % of the
standard-cell area. ``u_intake2.u_bank_a`` is the nearest to the aim's edge
(0.070 ns from plan), on the slowest sink cell of the list.

5 Figures
=========

The stage figures are given in the following table.

======================================  ====================================
Figure                                  Value
======================================  ====================================
Setup WNS at ss, route stage            +0.916 ns (new extraction)
Hold WNS at ff, route stage             +0.089 ns
Router violations, antenna violations   0, 0
ECO                                     197 cells added, 61 nets rerouted
Setup WNS at ss, final                  +0.916 ns
Hold WNS at ff, final                   +0.107 ns
======================================  ====================================
