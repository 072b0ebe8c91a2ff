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
the four-lane floorplan. The lane count comes from the design description
(``make VARIANT=4lane`` selects ``design_4lane.json``).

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
cells with scan        10,845 um2       14,095 um2
macros                 3,101 um2        3,616 um2
core                   172.85 x 143.91  194.78 x 162.27
core area              24,875 um2       31,606 um2
die                    175.55 x 146.61  197.48 x 164.97
die area               25,738 um2       32,578 um2
utilization            56.1%            56.0%
=====================  ===============  ===============

The outline is fixed at RTL freeze, as the specification states, and
``scripts/check_floorplan.tcl`` fails on any other. Since then the
floorplan script takes the frozen core from ``flow/settings.tcl`` rather
than from the netlist, so a netlist that changes only moves the
utilization, which the floorplan script and the check hold under 70%.
The four-lane derivative's outline was derived in the same way from its
first netlist with scan (85,408 cells before scan, 12,652 um2) and fixed
in ``flow/settings.tcl`` and in the check before its first placement. Its
exact sizes are core 194.778 x 162.270 um and die 197.478 x 164.970 um.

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
0      47.55 x 77.99                43.43 x 96.35
1      62.65 x 59.19                53.96 x 77.55
2      62.65 x 59.19                53.96 x 77.55
3                                   43.43 x 96.35
=====  ===========================  ===========================

Each loop area is 3,708 um2 with three lanes and 4,185 um2 with four.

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
outer   2.772 um       2.529 um
middle  3.660 um       3.149 um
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
integration notes). The four-lane derivative is fed at a pitch of 45 um.
``scripts/drop_estimate.tcl`` estimated its drop before placement with
the macros drawing their power where they stand and the logic spread
evenly over the rows, as sign-off's own analysis is set up. Calibrated on
run 23, where it read 1.54% and 1.62% against sign-off's 1.51% and
1.60%, it gave 2.03% on VDD at 50 um and 1.33% and 1.39% at 45 um, and
sign-off then measured 1.32% and 1.38% on the routed design (run 26). The flow's own grid check needs a resistance for M8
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
before, so chains 0 to 7 still hold 1,863 flops of ``clk`` each and
chain 8 the 313 flops of ``ctl_clk`` (three lanes). Most consecutive flops then share a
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

Long paths of the four-lane derivative
--------------------------------------

The four-lane floorplan puts the distributor and the packer in opposite
corners and lane 3's window buffer at the east edge, so the wires between
units grow by about an eighth, and the profile table's wire to lane 3 by
half. They all exist in the three-lane block. The RTL is frozen and the
derivative has no pipeline register of its own, so each of these paths
must close within one 1,250 ps cycle at SS. The budgets below start from
the same paths in run 23's routed three-lane database and lengthen their
wire to the four-lane distances.

``scripts/long_paths.tcl`` reports the worst path of each group at SS in
the functional mode, with its slack, its ends and its length. It reads
the extracted SS parasitics of a routed database and otherwise estimates
them from the placement, as the flow does at that stage. You run it
with ``make long-paths`` on the global placement and with
``make long-paths-placed`` on the placed design, adding ``VARIANT=4lane``
for the derivative. The summary goes to
``reports/long_paths_3_1_global.txt`` or ``reports/long_paths_3_place.txt``
in the build folder. The target fails when a group matches no path. In
the group names, lane 3 stands for the last lane, which is lane 2 in the
three-lane block.

===================================  ==============================  ==============================
group                                launch                          capture
===================================  ==============================  ==============================
a distributor to lane 3 register     any distributor register        lane 3's write registers in
                                                                     the distributor
a write bus to lane 3                lane 3's write registers        lane 3's window buffer write
                                                                     pins
b delivered report                   the packer's ``delivered_*``    the distributor's outstanding
                                     registers                       table
b oldest window                      the outstanding table and the   any distributor register
                                     oldest pointer
c lane 0 beat register               lane 0's LLR stage and          lane 0's beat registers
                                     survivor memory
c lane 0 beat to packer              lane 0's beat registers         any packer register
c packer ready to lane 0             lane 0's ``beat_valid``,        lane 0's LLR stage, clock
                                     through the packer's grant      gates included
