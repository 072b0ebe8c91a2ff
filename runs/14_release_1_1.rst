Hold margin after routing and release 1.1
=========================================

Run 22 is the flow of ``runs/13_scan_order.rst`` (chains ordered along the
clock trees, macros clocked one tree level earlier, a repair margin of 10
ps and delay cells under 15 ps at global route) from an empty build folder,
at commit ``b2feee5``. Run 23 is the same flow from run 22's clock-tree
database with the delay-cell margins of global route set by input from run
22's measured routing loss, at commit ``af62ce8``.

Run 22
------

Every stage up to global route repeated run 21's figures (814 hold buffers
at the tree, 37 at global route, 732 delay cells, global-route hold 10.3 ps
at FF and 26.0 ps at SS). The router ended its sixth iteration with no
violation. The flow's own timer on the extracted routed database read::

    eco: routed SS setup WNS 18.9 ps TNS 0.0 ps, hold WNS 12.6 ps
    eco: routed FF setup WNS 351.2 ps TNS 0.0 ps, hold WNS 4.3 ps
    eco: round 1, 0 cells swapped

The hold buffers that the flow added fell from 7,877 to 1,583 (814 at the
clock tree, 37 at global route and 732 delay cells), the cells from 77,973
to 71,286 and the standard-cell area from 12,172 to 11,674 um2. Hold at FF
was 0.7 ps short of the 5 ps aimed at before any ECO.

A sign-off run of the ``slack``, ``clocks``, ``electrical``,
``crossings``, ``power``, ``structure``, ``placement`` and ``rebuilt``
checks alone on run 22's final database passed each of them, with hold at
+4.3 ps at FF, +9.9 ps at TT and +10.7 ps at SS in both modes, setup +18.9
ps at SS, a worst slew of 306 ps against 320 ps, clock slew 56.9 ps at TT
and 55.2 mW (its ``goals`` check failed only for want of the bench's
figures, which that run left out).

Routing loss by input
~~~~~~~~~~~~~~~~~~~~~

Each endpoint under 30 ps at FF was timed twice: on a new global route of
run 22's ``5_1_grt.odb`` with its estimated parasitics, and on the routed
database with its extraction. The loss is the routed slack less the global
route's:

==========  =========  ===============  ===============
input       endpoints  mean loss (ps)   worst loss (ps)
==========  =========  ===============  ===============
scan (SI)   13,408     0.5              9.9
data (D)    3,661      0.9              12.6
macro       371        0.7              11.3
==========  =========  ===============  ===============

The worst routed endpoint,
``g_lane[2].u_lane.u_slots.g_slot[3].stored_radius[0]_reg/D``, had 13.6 ps
at global route and 4.3 ps routed. It is captured on a slot's gated branch
at 232.2 ps at FF and launched on another gated branch at 184.6 ps; the
last wire of the capture branch adds 16.5 ps at a slew of 51 ps. Twenty-five
endpoints were under 10 ps, eleven of them data inputs of lane 2's slots
launched by ``u_next`` and seven inputs of lane 2's window buffer. A flat
margin of 18 ps for every input would have added delay cells at about 6,800
more endpoints, 6,673 of them scan inputs whose loss stays under 10 ps.

ECO that adds a cell
~~~~~~~~~~~~~~~~~~~~

With hold under its 5 ps margin and no threshold swap available, run 22's
ECO stage added one delay cell before the worst endpoint, in the session
that read the routed database and the separate extraction, destroyed the
wires of the one changed net and routed again. The detailed router did not
stay local::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1462 violations.
        elapsed time = 00:13:38, memory = 29106.46 (MB).
    Viol/Layer          M1     M2     M3
    Metal Spacing      555    905      1
    Short                0      0      1
    [INFO DRT-0267] cpu time = 02:53:42, elapsed time = 00:13:39, memory = 29108.58 (MB), peak = 32211.47 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1461.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_slots.g_slot\[1\].stored_taps\[30\]_reg/SE does not have access point
    eco: -1 router violations after the delay cells, 32.7 min

The first iteration worked over every tile of the die, with the
memory of a whole route, and found 1,462 spacing violations on M1 and M2
in a database that the router had left clean; the second removed one, and
the third stopped on a pin that the ECO had not touched. The router
computes its pin access again in the new session, against the routed
wires; that its new access points meet wires laid beside the first
session's is a likely cause of the spacing violations on M1 and M2, and
was not examined further. The ECO is not local on this design. The stage handed the swapped database on unchanged,
as it is written to do, and now adds delay cells only when
``ECO_DELAY_CELLS`` is 1; the hold margin has to come from the stages
before routing.

