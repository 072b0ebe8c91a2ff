Release notes
=============

Sassuolo-SD, the soft-output list sequence detector of the E-band backhaul
modem, is released as a commit of this repository whose build has passed
sign-off with sign-off's release bars. Each release below names its
commit, the run that signed it off and the way to build it again, and
each figure names the run that measured it. The run records hold the
tool's own lines behind these figures.

Release 1.3
-----------

Release 1.3 is commit ``e0acc0d`` (local tag ``release-1.3``), revision
0x02 of both blocks, laid out afresh by the flow from its RTL. Run 32 laid
out the three-lane block and signed it off with the release bars
(``SIGNOFF PASS sassuolo_sd: 31 passed``). Run 33 routed the four-lane
block, and run 34 ran the ECO stage's register move and threshold swap on
it and swapped one clock buffer in the finish stage (design review S17 to
S19); sign-off with the release bars then ended ``SIGNOFF PASS sassuolo_sd_4lane: 31
passed``.
It adds one sticky event, ``EVENTS.OUT_STALL``,
which tells the modem's firmware when the LDPC decoder has held the LLR
port back, it keeps a radius event that a core reset follows, and it
raises the revision in the identification word. Every output beat,
``in_ready`` and every other register field stay cycle for cycle as in
release 1.2.

===================  ==============================  ======================================================
register             field                           change
===================  ==============================  ======================================================
``ID`` (0x0000)      15:8 revision                   0x02 (was 0x01), lane count and bits 31:16 unchanged
``EVENTS`` (0x000C)  2 ``OUT_STALL``, W1C, reset 0   new
``EVENTS`` (0x000C)  0 ``RADIUS_EMPTY``              a core reset no longer cuts a held event
===================  ==============================  ======================================================

``OUT_STALL`` is set when ``out_valid`` was high and ``out_ready`` low at
64 consecutive rising edges of ``clk``. A stall of 63 edges or fewer never
sets it. The core holds the event for 16 core cycles from the edge at
which the count reaches 64, and again from every later stalled edge. The
held level crosses to ``ctl_clk`` through a ``sync_cell`` of its own, and
the control side keeps a sticky flag, where a set wins over a clear
written in the same cycle. Writing 1 clears the bit, and it sets again at
once while the stall goes on. A clear written within the stretch and the
synchronizer latency after a stall ends (16 core cycles plus up to three
``ctl_clk`` cycles, about 35 ns) can be overridden.

Both held events, the radius event's and the stall's, are reset by the
control reset synchronized to ``clk``, not by the core reset. In release
1.2 a core reset that took effect within three core cycles of a radius
event cut the held level to a pulse of 1.25 to 3.75 ns, which the
synchronizer caught only at some ``ctl_clk`` phases, so ``RADIUS_EMPTY``
could stay 0 (design review S15). Of the event logic, ``rst_n`` alone now
resets only the lanes, which make no radius event in reset, and the stall
register and count. ``ctl_rst_n`` alone clears ``EVENTS`` and both held
events.

The shift mode is now timed on every register. Release 1.2's shift
constraints held ``scan_en`` at 1, and OpenSTA passes no clock through a
clock gate whose test enable is held at 1, so its shift-mode figures
covered only the 4,626 flip-flops of the three-lane block (6,109 of the
four-lane block) that no clock gate drives (design review S16). The shift
constraints now leave ``scan_en`` free at the scan budget, the flow
repairs hold at the scan enables after the clock tree, and the flow's
constraint check judges the shift mode as well.

The RTL change is described in the specification, section RTL freeze,
and the bench cases of revision 0x02 are a patch to the locked bench,
``tb/sassuolo_sd_tb.patch``, which make applies to a copy under
``build/bench``. The outline, the ports, the pins and their budgets are
those of release 1.2. The functional ECO of the output-stall event on
release 1.2's routed databases (``eco/out_stall``, with its sign-off
configurations) runs at commit ``1c12a8f`` and is no longer part of the
build or of CI.

=============================================  ==========================  ==============================
figure                                         three lanes, run 32         four lanes, runs 32 to 34
=============================================  ==========================  ==============================
sign-off with the release bars                 ``SIGNOFF PASS``, 31        ``SIGNOFF PASS``, 31
                                               passed, faults 7 of 7,      passed, faults 7 of 7,
                                               record 23 of 23, own        record 23 of 23, own
                                               checks 5 of 5               checks 5 of 5
