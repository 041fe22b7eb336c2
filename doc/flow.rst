.. ===========================================================================
.. flow.rst : Pabna-DVC floorplan, power grid, placement and scan
.. ===========================================================================

==========================
Pabna-DVC layout flow
==========================

1 Flow
======

The layout of ``pdvc`` is built in stages from the synthesized netlist. Each
stage is one Tcl script in ``flow/`` (``flow/gds.py`` for the GDS), run from
the repository root, and each reads the database that the stage before it
wrote. The scripts use the commands and variables of OpenROAD only. Every
stage is a make target of the same name, keeps its database in its own folder
under ``build/pdvc24``, and is redone when the content of its inputs changes.
The stages are listed in the following table.

===========  ========================  ==========================================  ==================================
Stage        Script                    Reads                                       Writes (under ``build/pdvc24``)
===========  ========================  ==========================================  ==================================
floorplan    ``flow/floorplan.tcl``    ``synth/pdvc.v``, ``kit/sram.lef``,         ``floorplan/floorplan.odb``,
                                       ``kit/sram.lib``                            ``floorplan.def``, ``floorplan.rpt``,
                                                                                   ``power_sources.txt``
place        ``flow/place.tcl``        ``floorplan/floorplan.odb``, the SDC        ``place/global.odb``,
                                                                                   ``placed.odb``, ``placed.def``,
                                                                                   ``scan_chains.txt``, ``place.rpt``,
                                                                                   ``spares.rpt``
cts          ``flow/cts.tcl``          ``place/placed.odb``, the SDC, the skew     ``cts/cts.odb``, ``cts.def``,
                                       plan                                        ``hold_buffers.txt``,
                                                                                   ``skew_cells.txt``,
                                                                                   ``reports/cts.rpt``
route        ``flow/route.tcl``        ``cts/cts.odb``, the SDC                    ``route/route.odb``, ``route.def``,
                                                                                   ``hold_buffers.txt``,
                                                                                   ``violations.txt``,
                                                                                   ``reports/route.rpt``
eco          ``flow/eco.tcl``          ``route/route.odb``, the SDC                ``eco/eco.odb``, ``eco.def``,
                                                                                   ``hold_buffers.txt``;
                                                                                   ``final/final.odb``,
                                                                                   ``final/pdvc.def``
gds          ``flow/gds.py``           ``final/pdvc.def``, the kit's GDS           ``final/pdvc.gds``
views        ``flow/views.tcl``        ``final/final.odb``, the SDC without        ``views/`` (section 8)
                                       drivers
===========  ========================  ==========================================  ==================================

Every stage sources ``flow/setup.tcl``, which reads the kit and the libraries
and holds every setting of the flow. The floorplan stage sources
``flow/scan_swap.tcl`` and ``flow/pdn.tcl``, the place stage
``flow/scan_stitch.tcl`` and ``flow/spares.tcl``, and the clock stage
``flow/skew_plan.tcl`` and ``flow/clock_plan.tcl``. The environment gives the
build folder
(``PDVC_BUILD``), the netlist (``PDVC_NETLIST``), the constraints
(``PDVC_SDC``) and the thread count (``PDVC_THREADS``). ``flow/picture.tcl``
draws a PNG of a placed or routed DEF in OpenROAD (``PDVC_DEF``, ``PDVC_PNG``,
with ``QT_QPA_PLATFORM=offscreen``).

The floorplan and place stages time the ss corner alone (100 C, 1.60 V). The
clock, route and ECO stages add the ff corner (``ff_n40C_1v95``) for hold, the
clock check adds tt and ff, and the views stage loads one corner at a time,
ss, tt (``tt_025C_1v80``) or ff. The SRAM has a typical view only, which every
corner reads. Before routing, wire R and C of each corner come from sky130A's
extraction rules for it, max at ss, nominal at tt and min at ff. For each
metal, C is that of a wire over substrate with a neighbour on each side at
twice the least spacing, and R is the rules' own figure. The rules hold no via
resistance, so the kit's per-cut figures are set. Signals and clocks route on
met1 to met4, clocks from met3 up, and met5 carries the grid alone.

A routed layout is extracted by ``flow/extract.tcl`` in OpenROAD, one process
a corner, from the DEF that the stage writes, with the same rules, the same
per-cut via resistance and the same extraction corner as sign-off. The
router's own extraction of the run 10 layout read every SRAM clock offset 0.03
to 0.06 ns higher than sign-off's and setup slack 0.15 ns lower, while this
extraction gives sign-off's figures exactly (run 11). The route and ECO stages
and the clock check use it.

2 Settings
==========

The settings are variables in ``flow/setup.tcl``, grouped by stage. Those that
shape the layout are listed in the following table.

=============================  =========  =================================================
Setting                        Value      Use
=============================  =========  =================================================
``floorplan(die)``             table      2767.36 x 1846.88 um, fixed at RTL freeze
``floorplan(utilization)``     0.46       target at sign-off, cells, taps and macros
``floorplan(aspect)``          1.5        core width over height
``floorplan(place_growth)``    0.25       cell area added by placement repair
``floorplan(late_growth)``     0.08       cell area added by the tree, late repair and hold
``floorplan(margin)``          10 um      least core margin, raised to the row grid
``floorplan(sram_west)``       280 um     core west edge to both SRAM rows
``floorplan(sram_channel)``    60 um      channel between SRAMs
``floorplan(sram_middle)``     120 um     middle channel of the north row
``floorplan(sram_halo)``       10 um      rows cut around each SRAM
``floorplan(channel_mouth)``   180 um     open end of each channel at the pin edge
``floorplan(sram_top_low)``    0.5 um     SRAM top edge above a 6.9 um gcell line, least
``floorplan(sram_top_high)``   1.5 um     the same, most
``floorplan(tap_distance)``    14 um      tap rule of the cell library
``floorplan(padded_cells)``    list       ``conb_1`` and ``and2_0``, a site of room on
                                          both sides at every legalization
``grid(met4_width)``           1.6 um     met4 strap width, north-south
``grid(met4_pitch)``           54.28 um   met4 strap pitch of each net pair
``grid(met5_width)``           4.8 um     met5 strap width, east-west
``grid(met5_pitch)``           54.4 um    met5 strap pitch of each net pair
``place(density)``             0.45       global placement target density
``place(bank_reach)``          30 um      bank registers from their SRAM pins
``place(capture_reach)``       100 um     capture registers from ``dout0``
``scan(buffer_fanout)``        32         loads of one ``scan_en`` buffer
``route(adjustment)``          table      global-route capacity cut: 0.45 on met1,
                                          0.35 on met2, 0.10 on met3 and met4