Run 23
------

Run 23 took run 22's clock-tree database through global route again with
the delay-cell margins set by input from the table above, so that each
input keeps 5 ps after its worst loss: 15 ps for scan inputs as before,
18 ps for data and macro inputs. Global route added 1,215 delay cells in
three rounds (1,051, 120 and 44) against run 22's 732, and the router
again ended without a violation, after its sixth iteration. The flow's own
timer on the extracted routed database read::

    eco: routed SS setup WNS 18.0 ps TNS 0.0 ps, hold WNS 12.2 ps
    eco: routed FF setup WNS 347.6 ps TNS 0.0 ps, hold WNS 6.2 ps
    eco: nothing to repair

so the ECO stage passed the routed database on unchanged.

Hold cells by stage
~~~~~~~~~~~~~~~~~~~

=================================  ===========  ======  ======
stage                              release 1.0  run 22  run 23
=================================  ===========  ======  ======
clock tree, hold repair            7,877        814     814
global route, hold repair                       37      37
global route, delay cells                       732     1,215
total                                           1,583   2,066
cells placed and routed            77,973       71,286  71,769
standard-cell area (um2)           12,172       11,674  11,703
routed hold at FF, flow (ps)       -5.1         4.3     6.2
=================================  ===========  ======  ======

Release 1.0's counts at global route are not recorded in its run record
and are left blank. Run 23 needs 66 cells more than the 2,000 aimed at,
and run 22 had 0.7 ps of hold less than the 5 ps aimed at before any ECO.
The 483 delay cells that run 23 adds over run 22 buy that margin on the
data and macro inputs; since the ECO cannot add cells locally, run 23's
flow is the one released.

