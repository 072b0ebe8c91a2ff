Sassuolo-SD floorplan
=====================

Sassuolo-SD is a rectangular ASAP7 block, 1.2 times as wide as it is high.
The lanes stand side by side as vertical bands from west to east. Each band
has its window buffer at the top and its survivor memory at the south edge,
with the search loop in between. The profile table sits on the north edge,
across the boundary between lanes 1 and 2, with the register block in the
gap beside it. Samples enter on the upper west edge and LLRs leave on the
lower east edge, so data flows from the north-west corner down through the
lanes and out at the south-east.

The floorplan script (``flow/floorplan.tcl``) derives every size below from
the synthesized netlist and ``flow/settings.tcl``. It finds the macros by
their master and lane name, so the same script writes the three-lane and
the four-lane floorplan. You select the lane count with ``LANES``.

Outline
-------

The core area is the cell area with scan plus the macro area, divided by
the starting utilization of 0.56. The cell area counts every flop at the
size of its scan twin (SDFHx1 is 0.27 um wider than DFFHQNx1), because the
flops are swapped right after the floorplan. The width is the square root
of 1.2 times that area, rounded down to the 0.054 um site, and the height
is the width over 1.2, rounded down to the 0.27 um row. Five rows of margin
(1.35 um) surround the core for the pins' escape.

=====================  ===============  ===============
quantity               three lanes      four lanes
=====================  ===============  ===============
cells with scan        10,845 um2       14,167 um2
macros                 3,101 um2        3,616 um2
core                   172.85 x 143.91  195.21 x 162.54
die                    175.55 x 146.61  197.91 x 165.24
utilization            56.1%            56.1%
=====================  ===============  ===============

The outline is fixed at RTL freeze, as the specification states, and
``scripts/check_floorplan.tcl`` fails on any other. Since then the
floorplan script takes the frozen core from ``flow/settings.tcl`` rather
than from the netlist, so a netlist that changes only moves the
utilization, which the floorplan script and the check hold under 70%.
The frozen outline holds three lanes. A build at another lane count gets
its core sized from its netlist as above.

Lane bands
----------

Every lane gets the same full-width loop area, that is the area below the
macros at the top of its band and above its survivor memory. The table is
46.8 um high and a window buffer 28 um, and both carry a halo of 2.16 um,
so the two lanes under the table lose more height. The survivor memory and
its halo take 35.76 um at the bottom of every band. With core height *H*,
the loop height of lane *i* is

* *h*\ :sub:`i` = *H* - 48.96 - 35.76 for lanes 1 and 2, and
* *h*\ :sub:`i` = *H* - 30.16 - 35.76 for the others,