=============================  =========  =================================================

The settings of the spare cells are given in section 5.3.

3 Floorplan
===========

3.1 Outline
-----------

The die is fixed at 2767.36 x 1846.88 um (1.498:1), because the modem top
reserves that outline. It was derived at RTL freeze as below and is now held
in ``floorplan(die)``. The floorplan stage still computes the estimate for the
present netlist and reports it against the fixed core, together with the
utilization that it reaches.

The core was sized so that standard cells, taps and the eight SRAMs fill 46 %
of it once the tree, repair and hold buffers are in. The cell area ``A_c`` at
sign-off is planned from the netlist as its synthesized area, plus the growth
of every flop into its scan twin, times the placement growth and the late
growth. Taps take a share ``t`` of the free row area, one 1.25 um2 tap every
28 um of a 2.72 um row (``t`` = 0.0164). With macro area ``A_m``, the core
area is

``A_core = (A_c + A_m * (1 - t)) / (0.46 - t)``

and its height is ``sqrt(A_core / 1.5)``. The two growth settings were
measured at 16 points in run 5 (runs directory). Placement repair added 2.9 %
to the scan netlist's area, and the clock tree, the repair on global routes
and the hold buffers added 9.6 % to the placed area, so the settings are 3 %
and 10 %. The hold buffers' own budget is 8 % of the standard-cell area. The
derivation for the present netlist is given in the following table.

==================================  ================
Quantity                            Value
==================================  ================
Synthesized cell area               575,914 um2
Flops swapped for scan twins        9,003
Scan growth                         57,002 um2
Placement growth (3 %)              18,988 um2
Late growth (10 %)                  65,190 um2
Planned ``A_c``                     717,094 um2
SRAM area ``A_m``                   1,525,700 um2
Core area                           4,999,711 um2
Core, after snapping                2739.30 x 1825.12 um (aspect 1.501)
Die                                 2761.38 x 1846.88 um
Taps placed                         44,550 (55,741 um2)
Utilization at the floorplan        44.3 %
Utilization planned at sign-off     46.0 %
==================================  ================

The floorplan check holds the placed utilization, with the late growth added,
to within 1 point of 46 %. The routed layout of run 9 came to 46.3 %.

Both core edges snap to the 2.72 um row grid. SRAM rows route with their top
edges 0.8 to 1.5 um above a line of the 6.9 um gcell grid, and have overflowed
at 2.5 and 3.6 um, so the window is 0.5 to 1.5 um. The south edge takes the
first row step past the 10 um margin that puts the south SRAM tops in the
window (10.88 um, tops 1.28 um above a line). The north edge takes the row
step nearest the planned height that does the same for the north tops
(1836.00 um, 0.60 um above a line). The width then restored the planned area.
The west margin is the south margin raised to the site grid, and the die has
equal margins on opposite sides. With the die fixed, the north and east core
edges are the die edges less those margins, and the stage stops if they fall
off the row or site grid or out of the gcell window.

3.2 SRAMs
---------

The SRAMs are found by their master and placed by branch and bank, as parsed
from their instance names (``u_intake<b>.u_bank_<a|b>.u_sram``). The north row
is flush with the core's north edge in R0 and the south row flush with its
south edge in MX, so every port-0 pin faces the band between the rows. Both
rows start 280 um from the core's west edge, and each x is snapped to the site
grid. The placed SRAMs are listed in the following table.

======  ==========  ======  ===================  ===================
Branch  Bank        Orient  x (um)               y (um)
======  ==========  ======  ===================  ===================
0       A, B        R0      291.18, 830.76       1438.50 to 1836.00
1       A, B        R0      1430.60, 1970.18     1438.50 to 1836.00
2       A, B        MX      291.18, 830.76       10.88 to 408.38
3       A, B        MX      1370.34, 1909.92     10.88 to 408.38
======  ==========  ======  ===================  ===================

The channels between neighbours are 59.80 um, and the middle channel of the
north row is 120.06 um. The north row ends 300.38 um short of the core's east
edge.

3.3 Keep-outs
-------------

Tap insertion cuts the rows within 10 um of each SRAM, so no cell stands
there, and drops row pieces shorter than two tap distances, since a short
piece beside a macro gets no tap. A soft placement blockage covers each
channel from the core edge to 180 um short of the SRAMs' pin edge. The open
mouth of each channel holds the registers that drive the address, chip select
and write enable pins, which the macro has on its west side up to 171 um from
the pin edge.

3.4 Pins
--------

Pins are spread evenly over a stretch of their edge, each centred on a track,
on met3 on the west and east edges and on met2 on the north and south edges.
The stretches are listed in the following table.

============================================  ======  ==================================================
Pins                                          Edge    Stretch
============================================  ======  ==================================================
``rst_sym_n``, ``clk_sym``                    west    20 to 60 um above the core's south edge
``br2_*``, ``br3_*``, ``br1_*``, ``br0_*``    west    quarters from 100 um above the core's south edge
                                                      to 20 um below its north edge, south to north
``dec_*``                                     east    400 um centred on the core
``scan_in[8]``, ``ring_*``, ``clk_ring``,     north   middle channel of the north row, 10 um in from
``rst_ring_n``, ``scan_out[8]``                       each SRAM
``scan_in[7:0]``, ``scan_out[7:0]``,          south   30 um from the core's west edge to 20 um short of
``scan_en``, ``test_mode``                            the south SRAM row
============================================  ======  ==================================================

Branches 0 and 2 take the north and south ends of the west edge, nearest their
own SRAMs, and branches 1 and 3, whose data run east along the band, take the
middle.

4 Power grid
============

4.1 Structure
-------------

The grid is built from the layers listed in the following table. Every strap
set holds one ``VDD`` and one ``VSS`` strap.

=======  ===============  ==========  =========  ===================================
Layer    Direction        Width       Pitch      Extent
=======  ===============  ==========  =========  ===================================
met1     east-west        0.48 um     rows       rails on every row
met4     north-south      1.6 um      54.28 um   core, cut at the SRAMs
met5     east-west        4.8 um      54.4 um    whole die, over the SRAMs
=======  ===============  ==========  =========  ===================================

