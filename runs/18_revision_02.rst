Revision 0x02 laid out afresh
=============================

Run 32 lays out revision 0x02 of both blocks from its RTL. Two faults
were shown on release 1.2 and on the output-stall ECO of run 31, and each
needs a change to the RTL or to the constraints of a design that had been
laid out. The output-stall ECO could have carried the RTL change as a
further patch, but it rests on release 1.2's routed databases, which this
machine no longer held, and its four-lane stage was over its 30-minute
target. The RTL change has the reason that the specification's RTL freeze
asks for (a failing test), so the flow lays out revision 0x02 from its RTL
at the frozen outline, and the ECO stage stays in ``eco/out_stall`` as it
runs at commit ``1c12a8f``.

The radius event under a core reset
-----------------------------------

``rtl/cdc_bridge.v`` held a radius event for 16 core cycles in a stretch
and a level that the core reset cleared. A core reset that took effect
one to three core cycles after the event cut the level to a pulse of 1.25
to 3.75 ns, which the synchronizer on ``ctl_clk`` caught at some phases
only. Design review S4 had found the same cause in the output-stall
stretch, which the control reset synchronized to ``clk`` resets. The
radius stretch now takes the same reset (design review S15). The lanes'
``radius_event`` is reset by the core reset, so no event is made in it.
The other crossings from the core to the control side were read for the
same fault: the profile acknowledge is on the control reset (finding R9),
and the core reset status is the reset synchronizer's own output.

The bench's radius case, run inside ``out_stall_resets``, writes profile
entry 0 (``h0`` of 160, base radius 65,535, scale 16), streams samples of
10 s with I sample 32 one above its symbol and beat 12 at gain 0, so that
window 1 has radius 0 and one level of one rail loses its best candidate.
It asserts ``rst_n`` K core cycles after the release, at eight ``ctl_clk``
phases, and reads ``EVENTS`` four ``ctl_clk`` cycles later. It finds the
first K that shows the event and needs ``RADIUS_EMPTY`` in every phase
there and at the next three. On the stretch reset by the core reset
(``tests/faults/radius_stretch_core_reset.patch``) at three lanes::

    FIGURE radius_event_cycles 155
    ERROR 24345.779 ns, cycle 19476: a core reset 155 cycles after the release, 0 after the first that shows the event, loses RADIUS_EMPTY in 6 of 8 phases
    ERROR 26545.779 ns, cycle 21236: a core reset 156 cycles after the release, 1 after the first that shows the event, loses RADIUS_EMPTY in 4 of 8 phases
    ERROR 28755.779 ns, cycle 23004: a core reset 157 cycles after the release, 2 after the first that shows the event, loses RADIUS_EMPTY in 2 of 8 phases
    BENCH FAIL: 3 failures in test radius_reset

Four lanes failed alike at K = 148 to 150. On the mended RTL the event
first shows at K = 154 (three lanes) and 147 (four lanes), where the
faulty stretch shows it in no phase, and every phase reads it there and at
the next three K. With ``ctl_clk``
at exactly four ``clk`` periods, the eight offsets give each of four
phases twice, which is why the faulty stretch shows 2, 4 and 6 of 8.

Shift mode behind the clock gates
---------------------------------

``constraints/shift.sdc`` held ``scan_en`` at 1 by case analysis, and
``scan_en`` is also the test enable of every clock gate. OpenSTA passes no
clock through an ICG whose enable is held at 1, so 10,575 of the 15,201
flip-flops of release 1.2's three-lane block (13,696 of 19,805 at four
lanes) had no setup or hold check in shift mode, and the flow's
constraint check judged the functional mode only (design review S16).

The shift constraints now leave ``scan_en`` free, at the scan budget of
0 to 3 ns on ``clk``. Every register is then timed, its scan and
functional inputs both, which covers the shift paths. The hold checks
differ from the functional mode's only at the scan enables, since the
clocks, the derates and the earliest input arrivals are the same, so the
flow repairs them with the rest: after the tree's hold repair and in the
routed ECO stage, each session lifts ``scan_en``'s case and gives it the
shift mode's earliest arrival.

The constraint check (``flow/check_flow.tcl``) now runs ``check_setup``
in both modes. A first version also counted the register clock pins that
no clock reaches, but OpenSTA's ``clocks`` property and ``all_registers
-clock`` name the clock even where a held test enable stops it (15,224 of
15,224 pins with ``scan_en`` at 1), so that count was dropped. On the
placed database of run 32, shift constraints with ``scan_en`` held at 1
fail ``check_setup``::

    Warning: There are 18632 unconstrained endpoints.
    FAIL shift: unconstrained endpoints, unclocked registers or loops

and ``make ci-check-shift-fault`` keeps that case in CI.

