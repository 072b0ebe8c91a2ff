Integration notes
=================

Sassuolo-SD is one flat ASAP7 block. The modem places two instances, one
for each polarization, between the equalizer on their west side and the
LDPC decoder across a channel on their east side. The two instances share
nothing but the clocks, the resets and the control bus. What the ports
carry and what the registers do is in the interface description, and the
block's sizes are derived in the floorplan description.

Revision to integrate
---------------------

Revision 0x02 of either block, from release 1.3, adds the output-stall
event ``EVENTS.OUT_STALL``, which tells your firmware when the LDPC
decoder has held the LLR port back, and keeps a radius event that a core
reset follows. Revision 0x02 is laid out afresh from its RTL (run 32).
Release 1.3 signs off both blocks of revision 0x02 with the release
bars: the three-lane block in run 32, with its views in ``views/``, and
the four-lane block in run 34, with its views in ``views/4lane/``.
Software tells the two revisions apart by ``ID`` bits 15:8. Release 1.2's
views of revision 0x01 are those of commit ``c094bf2``.

Nothing changes at the ports. Every port keeps its name, width, pin, pin
order, edge and budget, and the outline is the same. Every output beat,
``in_ready`` and every other register field are the same, cycle for cycle,
as in revision 0x01. The registers change as follows:

===================  ==============================  ======================================================
register             field                           change
===================  ==============================  ======================================================
``ID`` (0x0000)      15:8 revision                   0x02 (was 0x01), lane count and bits 31:16 unchanged
``EVENTS`` (0x000C)  2 ``OUT_STALL``, W1C, reset 0   new
``EVENTS`` (0x000C)  0 ``RADIUS_EMPTY``              a core reset no longer cuts a held event
===================  ==============================  ======================================================

The interface description, sections Registers and Resets, gives the rule
of ``OUT_STALL``, the window after a stall in which a clear can be
overridden, and what each reset does to both events.

Timing against revision 0x01
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 0x02 is a new layout, so read the port timing, the clock
insertion delay and the chain lengths from its views, not from release
1.2's. The shift mode is now timed on every register, where release 1.2
timed only the flip-flops that no clock gate drives. The figures below
are those of the three-lane block's sign-off runs, and the timing-model
rows are read from the hand-off copies in ``views/`` (revision 0x02) and
from release 1.2's at commit ``c094bf2``. The four-lane block's figures
are in its own section at the end of these notes.

==========================================  ===================  ===================
figure                                      three lanes, run 27  three lanes, run 32
==========================================  ===================  ===================
revision                                    0x01                 0x02
setup slack at SS                           +23.6 ps             +22.8 ps
hold slack at FF, both modes                +8.7 ps              +6.2 ps
endpoints timed, both modes                 63,784               79,343
``clk`` mean insertion delay at SS          355.5 ps             352.2 ps
``clk`` port registers from the mean at SS  17.3 ps              18.0 ps
``out_ready`` capacitance, SS model         0.632 fF             0.729 fF
``out_ready`` setup arc, SS model, rise     -43.1 ps             +10.5 ps
``out_valid`` clock to output, SS, 1.44 fF  552.4 ps             518.9 ps
chains 0 to 7, chain 8 (flops)              1,861 or 1,862, 310  1,863, 313
power on the workload at TT (estimate)      55.2 mW              55.2 mW
static drop VDD, VSS                        1.51%, 1.60%         1.52%, 1.60%
==========================================  ===================  ===================

The new layout asks 54 ps more setup of ``out_ready`` at the block's edge
and gives ``out_valid`` 34 ps less clock-to-output in the slow model.
Every port budget holds in sign-off. The bump pitch and alignment that
the block needs are those of release 1.2, given in the Power sections
below.

Two instances
-------------