Vias join met1 to met4 and met4 to met5. A macro grid on each SRAM adds only
the met4 to met5 vias, from the met5 straps that cross it onto the macro's
met4 supply ring (``vccd1`` to ``VDD``, ``vssd1`` to ``VSS``). The met5 straps
are the block's supply pins.

4.2 Feed points and drop
------------------------

Supply enters at both ends of every met5 strap, on the west and east die
edges. The floorplan stage writes these points to
``floorplan/power_sources.txt`` in the form of the sign-off configuration's
``[power]`` sources, 66 for ``VDD`` and 68 for ``VSS``, each at the centre of
the strap's end square. Make copies them into ``signoff/pdvc.toml``
(section 9).

The met5 straps carry the current across the die, so they set the drop. A
strap of length ``W``, width ``w`` and sheet resistance ``rho``, fed at both
ends and loaded evenly by a current ``I_s``, drops ``I_s * rho * W / (8 * w)``
at its middle. The grid is sized for 250 mW at 1.80 V, about 2.5 times the
placement estimate of run 9 (98 mW with each SRAM at the specification's
7 mW), which leaves room for the clock tree and a busier workload. The figures
are given in the following table.

=========================================  =================
Quantity                                   Value
=========================================  =================
Planned current ``I``                      139 mA
``VDD`` straps across the die              33
Current per strap ``I_s``                  4.21 mA
met5 sheet resistance                      0.0285 ohm/sq
Strap resistance, 2761 um by 4.8 um        16.4 ohm
met5 drop at the middle                    8.6 mV (0.48 %)
met4 drop between straps                   under 0.1 mV
met1 rail drop between met4 straps         under 0.1 mV
=========================================  =================

Vias and the current of a dense region add to this. In the placement analysis
of run 9 (61 mA, 8.0 mV on ``VDD``) the whole drop was 2.1 times the met5
share, which puts the planned drop at about 18 mV, or 1.0 % of 1.80 V on each
rail, against the limit of 3 %. At the far end of a strap the current is
2.1 mA, against the 48.8 mA that a 4.8 um met5 strap may carry.

5 Placement
===========

5.1 Guides
----------

The logic is guided by the data flow of the specification (Pabna-DVC block
specification, section 5.2). Registers are found by their connections and by
their unit's instance name, since synthesis keeps unit names on registers
only. The guides are listed in the following table.

===================  ====================================================  ====================================
Guide                Members                                               Box
===================  ====================================================  ====================================
``bank_<key>_edge``  registers driving ``din0``, ``addr0[0]``, ``wmask0``  along the pin edge, 10 to 30 um out
``bank_<key>_side``  registers driving ``addr0[7:1]``, ``csb0``, ``web0``  in the channel, 10 to 30 um west
``capture_<key>``    registers taking ``dout0``                            under the ``dout0`` pins, 30 to
                                                                           90 um out
``input_<b>``        registers taking ``br<b>_*``                          west edge by the branch's pins
``output``           registers driving ``dec_*``                           east edge by the decoder pins
``derot_<b>``        ``u_derot<b>``, ``u_icg_derot<b>``                    beside the intake, 110 to 260 um
                                                                           out from its SRAMs
``estimator``        ``u_pilot_est``                                       middle of the band, west
``interp_<b>``       ``u_interp<b>``                                       middle of the band, branches 0 and 2
                                                                           west of the combiner, 1 and 3 east
``combiner``         ``u_combiner``                                        centre of the band
===================  ====================================================  ====================================

Each guide is a region that holds its members during a first global
placement. The boxes in the middle of the band are sized for their cells at a
density of 0.5. The unit guides are then removed, and a timing-driven
placement goes on from there, so those units are shaped by the guides but
fenced in nowhere. The bank, capture, input and output registers keep their
boxes through the timing-driven pass, because without them that pass drew
some bank registers up to 390 um from their pins. All regions are removed
before legal placement, so the tree and repairs are free to move cells.

5.2 Steps
---------

The place stage reads the floorplan and the constraints, forms the guides,
runs the two global placements, writes ``place/global.odb``, stitches the
scan chains, puts a buffer on every port and repairs slew and load. It then
adds the spare-cell clusters (section 5.3) and legalizes them with the
design, with a site of room on both sides of every tie cell and every
``and2_0``. It writes ``placed.odb`` and ``placed.def`` and reports area, the
spare area, the utilization with and without the spares, the distance of
every SRAM register group from its pins, setup and hold slack with ideal
clocks, power, the static IR drop and the global routing overflow in
``place/place.rpt``. The clusters are listed in ``place/spares.rpt``.

Port buffers are added because sign-off asks for a buffer at every port that
switches, and repair had left 37 ports without one. Clock inputs and
``test_mode``, which is held in both modes, get none. The constraints hold
``scan_en`` at 0, and the timer then sees no slew on its buffer tree, which
sign-off checks all the same. Design repair, here and in the route stage,
therefore runs with ``scan_en`` freed and held again afterwards. It stays held
in the clock stage, where freeing it made every tree about 0.3 ns later.

Both cells break the npc.2 spacing rule against some neighbours when they
abut. In run 10 all 9 markers stood at the west edge of an ``and2_0`` (in N
and FS) whose neighbour was an ``o21ai_0``, an ``o21ai_1`` or a ``buf_1``, and
the tie cell had shown the same against ``o21ai_0`` and ``and3_1``. The
padding is set before every legalization, in the clock, route and ECO stages
too, so that no later stage can place them side by side again (run 11).

5.3 Spare cells
---------------

Release 2.1 holds clusters of unused cells, so that a later change can be
made on the metal layers alone. Their plan, mix, names and ties are given in
the Pabna-DVC integration notes, section 15. ``flow/spares.tcl`` places them
after placement repair and before legal placement, so that the clusters also
serve the port buffers and the repair cells. In development the floorplan
check's reach item failed on two placements, with 97 and then 43 cells out
of reach. These were the port buffers and the cells of the north row's middle
channel, which led to the present order and to that channel being treated as
a channel.