The layout run
--------------

Run 32 built both blocks from empty build folders at 14 threads (commits
``a63d422`` to ``1a6424e``; the last adds the routed ECO stage's scan
enable check, whose stamp was taken before either block reached it). The
three-lane flow ran from 17:09; the four-lane flow ran beside it, niced,
to global route.

=================================  ===========================  ===========================
stage                              three lanes                  four lanes
=================================  ===========================  ===========================
synthesis: cells, flip-flops       65,745, 15,217               85,694, 19,821
clock gating share (floor)         69.6% (69.5%)                69.2% (69.0%)
tree: hold cells, scan enables     865, worst +11.1 ps, none    441, worst -29.0 ps, 2
                                   repaired                     buffers, then +12.3 ps
global route: setup SS, hold FF    +10.0 ps, +11.5 ps           +10.1 ps, +10.7 ps
global route: hold cells, delay    71, 1,481                    not read, 2,015
cells
detailed route                     0 violations, 132 minutes,   not run
                                   30.9 GB
routed ECO stage (scan enables     setup +22.8 ps SS, hold      not run
timed): setup, hold                +6.2 ps FF, nothing to
                                   repair
final cells, area, utilization     72,461, 11,759.6 um2, 60.1%  not run
=================================  ===========================  ===========================

The router's own lines at three lanes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 14048 violations.
    [INFO DRT-0199]   Number of violations = 20100.
    [INFO DRT-0199]   Number of violations = 2327.
    [INFO DRT-0199]   Number of violations = 1277.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 132 minutes (17:52 to 20:04), against 46 minutes
for release 1.2's in run 27. Its first 40 minutes ran beside the
four-lane clock tree and global route, niced, and a mutant run, and its
first iteration alone took 50 minutes, so this machine routes about twice
as slowly as run 27's. The four-lane route, which needed 38 GB and 61
minutes in run 27, cannot run beside a sign-off run (15 GB) on 47 GB, so
run 32 signed off the three-lane block first, and the four-lane block is
left at global route. Its detailed route, views and sign-off are still
to be run.

The four-lane tree shows why the shift mode's scan enables need their own
hold repair: ``g_lane[0].u_lane.u_llr.pointer[3]_reg/SE``, behind a late
gated branch, missed hold by 29.0 ps before it, as the tree's report
gives::

    g_lane[0].u_lane.u_llr.pointer[3]_reg/SE (SDFHx1_ASAP7_75t_L)  482.02  453.02  -29.00 (VIOLATED)

Sign-off
--------

The three-lane block was signed off in three runs on the final database:
``--record`` with the checks whose figures the record holds (size,
placement, slack, bench, power, exceptions, routing, goals), a second
``--record`` of ``constrained``, ``sdc``, ``ir`` and ``clocks`` for the
timed endpoints, and then ``scripts/signoff.sh`` with ``--release``
(sign-off refuses ``--release`` with ``--record``: "CI and releases
compare figures with the record; write it in a run of your own"). The
shift mode now times gated registers, for example::

    setup/shift/SS 4.5122 ns (at least 0), scan_en to u_regs.reg_rdata[5]_reg/SE
    hold/shift/FF 0.006192 ns (at least 0), g_lane[2].u_lane.u_next.tap_index[4]_reg/QN to u_profile.u_ram.u_macro/addr_in[4]

The release run (``OUT=build/sassuolo_sd SIGNOFF_ARGS=--release
scripts/signoff.sh``, the recipe of ``make signoff`` for one block, 21:11
to 21:46) ended::

    PASS  drc          3 of 3 items passed, 1531 s
    PASS  faults       7 of 7 items passed, 369 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sassuolo_sd: 31 passed; not applicable: frozen, antenna, levels
    5 passed, 0 failed

The seven faults include the two new bench faults, the output-stall
threshold at 63 edges and the radius stretch reset by the core reset.
The sign-off pending list held no row of ``sassuolo_sd``.

================================  ======================  ====================
figure                            run 27 (release 1.2)    run 32
================================  ======================  ====================
setup at SS                       +23.6 ps                +22.8 ps
hold at FF, both modes            +8.7 ps                 +6.2 ps
timed endpoints                   63,784                  79,343
hold cells                        2,169                   2,417
cell area                         11,734 um2              11,760 um2
wire length                       544,080 um              548,531 um
power on the workload at TT       55.18 mW                55.17 mW
static drop VDD, VSS              1.51%, 1.60%            1.52%, 1.60%
port registers from the mean, SS  17.3 ps                 18.0 ps
loop-register skew at SS          22.6 ps                 21.7 ps
================================  ======================  ====================

Not checked in this run: the four-lane block past global route, and the
output-stall ECO stage, which the new layout no longer uses.
