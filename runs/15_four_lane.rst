Four-lane derivative, first pass, and the three-lane rebuild
============================================================

The four-lane derivative is the configuration that the specification
plans: four lanes and nine macros, 3,000 real symbols per 1,000 cycles.
It is built from the same RTL, testbench, constraints and flow scripts as
the three-lane block, with the lane count set by the define
``SASSUOLO_SD_LANES`` in ``design_4lane.json`` and the build in
``build/sassuolo_sd_4lane`` (``make VARIANT=4lane``). Run 26 is its first
pass from synthesis to a whole sign-off run. Run 25 is the three-lane
block rebuilt from the same sources, because the define and the flow
fixes of the chain order change the inputs of every stage. Both ran at
commit ``1cb59dc`` from synthesis to global route, with 14 threads from
the clock tree on.

Synthesis
---------

The define is the RTL's only change. Synthesis passes the lane count to
Yosys as the define and as the parameter, and the three-lane netlist
equals run 23's byte for byte. Without the parameter, Yosys elaborated
the same RTL to 65,421 cells instead of 65,807, so the flow keeps it.

=================================  ============  ============  ==============
figure                             three lanes   four lanes    specification
=================================  ============  ============  ==============
cells before scan                  65,807        85,408        86,935 (four)
flops                              15,201        19,805
cell area before scan              9,714.7 um2   12,651.5 um2
cells after scan and port buffers  66,829        87,111
cell area with scan                10,822.9 um2  14,095.3 um2
=================================  ============  ============  ==============

The four-lane netlist has 1.8% fewer cells than the specification's
lane-count table. Sign-off's ``size`` check allows 1.5 times the locked
102,000 cells, that is 153,000.

Outline and floorplan
---------------------

The floorplan script sized the four-lane core from its netlist with scan
and nine macros (3,616 um2) by the three-lane rule, 56% starting
utilization at 1.2 to 1, with the width rounded down to the site and the
height to the row, and five rows of margin. The result was fixed in
``flow/settings.tcl`` and in ``scripts/check_floorplan.tcl`` before the
first placement:

===========  =====================  ==========
             size (um)              area (um2)
===========  =====================  ==========
core         194.778 x 162.270      31,606
die          197.478 x 164.970      32,578
===========  =====================  ==========

The bands are 43.43, 53.96, 53.96 and 43.43 um wide, and each lane's loop
area is 4,185 um2 (43.43 x 96.35 and 53.96 x 77.55 um). The loop columns
are 2.529 um wide in the outer and 3.149 um in the middle bands, and each
lane's 1,449 loop registers fill their strips to 80%. The gap in front of
the table pins, which holds the register block, must be at least 14 um.

The long paths were budgeted in the floorplan notes from run 23's routed
figures before the first placement was read. At global placement
(``make long-paths``) and after placement (``make long-paths-placed``)
every group keeps slack. The tightest is lane 0's beat register, whose
path from the survivor memory through the LLR logic gets 36.8 ps at
global placement and 33.7 ps after placement, because the placer draws
the beat registers 134 um towards the packer. The beat and ready
handshake with the packer keeps 334 and 419 ps.

The drop estimate (``scripts/drop_estimate.tcl``) was calibrated on run
23's geometry and power, where it read 1.54% and 1.62% against sign-off's
1.51% and 1.60%. For the four-lane core at 73 mW it gives:

===========  ==============  ==============
pitch (um)   VDD centred     VSS centred
             VDD / VSS (%)   VDD / VSS (%)
===========  ==============  ==============
50           2.03 / 1.23     1.30 / 2.03
48           1.27 / 1.46     1.23 / 1.21
45           1.33 / 1.39     1.43 / 1.32
40           1.10 / 1.59     1.60 / 1.09
===========  ==============  ==============

The worst point is always a corner window buffer, so the drop depends on
where the nearest bumps fall and does not fall steadily with the pitch.
The four-lane feed points are written at 45 um with VDD on the core
centre, the widest pitch under 1.6% in both alignments.

Placement
---------

Global placement ended at -68.2 ps at SS (three lanes: -64.0 ps), and
placement with its repair at -0.0 ps, with 88,545 cells, 65.5% RVT, 34.3%
LVT and 0.2% SLVT. The flow checks of the placed database and ``signoff
--early`` passed::

    pass die 197.478 x 164.970 um as frozen
    pass 5796 loop registers and 0 other cells in their columns
    pass 9 chains of 2436 2437 2437 2437 2437 2437 2437 2437 310 flops
    SIGNOFF PARTIAL sassuolo_sd_4lane (not signed off): 5 passed; ...

Clock trees and global route
----------------------------

The order along the trees left 342 links over 20 um between flops (133.8
um the longest) and 8 chain ends (270.7 um), which got 350 buffers beside
their launch flops. The slew at their loads fell from 604.1 to 304.4 ps in
the repair right after the order.

==============================  =============  ==============
figure                          run 25 (3)     run 26 (4)
==============================  =============  ==============
``clk`` insertion at SS         381.1 ps       425.4 ps
``clk`` spread at SS            76.5 ps        85.4 ps
loop-register skew at SS        22.1 ps        24.5 ps
port registers from the mean    18.3 ps        40.1 ps
macros from the mean at SS      -0.7..+14.3    -9.2..+13.6
long scan links buffered        333            350
hold cells at the tree          821            1,159
hold cells at global route      40             71
delay cells at global route     1,303          1,815
global-route overflow           0              0
global-route SS setup, FF hold  +0.2, +11.3    +0.1, +10.2
==============================  =============  ==============

At four lanes the hold repair after the tree stopped with RSZ-0064 at 1.0
ps at FF, on nine ``u_dist.stage_gain`` inputs from ``in_data``, and its
summary line reported 16 inserted cells. The database holds 1,159 cells
that it named ``hold``, which the table gives. Global route then raised
those inputs to 10.2 ps.

Detailed routing
----------------

The four-lane route ran alone on the machine (15 cores, 47 GB), from a
global route without overflow, under the route stage's memory cap of 44
GB. It finished in 63.5 minutes, 60.8 of them in the router, with no
violation and 718,810 um of wire:

==========  ==========  ================  ===============
iteration   violations  time (min)        peak (MB)
==========  ==========  ================  ===============
0           26,992      16.2              34,893
1           2,973       22.9              37,859
2           1,734       about 13
3           16          7.2               37,859
4           0
==========  ==========  ================  ===============

The first iteration peaked at 34.9 GB (the router's own figure) and the
whole stage at 37.9 GB, which ``scripts/memory_cap.sh`` sampled as 37.0
GiB. The three-lane route of run 23 peaked at 30.3 GB in 52.8 minutes,
so the four-lane route needed a quarter more memory and a fifth more
time, and stayed 6 GB under the cap.