synthesized, placed and routed, hold cells     65,745, 72,461, 2,417 (865  85,694, 95,089, 2,595
                                               tree, 71 global route,      (443 tree, 137 global route,
                                               1,481 delay cells)          2,015 delay cells)
setup at SS in ``func``: global route, routed  +10.0 ps, +22.8 ps          +10.1 ps, +29.0 ps
hold at FF, both modes: global route, routed   +11.5 ps, +6.2 ps           +10.7 ps, +9.2 ps
hold at TT and SS, both modes                  +19.4 ps, +22.6 ps          +18.4 ps (``shift``), +32.3 ps
timed endpoints, both modes                    79,343 (63,784 in run 27)   103,173 (82,928 in run 27)
router violations, global-route overflow       0, 0 (30.9 GB peak)         0, 0 (38.8 GB peak, 42.6 GB
                                                                           for the ECO stage's reroute)
clock slew at TT (at most 60 ps)               met                         59.5 ps, met
signal slew at SS (at most 320 ps)             met                         met, 298.7 ps
power on the workload at TT (estimate)         55.17 mW                    70.69 mW
static drop VDD, VSS, bump pitch               1.52%, 1.60%, 50 um         1.32%, 1.38%, 45 um
loop-register skew at SS                       21.7 ps                     28.0 ps
port registers from the mean at SS             18.0 ps                     33.0 ps
SLVT share                                     1.2%                        0.9%
flops behind a clock gate (floor)              10,586 of 15,217, 69.6%     13,707 of 19,821, 69.2%
                                               (69.5%)                     (69.0%), in synthesis
standard-cell area, wire length                11,760 um2, 548,531 um      15,363 um2, 719,626 um
=============================================  ==========================  ==============================

The four-lane block was routed in run 33, and run 34 ran the ECO stage
(the threshold swap of S18 and the register move of S17, rerouted over
the whole die) and the finish stage's clock swap (S19) on it.

To build release 1.3 again, check out its commit into a fresh clone,
point ``build/`` at an empty folder and run ``make signoff THREADS=14
SIGNOFF_ARGS=--release``, which builds and signs off both blocks.

Release 1.2
-----------

Release 1.2 is commit ``c094bf2`` (local tag ``release-1.2``). It holds
both blocks: ``sassuolo_sd`` with three lanes, and the four-lane
derivative (``make VARIANT=4lane``, four lanes, nine macros, 3,000 real
symbols per 1,000 cycles, 1.2 GBaud). These are the changes since release
1.1:

* The define ``SASSUOLO_SD_LANES`` (default 3) selects the lane count, and
  ``design_4lane.json`` sets it to 4. The three-lane netlist is unchanged
  by it.
* The chain-order fixes C2 to C5 of the design review are in the flow.
  Long scan links are buffered at the chain order through the resizer,
  the stitch and the order share one chain-end guard, unloaded buffers are
  removed in name order, and the delay-cell step and the hold table skip
  port endpoints.
* The hold fix (E2): global route keeps 22 ps of hold at FF before a
  chain head launched by a ``scan_in`` port and before a scan link into a
  split clock leaf from outside it, the two kinds of endpoint that lost
  13.8 and 14.9 ps in routing, and it repairs setup to 10 ps above zero.
* ``make hold-loss`` reports the hold lost in routing by kind of endpoint.
* No case data was added, since the four-lane control mutant that
  survives cannot be reached by stimulus (E1).

Run 27 built both blocks from a fresh clone of commit ``269ec74`` with
empty build folders at 14 threads, each detailed route alone under the
memory cap, and recorded their figures with ``--record`` sign-off runs.
The clone then moved to the release commit ``c094bf2``, which changes no
flow source (only the views, the pictures, the sign-off record and
documents), so make rebuilt nothing there but the clock reports. ``make
signoff THREADS=14 SIGNOFF_ARGS=--release`` ended ``SIGNOFF PASS
sassuolo_sd: 31 passed`` and ``SIGNOFF PASS sassuolo_sd_4lane: 31
passed`` (not applicable: frozen, antenna, levels), each with ``faults`` 5
of 5, ``record`` 21 of 21 and ``lock`` passed, and the project's own
checks ``5 passed, 0 failed`` beside each. The sign-off pending list was
empty. The flow met hold at FF before any ECO in both blocks, by +8.7 ps
and +8.9 ps, and setup at SS by +23.6 ps and +18.4 ps. The run record
Four-lane closure and release 1.2 holds the run.

=====================================================  ======================  ==========================  ======================  ==============================
figure (run 27 unless said)                            release 1.1 (run 24)    three lanes                 run 26 (four lanes)     four lanes
=====================================================  ======================  ==========================  ======================  ==============================
sign-off with the release bars                         PASS, faults 5 of 5     ``SIGNOFF PASS              not run                 ``SIGNOFF PASS
                                                                               sassuolo_sd: 31 passed``,                           sassuolo_sd_4lane: 31
                                                                               faults 5 of 5, record 21                            passed``, faults 5 of 5 (the
                                                                               of 21, lock passed,                                 three layout faults planted at
                                                                               nothing pending                                     four lanes), record 21 of 21,
                                                                                                                                   lock passed, nothing pending
synthesized, placed and routed, hold cells             65,807, 71,769, 2,066   65,807, 72,207, 2,169 (821  85,408, 94,174, 3,045   85,408, 94,213, 3,054 (1,159
                                                                               tree, 41 global route,                              tree, 70 global route, 1,825
                                                                               1,307 delay cells)                                  delay cells)
setup at SS in ``func``: placed, global route, routed  +18.0 ps routed         not recorded, +10.2 ps,     -0.0, +0.1, +9.8 ps     -0.0, +10.0, +18.4 ps
                                                                               +23.6 ps
hold at FF before the ECO stage, after it              +6.2 ps, nothing to     +8.7 ps, nothing to repair  +1.9 ps, +5.4 ps after  +8.9 ps, nothing to repair
                                                       repair                                              1 swap
hold at FF, sign-off, both modes                       +6.1 ps                 +8.7 ps                     +5.4 ps                 +8.9 ps
router violations, global-route overflow               0, 0                    0, 0                        0, 0                    0, 0
power on the workload at TT (estimate)                 55.17 mW                55.18 mW                    70.6 mW                 70.6 mW
static drop VDD, VSS, bump pitch                       1.51%, 1.60%, 50 um     1.51%, 1.60%, 50 um         1.32%, 1.38%, 45 um     1.32%, 1.38%, 45 um, VDD on
                                                                                                                                   the core centre
loop-register skew at SS                               23.7 ps                 22.6 ps                     28.0 ps                 26.7 ps
port registers from the mean at SS                     20.2 ps                 17.3 ps                     38.6 ps                 38.4 ps
SLVT share                                             0.6%                    1.0%                        0.8%                    0.9%
loop registers in columns                              4,347 of 4,347          4,347 of 4,347              5,796 of 5,796          5,796 of 5,796
die, ``goals``                                         175.554 x 146.610 um    175.554 x 146.610 um, 6 of  197.478 x 164.970 um    197.478 x 164.970 um, 6 of 6
                                                                               6
standard-cell area, wire length                        11,702 um2, 543,337 um  11,734 um2, 544,080 um      15,306 um2, 718,810 um  15,309 um2, 718,830 um
mutants: all, control                                  30 of 30, 20 of 20      30 of 30, 20 of 20          30 of 30, 19 of 20      30 of 30, 19 of 20 (the
                                                                                                                                   survivor of E1)
detailed route: time, peak                             48.7 min, 30 GB         46.1 min, 30.5 GB           63.5 min, 37.9 GB       61.4 min, 37.9 GB
flow to the views                                      76.6 min                75 min (08:37 to 09:52)     about 100 min           141 min (08:37 to 10:58), of
                                                                                                                                   which its route waited 38 min
                                                                                                                                   for the three-lane route
sign-off with own checks                               18.3 min                19.2 min (13:23 to 13:42),  27 min, without the     26.8 min (13:24 to 13:51),
                                                                               beside the four-lane        release bars            beside the three-lane sign-off
                                                                               sign-off and a CI run                               and a CI run
=====================================================  ======================  ==========================  ======================  ==============================

Both blocks build again from a fresh clone of ``c094bf2`` with ``build/``
an empty folder (about 10 GB free for both). Run ``make signoff
THREADS=14 SIGNOFF_ARGS=--release`` for the three-lane block and ``make
VARIANT=4lane signoff THREADS=14 SIGNOFF_ARGS=--release`` for the
derivative, and run the two detailed routes one after the other (30 and
38 GB). ``git checkout release-1.2`` names the commit where the tag is
kept.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

The four-lane derivative is the configuration that the specification
plans: four lanes and nine macros, 3,000 real symbols per 1,000 cycles
(1.2 GBaud, 4.8 Gb/s at 800 MHz). It is built from the same RTL,
testbench, constraints and flow scripts as the three-lane block. Its
design description ``design_4lane.json`` sets the define
``SASSUOLO_SD_LANES`` to 4, ``make VARIANT=4lane`` builds it in
``build/sassuolo_sd_4lane``, and ``signoff/sassuolo_sd_4lane.toml`` signs
it off against the locked ``signoff/sassuolo_sd_4lane.limits.toml``. The
cell and top module keep the name ``sassuolo_sd``, and the hand-off views
are in ``views/4lane``.

Run 26 was its first pass, with the flow sources of commit ``1cb59dc``.
Run 27 built it again with the hold fix and signed it off with the release
bars. The outline is fixed at die 197.478 x 164.970 um (32,578 um2), which
the locked limits hold as a goal, and core 194.778 x 162.270 um (31,606
um2). The picture (``make VARIANT=4lane image``) is run 27's routed
four-lane block, with every standard cell coloured by its lane and unit.

.. image:: images/routed_4lane.png
   :alt: Routed four-lane design, cells coloured by lane and unit

The first pass is recorded in the run record Four-lane derivative, first
pass, and the three-lane rebuild, and its figures were these:

==========================================  ===============================  ============================================================
figure                                      three-lane release 1.1 (run 24)  four-lane first pass (run 26)
==========================================  ===============================  ============================================================
synthesized, placed, hold cells             65,807, 71,769, 2,066            85,408, 94,174, 3,045 (1,159 at the tree, 71 at global
                                                                             route, 1,815 delay cells)
die and core                                175.554 x 146.610 um             197.478 x 164.970 um, core 194.778 x 162.270 um
utilization at the floorplan, routed        56.0%, 59.9%                     56.0%, 60.3%
setup at SS in ``func``, placed and routed  +18.0 ps routed                  -0.0 ps after placement, +9.8 ps routed
hold at FF, TT and SS in both modes         +6.1, +7.9, +12.2 ps             +5.4, +16.9, +28.7 ps, the same in both modes
shift mode setup                            +6.35 ns                         +6.31 ns
router violations, global-route overflow    0, 0                             0, 0
static drop VDD, VSS, bump pitch            1.51%, 1.60%, 50 um              1.32%, 1.38%, 45 um (estimate at the floorplan 1.33%, 1.39%)
power on the workload at TT                 55.17 mW                         70.6 mW (an estimate, typical-only macro views)
clock slew at TT, loop-register skew at SS  57.1 ps, 23.7 ps                 58.3 ps, 28.0 ps
SLVT share, loop registers in columns       0.6%, 4,347 of 4,347             0.8%, 5,796 of 5,796
chains, clock gating share                  9 chains, 69.57%                 9 chains (8 of 2,436 or 2,437 flops on ``clk``, 310 on
                                                                             ``ctl_clk``), 69.15% (floor 69.0% at four lanes)
detailed-route time and peak memory         49 min, 30 GB                    63.5 min, 37.9 GB (34.9 GB in the first iteration), alone
                                                                             under a 44 GB cap
sign-off verdict and failing checks         SIGNOFF PASS                     ``SIGNOFF FAIL sassuolo_sd_4lane: 30 passed; failed:
                                                                             record`` (no recorded figures yet), then ``SIGNOFF PASS
                                                                             sassuolo_sd_4lane: 30 passed; not applicable: frozen,
                                                                             antenna, levels, record`` in a ``--record`` run of its own,
                                                                             which wrote its figures to ``runs/signoff.csv``
==========================================  ===============================  ============================================================

The run 26 figures come from its sign-off, except the hold-cell and cell
counts, which are read from its final database, and the route time and
memory, which come from the route log and the memory cap.

Closed for the derivative at release 1.2: its design description,
sign-off configuration and outline, the bench in CI (4 lanes read from
the identification register, 3,000 symbols per 1,000 cycles), the
floorplan by the plan's rule with all 5,796 loop registers in their
columns through routing, the long paths budgeted before placement and
reported by name (``make long-paths``, ``make long-paths-placed``), the
bump pitch chosen from the drop estimate, setup after placement at -0.0
ps against the -62.5 ps allowed, nine chains ordered along the trees and
flushed by the shift simulation, a route with no violation under the
memory cap, and a whole sign-off run in both modes that passed, with its
figures recorded.

Three-lane rebuild before the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The define changed the RTL file, so run 25 rebuilt the three-lane block
from main at commit ``1cb59dc`` in an empty build folder and signed it
off. Against release 1.1 it gave:

===========================================  ======================  ========================================
figure                                       release 1.1 (run 24)    main (run 25)
===========================================  ======================  ========================================
setup at SS in ``func``                      +18.0 ps                +11.1 ps
hold at FF, TT, SS, both modes               +6.1, +7.9, +12.2 ps    +5.5, +10.7, +13.9 ps
setup in ``shift``                           +6.35 ns                +6.35 ns
hold cells added by the flow                 2,066                   2,164 (821 at the tree, 40 at global
                                                                     route, 1,303 delay cells)
scan links buffered at the chain order       none                    333 (324 links and 9 chain ends over 20
                                                                     um)
cells placed and routed, standard-cell area  71,769, 11,702 um2      72,191, 11,732 um2
power on the workload at TT                  55.17 mW                55.17 mW
static drop VDD, VSS                         1.51%, 1.60%            1.51%, 1.60%
clock slew at TT, port register skew at SS   57.1 ps, 13.7 ps        56.5 ps, 14.2 ps
detailed routing                             48.7 min, 30 GB         53.8 min in the router (beside other
                                                                     runs), 30.6 GB
===========================================  ======================  ========================================

Release 1.1
-----------

Release 1.1 is commit ``8ece327``, signed off by run 24 with sign-off's
release bars. The RTL, the testbench, the constraints, the outline and
the floorplan are those of release 1.0, and only the back end of the flow
changed:

* The scan chains are ordered again after the clock tree, walking each
  clock tree depth first, so that consecutive flops share a leaf or its
  parent (links across leaf parents fell from 11,198 to 442), in eight
  balanced chains on ``clk`` and one on ``ctl_clk``. The run record Scan
  order and hold margins holds the work, and the design review its
  findings.
* Each macro is clocked one tree level earlier, which brought the macros
  from 17 to 28 ps after the mean register arrival at FF (the clock-tree
  stage's estimate on release 1.0's tree) to -1.6 to +5.3 ps (the final
  clock report of run 23).
* The hold repair after the tree has a margin of 10 ps. Global route puts
  a delay cell before each macro input, and before each register input
  whose launch clock leaves its capture leaf, that is under 15 ps (scan
  inputs) or 18 ps (data and macro inputs) at FF and has 100 ps of setup
  slack. These margins were set from the hold that routing took in run
  22.
* The ECO stage swaps threshold flavours only, unless
  ``ECO_DELAY_CELLS=1``.
* Sign-off's ``faults`` check plants the project's own fault cases: the
  reset of ``out_valid`` (bench and four-state simulation) always, and a
  cut scan chain, an ungrouped column register and a chain ending on a
  synchronizer's first stage at a release.

================================  ====================  ====================
figure                            release 1.0 (run 18)  release 1.1 (run 24)
================================  ====================  ====================
hold cells added by the flow      7,877                 2,066
cells placed and routed           77,973                71,769
standard-cell area                12,172 um2            11,702 um2
power on the workload at TT       55.26 mW              55.17 mW
setup at SS                       +14.7 ps              +18.0 ps
hold at FF, TT, SS                +0.8, +5.4, +12.1 ps  +6.1, +7.9, +12.2 ps
threshold swaps of the ECO stage  19                    0
port register skew at SS          53.4 ps               13.7 ps
clock slew at TT                  55.5 ps               57.1 ps
loop register skew at SS          22.4 ps               23.7 ps
wire length                       546,160 um            543,337 um
================================  ====================  ====================

Release 1.1 was held to these targets of its own, against release 1.0:

======================================  ====================  ===============  ====================================  ============
figure                                  release 1.0 (run 18)  target           release 1.1 (run 24)                  result
======================================  ====================  ===============  ====================================  ============
hold cells added by the flow            7,877                 at most 2,000    2,066 (814 at the tree, 37 at global  missed by 66
                                                                               route, 1,215 delay cells)
standard-cell area                      12,172 um2            lower            11,702 um2                            met
power on the workload at TT             55.26 mW              lower            55.17 mW                              met
hold at FF, both modes, before any ECO  -5.1 ps (after swaps  at least +5 ps   +6.1 ps, and the ECO stage changed    met
                                        +0.8 ps)                               nothing
hold at TT, both modes                  +5.4 ps               at least +5 ps   +7.9 ps                               met
setup at SS in ``func``                 +14.7 ps              at least +10 ps  +18.0 ps                              met
loop-register skew at SS                22.4 ps               within 45 ps     23.7 ps                               met
every other sign-off figure and goal    pass                  pass             pass, at the frozen outline with all  met
                                                                               4,347 loop registers in their
                                                                               columns
======================================  ====================  ===============  ====================================  ============

Against the specification's targets, release 1.1 measured the figures
below. They come from run 24, the release run of commit ``8ece327``,
whose databases equal run 23's. Release 1.1's sign-off figures are in
``runs/signoff.csv`` at that commit, written by ``signoff run --record``
from run 23 and matched by run 24's ``record`` check. That file now holds
run 27's figures of release 1.2.

=============================================================  ====================================================  ==================================
target (specification)                                         measured (run 24)                                     source
=============================================================  ====================================================  ==================================
lanes: 4 planned, 3 accepted                                   3 (nearer 51,000 cells)                               run record Lane count from the
                                                                                                                     first synthesis
throughput: 750 real symbols per 1,000 cycles a lane           2,250 with 3 lanes (750 a lane)                       sign-off ``bench``, ``goals``
about 51,000 placed cells                                      65,807 synthesized, 71,769 placed and routed (with    run 23
                                                               trees, 2,066 hold cells, repair buffers and taps)
800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty  setup +18.0 ps at SS in ``func`` (loop stage 1 to     sign-off ``slack``
                                                               2), +6.35 ns in ``shift``
hold met at every corner                                       +6.1 ps at FF, +7.9 ps at TT, +12.2 ps at SS, in      sign-off ``slack``
                                                               both modes, with no ECO change
port budgets (500, 750, 625 ps, 2.0 ns, 3.0 ns in shift)       ``sdc``, ``constrained`` and ``exceptions`` pass,     sign-off
                                                               port register skew 13.7 ps at SS against 62.5 ps
outline frozen with the RTL                                    die 175.554 x 146.610 um (25,738 um2), core 172.854   ``goals``,
                                                               x 143.910 um, 56.0% at the floorplan, 59.9% routed    ``scripts/check_floorplan.tcl``
signal routing M1 to M7, M8 and M9 for power                   0 router violations, 0 shorts, 0 opens, no signal     sign-off ``routing``
                                                               above M7
DRC and LVS: no class beyond a stock block's                   ``drc`` and ``lvs`` pass (the deck ran on 54 of 270   sign-off
                                                               windows, which sign-off draws)