Cluster sites lie on a 20 um grid. No site may lie in an SRAM channel (every
gap between the SRAMs of a row, the 120 um middle channel included), within
25 um of an SRAM, within 30 um of a core edge or in a placement blockage. The
standard cells are binned at 10 um, and the sites are chosen one at a time,
each where it covers the most cell area not yet within 132 um of a chosen
site. The check allows 150 um, and legal placement spreads a cluster by up to
17 um, so the plan keeps the difference in hand. A site left with no bin of
its own is dropped, the last chosen first. The cells that no allowed site
reaches lie deep in the SRAM channels (bank-side registers and the ring pins'
buffers).

Each cluster holds the basic set, one cell of each kind, and up to three
added sets. The added sets are given out in proportion to the weighted cell
area nearest each site until the spares come to 2.5 % of the placed logic.
Cells of ``u_combiner``, ``u_intake*``, ``u_icg_derot*``, ``u_ring_node``,
``u_regs`` and ``u_interp*`` weigh twice. A cluster whose cells lie more than
half in those units also gets a clock gate, and every cluster gets one tie
cell. The cells are laid in rows 16 um long about the site and legalized with
the design. Inputs are tied low and flop resets high, outputs are left open,
and every spare but the flops carries ``dont_touch``, as do the tie nets.

The settings are listed in the following table.

=============================  =========  =================================================
Setting                        Value      Use
=============================  =========  =================================================
``spare(prefix)``              spare      first part of every spare's instance name
``spare(basic)``               list       basic set, one of each kind
``spare(added)``               list       added set
``spare(max_added)``           3          added sets in one cluster, most
``spare(gate)``                sdlclkp_1  clock gate of a cluster in the weighted units
``spare(site_pitch)``          20 um      grid of cluster sites
``spare(bin)``                 10 um      bin of the cell area
``spare(plan_reach)``          132 um     reach of a site in the plan
``spare(edge_clearance)``      30 um      least distance of a site from a core edge
``spare(macro_clearance)``     25 um      least distance of a site from an SRAM
``spare(area_share)``          0.025      spare area over the placed logic
``spare(row_length)``          16 um      row length of a cluster before legalization
``spare(busy_units)``          list       units whose cells weigh more
``spare(busy_weight)``         2.0        weight of those cells
=============================  =========  =================================================

The spares of run 20's placement are given in the following table, from
``place/spares.rpt``, ``place/place.rpt`` and the floorplan check.

=======================================  ===========================================
Figure                                   Run 20
=======================================  ===========================================
Clusters                                 106, 45 with a clock gate
Spare cells                              2,039, 17,141 um2
Tie cells                                106, 398 um2
Share of the placed logic (652,699 um2)  2.63 %, 2.69 % with the tie cells
Utilization after placement              44.94 %, 44.59 % without the spares
Cells beyond 150 um of a whole cluster   0 of 61,597
Cells in SRAM channels beyond it         213, at most 450 um away
=======================================  ===========================================

Releases 2.3 and 2.4 place full clusters of the
larger kinds, the ``o21ai_1`` and a spare flop within 200 um of every cell,
and logic clusters of an ``inv_2``, two ``nand2_1`` and a ``nor2_1`` with
their tie cell within 80 um (integration notes, section 15.7). Both are
placed over every bin where a standard cell may stand, not only over the
placed logic, so that the reach still holds once the tree, repair and fill
have put cells where the placement had none. The logic sites are chosen by
the same rule at a planned reach of 70 um. Each candidate's gain is kept and
lowered as bins are covered, since a full scan of the candidates for every
one of some 500 sites takes too long in Tcl. The figures of the development
build are given in run 27.

Release 2.4 also serves the bins of each SRAM channel that lie within 155 um
of the channel's mouth (the middle of its end toward the core's middle), the
200 um reach less the floorplan check's 45 um mouth allowance, since the
check holds the final layout's cells there to the reach. A site 26 um
outside each mouth, 1 um beyond the macro clearance, is offered for them, so
every mouth gets a full cluster. Release 2.3's plan served no bin inside a
channel, and in release 2.4's first layout a hold buffer 153 um inside a
mouth stood 201.0 um from the nearest full cluster (runs 29 and 30).
The settings that releases 2.3 and 2.4 added or changed are listed in the
following table.

=============================  =========  =================================================
Setting                        Value      Use
=============================  =========  =================================================
``spare(basic)``               list       kinds of a full cluster
``spare(reach)``               200 um     reach of a full cluster, judged by the check
``spare(plan_reach)``          182 um     reach of a full site in the plan
``spare(added)``               sdfrtp_1   added set of a full cluster
``spare(logic)``               list       kinds of a logic cluster
``spare(logic_reach)``         80 um      reach of a logic cluster, judged by the check
``spare(logic_plan)``          70 um      reach of a logic site in the plan
``spare(area_share)``          0.025      spare area over the placed logic, which the
                                          sets already exceed, so no added set is given
``spare(empty_area)``          1.0        bins served: every bin off the SRAMs and channels,
                                          and the channel bins near a mouth
``spare(mouth_allowance)``     45 um      release 2.4: channel bins within the reach less
                                          this of a mouth are served
``spare(mouth_step)``          1 um       release 2.4: the mouth's site stands this far
                                          beyond the macro clearance
``spare(stub_offset)``         1.5        its presence turns on the contacts and met1
                                          stubs that the route stage draws on every
                                          spare output
=============================  =========  =================================================

``make spare-map`` draws the clusters on the placed DEF with
``flow/spare_map.py`` into ``doc/pdvc_spares.png``. Cell density is drawn in
grey and the SRAMs in blue, and each cluster is a square, red with a clock
gate and orange without, inside a circle of its reach (200 um for a full
cluster, 80 um for a logic cluster).

6 Scan
======

6.1 Scan cells
--------------

After the floorplan, every flop is replaced by its scan twin of the same
drive (``dfrtp`` by ``sdfrtp``, ``dfstp`` by ``sdfstp``, ``dfxtp`` by
``sdfxtp``, ``edfxtp`` by ``sedfxtp`` and so on), under the same instance
name and on the same nets. ``SCD`` and ``SCE`` stay on one tie-low net until
the chains are stitched. A flop without a twin stops the stage.

6.2 Chains
----------

The chains are stitched by location after global placement. Each flop's
domain is found by tracing its clock pin back through buffers, inverters and
clock gates to a port. The chains are listed in the following table.