Both instances are built from one set of views, and you place both in
the orientation R0. The pins lie on the block's M4 and M5 tracks (48 nm
pitch, 12 nm offset), and the die is not a whole number of pitches wide or
high, so a mirrored instance would put its pins off the top's tracks. For
flat timing you read the netlist once and the SPEF once for each instance
(``read_spef -path``). The views in ``views/`` are those of revision
0x02, built by run 32 from an empty build folder, and those in
``views/4lane`` are of revision 0x02's four-lane block, routed in run 33
and finished by the ECO and finish stages in run 34. The README lists what
stays open.

The four-lane derivative
------------------------

The four-lane derivative is a second configuration of the same block, for
a modem that needs 1.2 GBaud a polarization. Its design description,
``design_4lane.json``, sets the define ``SASSUOLO_SD_LANES`` to 4, and
``make VARIANT=4lane`` builds it in ``build/sassuolo_sd_4lane``. The cell,
the top module and every port keep the name ``sassuolo_sd``, so its views
are the ones that its own sign-off run judged, and they are kept apart in
``views/4lane``. A chip holds one configuration, since its two instances
are the same block. If your netlist instantiates the RTL rather than the
views, set the define in your own design description as
``design_4lane.json`` does. The derivative has its own outline (die
197.478 x 164.970 um) and bump pitch, and its section at the end of these
notes gives what differs for the top.

Views
-----

``make views`` builds every view from the final routed database
(``6_final.odb`` and its SPEF) into the ``views`` folder of the build
folder, ``build/sassuolo_sd/views`` by default. Each view also has a target
of its own.

=========================  ========================  ============================================
file                       target                    contents
=========================  ========================  ============================================
``sassuolo_sd.gds``        ``make view-gds``         routed layout with the kit's cells merged in
``sassuolo_sd.lef``        ``make view-lef``         abstract: outline, pins, obstructions
``sassuolo_sd_SS.lib``     ``make view-liberty``     timing model at SS, 0.63 V, 100 C
``sassuolo_sd_FF.lib``     ``make view-liberty``     timing model at FF, 0.77 V, 0 C
``sassuolo_sd.v``          ``make view-netlist``     final netlist with scan, without fill, decap
                                                     and tap cells
``sassuolo_sd_SS.spef``    ``make view-spef``        extracted parasitics for the SS model
``sassuolo_sd_FF.spef``    ``make view-spef``        extracted parasitics for the FF model
``sassuolo_sd_func.sdc``   ``make view-sdc``         functional constraints on the built tree
``sassuolo_sd_shift.sdc``  ``make view-sdc``         scan shift constraints on the built tree
=========================  ========================  ============================================

The kit has no layout for the register files and the profile table, only
their LEF. The GDS therefore holds each of them as an empty cell under its
LEF name (``fakeregfile_64x64`` three times, ``fakeregfile_128x64`` three
times, ``fakeram7_64x256`` once), placed as in the database, and you merge
the memories' own layout into those cells at chip assembly.

The ASAP7 extraction has one set of rules, so the two SPEF files hold the
same parasitics. They are kept apart so that each timing model has its own.
The netlist instantiates the macros under the same names as the GDS, and
their simulation models are in ``rtl/models``.

The SDC files are written by the timer after it has read the mode's
constraints on the built tree. They need nothing outside the repository,
and each port delay names the register clock pin whose arrival is nearest
the mean arrival of its clock as its reference pin. Read in OpenSTA with
the netlist and the SS parasitics alone, the functional file gives the
setup and hold slack of sign-off at SS.

Abstract
~~~~~~~~

==============  =================================================================
item            abstract
==============  =================================================================
size            175.554 x 146.610 um, the frozen outline, origin at the lower left
signal pins     222, each 24 nm by 192 nm at the die edge, on M4 at the west and
                east edges and on M5 at the north and south edges, as placed
clock pins      ``clk`` and ``ctl_clk`` marked ``USE CLOCK``
supply pins     ``VDD`` on 26 and ``VSS`` on 27 M9 straps, 1.6 um wide, from
                y = 1.341 to 145.269 um
obstructions    M1 to M7 over the whole block, M8 over its 53 grid straps
==============  =================================================================