and the band width *w*\ :sub:`i` is the core width shared in proportion to
1/*h*\ :sub:`i`. The middle bands are therefore wider.

=====  ===========================  ===========================
lane   three lanes (w x h, um)      four lanes (w x h, um)
=====  ===========================  ===========================
0      47.55 x 77.99                43.54 x 96.62
1      62.65 x 59.19                54.06 x 77.82
2      62.65 x 59.19                54.06 x 77.82
3                                   43.54 x 96.62
=====  ===========================  ===========================

Each loop area is 3,708 um2 with three lanes and 4,207 um2 with four.

Macros
------

All macros have their signal pins on one side edge, on M4, and each is
turned so that those pins face the logic that uses them.

* The profile table is centred on the boundary between lanes 1 and 2, flush
  with the north edge, with its pins facing west (R0).
* The window buffers stand flush with the north edge. Lane 1's buffer sits
  at the west side of its band and faces east (MY), into the gap beside the
  table that holds the register block and the crossings. Every other
  buffer sits at the east side of its band and faces west (R0), towards the
  distributor's bus, which runs east along the north edge.
* The survivor memories stand flush with the south edge at the west side of
  their bands and face east (MY), towards the LLR stage.

A macro beside an inner band edge stands half a halo (1.08 um) from it.
Lane 0's and lane 1's window buffers therefore stand back to back, one halo
apart. The halo is eight rows (2.16 um), which leaves room in front of the
pins for the first hold buffers. Rows are cut under every macro and its
halo, and any row left narrower than 14 um is removed, since such a row
gets no tap cell. Placement is also blocked over every macro, its halo and
any channel under 14 um, because the global placer does not see the cut
rows and would otherwise spread logic over the macros. The gap in front of the table pins must be at least 14 um
wide, or the script stops. It is 32.3 um with three lanes and 23.6 um with
four.

Taps stand in a checkerboard 25 um apart, which keeps every cell within
the kit's 30 um of a tap.

Loop columns
------------

The search loop of each lane is a bit-sliced datapath of 17 columns, one
for each bit of the 17-bit residual. The loop area is inset by four sites
(0.216 um) on each side, and the rest is shared equally.

======  =============  ============
lane    three lanes    four lanes
======  =============  ============
outer   2.772 um       2.434 um
middle  3.660 um       3.053 um
======  =============  ============

The registers of a column sit in a strip at its west side, one SDFHx1
(1.35 um) and one tap (0.108 um) wide, so a row of the strip holds one
flop. The rest of the column is left to the logic. A column narrower than
the strip plus one BUFx2 (1.728 um) cannot hold both, and global
placement stops on it.

The script finds the loop registers by their ``loop_`` prefix and reads the
stage and the bit from the name (``loop_s3_candidate_5[12]`` is stage 3,
bit 12). Registers of 9 bits or more keep bit *b* in column *b*. History,
symbol and narrower registers are dealt to the emptiest column of their
stage, so they add no columns. The stages are folded from top to bottom in
the order 1, 8, 2, 7, 3, 6, 4, 5, so that no stage-to-stage wire crosses the
whole loop, and each stage band is as high as its share of the register
area.

Within its stage band, each column's strip is only as tall as its
registers need. A register takes a whole row of the strip, and a row in
which a tap stands inside the strip holds none. The strip grows a row at a
time from the middle of the band, alternately up and down, until the
registers fill 80% of its free rows or the strip fills the band. The
spare rows take the hold buffers of the column's registers. The script
stops if a strip's registers take more than 90% of its free rows. On run
12's netlist the strips cover 2,213 um2 of the three loop areas (11,041
um2). Strips over whole stage bands had covered 4,866 um2 at 28 to 36%
register fill, and the loop logic beside them packed to 75 to 91%.

The column assignment (``flow/slice_columns.tcl``) runs twice. Global
placement first puts every loop register on its row, spread evenly over
the strip's free rows in name order, and holds the registers fixed while
it places the logic, which then gathers round its own lane's registers.
With the registers placed free, a third of lane 1's loop logic had gone
into lane 2's band in run 12. The slice stage then builds one exclusive
region for each strip on the same rows, and the legalizer keeps the
registers inside and every other cell out. Global placement itself runs
without the regions, because the placer spreads logic over the macros
when regions are present.

Pins
----

Pins stand on the die edge, M4 on the west and east edges and M5 on the
north and south edges, spread evenly over the span of their interface.

=============================  =====  ===============================================
ports                          edge   span
=============================  =====  ===============================================
``in_valid``, ``in_data``,     west   from mid-height to the top of the core
``in_ready``
``out_ready``, ``out_data``,   east   from the bottom of the core to mid-height
``out_valid``
``ctl_rst_n``, ``ctl_clk``,    north  the register gap, from lane 1's window buffer
``reg_*``                             to the table
``rst_n``, ``clk``             north  2 um either side of the lane 1 and 2 boundary
``scan_en``, ``scan_in``,      south  the whole edge, each chain's input beside its
``scan_out``                          output
=============================  =====  ===============================================

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only the supply. The cell
rails on M1 and M2 join thin M5 straps, and straps on M6 and M7 carry the
current up to a mesh of wide M8 and M9 straps, which spreads it from the
bumps. On M5 to M9 the VDD and VSS straps alternate at half the pitch.

=====  ===========  ==========  ==================  ============
layer  direction    width (um)  pitch per net (um)  cut pitch
=====  ===========  ==========  ==================  ============
M1/M2  horizontal   0.018       0.54 (cell rails)
M5     vertical     0.12        8.1
M6     horizontal   0.288       5.4
M7     vertical     0.544       5.4                 0.078 (V6)
M8     horizontal   1.6         5.4                 0.078 (V7)
M9     vertical     1.6         6.48                0.114 (V8)
=====  ===========  ==========  ==================  ============

The rails join M5 through stacked vias that cross only M3 and M4, where
the cells' pins are reached, so M5 to M7 stay almost free for signals. A
rail carries its cells' current at most 4 um along to a stack, which
costs well under a millivolt. The cut pitches keep the via arrays under
wide straps within the deck's cut spacing (0.045 um on V6 and V7, 0.057
um on V8).

The M5 and M9 pitches come from the register files. A register file is
8.36 um wide. A strap of each net recurs every 8.1 um on M5, and
8.1 + 0.12 = 8.22 um fits across the file, so both nets always pass over
it on M5 and join its M4 supply pins. On M9, two neighbouring straps and
the gap between them take 2 x 3.24 + 1.6 = 8.08 um, so every register file
also lies under one VDD and one VSS strap of the mesh. The grid script
checks both by query for each register file, with the vias to its M4
pins, and stops otherwise. At the slow corner a register file draws
2.9 mA (1.8 mW at 0.63 V). The table is 33.25 um wide and lies under five
pairs.

A single M5 strap of each net cannot take a register file's current into
the mesh: that alone dropped 3.1% on VDD and 4.0% on VSS at the window
buffers. The grid therefore has M5 straps every 2.16 um over each macro,
four of each net across a register file, joined to its M4 pins and to M6.

The plan first had only M8 and M9 above the rails, with stacks from every
rail to the M9 straps and M8 kept under 0.5 um wide so that the stacks
could pass it. That grid dropped 17.4% at sign-off (run 10), since current
crossed between the M9 straps only on thin M8, and its stacks filled M3 to
M8 under every M9 strap. The mesh above replaced it in run 11.

M9 carries block pins. Sign-off feeds each rail from bump pads 16 um wide
at a pitch of 50 um, with points 4 um apart on every strap of the rail's
net under a pad, which ``scripts/power_sources.tcl`` places (see the
integration notes). The flow's own grid check needs a resistance for M8
and M9, which the kit leaves out, so it sets 8.4e-3 and 8.9e-3 ohm per
square from the extraction rules.

Clock trees
-----------

``clk`` and ``ctl_clk`` each get a tree of BUFx4 to BUFx12 cells from
their north-edge pins, estimated on M5, where the trees are routed. The
macros' clock pins are taken off before the tree is built and hang on the
register tree after, each through a buffer of its own. A gated branch
that arrives more than 10 ps before the ungated registers gets a buffer in
front of its gate, and a leaf whose far registers see more than 55 ps of
clock slew at SS is split, since the specification allows 60 ps at TT.

The loop sets the skew budget of ``clk``. A loop stage has about 1,050 ps
of logic at SS, and the registers take 63 ps from clock to output and 55
ps of setup, so with 35 ps of setup uncertainty 47 ps of the 1,250 ps
cycle remain. The spread of the loop registers' clock arrivals must
therefore stay within 45 ps at SS. ``scripts/clock_report.tcl`` reports it
beside each clock's insertion delay and whole spread, at both corners.

Scan chains
-----------

Every flop is swapped for its scan twin (SDFHx1 to SDFHx3) under the same
name right after the floorplan. SDFH has only a QN output, so each chain
inverts at every flop. After global placement, the flops on ``clk`` are
ordered along vertical strips 12.96 um wide, up one strip and down the next,
and cut into eight chains of equal length. The flops on ``ctl_clk`` form
chain 8. This first order only serves the placement and its checks.

Once the clock trees are built, the chains are taken again in the order of
the trees. Each tree is walked depth first from its port, and at every
clock net the nearest of its flops and of the centres of its branches
comes next. The sequence of each clock is cut into the same chains as
before, so chains 0 to 7 still hold 1,861 or 1,862 flops of ``clk`` and
chain 8 the 310 flops of ``ctl_clk``. Most consecutive flops then share a
clock leaf or its parent, and such a scan link keeps the hold slack that
the 5% derates would take on a clock path that the two flops do not
share. Only scan inputs and the chain ends are connected anew, and no cell
moves. No chain ends on the first stage of a synchronizer. The order
after the tree is written to ``scan_chains_cts.txt`` in the build folder,
and the first order to ``scan_chains.txt``.

Running the flow
----------------

``make`` runs the stages in order and saves a database after each, so a
change restarts the flow at the stage it affects. The build folder is
``build/sassuolo_sd``, or ``build/sassuolo_sd_lanes3`` and so on for a lane
count other than the RTL's default.

==================  ============================  ===================================
stage               script                        result
==================  ============================  ===================================
synthesis           ``flow/synth.tcl``            ``1_synth.v``, ``1_synth.stat``
floorplan           ``flow/floorplan.tcl``        ``2_1_floorplan.odb``
scan flops          ``flow/scan_swap.tcl``        ``2_2_scan.odb``
power grid          ``flow/pdn.tcl``              ``2_3_pdn.odb``
global placement    ``flow/global_place.tcl``     ``3_1_global.odb``
slice placement     ``flow/slice_place.tcl``      ``3_2_slice.odb``
scan chains         ``flow/scan_stitch.tcl``      ``3_3_stitch.odb``, ``scan_chains.txt``
placement, repair   ``flow/place.tcl``            ``3_place.odb``, ``3_place_timing.txt``
==================  ============================  ===================================

``make ci-flow`` runs the flow through global placement and the scan
chains, then ``flow/check_flow.tcl`` and ``scripts/check_floorplan.tcl``.
The first fails on an unconstrained endpoint, a constraint that matches
nothing, a macro that is loose, outside the core, off the grid or
overlapping, and an unconnected supply pin or grid. The second holds the
design to this document: outline and utilization, halos and channels, pin
edges, macro orientation, signal and supply layers, the loop registers in
their columns and the nine chains.