static IR drop at most 2% a rail                               VDD 1.51%, VSS 1.60% (11.2 mV), with 16 um bump pads  sign-off ``ir``
                                                               on the M9 straps
power on the workload                                          55.2 mW at TT, 40.3 mW of it in the macros (an        sign-off ``power``
                                                               estimate, typical-only macro views)
slew, capacitance, fanout                                      0 pins over at SS, TT and FF, worst slew 301 ps       sign-off ``electrical``
                                                               against 320 ps
clock slew at most 60 ps at TT                                 57.1 ps, 0 of 15,201 register clock pins over         sign-off ``clocks``
clock skew                                                     ``clk`` insertion 351 ps at SS, whole spread 80 ps,   ``scripts/clock_report.tcl``
                                                               loop registers 23.7 ps against the 45 ps budget
                                                               (15.6 ps at FF)
SLVT at most 25% of cells                                      0.6%                                                  ``scripts/check_floorplan.tcl``
loop registers in bit-slice columns through routing            all 4,347 in their columns                            ``scripts/check_floorplan.tcl``
full scan, nine chains                                         eight chains of 1,861 or 1,862 flops on ``clk``, one  ``scripts/scan_shift_sim.sh``
                                                               of 310 on ``ctl_clk``, ordered along the clock
                                                               trees, all flushed in the final database
