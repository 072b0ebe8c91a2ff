Repeat on a fresh machine, and hold before routing
==================================================

Run 11's sign-off run was cut off with the machine that ran it, and its
build folder went with it. Run 12 is the committed flow of commit
``64ae259`` rebuilt from synthesis on a new machine: ``make global-route``
on eight threads, ``make route`` with ``THREADS=14 ROUTE_ITERATIONS=1``,
then ``make finish``, ``make views`` and ``make signoff`` with
``ROUTE_ITERATIONS=1``. Run 13 tried two changes to the hold repair of the
global-route stage on run 12's databases.

Repeat
------

Every figure of run 12 up to the routed database equals run 11's: 66,516
synthesized cells, -21.4 ps of setup at placement, hold of +8.2 ps (SS)
and +0.1 ps (FF) after the clock tree, the same global-route usage and
slack, and the router's own counts::

    [INFO DRT-0199]   Number of violations = 39333.
    [INFO DRT-0267] cpu time = 10:38:38, elapsed time = 00:59:13, memory = 27188.42 (MB), peak = 30881.33 (MB)
    [INFO DRT-0199]   Number of violations = 9282.
    [INFO DRT-0267] cpu time = 19:15:36, elapsed time = 01:33:57, memory = 30024.98 (MB), peak = 35505.89 (MB)
    eco: routed SS setup WNS -97.7 ps TNS -12540.9 ps, hold WNS 1.9 ps
    eco: routed FF setup WNS 314.9 ps TNS 0.0 ps, hold WNS -15.0 ps

The flow therefore repeats exactly at a fixed thread count. The stages
took these times on the new machine (15 cores, the router on 14 threads
and the rest on eight):

==================================  ============
stage                               minutes
==================================  ============
synthesis, floorplan, grid          3
global placement                    18
slice regions, scan chains          1
detailed placement and repair       8
clock trees and repair              26
global routing and repair           64
detailed routing, capped            163
ECO pass-through, fill              13
views                               4
``signoff run`` and own checks      44
==================================  ============