M9 holds nothing but the supply pins, and your grid joins the block's
VDD and VSS on those straps.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session
that loads only its own corner. A session with both corners gives the
fast model the slow clock-to-output delays, which would hide hold misses
at the top. Each model holds:

* setup and hold arcs of every input against ``clk`` or ``ctl_clk``,
* clock-to-output arcs of every output, as tables over the load from
  1.44 to 92.16 fF,
* the capacitance of every input pin,
* the insertion delay of each clock, as its minimum and maximum clock
  tree path from the clock pin.

================  =====  ===============================================================
arcs              count  ports
================  =====  ===============================================================
setup             114    every input but the clocks against its clock, ``ctl_rst_n`` and
                         ``scan_en`` against both clocks
hold              111    the same inputs, except ``rst_n`` and ``ctl_rst_n``
clock to output   108    every output against its clock
clock tree path   4      the minimum and maximum of each clock
combinational     0
================  =====  ===============================================================

The counts are equal in both models.

The models are written from the functional constraints with two changes.
First, the driving cells are removed, because the timer counts the clock
port's driver into every arc. The arcs are therefore measured from an
ideal edge at the pins, and your top adds its own drivers. Second,
``scan_en`` is left free, so that the model also holds its setup and hold
arcs to both clocks and the arcs of ``scan_in`` and ``scan_out`` as they are
in shift. Holding ``scan_en`` at 1 instead would stop the clock at every
clock gate in the timer. The functional arcs are the same with and without
the second change.

``rst_n`` and ``ctl_rst_n`` carry setup arcs only, since their hold checks
are removed in the constraints. ``scan_en`` reaches every scan flop and
clock gate through a buffer tree, so its setup time at SS is longer than
two core clock periods. You change it only while the clocks are stopped or at the
shift rate.

Hand-off copies
~~~~~~~~~~~~~~~

The repository keeps the abstract and the two timing models in
``views/``, as they were built from the final database that the figures
below name. ``make handoff-views`` copies them there from the build
folder. Sign-off's ``rebuilt`` check compares each copy with the view that
``make views`` has just built, so after a new final database you run
``make views handoff-views`` and commit the three files together with the
run's record.

Clocks and resets
-----------------

==============  =================  ==================================================
pin             edge of the block  note
==============  =================  ==================================================
``clk``         north              800 MHz core clock
``ctl_clk``     north              200 MHz control clock, asynchronous to ``clk``
``rst_n``       north              core reset, taken at any time, acting two or three
                                   ``clk`` edges later, held at least four ``clk``
                                   cycles
``ctl_rst_n``   north              control reset, taken at any time, acting two or
                                   three ``ctl_clk`` edges later, held at least four
                                   ``ctl_clk`` cycles
==============  =================  ==================================================

Each clock has its own tree inside the block, built from its pin. Its
insertion delay and skew at both corners are given in the figures below.
The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. You must therefore drive the
neighbouring blocks' registers from a point of your tree that arrives as
late as the block's mean insertion delay, or give the difference to the
port budget. The clock tree paths in the timing models tell your tree
builder the block's insertion delay at each corner.

Each reset is asserted and released through a two-stage synchronizer of
each domain that it resets, two or three edges of that domain's clock
after the pin changes, and only while that clock runs. The pin may
therefore change at any time and in either order, and the reset acts two
or three edges later. The interface description, section
Resets, gives what each reset does alone. For the top, these points
matter:

* While the core domain is in reset, ``in_ready`` and ``out_valid`` are
  low. Every window in flight is discarded, and window numbering restarts
  at 0, so the decoder must drop the windows that it holds in part.
* The register port keeps working during a core reset, and
  ``STATUS.CORE_RESET`` reads 1 until the core runs again.
* The control domain enters reset at the second or third ``ctl_clk`` edge
  after ``ctl_rst_n`` falls, and from the next edge until it leaves reset
  the register port gives no acknowledge. ``CTRL.RUN`` falls, so the block
  takes no new sample beat, but it delivers every whole window that it
  holds.