d table read                         the profile table macro         its ``tap_data`` registers
d taps to lane 0 and to lane 3       the ``tap_data`` registers      the lane's next-window
                                                                     registers
d tap valid to lane 0 and to lane 3  the lane's ``tap_valid``        any register of the lane
                                     register
===================================  ==============================  ==============================

The placer can pull the registers at one end of a path to the unit at the
other end. In run 23 and in the four-lane placement alike, the outstanding
table and the oldest pointer stand beside the packer, and lane 0's beat
registers move towards the packer. In the four-lane placement lane 3's
write registers also stand at its window buffer. The wire then falls on
the leg before or after the named path, so the groups name those legs
too.

Budget method
~~~~~~~~~~~~~

Each path is split as its timing report gives it:

* launch is the clock to output of the start register or macro,
* wire is the net delays and the delays of buffers,
* logic is the delay of every other cell,
* setup is the setup time of the capture register, macro or clock gate,
* clock is the 35 ps setup uncertainty plus the clock skew, which is the
  launch clock's latency less the capture clock's latency and the
  pessimism removed.

The constraints derate cells and nets by 5% and macros by 10%, so launch,
wire and logic carry the OCV of the data path and the clock column that of
the clock paths. Total is the sum of the five, and slack is 1,250 ps less
the total. Times are in ps. The distance from launch to capture and the
length along the path are in um. Figures are rounded, so a slack can
differ from the report by 1 ps.

Repeated wire costs 0.83 ps per um in run 23. That is the mean over the
170 buffer stages with hops of 60 um or more (81 um on average) on the
worst paths to the 6,000 worst endpoints of each clock, with extracted
parasitics and the derate. A stage costs about 50 ps plus 0.195 ps per um
of hop (a fit over the 618 stages with hops of 20 um or more), and the
long buffer hops of the paths below give 0.57 to 1.17 ps per um.

The unit distances are taken between positions on the floorplan
databases (``2_3_pdn.odb``) of run 23 and of build ``sassuolo_sd_4lane``.
A position is the centre of the named pins or of the loop area, in um.

=================================  ==============  ==============
position                           three lanes     four lanes
=================================  ==============  ==============
sample pins (distributor)          (0.1, 108.6)    (0.1, 122.4)
LLR pins (packer)                  (175.5, 38.0)   (197.4, 42.6)
lane 3 window buffer write pins    (165.8, 127.6)  (187.8, 146.0)
lane 0 survivor memory read pins   (9.7, 6.0)      (9.7, 6.0)
profile table read pins            (94.9, 104.5)   (82.1, 122.8)
lane 0 loop area                   (25.1, 76.1)    (23.1, 85.3)
lane 3 loop area                   (142.9, 66.7)   (174.4, 85.3)
=================================  ==============  ==============

==================================  ===========  ==========
unit distance (um)                  three lanes  four lanes
==================================  ===========  ==========
a distributor to lane 3 buffer      185          211
b packer to distributor             246          277
c lane 0 survivor memory to packer  198          224
d table to lane 0 loop area         98           97
d table to lane 3 loop area         86           130
==================================  ===========  ==========