Clock trees before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` on the final databases of run 17 (release
1.0's layout) and run 23:

=================================  ======================  ======================
figure                             release 1.0 (run 17)    release 1.1 (run 23)
=================================  ======================  ======================
``clk`` insertion at SS            350.5 ps                351.3 ps
``clk`` arrivals at SS             330.1 to 410.2 ps       329.7 to 409.8 ps
``clk`` skew at SS, at FF          80.1 ps, 52.7 ps        80.1 ps, 52.2 ps
loop register skew at SS, at FF    22.4 ps, 17.2 ps        23.7 ps, 15.6 ps
port registers from the mean, SS   53.4 ps                 20.2 ps
macros from the mean, SS           +27.7 to +49.2 ps       +0.0 to +13.8 ps
macros from the mean, FF           +16.7 to +27.8 ps       -1.6 to +5.3 ps
``ctl_clk`` insertion, skew at SS  160.7 ps, 12.5 ps       159.4 ps, 12.7 ps
=================================  ======================  ======================

The macro rows of release 1.0 are the clock-tree stage's estimates of run
20, which built release 1.0's tree again; the final report of run 17 did
not give them. The gated branches of ``clk`` were balanced against the
ungated registers by the stage's delay buffers in both releases (on run
22's tree, which run 23 shares, 175, 35 and 2 branches were delayed in
three rounds, taking them from -59.8 to +17.8 ps of the ungated registers
to -9.9 to +17.8 ps). The class table of ``13_scan_order.rst`` found skew
behind the failing scan links in no case (1.3 ps on average), so the
branches were not balanced more tightly; the data inputs that lose most
in routing are captured on slot branches up to 48 ps after their launch
branch at FF, and take delay cells instead.

Sign-off of run 23
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in run 23's checkout
took 15.9 minutes, with the project's own checks beside it, and ended::

    figures: ... cell_area_um2=11702 wire_length_um=5.4334e+05 power_mw=55.174 period_ns=1.25 setup_slack_ns=0.018025 hold_slack_ns=0.006114 ...
    SIGNOFF PASS sassuolo_sd: 30 passed; not applicable: frozen, antenna, levels, record
    5 passed, 0 failed

It wrote ``runs/signoff.csv``. Its ``faults`` check planted the two cases
that run outside a release (``out_valid_reset`` and
``out_valid_reset_four_state``) and saw both caught; the three layout cases
run only with the release bars.

=================================  ===========================  ===========================
figure (sign-off)                  release 1.0 (run 18)         run 23
=================================  ===========================  ===========================
setup at SS, ``func``              +14.7 ps                     +18.0 ps
hold at FF, both modes             +0.8 ps (after 19 swaps)     +6.1 ps (no ECO change)
hold at TT, both modes             +5.4 ps                      +7.9 ps
hold at SS, both modes             +12.1 ps                     +12.2 ps
standard-cell area                 12,172 um2                   11,702 um2
power on the workload at TT        55.26 mW                     55.17 mW
clock slew at TT                   55.5 ps                      57.1 ps
port register skew at SS           53.4 ps                      13.7 ps
worst slew at SS                   306 ps                       301 ps
static drop VDD, VSS               1.52%, 1.60%                 1.51%, 1.60%
wire length                        546,160 um                   543,337 um
=================================  ===========================  ===========================

The power falls by only 0.08 mW: 40.3 mW of it is the macros', and the
5,811 hold cells fewer than release 1.0 carried about that much of the
rest on the workload.

Stage times
~~~~~~~~~~~

Times are read from the modification times of the stage logs. Run 22
shared its first eight minutes with a CI run, and run 23 started from run
22's clock tree, so its earlier stages are run 22's.

==================================  ============  ============
stage                               run 22 (min)  run 23 (min)
==================================  ============  ============
synthesis, floorplan, grid          1.3
global placement                    6.2
slice regions, scan chains          0.3
detailed placement and repair       1.5
clock trees, chain order, repair    4.5
global routing and repair           5.0           6.2
detailed routing                    50.2          52.8
extraction                          0.5           0.8
ECO                                 34.0          1.2
fill and final reports              1.9           1.8
views                               3.1           2.8
``signoff run`` and own checks                    15.9
==================================  ============  ============

Run 22's ECO time is that of the failed delay cell.

Run 24: release 1.1
-------------------

A fresh clone of commit ``af62ce8`` with an empty build folder ran ``make
THREADS=14 views clock-report`` in 76.6 minutes on 15 cores. Its databases
from synthesis to ``6_final.odb`` and its abstract and Liberty views equal
run 23's byte for byte; its ``6_final.gds`` has the same size and differs
in 1,312 bytes, the first of them in the library header's date. The clone
then moved to commit ``8ece327``, which changes no flow source (only
documents, the views, the picture and ``runs/signoff.csv``), and ``make
signoff THREADS=14 SIGNOFF_ARGS=--release`` rebuilt only the clock report
and ended, after 18.3 minutes::

    PASS  faults       5 of 5 items passed, 190 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=11702 wire_length_um=5.4334e+05 power_mw=55.174 period_ns=1.25 setup_slack_ns=0.018025 hold_slack_ns=0.006114 ...
    SIGNOFF PASS sassuolo_sd: 31 passed; not applicable: frozen, antenna, levels
    PASS signoff run: SIGNOFF PASS sassuolo_sd: 31 passed; not applicable: frozen, antenna, levels
    5 passed, 0 failed

Each planted fault turned a passing item into a failing one::

    chain_ends_on_first_stage | the command exited with 1 and printed 'ends on the synchronizer stage'
    out_valid_reset_four_state | the command exited with 1 and printed 'out_valid: unknown in'
    column_register_ungrouped | the command exited with 1 and printed 'has no column'
    out_valid_reset | caught by bench:run/test=core_reset: BENCH FAIL: 74 failures in test core_reset, ...
    scan_chain_cut | the command exited with 1 and printed 'the pattern never arrives (broken): FAIL'

The ``rebuilt`` check found the abstract and both Liberty views equal to
those in ``views/``, and ``record`` found all 21 figures equal to run 23's
in ``runs/signoff.csv``. The commit is kept under the local tag
``release-1.1``.

==================================  ============
stage                               run 24 (min)
==================================  ============
synthesis, floorplan, grid          1.4
global placement                    6.7
slice regions, scan chains          0.3
detailed placement and repair       1.6
clock trees, chain order, repair    4.8
global routing and repair           5.0
detailed routing                    48.7
extraction, ECO                     1.7
fill and final reports              2.1
views                               3.2
clock report                        1.2
``signoff run`` and own checks      18.3
total                               94.9
==================================  ============

The sign-off time includes a second clock report, which ``make signoff``
runs again.