=======  ============  ===============================  ======================================
Chain    Domain        Ports                            Order
=======  ============  ===============================  ======================================
0 to 7   ``clk_sym``   ``scan_in[k]``, ``scan_out[k]``  strip ``k`` from the south, east along
                                                        its lower half, back west along its
                                                        upper half
8        ``clk_ring``  ``scan_in[8]``, ``scan_out[8]``  south along the west half of the ring
                                                        flops, back north along the east half
=======  ============  ===============================  ======================================

The symbol-domain strips hold equal counts, so the eight chains differ by one
flop at most. A synchronizer's first stage takes its ``D`` from a tie or from
a flop of the other domain and feeds only the ``D`` of one flop of its own
domain. Each first stage is put in its chain just ahead of its second stage,
so no chain ends on one. Every chain's last flop drives its scan output
through a buffer of its own. The RTL ties every scan output low through a
buffer, and that buffer and its net are removed when the chain end takes the
port, so that the port has one driver. The tie cells left without loads are
removed.

``scan_en`` drives every ``SCE`` pin through a tree of ``buf_8`` cells. The
loads are halved along the longer side of their box until a group has at most
32 loads, each group gets a buffer at its centre, and the buffers' inputs are
grouped again until the port drives 32 or fewer. Design repair then buffers
the longer nets of the tree (section 5.2).

``place/scan_chains.txt`` lists every flop of every chain, one a line, as
chain, position, domain and instance name.

7 Clock tree, routing and ECO
=============================

7.1 Clock stage
---------------

The clock stage builds the trunk, the quadrant taps and the gate taps, draws
each unit clock gate's flops in around it and gives every gate one buffer,
and builds the leaf trees. It builds again, alone and with smaller sink
clusters, each tree that comes out more than 0.10 ns later than the median
tree, and keeps the earlier build. It then balances every tree, the intake
trees included, to the latest tree mean, gives each SRAM ``clk0`` pin its
planned offset from a sink cell of its own, and repairs setup with a margin
of 0.1 ns and hold with a margin of 0.1 ns at ss and ff on the placement
estimate. The capture registers of the SRAMs stay in their leaf clusters.
The tree and the skew plan are described in the Pabna-DVC clock tree
document, sections 1 and 3.

The tree builder's results depend on the thread count, so every stage runs
at 8 threads, the Makefile's default ``THREADS``.

7.2 Route stage
---------------

The route stage cuts the global-route capacity by ``route(adjustment)``,
routes globally and repairs antennas. It then repairs slew and load, setup
with a margin of 0.05 ns and hold with a margin of 0.05 ns on the global
routes, legalizes, and routes the changed nets again. Repair on the global
routes was added because the placement estimate that the clock stage repairs
on was far too short for the long nets of the register read-back and the
combiner (run 5). Design repair keeps a slew margin of 10 %, because one data
pin came to 1.04 ns against the 1.0 ns limit at sign-off without it (run 9). The stage then routes in detail, places the fill cells and
writes ``route/route.odb`` and ``route/route.def``.

In release 2.3 the stage estimates wires from the slow corner's extraction
rules (the max rules of section 1), given to the layout tool through a hook
in ``tools/``. From the layer figures of section 1 alone, the estimate on the
global routes gave nets under 5 fF a median of 2.06 times the capacitance
that extraction of the routed layout gave them, and the placement estimate
0.45 times (nets over 50 fF: 0.96 and 0.36 times; 60,321 nets of equal pins
on release 2.3's clock-tree database). The setup repair on the global routes
then met a WNS of -3.94 ns with 24,615 resized cells and 4,513 buffers, 2.9 %
of the cell area; the routed layout kept +0.70 ns of setup at ss and came
out 0.004 points over the utilization limit of 47 %. With the
rules the ratios are 1.20 and 1.02 on the global routes, the repair resizes
12,308 cells and adds 2,573 buffers, and the final layout comes to 46.17 %
with +0.36 ns of setup at ss (run 28). The ff corner is estimated with the
same rules, since the tool takes one rules file; hold is repaired again on
the min-rule extraction in the ECO stage. Release 2.1 keeps the layer
figures, so that its layout is rebuilt as it was.

In release 2.3 every spare output then gets a net of its own with a contact
(``L1M1_PR``) at one of its access points and a met1 stub of 0.46 um along
the contact's track, or across it where the track is taken, so that a later
change reaches the spare on met1 and above and leaves li1 and mcon as they
are (section 7.6). The stubs are drawn after the detailed route, at the
first access point whose contact and stub keep 0.14 um from every other
net's met1, 0.36 um between contact centres and 0.38 um from the rails.
Where no point is clear, the stub goes on the first point that only other
signal nets cross; those nets are routed again with the stubs held as
special wires, and the stubs are then turned back into wires. Drawn as block
pins during routing, the stubs had shut in 11 to 250 neighbouring pins, and
the router stopped for want of an access point.

After routing, the stage extracts the layout as sign-off does (section 1),
with the max rules for setup at ss and the min rules for hold at ff, and
writes the figures that the ECO stage needs to ``route/violations.txt``, one a
line: the setup WNS at ss, the hold WNS at ff, the router's violations, the
antenna violations and the count of SRAM clock offsets further than the aim
of 0.075 ns from plan at ss.

7.3 ECO stage
-------------

The ECO stage runs ``flow/eco.tcl`` only where ``route/violations.txt`` shows a
negative slack, a violation or an offset outside its aim, and otherwise
copies the routed layout to ``final/``. A list that lacks one of its five
lines, or holds a line that make cannot read, stops the stage. The script
extracts the routed layout as sign-off does (or reads sign-off's SPEF files
where ``ECO_SPEF_SS`` and ``ECO_SPEF_FF`` name them). It swaps the cell before
each SRAM clock pin for the master that brings the pin's offset nearest the
plan, or adds one where the pin has none and a cell comes nearer (Pabna-DVC
clock tree, section 3), repairs setup, hold with a margin
of 0.05 ns, and slew and load, legalizes with every unchanged cell locked,
reroutes the nets whose pins or cells changed, and repeats the antenna repair
and the detailed route up to three times until no antenna violation is left.
It lists every cell that it added in ``eco/hold_buffers.txt``.

7.4 Release 1.1's functional ECO
--------------------------------

Release 1.1 was made by a functional ECO on release 1.0's final layout, with
its own stage, netlist comparison, skew plan and sign-off configuration. That
machinery stays at release 1.1's commit, from which the README tells how to
rebuild the release. Release 2.0 holds release 1.1's function in its sources
and is built from RTL by the stages of this document, and release 2.1 is
built in the same way from release 2.0's RTL.

7.5 Release 2.2's metal-only change
-----------------------------------

Release 2.2 changes the settle's grading (Pabna-DVC block specification,
section 2.9) on release 2.1's final layout, from its spare cells, on the metal
layers. Its scripts, patch and plans stay in the tree but are outside release
2.4's build and CI, and the make targets of this section and the next run at
commit ``420e4ec``, where ``make`` builds release 2.1 first. The change then takes three steps, which ``make
change-signoff`` runs with the sign-off of the change and the project's own
checks on the changed layout.

