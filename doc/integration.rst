Integration notes
=================

Sassuolo-SD is one flat ASAP7 block. The modem places two instances, one
for each polarization, between the equalizer on their west side and the
LDPC decoder across a channel on their east side. The two instances share
nothing but the clocks, the resets and the control bus. What the ports
carry and what the registers do is in the interface description, and the
block's sizes are derived in the floorplan description.

Views
-----

``make views`` builds the hand-off views from the final database:

==============================  ============================================
view                            use
==============================  ============================================
``sassuolo_sd.gds``             routed layout, streamed with the kit's layer
                                map
``sassuolo_sd.lef``             abstract with pins on their edges and M1 to
                                M7 obstructions
``sassuolo_sd_SS.lib``          timing view at SS, 0.63 V, 100 C
``sassuolo_sd_FF.lib``          timing view at FF, for hold
``sassuolo_sd.v``               final netlist with scan
``sassuolo_sd_SS.spef``         extracted parasitics for the SS view
``sassuolo_sd_FF.spef``         extracted parasitics for the FF view
``sassuolo_sd_func.sdc``        functional constraints on the built tree
``sassuolo_sd_shift.sdc``       scan shift constraints on the built tree
==============================  ============================================

They are written to ``build/sassuolo_sd/views``.

Each Liberty view is written in a session that loads only its own corner,
from a constraint file without driving cells, so that the fast view
carries fast clock-to-output delays. The macros have typical views only,
so every figure that rests on them is an estimate.

Clocks and resets
-----------------

==============  =================  ==================================================
pin             edge of the block  note
==============  =================  ==================================================
``clk``         north              800 MHz core clock. Port budgets count from the
                                   mean arrival of the clock at the registers.
``ctl_clk``     north              200 MHz control clock, asynchronous to ``clk``
``rst_n``       north              asynchronous assertion, held at least four
                                   ``clk`` cycles
``ctl_rst_n``   north              asynchronous assertion, held at least four
                                   ``ctl_clk`` cycles
==============  =================  ==================================================

Each reset is synchronized inside the block, so it can be released at any
time. A beat taken in the two cycles after ``rst_n`` falls is discarded
with the rest.

Port timing
-----------

The budgets are the specification's and include the wire between the
blocks.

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

Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and the loads are 2 fF on
``in_ready``, 10 fF on the LLR port and 5 fF on the register and scan
ports.

Test
----

Scan is full scan with nine chains: chains 0 to 7 on ``clk`` and chain 8
on ``ctl_clk``. Raise ``scan_en`` to shift, with both clocks at 10 ns.
``scan_en`` is also the test enable of every clock gate, so a shift
reaches every register. In functional mode ``scan_en`` must be low.

Power
-----

The block has one VDD and one VSS net, fed from the chip's bumps on its M9
straps. The static drop is held to 2% of the supply on each rail with bump
pads 16 um wide at a 50 um pitch in both directions, which the chip's bump
plan must match or beat. The sign-off analysis uses a staggered array
centred on the core, with VSS offset from VDD by 25 um in both directions,
and feeds every M9 strap of the pad's net under each pad at points 4 um
apart (``signoff/power_sources.toml``, written by
``scripts/power_sources.tcl``). The block's 2% is its own share:
the chip grid above the M9 straps adds its own drop, and the two together
must stay within the chip's budget. The register files count 1.8 mW each
and the profile table 0.6 mW in the drop analysis, which are estimates.