clock gating throughout                                        271 gates, 69.57% of flops behind a gate against the  ``scripts/clock_gating_report.tcl``
                                                               floor of 69.5%
testbench on the RTL                                           10 runs pass, coverage 100% of lines and branches,    sign-off ``bench``, ``coverage``,
                                                               mutants 30 of 30                                      ``mutants``
bench on the netlists                                          ``gatesim`` 20 of 20 items                            sign-off
logic of the final netlist                                     ``equiv``, ``rtl``, ``structure`` and ``crossings``   sign-off
                                                               pass
own fault cases                                                ``faults`` 5 of 5 caught: the reset of ``out_valid``  sign-off ``faults``
                                                               (bench and four-state simulation), a cut scan chain,
                                                               an ungrouped column register and a chain ending on a
                                                               synchronizer's first stage
no control output unknown after reset                          39 passed, 0 failed                                   ``scripts/four_state_sim.sh``
flow time                                                      76.6 minutes from an empty build folder to the views  run record Hold margin after
                                                               on 15 cores (49 of detailed routing, at a peak of 30  routing and release 1.1
                                                               GB), and 18.3 minutes of sign-off with the release
                                                               bars and own checks
=============================================================  ====================================================  ==================================

To build release 1.1 again, check out ``8ece327`` into a fresh clone,
point ``build/`` at an empty folder with about 5 GB free, and run ``make
signoff THREADS=14 SIGNOFF_ARGS=--release``. Run 24 took 76.6 minutes to
the views and 18.3 minutes of sign-off on 15 cores. ``git checkout
release-1.1`` names the commit where the tag is kept.