* ``make change-source`` copies the RTL with ``eco/settle_single.patch``
  applied into ``build/pdvc22/src``, and ``make change-synth`` synthesizes the
  copy with the release's own script. That netlist is the reference of the
  sign-off's equivalence check.
* ``make change-layout`` runs ``flow/metal_eco.tcl`` on release 2.1's
  ``final/final.odb`` and writes ``build/pdvc22/final``. No cell is added,
  removed, sized or moved.
* ``make change-gds`` merges the changed DEF as ``flow/gds.py`` does for
  every release.

No tool computes a functional patch, so the change is written by hand as a
plan of gates, ``eco/settle_single.plan``, on named spare cells. The plan names
the signals of release 2.1 that it reads or replaces by their function, as
roles: the three grade conditions of each branch, the four reference bits and
two registers. ``eco/settle_single.py`` gives each role's function of the
combiner's registers. ``flow/eco_nets.py`` simulates the release netlist with
512 random patterns at the registers, SRAM outputs and ports
(``flow/netlist_sim.py``, with the functions of the kit's Liberty), and finds
the nets that carry each role and its root, the one whose driver reads no
other net of the role. A role that no net carries, or one with two roots,
stops the stage.

The stage then makes the edits. A replaced role is cut at a stage of its chain
from the root, the nets that follow the root through one load each. The cut
net keeps its name and its loads, its old driver moves to a net of its own,
and the plan's gate drives the cut net. Loads next to the old driver may keep
the old signal where the plan gives a distance (``local=``), which is sound
only where they do not feed the changed registers, and the check below shows
it. Each used spare's inputs are taken off the cluster's tie net and joined to
their nets, and the edit list ``eco/edits.tsv`` records the gate, spare,
distance to the logic that it joins and every pin. The nets whose pins
changed, the tie nets among them, lose their wires and are routed again by
incremental global and detailed routing, with every cell in place. The stage
stops on a router violation or an antenna violation, since no diode may be
added.

Before it times anything, the stage writes the changed netlist and simulates
it against release 2.1's with the same patterns. Every register, clock gate
and SRAM input must see what it saw before, but the transfer register of the
settle, whose next state must be release 2.2's in every pattern and release
2.1's before the change. The stage then extracts the layout as sign-off does,
and reports the slack at ss and ff of the worst path through each used spare
and the slew, load and fanout violations.

The spares stand 37 to 144 um from the logic that they join, so the plan was
laid out for timing (run 23). Each branch takes one cluster beside its
comparators. The long wires to a cluster and back are driven by drive-2 or
stronger cells, by cutting a role after the existing inverter or buffer that
drives it and by ending each changed condition in an inverter or buffer of
the cluster. The single-reference test is formed beside the reference
registers and leaves on a ``buf_4`` and an ``inv_4``. Two reference bits
have drivers too weak for the 110 um to the nearest cluster (1.3 ns of slew
against the 1.0 ns limit), so one is read inverted and the other is formed
again from its two registers.

7.6 Held pin contacts
---------------------

The frozen check of release 2.2 compares li1 and mcon with release 2.1 and
found the pin contacts (``L1M1_PR``) of the rerouted nets new or moved, since
the incremental route gives each rerouted net its pin contacts anew. ``make
change-held`` routes the change again so that every existing pin keeps its
contact. It reads DEFs alone: release 2.1's final DEF as the start, and
release 2.2's (``HELD_START`` and ``HELD_CHANGED``) for the connectivity.

``flow/held_splice.py plan`` takes as changed every net whose pins differ from
the start and checks that the edit list's pins are on them. For each pin of a
changed net it finds the start's contact whose point lies on the pin's li1
shape, whatever net owned the pin. Pins without one, the used spares' outputs,
are listed in ``open_pins.tsv``. The unchanged nets take the start's wiring,
because release 2.2's detailed route had moved five of them (one contact of
``_052386_`` among them), and the result is ``base.def``.

``flow/held_route.tcl`` then reads ``base.def`` in a session of its own, with
the flow's LEFs and no Liberty, since it routes without timing. Every
unchanged net becomes a special net whose wires are copied shape by shape from
the wire decoder, vias, wire ends and patches included, so that the router takes
them as fixed obstacles. Each held pin is taken off its cell and replaced by a
block pin (FIRM) whose met1 box is the contact's met1 enclosure, and the
changed nets are routed on met1 to met4. A pin left alone on its net (the old
driver of ``grade2_0``, whose loads all moved) keeps its contact with a met1
patch of the least area (0.083 um2), laid along the start's met1 wire there.

``flow/held_splice.py splice`` puts each changed net's new wiring into
``base.def`` with its held contacts, and the block pins give way to the cell
pins again. The router may end anywhere on a block pin or run across it, so
the splice splits the wire at the point nearest the contact and joins it with
a met1 stub, and a piece that only overshoots the via is left out. Without
this the router's wiring check counted 305 faults on the joined layout
(run 26).

``flow/held_check.tcl`` reads the result back, joins the shapes of each
changed net with its pin shapes, and fails on a net whose pins and wires do
not make one group, on an antenna violation or on a router violation. The
held pins hide their gates from the router, so a net that fails the antenna
check is routed again with met2 to met4 as its layers (met1 only to enter its
pins), for at most three rounds.

8 GDS and hand-off views
========================

``flow/gds.py`` reads ``final/pdvc.def`` with the platform's layer map and the
technology, cell and SRAM LEF files, all by absolute path, replaces every cell
with its layout from the kit's GDS and copies the pin shapes from the pin
datatype to the drawing datatype. It stops on a cell without a layout or an
empty via.