* The control domain leaves reset at the second or third ``ctl_clk`` edge
  after ``ctl_rst_n`` rises. A request raised in the first ``ctl_clk``
  cycle after that edge is taken.

Port timing
-----------

The budgets are the specification's and include the wire between the
blocks. Each interface stands on the edge that its neighbour faces.

=============================  ========  ===============  ====================
ports                          edge      budget           clock
=============================  ========  ===============  ====================
``in_valid``, ``in_data``      west      500 ps input     ``clk``
``in_ready``                   west      750 ps output    ``clk``
``out_valid``, ``out_data``    east      625 ps output    ``clk``
``out_ready``                  east      625 ps input     ``clk``
``reg_*``                      north     2.0 ns in, out   ``ctl_clk``
``scan_*``                     south     3.0 ns in, out   both, in ``shift``
=============================  ========  ===============  ====================

The west edge abuts the equalizer, so its wires are short. The east budget
allows for the channel to the decoder. The budgets assume inputs
driven by a ``BUFx2_ASAP7_75t_L`` and loads of 2 fF on ``in_ready``, 10 fF
on the LLR port and 5 fF on the register and scan ports. Every output
comes straight from a register.

LLR order at the decoder
------------------------

The decoder receives the beats of different windows interleaved and must
reorder them by their tag (window number, rail and beat index). The block
never sends a beat whose window number is more than 31 above the oldest
window that still has a beat to deliver (modulo 4,096). A decoder that
reorders over 32 window numbers therefore never waits for a beat that it
cannot take. The bound is stated in the block specification, section
Out-of-order bound, and the testbench's ``decoder_depth`` run holds the
block to it.

Test
----

Scan is full scan with nine chains, each within one clock. Raise
``scan_en`` to shift, with both clocks at 100 MHz (10 ns). ``scan_en`` is
also the test enable of every clock gate, so a shift reaches every
register. In functional mode ``scan_en`` must be low.

=======  ===========  ================  ===========================
chain    clock        flops             ports
=======  ===========  ================  ===========================
0 to 7   ``clk``      1,863             ``scan_in[k]``, ``scan_out[k]``
8        ``ctl_clk``  313               ``scan_in[8]``, ``scan_out[8]``
=======  ===========  ================  ===========================

The scan flops (SDFH) have only an inverted output, so the data is
inverted at every flop of a chain. The chains follow the clock trees, so
the order of every chain is written after the clock-tree stage, to
``scan_chains_cts.txt`` in the build folder. ``scripts/scan_shift_sim.sh``
shifts a pattern through every chain of the final netlist and reports
whether each chain inverts overall.

Power
-----

The block has one VDD and one VSS net, fed from the chip's bumps on its M9
straps. The static drop is held to 2% of the supply on each rail with bump
pads 16 um wide at a 50 um pitch in both directions, which the chip's bump
plan must match or beat. The sign-off analysis uses a staggered array
centred on the core, with VSS offset from VDD by 25 um in both directions,
and feeds every M9 strap of the pad's net under each pad at points 4 um
apart (``signoff/power_sources.toml``, written by
``scripts/power_sources.tcl``). The block's 2% is its own share. The chip
grid above the M9 straps adds its own drop, and the two together must
stay within the chip's budget.

The register files and the profile table have typical Liberty views only.
Their power, and the drop that it causes, are therefore estimates. The
power on the workload takes the macros' power from their Liberty views,
and the drop analysis adds 1.8 mW for each register file and 0.6 mW for
the table to it.

The four-lane derivative draws about 73 mW for the drop (estimate), a
third more than the three-lane block on a core that is only a quarter
larger. With the 50 um array its VDD drop was estimated at 2.03%, so it is
fed from the same 16 um pads at a 45 um pitch, with the VDD bumps on the
lattice through the core centre and the VSS bumps 22.5 um off in both
directions (``signoff/power_sources_4lane.toml``). The estimate at the
floorplan gives 1.33% on VDD and 1.39% on VSS there, and up to 1.8% with
the array shifted off that lattice by a quarter pitch, so your bump plan
must match or beat this pitch and its alignment.