The four-lane limits (``signoff/sassuolo_sd_4lane.limits.toml``) joined
the lock after this release, so its checkout no longer passes the current
lock. Beside the lock, ``signoff lock`` there ends ``LOCK FAIL`` (1 of 4
locked files missing), and ``signoff run`` fails its ``lock`` check
(``SIGNOFF FAIL sassuolo_sd (not signed off): 0 passed; failed: lock``
with ``--only lock``), so a rebuild's sign-off fails on ``lock`` whatever
its other checks give. Without the lock beside the checkout, ``lock`` is
not applicable (``LOCK N/A``) and the rest of the sign-off judges the
rebuild. Neither case was followed by a whole rebuild and sign-off (run
record Four-lane closure and release 1.2, section Earlier releases
against the current lock).

Release 1.0
-----------

Release 1.0 is commit ``0168a42``, signed off by run 18 with sign-off's
release bars (``SIGNOFF PASS``, 30 passed, nothing pending). It contains
the RTL of three detector lanes, frozen with its outline at commit
``3da9e03``, with full scan in nine chains and clock gating throughout.
It also contains the specification, the reference model, the testbench
with its ten runs, the constraints of the ``func`` and ``shift`` modes,
the flow from synthesis to GDS, whose every stage repeats exactly at 14
threads (run 18 equals run 17 byte for byte), and its hand-off views. Its
figures are kept in the run record Release 1.0.

To build it again, check out ``0168a42`` into a fresh clone, point
``build/`` at an empty folder with about 5 GB free, and run ``make signoff
THREADS=14 SIGNOFF_ARGS=--release``. On 15 cores this took 178 minutes to
the views and 35 minutes of sign-off, with a detailed-route peak of 31
GB. Its checkout no longer passes the current lock. Beside the lock,
``signoff lock`` ends ``LOCK FAIL``, since the four-lane limits joined
the lock after the release, and a rebuild's sign-off fails on ``lock``.
Without the lock beside it, ``lock`` is not applicable and the other
checks judge the rebuild, as for release 1.1.
