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

A trial of the clock-tree and global-route stages on the same placed
database, at commit ``6154832`` before the scan links were buffered and
with 8 threads, had shown the four-lane layout routable first: no
overflow, setup 0.0 ps at SS and hold 10.1 ps at FF at global route, with
1,710 delay cells. It was not routed further.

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

Extraction, ECO, fill and views
-------------------------------

The flow's timer on the extracted routed database read setup +9.8 ps at
SS and hold +1.9 ps at FF, and the ECO stage swapped one cell to another
threshold flavour, after which hold read +5.4 ps at FF::

    eco: routed SS setup WNS 9.8 ps TNS 0.0 ps, hold WNS 30.6 ps
    eco: routed FF setup WNS 300.4 ps TNS 0.0 ps, hold WNS 1.9 ps
    eco: 1 cells swapped to another threshold flavour
    finish: cells 94175 (R 62.4%, L 36.8%, SL 0.8%), cell area 15305.9 um2, macros 3616.0 um2, utilization 60.3%

The stages from extraction to the views took 12 minutes, beside run 25's
detailed route. The final clock report gives a loop-register skew of 28.0
ps at SS (20.5 ps at FF), within the 45 ps budget, and ``clk`` an
insertion of 390.3 ps and a spread of 88.2 ps at SS.

Sign-off
--------

``make VARIANT=4lane THREADS=14 signoff`` ran the whole
``signoff/sassuolo_sd_4lane.toml`` in both modes beside the project's own
checks. Its first start was stopped after six minutes, when run 25's
router and the sign-off together left less than 1.5 GB of memory free,
and it was started again once that route had ended. It took 27 minutes
and ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sassuolo_sd_4lane: run once with --record, and commit it
    figures: ... synth_cells=85408 die_area_um2=32578 core_area_um2=31607 cell_area_um2=15306 wire_length_um=7.1881e+05 power_mw=70.621 period_ns=1.25 setup_slack_ns=0.009837 hold_slack_ns=0.005434 ...
    SIGNOFF FAIL sassuolo_sd_4lane (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels
    4 passed, 1 failed

Every other check passed, ``faults`` with the two cases that run outside
a release (the three layout cases are planted only at a release). The
project's own checks passed: the shift simulation of all nine chains
(``shift: 9 passed, 0 failed``), the four-state reset simulation at four
lanes (39 passed), the final-database check and the clock gating share.

=====================================  =============================
failing check, by class                cause
=====================================  =============================
``record`` (the run's record)          no recorded figures yet for
                                       ``sassuolo_sd_4lane``
=====================================  =============================

=====================================  ==============================================
figure                                 run 26
=====================================  ==============================================
setup at SS, ``func``                  +9.8 ps (lane 2's queue head pointer to its
                                       pending mask)
hold at FF, TT, SS, both modes         +5.4, +16.9, +28.7 ps
setup in ``shift``                     +6.31 ns at SS
port register skew at SS               38.6 ps (``clk``, limit 62.5 ps)
clock slew at TT                       58.3 ps, 0 of 19,805 pins over 60 ps
worst slew                             297 ps at SS (limit 320 ps)
static drop                            VDD 1.32%, VSS 1.38% (9.7 mV), at the corner
                                       window buffers
power on the workload at TT            70.6 mW
cells, standard-cell area              94,175, 15,306 um2 (60.3% routed)
SLVT share                             0.8%
clock gating share                     69.15% (floor 69.0% at four lanes)
=====================================  ==============================================

The drop estimate at the floorplan (1.33% and 1.39%) was within 0.01
points of sign-off's figures. The mutant check passed and noted one
surviving control mutant, ``buffer_release`` of lane 0's loop stuck at 1
(``rtl/search_loop.v`` line 546), which the locked testbench does not
kill in the four-lane configuration.

A second run, ``make VARIANT=4lane THREADS=14 signoff
SIGNOFF_ARGS=--record``, rebuilt nothing but the clock report, took 27
minutes alone and ended::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sassuolo_sd_4lane: 30 passed; not applicable: frozen, antenna, levels, record
    5 passed, 0 failed

with the same figures. Its ``runs/signoff.csv`` rows are the derivative's
record from here on. The release bars, and with them the three layout
fault cases, were not run.

Run 25: the three-lane block rebuilt
------------------------------------

Run 25 built the three-lane block from main in ``build/sassuolo_sd``,
from an empty build folder, with 14 threads from the clock tree on, and
compared each stage with run 23's (release 1.1):

===============================================  ===========================
output                                           against run 23
===============================================  ===========================
``1_synth.v``                                    equal
``2_1_floorplan.odb`` to ``3_place.odb``         equal, every stage
``4_cts.odb`` to ``6_final.odb``, GDS            differ (buffered scan links)
abstract ``sassuolo_sd.lef``                     equal
Liberty at SS and FF, netlist, SDC               differ
===============================================  ===========================

The clock-tree stage buffered 324 links and 9 chain ends over 20 um
(longest 127.6 and 260.9 um) and brought their worst slew from 569.1 to
303.1 ps, with the same trees and clock figures as run 23. Global route
then put 1,303 delay cells where run 23 put 1,215, and the hold cells
added by the flow rose from 2,066 to 2,164 (821 at the tree, 40 at global
route, 1,303 delay cells). The route took 55 minutes, 53.8 in the router,
partly beside the four-lane views and the first sign-off start, at a
peak of 30.6 GB, with no violation.

Since the databases differ, ``make THREADS=14 signoff
SIGNOFF_ARGS=--record`` ran the whole sign-off again and renewed
``runs/signoff.csv``. It ended ``SIGNOFF PASS sassuolo_sd: 30 passed; not
applicable: frozen, antenna, levels, record``, with the project's own
checks ``5 passed, 0 failed``.

=====================================  ==============  ==============
figure                                 run 23          run 25
=====================================  ==============  ==============
setup at SS, ``func``                  +18.0 ps        +11.1 ps
hold at FF, TT, SS                     +6.1, +7.9,     +5.5, +10.7,
                                       +12.2 ps        +13.9 ps
setup in ``shift``                     +6.35 ns        +6.35 ns
hold cells added by the flow           2,066           2,164
cells placed and routed                71,768          72,191
standard-cell area                     11,702 um2      11,732 um2
power on the workload at TT            55.17 mW        55.17 mW
static drop VDD, VSS                   1.51%, 1.60%    1.51%, 1.60%
clock slew at TT                       57.1 ps         56.5 ps
port register skew at SS               13.7 ps         14.2 ps
wire length                            543,337 um      544,179 um
=====================================  ==============  ==============

Setup at SS lost 6.9 ps, on the same path class (lane 2's queue head
pointer to its pending mask), and hold at FF 0.6 ps. The buffered links
are the only change to the layout's inputs, so the 98 further hold cells
(7 at the tree, 3 at global route and 88 delay cells) come with them, but
they were not traced endpoint by endpoint. Release 1.1 stays as it was
signed off (commit ``8ece327``).