The budget puts the whole four-lane unit distance on the one path, which
is the worst case that the placer can make. Its length is the larger of
the four-lane unit distance and the three-lane length grown by the change
in the unit distance. Both are doubled for the paths that go out and back
(the packer's ready and the tap valid). The extra length is added to the
wire at 0.83 ps per um, and launch, logic, setup and clock stay as run 23
measured them. Every budget figure is therefore an estimate.

Budgets
~~~~~~~

In the tables, run 23 is the three-lane release, routed, with extracted SS
parasitics and propagated clocks. Budget is the four-lane estimate.
Global placement is build ``sassuolo_sd_4lane`` at ``3_1_global.odb``,
with parasitics estimated from the placement and ideal clocks, so its
clock column holds the uncertainty alone. No four-lane database has been
routed yet.

================================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
path                              figure            distance  length  launch  wire  logic  setup  clock  total  slack
================================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
a distributor to lane 3 register  run 23            22        37      127     9     497    57     126    816    434
                                  budget            211       211     127     154   497    57     126    961    289
                                  global placement  140       148     53      304   328    47     35     767    483
a write bus to lane 3             run 23            82        83      92      246   121    55     74     588    662
                                  budget            211       211     92      352   121    55     74     694    556
                                  global placement  5         6       71      195   75     55     35     431    819
================================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====

In run 23 lane 2's write registers stand between the distributor and the
buffer, so the bus itself carries 82 um. In the four-lane placement they
stand at lane 3's buffer, and the 140 um lie on the leg from the
distributor's stage registers. With the whole 211 um on either leg the
budget keeps 289 ps or more.

==================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
path                figure            distance  length  launch  wire  logic  setup  clock  total  slack
==================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
b delivered report  run 23            15        17      98      4     220    20     46     388    862
                    budget            277       277     98      220   220    20     46     604    646
                    global placement  9         13      92      1     204    23     35     355    895
b oldest window     run 23            162       176     132     72    446    25     94     769    481
                    budget            277       277     132     155   446    25     94     852    398
                    global placement  109       140     51      139   470    25     35     720    530
==================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====

The outstanding table and the oldest pointer stand beside the packer in
both placements, so the report itself stays short and the unit distance
lies between the oldest pointer and ``in_ready``. That leg keeps 398 ps in
the budget. At four-lane global placement ``in_ready`` stands in the
middle of the die (105, 79), and its port path still keeps 227 ps there
(measured on the same database).

========================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
path                      figure            distance  length  launch  wire  logic  setup  clock  total  slack
========================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
c lane 0 beat register    run 23            97        100     240     67    784    20     85     1,196  54
                          budget            224       224     240     171   784    20     85     1,300  -50
                          global placement  134       136     240     53    840    45     35     1,213  37
c lane 0 beat to packer   run 23            80        97      63      174   475    19     94     825    425
                          budget            224       224     63      280   475    19     94     931    319
                          global placement  94        131     79      74    686    28     35     902    348
c packer ready to lane 0  run 23            13        69      63      10    421    49     158    701    549
                          budget            13        449     63      325   421    49     158    1,016  234
                          global placement  0         76      79      64    612    28     35     818    432
========================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====

The handshake with the packer keeps 234 ps in the budget even when it
spans the 224 um both ways. The tight leg is the one before it. Lane 0's
beat registers stand 97 um from its survivor memory in run 23 and 134 um
in the four-lane placement, towards the packer, and the path from the
memory read through the LLR logic already takes 1,196 ps in run 23. At
four-lane global placement it keeps 37 ps (34 ps after placement), which
gives about 24 ps after routing with run 23's skew (estimate). The leg
holds up to about 165 um along the path, so with the registers at the
packer it would miss by about 50 ps (estimate). Should it miss after the
clock tree, you can hold lane 0's beat registers in lane 0's band. The
handshake then takes the wire with about 230 ps to spare (estimate).

=====================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
path                   figure            distance  length  launch  wire  logic  setup  clock  total  slack
=====================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====
d table read           run 23            28        28      240     5     0      24     81     350    900
                       budget            28        28      240     5     0      24     81     350    900
                       global placement  27        27      240     5     0      28     35     308    942
d taps to lane 0       run 23            116       116     118     20    119    41     84     382    868
                       budget            114       115     118     20    119    41     84     382    868
                       global placement  101       102     107     20    126    52     35     340    910
d taps to lane 3       run 23            153       153     118     99    119    34     67     437    813
                       budget            197       197     118     136   119    34     67     474    776
                       global placement  145       152     107     101   126    41     35     410    840
d tap valid to lane 0  run 23            73        214     101     163   642    18     90     1,014  236
                       budget            73        210     101     163   642    18     90     1,014  236
                       global placement  9         156     102     106   694    23     35     960    290
d tap valid to lane 3  run 23            150       255     110     190   668    22     91     1,081  169
                       budget            150       343     110     263   668    22     91     1,154  96
                       global placement  46        85      78      13    794    33     35     953    297
=====================  ================  ========  ======  ======  ====  =====  =====  =====  =====  =====

The tap words keep more than 770 ps, and the table read stays beside the
table. The tightest path of the group is the last lane's tap valid, which
runs from the table into the lane's queue and back to its pending mask
beside the table. It keeps 169 ps in run 23, 96 ps in the budget
(estimate) at 343 um, and 297 ps at four-lane global placement, where it is
85 um long.

After placement (``3_place.odb`` of the same build) every slack in the
groups is 0 to 17 ps lower than at global placement.