Slice placement
---------------

The loop registers of each lane are placed in bit-slice columns by
``flow/slice_place.tcl``, and every one must stay in its column through
routing. You need the script only if you place the block again. It runs
on a database that holds the block's placed instances and the lane edges
and loop regions that ``flow/floorplan.tcl`` records in it, and before any
slice region exists, such as ``3_1_global.odb``:

.. code-block:: sh

   make slice-place SLICE_DB=build/sassuolo_sd/3_1_global.odb SLICE_OUT=build/slice

The target first runs ``scripts/slice_inputs.tcl``, which prints the
column settings and the loop regions and stops on a database without
them, with slice regions already, or with an unplaced loop register. It
then runs the script, which writes ``3_2_slice.odb`` to ``SLICE_OUT``,
and ``scripts/check_floorplan.tcl`` on the result. The settings come from
``flow/settings.tcl``:

=================================  ==================================
setting                            value
=================================  ==================================
``slice_columns``                  17 columns a lane
``slice_stage_order``              stages 1, 8, 2, 7, 3, 6, 4, 5 from
                                   top to bottom
``slice_strip``                    1.458 um register strip a column
``slice_register_density``         80% of a strip's free rows taken
``slice_max_register_density``     90% of a strip's free rows at most
``slice_prefix``                   ``loop_`` in the register names
=================================  ==================================

The script (its column assignment is ``flow/slice_columns.tcl``) gives
each column and stage a strip only as tall as its registers need, puts
every register on a free row of its strip, and creates one exclusive
region and group for each strip. It reports how many registers it moved.
In the flow, global placement has already fixed every register on the
same row, so the logic lies round it and the slice stage stops on any
register that moves. On a database placed otherwise, the registers move
without the logic, so you run global placement again with the registers
fixed, as ``flow/global_place.tcl`` does, and then ``detailed_placement``,
which keeps them in their regions and every other cell out.

To check that every loop register stayed in its column, run the floorplan
check on the database in question:

.. code-block:: sh

   CHECK_INPUT=build/sassuolo_sd/6_final.odb openroad -exit scripts/check_floorplan.tcl

Its line ``pass N loop registers in their columns`` counts every cell held
in a column group, and a register outside its column is reported by name
and fails the check. On a routed database the check also needs the DEF
written beside it. The count is 4,347, after slice placement and in the
final database, since the hold buffers stay outside the column strips.

Figures
-------

The views in ``views/`` and these figures come from the final database of
run 32, revision 0x02's build of the three-lane block, and from its
``signoff run``. The timing models give the clock tree paths and the
clock pins' capacitance at each corner.

======================================  ===========================================  =======================
figure                                  value                                        source
======================================  ===========================================  =======================
``clk`` mean insertion delay            352.2 ps at SS, 207.7 ps at FF               run 32, clock report
``clk`` register arrivals               333.5 to 400.5 ps at SS, 194.9 to 242.5 ps   run 32, clock report
                                        at FF
``clk`` skew                            67.0 ps at SS, 47.6 ps at FF                 run 32, clock report
``clk`` loop register skew              21.7 ps at SS, 15.0 ps at FF                 run 32, clock report
``clk`` port registers from the mean    18.0 ps at SS, 11.5 ps at FF                 run 32, clock report
``ctl_clk`` mean insertion delay        160.6 ps at SS, 92.0 ps at FF                run 32, clock report
``ctl_clk`` skew                        15.3 ps at SS, 9.9 ps at FF                  run 32, clock report
setup slack                             +22.8 ps at SS                               run 32, sign-off
hold slack at FF                        +6.2 ps in both modes                        run 32, sign-off
power on the workload (estimate)        55.2 mW at TT                                run 32, sign-off
======================================  ===========================================  =======================