``make views`` writes the hand-off views to ``build/pdvc24/views``: the GDS, an
abstract LEF, the final netlist, the constraints as applied, and a SPEF file and
a Liberty timing model at each of ss, tt and ff. Each corner's views come from
a session of ``flow/views.tcl`` that loads that corner alone, and the models
are written from the function-mode constraints without ``set_driving_cell``,
and their SPEF comes from the same extraction as sign-off's. ``make views``
then checks the abstract against the final DEF (``checks/lef_check.py``) and
each model at ss and ff against the flat routed block
(``checks/model_compare.tcl``), and ``make lef-check-moved`` and ``make
model-compare-moved`` show both checks failing on a planted fault. Their use
at the modem top, the checks and the tolerance are described in the Pabna-DVC
integration notes.

9 Sign-off
==========

``make signoff`` runs the steps in the following table in turn, goes on after
a failure, records each verdict in ``build/signoff/steps.tsv`` and fails if any
step failed. It builds whatever is out of date, from synthesis to the GDS,
before the sign-off command starts.

=========================  ==========================================================
Step                       Runs
=========================  ==========================================================
``signoff-run``            ``signoff run signoff/pdvc24.toml`` on the final DEF and GDS,
                           log in ``build/signoff/pdvc24.log``
``clock-check-signoff``    the clock check at ss, tt and ff on sign-off's SPEF files
``floorplan-check-final``  the floorplan check on the final layout, spare reach and
                           contacts included
``spare-check-bad``        the floorplan check on a copy of the final layout with one
                           spare contact taken out and one cell moved out of reach,
                           which must fail on both
``chain-check-bad``        the floorplan check on a copy of the final layout with
                           chain 0's sixth link through one ``bufinv_8`` and chain
                           1's through two (``checks/chain_bad_input.py``), which
                           must fail chain 0 and pass chain 1
``xprop``                  the four-state workload run of the RTL
``p-variants``             the workload run at 16 and 64 points
``scan-shift``             the scan shift run on the final layout
                           (``tools/scan_shift.sh``), which fails when the script is
                           missing
=========================  ==========================================================

A whole run takes more than half an hour, and the sign-off command's own
output goes to its log, so the target can be left running with its output in a
file, for example ``make signoff > build/signoff.out 2>&1 &``.
With ``SIGNOFF_FLAGS=--record`` the sign-off command also writes its main
figures to ``runs/signoff.csv``, which is committed, and every later run is
held to within 2 % of them.

The grid's feed points are the ends of the met5 straps that the floorplan
stage draws. Before each run, ``make feed-points`` copies the floorplan stage's list into the ``[power]``
table of ``signoff/pdvc_block.toml``, between its two marker lines, and rewrites the
file only when the points have changed.

10 Floorplan check
==================

``checks/floorplan_check.tcl`` holds the placed design and the flow's
settings to the floorplan and scan targets of the specification and to the
spare-cell rules of release 2.1. It reads
``place/placed.odb`` (or the DEF named by ``PDVC_CHECK_DEF``, with the kit's
LEFs), ``place/scan_chains.txt`` (or ``PDVC_CHECK_CHAINS``) and the settings
in ``flow/setup.tcl``, prints one line for each item, and exits with 1 on any
miss or on a file it cannot read. Its items are listed in the following table.

===========================  ==========================================================================
Item                         Target
===========================  ==========================================================================
Settings                     utilization 0.46, aspect 1.5, signals and clocks no higher than met4,
                             met5 for supply only, pins on met3 and met2
Outline                      core width over height 1.5 within 0.03, long side east-west
Utilization                  placed utilization with the late growth added within 1 point of 46 %,
                             the floorplan stage's target, and placed utilization no higher than 47 %
SRAMs                        8, north row R0 flush with the core's north edge, south row MX flush
                             with its south edge, branches 0 and 2 in the west half, 1 and 3 in the
                             east half, top edges 0.5 to 1.5 um above a 6.9 um gcell line
Channels                     60 um within 1 um, north middle 120 um within 1 um, rows starting
                             280 um within 15 um from the core's west edge
Keep-outs                    no cell within 5 um of an SRAM, a placement blockage in every channel
Pins                         every signal pin on the edge and layer of its interface, symbol clock
                             and reset within 100 um of the south-west corner, ring pins in the
                             north middle channel, test pins west of the south SRAM row
Scan                         9 chains, each traced in the netlist from ``scan_in`` through every
                             ``SCD`` to ``scan_out`` in the listed order, every scan flop in one
                             chain except the spare flops (named ``spare_*``), which are in none,
                             every ``SCE`` on ``scan_en``, one domain a chain, symbol chains
                             within one flop, no plain flop left
First stages                 every flop named ``stage1_q`` found by the first-stage rule, which
                             skips a flop whose output is open, and no chain ending on a first stage
Spare clusters               at least one cluster, and every kind of the basic set in each
Spare ties                   every spare input on its own cluster's tie nets, every spare output
                             open
Spare sites                  no spare in an SRAM channel, within 10 um of an SRAM or within 15 um
                             of a core edge
Spare area                   spares 1 to 3 % of the area of the other standard cells
Spare reach                  every cell outside the SRAM channels within 150 um of every kind of
                             one whole cluster, the cells in the channels counted apart
Layers                       no signal pin on met5
===========================  ==========================================================================

The check was seen to fail on two bad inputs made from a placed run. One is
the placed DEF with the branch 0 bank A SRAM flipped from ``N`` to ``FS``:

.. code-block:: sh

   sed '/u_intake0\.u_bank_a\.u_sram /s/ N ;/ FS ;/' build/pdvc24/place/placed.def > /tmp/flipped.def
   PDVC_CHECK_DEF=/tmp/flipped.def make floorplan-check

On the layout of run 9 it ended with ``FAIL  sram 0a row  MX, top 1836.00,
core north 1836.00, wants R0 flush``, ``64 passed, 1 failed`` and exit status
1. The other is the chain list with the instances at positions 3 and 4 of
chain 0 exchanged (``PDVC_CHECK_CHAINS``), which ended with ``SCD of
u_intake2.in_agc[3] not on the previous link`` on chain 0, ``63 passed, 2
failed`` and exit status 1. That one was seen on the 32-point layout of run 2
and not repeated at 16 points. The unchanged layout of run 9 passed all 65
items of that time.