Detailed routing took 8 minutes of pin access, 59 of the first iteration
and 94 of the second. Its log reached the file in blocks, so the progress
lines stood still for an hour at a time while the router ran on all 14
threads. Over 10 um tiles, the 9,282 violations left lie mostly in the
west half of the core, between x = 20 and 80 um and y = 40 and 100 um,
with up to 235 in a tile; the east lane's tiles hold up to 81::

       2337 Lef58EolKeepOut M2
       1237 Lef58EolKeepOut M4
        745 Lef58EolKeepOut M3
        595 Short M3
        511 Short M2

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` with ``--record`` beside the
project's own checks, which all passed: the scan shift through all nine
chains of the final netlist, the four-state reset simulation (39 passed,
0 failed), and ``scripts/check_floorplan.tcl`` on the final database
(outline as frozen, utilization 61.6%, SLVT 2.9%, 4,569 loop registers in
their columns, signals on M1 to M7 only). The verdict::

    SIGNOFF OPEN sassuolo_sd (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop now passes at 1.59% (11.1 mV) against run 10's 17.4%, as
the trial on run 10's cells foretold. The open checks, each with its
pending row:

- ``slack``: setup -97.7 ps at SS on 420 endpoints, as at the flow's
  finish; hold -15.0 ps at FF and -9.0 ps at TT, on the scan-in pin of
  the next section, in both modes.
- ``electrical``: 934 pins over the 320 ps slew limit at SS (1,466 in run
  10), the worst the scan-enable pins of the input staging registers at
  833 ps, and one pin 0.3 fF over its capacitance limit.
- ``clocks``: 8 clock pins at up to 63.4 ps of slew at TT, against 60.
- ``lvs``: 630 shorts (946 in run 10), VDD to VSS among them.
- ``drc``: the capped router's marker clusters, and 15,823 markers of rule
  V1.M2.EN.2 (V1 enclosed by M2 on one side by 5 nm). Matched against the
  final DEF, every one of them lies at a VIA12 stacked directly under a
  VIA23, where M2 is only the two vias' pads and ends 5 nm past the cut;
  the DEF holds 68,922 such stacks among 233,350 VIA12 cuts, and the
  deck's windows cover a fifth of the die, so nearly every stack in them
  is marked. Every wire of the database is now in the GDS, but not every
  patch (next section).
- ``routing``: 4 of 49 items, with corner spacing at 8,715 markers on M3
  and 5,479 on M4.

``make signoff`` first reported ``PASS signoff run`` on this ``SIGNOFF
OPEN`` verdict: the line that recorded it took its status after a command
substitution, which reset it. ``scripts/signoff.sh`` now keeps the
verdict's status apart, and on run 12's log the old lines print ``PASS``
and the new ones ``FAIL``. The verdict of run 10 was read from the sign-off
log itself, so its record stands.

Router patches
--------------

Sign-off's ``routing`` check noted that no wire of the final database had
a patch. The router adds short pieces of metal to wire ends and via pads
where a rule needs them, and run 12's routed database held 156,477 of
them (89,083 on M2, 36,139 on M3, 22,016 on M4, the rest on M1 and M5 to
M7), such as ``NEW M2 ( 40041 107883 ) RECT ( -23 -9 0 9 )``, while its
final DEF held none. The ECO stage extracted parasitics
and then wrote its database, and extraction drops the patches from the
database in memory. The ECO stage now copies the routed database when it
passes it on, and writes its own only after the router has run again;
the finish stage already wrote its database ahead of extraction.

Run 14 took run 12's routed database through the changed ECO stage, fill
and views (``make finish views`` with ``-o`` on the global-route and
routed databases, whose stage script had changed since), and ran
sign-off's ``drc``, ``lvs`` and ``routing`` checks on it alone. Its final
DEF holds all 156,477 patches, and the flow's timing figures are those of
run 12. The three checks, against run 12's::

    OPEN  lvs          6 of 7 items passed, 342 s
            fail shorts: 663 shorts: VDD to VSS to _000081_ to _000116_, ...
    OPEN  drc          3 of 15 items passed, 1032 s
    OPEN  routing      4 of 40 items passed, 1534 s

==========================================  ==========  ==========
sign-off figure                             run 12      run 14
==========================================  ==========  ==========
``routing`` markers                         46,321      8,320
corner spacing, M1 to M7                    16,397      4
of which on M3                              8,715       3
of which on M4                              5,479       1
``drc`` rules failed                        16 of 19    12 of 15
V1.M2.EN.2 (V1 end enclosure)               15,823      0
M3.S.6 (M3 corner to corner)                1,895       0
M2.S.6 (M2 corner to corner)                422         0
M4.S.2 (M4 spacing)                         160         222
``lvs`` shorts                              630         663
==========================================  ==========  ==========

With its patches back, the via end enclosures pass and the corner
spacing keeps 4 markers, and what sign-off's checker still finds is close
to the router's own count: 2,337 M2 end-of-line keep-out markers, as the router
reported, and cut spacing on V3 and V4 (353 and 200). The capped router's
shorts and spacing errors remain, and LVS finds 33 shorts more with the
patches than without them. The drc check's failing rules are now spacing on M4 to
M7 and cut spacing on V3 to V6, 2 to 222 markers a rule and 425 in all,
every one of them in a 10 um tile that also holds router violations.

Hold at global route
--------------------

The hold repair of the global-route stage found 879 endpoints failing at
FF on global-route parasitics, nearly all of them scan-in pins, and left
few of them after 15 delay buffers::

    [INFO RSZ-0046] Found 879 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -16.951 | -1889.586 | g_lane[1].u_lane.u_llr.beat_data[34]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It ended with 17.3 ps of negative slack in all, 15.6 ps of it on one
pin, ``g_lane[1].u_lane.u_llr.g_final[2].tag[1]_reg/SI``. Its launch register
(``g_final[7].tag[1]_reg``) drives it directly, and its capture clock
arrives 48 ps later, through a leaf buffer at the end of a long branch
(62 ps slew at the leaf's input). The driver's setup slack is 945 ps and
the pin's own 1,112 ps, so setup does not bar a delay there, and the
repair gives no other reason. Run 11's routed database failed hold at FF
by 15.0 ps, on the same pin.

Run 13 tried two changes on run 12's clock-tree database, each through the
whole global-route stage:

1. The hold repair moved after the setup repair and its mending, where
   setup had met. The same endpoint was left at -15.6 ps, and legalizing
   the 18 new buffers cost 65.7 ps of setup at SS, so the change was
   dropped.
2. After the repair, a delay cell (``HB1xp67``) goes in front of each
   register input that still misses hold by the 5 ps margin and has at
   least 300 ps of setup slack, beside its register and in its register's
   column, in up to three rounds. It added five cells in the first round
   and a second one before the worst pin in the next, and met hold at
   both corners without touching setup::

       route: global route repaired FF setup WNS 337.1 ps TNS 0.0 ps, hold WNS -15.6 ps
       route: 6 delay cells before register inputs
       route: global route delayed SS setup WNS 0.0 ps TNS 0.0 ps, hold WNS 5.4 ps
       route: global route delayed FF setup WNS 337.1 ps TNS 0.0 ps, hold WNS 5.0 ps

   This step is now part of ``flow/global_route.tcl``. A trial of it on
   run 12's saved global-route database, whose parasitics the router
   rebuilds from the saved guides and which read a few more inputs short,
   also delayed the data inputs of 23 input staging registers, and met
   hold there as well. The delay cells have not yet been routed.

The first versions of the step showed three faults of the tools, which
the step avoids: a setup query on a pin drops the hold paths that were
found before it, so that reading them again crashes the timer; new cells
and nets must come after ``global_route -start_incremental``, or the
router crashes on them when the legalizer moves a cell; and
``insert_buffer`` crashed in the legalizer when no detailed placement had
run in the session, so the cells are made with the database's own calls.

Routing again in the ECO stage
------------------------------

The ECO stage removes the wires of the nets that its repair changed and
calls the detailed router again. A trial on the platform's small example
design (``gcd``) showed that this router version routes every net again
from its guides when it is called on a routed database: after 8 of 425
nets lost their wires, all 417 others changed length, and the router ran
its whole iteration schedule. An ECO that reroutes would therefore take as
long as the routing itself, so hold has to be met before detailed routing,
and the ECO stage is kept for repairs that need no new wires.