Hold inside the block passes by 6.2 ps at FF, with no ECO. Sign-off's
help on closing (section asap7, at 20,000 cells and more) reports that a
top which times a block flat read hold inside it 4 to 6 ps worse than the
block alone, so if you time the two instances flat, hold inside them at
FF may pass by only 0 to 2 ps. The block's ECO stage cannot add delay
cells without the router reworking the whole die (run record Hold margin
after routing and release 1.1), so a miss there needs the flow again from
global route, with a wider margin.

Paths into and out of the macros are timed on their typical views with a
10% derate, so their slack is an estimate as well. The clock report
(``make clock-report``) measures from the clock pin driven by a
``BUFx2_ASAP7_75t_L``, as the constraints state, and takes each register's
arrival midway between its early and late paths. The timing models
measure from an ideal edge at the pin, so their clock tree paths are
shorter.

Four-lane derivative
--------------------

The four-lane block is placed, clocked, reset, tested and timed as the
three-lane block is, and this section gives only what differs. Its views
are in ``views/4lane``, built with ``make VARIANT=4lane views`` from run
34's final database of revision 0x02, and the figures below are run
34's.

Abstract and pins
~~~~~~~~~~~~~~~~~

==============  =================================================================
item            abstract
==============  =================================================================
size            197.478 x 164.970 um, the frozen outline, origin at the lower left
signal pins     222, the same ports on the same edges and layers as the
                three-lane block (50 west and 66 east on M4, 87 north and 19
                south on M5), spread along the longer edges
clock pins      ``clk`` and ``ctl_clk`` marked ``USE CLOCK``
supply pins     ``VDD`` and ``VSS`` on 30 M9 straps each, 1.6 um wide, from
                y = 1.341 to 163.629 um
obstructions    M1 to M7 over the whole block, M8 over its grid straps
==============  =================================================================

The port budgets, the drivers and loads that they assume, and the scan
ports are those of the three-lane block. The chains are nine, eight of
2,438 or 2,439 flops on ``clk`` and one of 313 on ``ctl_clk``, so a shift
takes 2,439 cycles.

Power
~~~~~

The block draws 70.7 mW on the workload at TT (an estimate, from the
macros' typical views; run 34). Its
current is about a third above the three-lane block's on a core only a
quarter larger, so the 50 um bump array would drop 2.03% on VDD
(estimate). The block is therefore fed from 16 um pads at a 45 um pitch,
with the VDD bumps on the lattice through the core centre, which is
also the die centre, and the VSS bumps 22.5 um off in both directions (``signoff/power_sources_4lane.toml``). Sign-off measured
1.32% on VDD and 1.38% on VSS there (run 34; the same in runs 27 and 33). The estimate at the floorplan gave 1.33% and 1.39% on that
lattice and up to 1.8% with the array moved off it by a quarter pitch, so
your bump plan must put the VDD bumps on this lattice, or add bumps, to
keep the block's share under 2%.

Clocks and hold
~~~~~~~~~~~~~~~

The clock pins, the resets and the synchronizers are those of the
three-lane block. The trees are deeper, and the clock report of run 34
gives:

======================================  ===========================================
figure                                  value
======================================  ===========================================
``clk`` mean insertion delay            395.6 ps at SS, 231.0 ps at FF
``clk`` register arrivals               375.2 to 447.3 ps at SS, 217.3 to 264.9 ps
                                        at FF
``clk`` loop register skew              28.0 ps at SS, 21.4 ps at FF
``clk`` port registers from the mean    33.0 ps at SS, 22.4 ps at FF
``ctl_clk`` mean insertion delay        153.4 ps at SS, 88.3 ps at FF
======================================  ===========================================

Your tree must therefore reach the four-lane block about 43 ps later than
the three-lane block at SS to keep the port budgets. Hold inside the
block passes by 9.2 ps at FF (run 34, sign-off), so a top that times it
flat and reads hold 4 to 6 ps worse inside (sign-off's help on closing,
section asap7, at 20,000 cells and more) keeps 3 to 5 ps.