The spare items brought the check to 70 items, and run 20's placement passed
all 70. The check was seen to fail on a bad copy of run 20's placed database, in
which one ``xor2_1`` of cluster c01 was removed, an input of
``spare_c02_nand2_1_0`` was cut from its tie net and ``spare_c03_inv_2_0``
was moved to (300, 1700) um, onto the branch 0 bank A SRAM. It failed
``sram keep-out``, ``spare clusters`` (c01 lacks ``xor2_1``), ``spare ties``
(``spare_c02_nand2_1_0/A``), ``spare sites`` (``spare_c03_inv_2_0``) and
``spare reach`` (171 cells), and ended with ``65 passed, 5 failed``.

The check also serves a routed layout, given as DEF. There the utilization
is taken without growth, and a chain's links are traced through any buffers
and an even number of inverters, since repair after placement puts both on
them. On release 1.0's final layout it passed all 65 items; on release 1.1's
ECO layout, whose new registers first all joined one chain, it failed
``scan balance`` (symbol chains of 1,096 to 1,194 flops) until the ECO shared
them out.

11 Results
==========

The figures below come from run 13 (runs directory): ``make signoff`` and
``make views`` from a clean build folder at 8 threads, on the frozen RTL at 16
points (58,532 cells, 8,985 registers after synthesis), with the function-mode
constraints. Sign-off figures are those of the sign-off command's own
extraction. They are given in the following table.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Die                                    2767.36 x 1846.88 um (fixed)
Core                                   2745.28 x 1825.12 um
Cells after placement, without taps    62,653
Cell area after placement              657,232 um2
Utilization after placement            44.7 % (46.0 % with the late growth)
Cell area, final                       738,512 um2
Utilization, final                     46.3 %
Bank registers from their pins         at most 30.4 um
Capture registers from ``dout0``       at most 46.1 um
Setup WNS, TNS at ss, ideal clocks     0.000 ns, 0.000 ns after placement
Setup WNS at ss, route stage           +0.916 ns (sign-off: +0.916 ns)
Hold WNS at ff, final                  +0.107 ns (sign-off: +0.107 ns)
Router violations, antenna violations  0, 0
DRC markers at sign-off                0
Static IR drop at tt, final            6.15 mV (0.34 %) VDD, 6.40 mV (0.36 %) VSS
Scan chains                            8 of 1096 or 1097 flops, 1 of 213
Whole flow, synthesis to GDS           about 17 min
Floorplan check                        65 passed, 0 failed
Clock check, sign-off's parasitics     passed, 3.049 ns latest, 0.452 ns skew,
                                       offsets within 0.070 ns of plan
Sign-off                               SIGNOFF PASS in both modes
=====================================  ===========================================

The final cell area grew by 12.4 % from placement, more than the 10 % of the
late growth setting, after the slew margin of the design repair and the ECO,
and the routed layout came to 46.3 % against the 46 % target.

Release 2.0 (run 19) ran the same flow with the clock stage of its unit
gates, from an empty build folder in a clean clone at 8 threads: synthesis
to GDS in about 20 minutes, 57,378 cells after synthesis (sign-off's
count), 44.59 % utilization after placement and 46.40 % final, cell area
743,414 um2, setup +0.611 ns at ss and hold +0.121 ns at ff on sign-off's
extraction, 0 router, antenna and DRC violations, and SIGNOFF PASS in both
modes. Placement, clock, route and ECO stages gave the same reports at 6 and
at 8 threads.

Release 2.1 (run 20) ran the same flow on release 2.0's RTL with the spare
cells (section 5.3) and release 2.1's clock stage (section 7.1), from an
empty build folder in a clean clone at 8 threads. The sign-off configuration
of release 2.1 keeps release 2.0's power goals (129.8 mW in all and 57.3 mW
in cells and tree) and adds goals of at least +0.30 ns of setup at ss and
+0.10 ns of hold at ff in both modes, and at most 0.50 ns of sign-off's clock
skew. The results are given in the following table, with sign-off's figures
from its own extraction.

=====================================  ============================================================
Figure                                 Release 2.1, run 20
=====================================  ============================================================
Commits                                built at ``aa9b190``, signed off at ``5273c87``, recorded as
                                       ``10d1c2a``
Cells after synthesis                  57,378 (sign-off's count), as in release 2.0
Utilization after placement            44.94 %, 44.59 % without the spares
Cell area and utilization, final       758,496 um2, 46.70 %; 46.35 % without the spares
Setup WNS at ss, sign-off              +0.664 ns in ``func``, +0.948 ns in ``shift``
Hold WNS at ff, sign-off               +0.120 ns in ``func``, +0.134 ns in ``shift``
Router, antenna and DRC violations     0, 0, 0
Power at tt, all and cells and tree    123.46 mW, 54.32 mW
Floorplan check                        70 passed, 0 failed
Clock check, sign-off's parasitics     latest insertion 3.220 ns, skew 0.413 ns, offsets +0.193
                                       to +0.309 ns
Sign-off's clock skew                  0.394 ns
Whole flow, synthesis to GDS           about 24 minutes, 15 of them in the clock stage
Sign-off                               SIGNOFF PASS in both modes, 29 checks, goals 15 of 15
=====================================  ============================================================

The development build of the same commit, with placement at 4 threads,
gave the same placement, clock stage and routing reports.

Some figures were not taken, or rest on estimates.

* The placement report's drop (8.1 mV VDD, 7.2 mV VSS) is taken at ss with a
  uniform activity of 0.1 and each SRAM at 7 mW. Sign-off takes the
  workload's activity at the typical corner.
* The gcell window for the SRAM tops follows earlier routed layouts, and the
  16-point layouts routed with no violation, but a top edge at 0.60 um above a
  line lies near the low end of the window.
* The placer holds the cells of a guide region inside it as in a fence, which
  is why the unit guides are removed after the first pass.
* The cells deep in the SRAM channels lie beyond the reach of every cluster
  (section 5.3), so a change to the bank-side registers or the ring pins'
  buffers needs long wires to its spares.
* The tree builder's results depend on the thread count, so a build at
  another count than the make default of 8 can give other trees than run
  20's.
