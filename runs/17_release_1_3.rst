Output-stall ECO and release 1.3
================================

Release 1.3 adds ``EVENTS.OUT_STALL`` to both blocks of release 1.2 as a
functional ECO on their routed databases. The RTL, model, bench, case data
and interface changes are patches in ``eco/out_stall/``, applied by make to
a copy under ``build/out_stall/src``. The released sources and flow
scripts are unchanged since ``c094bf2``::

    $ git diff --stat c094bf2 -- rtl model tb tests/cases constraints flow
    (no output)

The patch
---------

The patched RTL adds 16 flip-flops and two clock gates: the stall register
and its 7-bit count in the packer, a 4-bit stretch and a level beside the
radius stretch in the crossings unit with a ``sync_cell`` of their own, and
the sticky flag in the register block. The released synthesis script on
the patched RTL gives 65,745 cells at three lanes (65,807 released) and
85,694 at four (85,408), since ABC maps the whole netlist afresh, so the
ECO copies only the cones that changed.

``eco/out_stall/cone_patch.py`` compares the patched netlist with the
released one by register name. The new registers and clock gates, and the
released ``u_regs.reg_rdata[2]``, ``[8]`` and ``[9]``, whose read
multiplexer changes, are the cone ends. Each cone is copied back to a
register, macro or port, and buffers pass their input on, because the
layout has its own buffer trees: a copied gate takes the nearest buffered
copy of its signal. At four lanes synthesis kept other bits of three
merged ``u_dist`` registers than the release did (``win_side[2]`` for
``win_side[3]``, ``wr_valid[2]`` for ``wr_valid[3]``, ``win_open[2]`` for
``win_rail[3]``), so such pairs are matched as one register.

=============================  ===========  ===========
cone copy                      three lanes  four lanes
=============================  ===========  ===========
new registers and clock gates  18           18
gates copied                   86           87
released gates left dead       19           20
=============================  ===========  ===========

The ECO stage
-------------

``eco/out_stall/eco_stage.tcl`` is one scripted stage on the block's
release 1.2 ``6_final.odb``, at 14 threads, in the order of the plan. It
reads the release's parasitics and constraints, removes the fill and
starts the incremental global route before the first edit. It creates the
new registers as their scan twins, the copied gates and their nets,
reconnects ``reg_rdata[2]``, ``[8]`` and ``[9]`` and removes the gates that
no longer drive anything. Each new cell is then placed on a free site near
the mean of the cells it connects to: the new registers also keep to the
register of their unit (``u_pack.out_valid_reg``, ``u_cdc.stretch_level_reg``,
``u_regs.radius_flag_reg`` and the radius synchronizer), with a free site
on each side and no other net's M1 shape or V1 via inside, and with every
M2 track over its pins free where such a site lies within 20 um. Only then
are the inputs joined to the nearest buffered copy of their signals, the
new registers linked in front of the nearest released scan register of
their clock (so no new register ends a chain), the stall register put on
the leaf of ``u_pack.out_valid_reg``, and each new clock gate on the
nearest leaf that clocks no port register. Every changed input is timed
with the release's parasitics, new wires counted as nothing, and takes
delay cells below 10 ps of hold. The changed nets lose their wires, the
incremental global route ends, and the detailed router runs on the
changed nets alone. Fill, supplies, extraction and reports follow, and
``make out-stall`` writes the views with the released rules.

Run 28: trials of the ECO stage
-------------------------------

The trials ran at 14 threads on release 1.2's three-lane final database:
trial 1 in this checkout on run 27's build, trials 2 to 8 by ``make
out-stall`` in run 29's clone, whose released database is the same file.
Trials 1 to 8 were each stopped by hand or by the router, and each fix went into the
next. Every trial got to the end of the incremental global route in 2.6
to 3.2 minutes, with the 104 cone cells and up to 56 delay cells and
buffers placed, no start cell moved and 261 to 265 nets to route again.

=====  ====================================================  ==============================  ===========================
trial  router input                                          violations after pass 1, 2      end
=====  ====================================================  ==============================  ===========================
1      every net with its release guides                     989 at 30% of pass 1            stopped at the 30 GB cap
2      guides only on the changed nets                       2,746, then 2,161 at 60%        stopped, 33 GB
3      as 2, new cells a site apart, 36 nm M1 margin         2,861, then 1,551               stopped
4      as 3, clock nets' non-default rules lifted            69, then 37 at 90%              DRT-1231
5      as 4, guides kept within 1 um of every changed net    1,233                           stopped
6      as 4, guides kept within 1 um of new or moved cells   1,299                           stopped
7      as 4, guides kept on the 359 nets over moved pins     61, then 28 at 90%              DRT-1231, same pin
8      as 7, with those 359 nets' wires taken off first      2,540                           stopped
=====  ====================================================  ==============================  ===========================

Clearing the guides of the nets that keep their wires took track
assignment from 339,544 wires to 5,022, but the router still made its
first pass over the whole die, in 13 to 14 minutes and about 30 GB, and
the same violations came back wherever the new cells stood: 558 M1 and
940 M2 spacing violations in both trials 2 and 3. The report of trial 3's
second pass put them on the released clock nets, spread over the die,
beside the rails and the clock gates' pins::

    violation type: Metal Spacing
        srcs: net:clknet_0_g_lane\[0\].u_lane.u_llr.g_final\[0\].finish_clock net:VDD
        bbox = (24.3180, 23.7690) - (24.3540, 23.7870) on Layer M1
    1,551 violations: 955 with a clknet_* net, most of the rest with a gated clock net

Those nets carry the clock tree's non-default rule, and the router read
their released wires back as breaking it. With the rules lifted while the
stage routes (and given back before it writes the database), the first
pass took 4.7 minutes and left 69 violations (trial 4). The second pass
then stopped on the moved scan input of a released register that the ECO
had linked behind a new one::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_queue.g_entry\[6\].profile\[3\]_reg/SI does not have access point

Keeping guides on more nets so that the router could move them (trials 5
and 6) brought back over 1,200 violations, since the router routes every
net that has guides afresh. Guides on the 359 nets with shapes over the
moved pins' cells alone (trial 7) gave 61 violations after the first pass
and the same DRT-1231 in the second, which the stage could not handle: the
router's message holds only the code, and the pin's name was not yet in
the log file when the stage read it. Trial 8 took those 359 nets' wires
off before routing, so that they were routed again with the changed
nets, and left 2,540 violations after the first pass.

The stage therefore stands at trial 8's script, which does not route
clean. Trial 4's input (guides on the changed nets alone, clock rules
lifted) came closest. What is left is to keep that input and mend the one
pin: link the new register in front of another released register where
the router stops on a moved scan input, or read the pin from the router
by a way that does not rest on the log file.

Run 29: release 1.3 build of the released blocks
------------------------------------------------

A fresh clone of commit ``76e8bed`` with an empty build folder ran ``make
THREADS=14 views clock-report long-paths-placed`` for the three-lane block
and ``make VARIANT=4lane THREADS=14 views clock-report`` for the four-lane
block, with the detailed routes one at a time under the memory cap (the
four-lane route waited for the first ECO trials). Both final databases
are byte for byte those of run 27, and so are their hand-off views::

    $ cmp build/sassuolo_sd/6_final.odb <run 27>/build/sassuolo_sd/6_final.odb              (equal)
    $ cmp build/sassuolo_sd_4lane/6_final.odb <run 27>/build/sassuolo_sd_4lane/6_final.odb  (equal)
    $ cmp build/sassuolo_sd_4lane/views/sassuolo_sd_SS.lib views/4lane/sassuolo_sd_SS.lib   (equal)

The clone moved through the ECO commits for the trials, and ``make -n``
there listed only the checksum stamps for the released stages. No sign-off
ran on run 29, and release 1.3's sign-off run is still to come.

Function of the patched RTL
---------------------------

``signoff run signoff/sassuolo_sd_out_stall.toml --only
design,bench,coverage,mutants`` on the patched copy (run 28) passed every
check: 12 bench runs, 100% of 776 lines and 286 branches, mutants 30 of
30 (two proved equal, two set aside) and control 20 of 20. The default
draw holds no mutant in the new logic; a draw with ``--seed 2`` held one
(``stall_stretching`` inverted), which ``out_stall`` caught. The
four-lane configuration's design and bench checks passed too, with 4
lanes and 3,000 symbols per 1,000 cycles. The ECO's fault patch, the
threshold moved to 63 edges, fails the ``out_stall`` run, and a bench
copy caught a stretch on the core reset and a clear that wins over a set.

=================  ============  ===========
run (CPU s)        three lanes   four lanes
=================  ============  ===========
out_stall          0.21          0.26
out_stall_resets   0.22          0.28
all twelve runs    3.17          3.74
=================  ============  ===========

CI on a fresh clone of commit ``ff31915`` with an empty HOME, beside
trial 7, took 11.0 minutes and ended ``11 passed, 0 failed``, the ECO's
model self-test and its design and bench checks at both lane counts
among them.

Run 30: the ECO routed, on a replaced machine
----------------------------------------------

The machine came back without its build cache, so run 30 began by
rebuilding both released blocks in this checkout (``build`` linked to a
new folder) with ``make THREADS=14 views`` and ``make VARIANT=4lane
THREADS=14 views``, the detailed routes one at a time. Their hand-off
views equal the committed ones byte for byte::

    $ cmp build/sassuolo_sd/views/sassuolo_sd_SS.lib views/sassuolo_sd_SS.lib              (equal)
    $ cmp build/sassuolo_sd_4lane/views/sassuolo_sd_SS.lib views/4lane/sassuolo_sd_SS.lib  (equal)

(the LEF and FF views too). The ECO stage then went through trials 9 to
17 at three lanes and 1 to 4 at four lanes, each fix found in a trial's
own reports or in a sign-off run of it:

=====  ===============================================================  ===========================================================
trial  change                                                           result
=====  ===============================================================  ===========================================================
9      the router in a scratch session, every other wire held as        0 router violations; detailed route 6.4 min, 12 GB; stage
       special wires, routed wires copied back                          9.2 min; hold at SS -33.8 ps on the new gated registers
10     ICGx8DC for the new gates, estimated loads on new nets, a        +23.6 ps setup and +23.3 ps hold at SS, +8.9 ps hold at FF;
       second hold round on the routed, extracted database              sign-off: 8 shorts, 16,426 V1 enclosure markers, 53,158
                                                                        nets rerouted, core chains 1,861 to 1,868
11-12  chains evened out (nearest register in the shortest chain,       1,863 flops in each core chain, links up to 78 um
       then pairs taken from the nearest with a quota per chain)
13     patch rectangles read from a DEF for the scratch router          stopped: the new gates still met released M2
14-15  sites checked against the new cell's own M2 and V1; ICGx5        ICGx8DC found no site; with ICGx5 every cell placed
16     extraction for the second round in a session of its own          every released patch kept; setup -29.7 ps at SS
17     a buffer beside the register taken over for links over 20 um     0 router violations; +23.3 ps setup, +23.0 ps hold at SS,
                                                                        +8.0 ps hold at FF; sign-off fails only ``routing`` and
                                                                        ``drc`` (below)
=====  ===============================================================  ===========================================================

The findings, in order:

* The scratch route. The router of the stage's own session takes every
  net with wires as its own, so it swept the whole die and read the
  released clock wires against their non-default spacing (run 28). In a
  session of its own (``eco/out_stall/eco_route.tcl``) every other net
  becomes a special net with its wires as special wires, which the router
  holds fixed, and the stored pin access points are cleared first (left
  in, the router crashed writing its own back). The 265 changed nets
  routed with 0 violations in 6.4 minutes and 12 GB, and the stage copies
  their wires back by ``dbWire append`` and checks that each copy has the
  route's shapes.
* The new clock gates. The synthesized ICGx1 drives its seven registers
  directly, where each released gate drives a buffer of the tree: 182 ps
  of clock slew and 94 ps of delay into 15 fF after routing, which left
  hold at SS at -33.8 ps. The stage now sizes the new gates to ICGx5 (the
  wider ICGx8DC found no site clear of M2), sets an estimated wire load
  on every new net before it repairs hold, and repairs hold a second time
  on the routed database with extracted parasitics.
* Patch rectangles. OpenDB's wire path iterator leaves out the router's
  patch rectangles (507 of 507 on a small routed block), so the site
  search and the held wires missed 128,928 of them at three lanes, and
  extraction in the stage's own session took every patch out of the
  wires before the database was written. Trial 10's layout showed it:
  ``lvs`` found eight shorts and ``drc`` 16,426 V1 enclosure markers, and
  ``frozen`` counted 53,158 nets rerouted. The stage now reads the patches
  from a DEF (``eco/out_stall/def_patches.py``), extracts in a session of
  its own (``eco/out_stall/eco_extract.tcl``), and stops if a released
  patch is missing from the final DEF.
* Cell-internal M2. The scan flops and clock gates have M2 and V1 inside
  them; released M2 wires over such a site shorted the new cells to
  released nets. Each site is now checked against the new cell's own M2
  and V1 shapes with an M2 spacing around them, and a cell with no such
  site within 20 um looks within 40 um (``u_pack.stalled_reg``, 24 um from
  its wanted place).
* Chain lengths. The project's floorplan check holds the core chains
  within one flop of each other; linking each new register to its nearest
  neighbour gave 1,861 to 1,868. Each chain now takes new registers up
  to an even length (1,863 at three lanes). The chains are regional, so
  two or three links cross 68 to 78 um; such a link loaded a loop
  register's output and cost 54 ps of setup (-29.7 ps in trial 16), so a
  buffer beside the register taken over now drives the far scan input.

Trial 17 at three lanes (commit ``a2073ed`` with the far-link buffer)
went from the release 1.2 database to the filled, routed database in 15.1
minutes at 14 threads, beside a four-lane trial, with a peak of 17.8 GB::

    cells added 146, removed 19, resized 0, moved 0
    nets routed again 250
    fill removed 98615, placed 98697
    stage 15.1 min to the filled routed database, detailed route included
    router violations 0
    detailed route 10.7 min, second hold round 3 delay cells
    delay cells 31, buffers 8
    released patch rectangles kept 128149, lost 0

The router's passes on the 247 changed nets read 742, 73, 26, 5, 5 and 0
violations, and the second hold round routed 6 nets more. The stage's own
timing of the final database, and its clock report::

    SS setup WNS 23.3 ps TNS 0.0 ps, hold WNS 23.0 ps TNS 0.0 ps
    FF setup WNS 352.3 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
    clk SS registers 14904 insertion 357.1 ps (336.4 to 414.3), skew 77.9 ps,
        port registers within 19.0 ps of the mean
    clk SS loop registers 4347 skew 22.6 ps, within the 45 ps budget

Every core chain holds 1,863 flops and the control chain 313. ``make
out-stall-signoff SIGNOFF_ARGS=--record`` on this database ended::

    SIGNOFF FAIL sassuolo_sd_out_stall (not signed off): 29 passed; failed: routing, drc;
      not applicable: antenna, levels, record

``frozen`` (with the 19 removed gates and 18 new clock sinks under
``except``), ``lvs``, ``equiv`` (15,217 registers), ``gatesim``, ``slack``,
``clocks``, ``electrical``, ``ir`` (VDD 1.51%, VSS 1.60%), ``goals``
(cells moved 0, nets rerouted within 1,000) and ``faults`` passed, and so
did the project's own checks: the scan shift simulation, the four-state
simulation, the final-database check (chains of 1,863) and the gating
share. ``routing`` found 80 markers between new wires and released ones
(14 M2 and 59 M3 corner spacings, 6 M2 end-of-line keep-outs, one M2
end-of-line spacing) and ``drc`` 19 corner-to-corner spacings on M2 and
M3 in the 54 windows it drew. The scratch router held the released wires
as special wires and did not judge those rules against them. The
figures that ``--record`` wrote were not committed, since the run did not
pass.

The fault that leaves a new register out of its chain
(``eco/out_stall/faults/unchained_flop.tcl``), run by hand on trial 17's
database, fails the scan shift simulation as it must::

    trace coverage: 14702 of 15217 scan flops on a chain: FAIL
    16 passed, 3 failed

At four lanes, trial 4 (the same script) routed its 249 nets to 4
violations, all on one M2 spot between ``net12191`` and ``_070068_``, which
the router kept for 60 passes (18.9 minutes) and the stage stopped on. The
stage now takes the wires off the held nets that such violations name and
routes again. Trial 5 (commit ``52db18f``), beside a CI run, took the wires
off those two nets and routed again with 0 violations, and ended::

    cells added 156, removed 20, resized 0, moved 0
    nets routed again 258
    stage 26.9 min to the filled routed database, detailed route included
    detailed route 21.6 min, second hold round 8 delay cells
    released patch rectangles kept 166970, lost 0
    SS setup WNS 18.4 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
    FF setup WNS 300.2 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
    clk SS registers 19508 skew 87.8 ps, port registers within 38.7 ps of the mean
    clk SS loop registers 5796 skew 26.7 ps, within the 45 ps budget

with core chains of 2,438 and 2,439 flops and a peak of 20.4 GB. No
sign-off ran on it, so it may carry the same kind of spacing markers as
the three-lane trial 17.

At commit ``52db18f``, ``.ci/run`` on a fresh clone with an empty HOME took
9.6 minutes beside that trial and ended ``11 passed, 0 failed``.

Run 31: the copied routes checked and mended
---------------------------------------------

Run 31 (this machine, run 30's build folder) reads the copied routes with
the router's own checker, ``drt::check_drc``, in a session of its own
(``eco/out_stall/eco_check.tcl``): every net is a plain net there, as in
the ECO's database, and the check runs in boxes of 10 um rows around the
wires of the nets just routed and the new cells. On trial 17's final
database it gave 86 markers that name a routed net or a new cell, among
them all 80 of sign-off's ``routing`` markers; the other four lie on one
M5 wire end of ``net9059`` and name that net alone.

Three ways to mend them were tried at three lanes:

======  ===========================================================  ============================================================
trial   change                                                       result
======  ===========================================================  ============================================================
18      the nets that the markers name lose their wires, held or     86, 44, 38 markers after passes 1 to 3 (at four lanes, trial
        routed, and are routed again with the rest held              6: 51, 26, 20); each new route meets other held wires; stopped
19      every net with a wire in a guide of a net to route stays     8,111 plain nets; 3,429 violations after the router's first
        a plain net in the scratch session                           iteration, most of them end-of-line keep-outs that it reads
                                                                     in released wires themselves; stopped
20-21   the nets that the markers name stay plain nets with their    86, 16, 9 and 9 markers after passes 1 to 4; the last 9 lie
        wires in the next pass, for the router to mend               on wires that the router keeps as clean when they are plain
======  ===========================================================  ============================================================

Trial 20 stopped on an edit of the stage script during its run (the
script is read as it runs). Trial 21 ran the stage as committed in
``fd23330`` but for two edits made after it, which should not change the
three-lane database: a marker accepted in one pass stays accepted while
its nets are unchanged, and the router stops after ten iterations, where
every three-lane pass ended by its sixth. It also moved the second hold round
into the first pass: extraction and the hold repair run while the
checker reads the first pass's routes, and the nets that the repair
changes go into the second pass. It ran beside the four-lane trial 7,
and its report ends::

    cells added 146, removed 19, resized 0, moved 0
    nets routed again 323
    fill removed 98615, placed 98697
    stage 37.5 min to the filled routed database, detailed route included
    router violations 0, check markers 9 (5 on wires the router kept as clean), last pass 1.4
    detailed route 32.4 min, second hold round 3 delay cells
    released patch rectangles kept 127813, lost 0

The 37.5 minutes were measured beside the four-lane trial (the first
pass took 10.5 minutes alone in trial 20 and 13.2 beside it), so the
stage time at 14 threads alone is still to be measured in the release
run. ``make out-stall-signoff SIGNOFF_ARGS=--record`` on trial 21 ended::

    SIGNOFF FAIL sassuolo_sd_out_stall (not signed off): 30 passed; failed: rebuilt;
      not applicable: antenna, levels, record

``rebuilt`` failed only because ``views/out_stall`` was not yet committed
("there is no file views/out_stall/sassuolo_sd.lef"). ``routing`` passed
with 0 violations, 0 opens and 0 shorts, and ``drc`` with 0 violations in
its 54 windows; the nine markers that the stage left are not among
sign-off's. The other figures: setup +23.3 ps at SS, hold +20.0 ps at SS,
+18.0 ps at TT and +8.8 ps at FF in both modes, port-register skew 14.3
ps at SS (release 1.2: 17.3 ps, the stage's own clock report 19.0 ps from
the mean), IR drop 1.51% on VDD and 1.60% on VSS, power 55.19 mW at TT,
342 nets rerouted and 0 cells moved (``goals``), 65,745 synthesized cells.
The project's own checks passed (scan shift simulation, four-state
simulation, final-database check with chains of 1,863, gating share).
The views (``make out-stall-handoff``) and the 19 recorded figures were
committed in ``fd23330``.

At four lanes, trial 7 (the script of trial 21) ran beside it and took
53.7 minutes; its first pass kept 4 violations on one M2 spot against a
held wire for 60 router iterations (24.0 minutes). The router now stops
after its tenth iteration, and the next pass mends such a spot with the
held wire plain. Trial 8, alone but for the three-lane sign-off run,
ended::

    cells added 156, removed 20, resized 0, moved 0
    nets routed again 314
    fill removed 122987, placed 123089
    stage 35.1 min to the filled routed database, detailed route included
    router violations 0, check markers 4 (4 on wires the router kept as clean), last pass 1.4
    detailed route 29.3 min, second hold round 8 delay cells
    released patch rectangles kept 166699, lost 0
    SS setup WNS 18.4 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
    FF setup WNS 300.2 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps

with core chains of 2,438 and 2,439 flops and a peak of 20.6 GB. Its
passes took 9.1, 6.4, 3.9 and 1.2 minutes in the router and 3.2, 2.7, 2.7
and 2.7 minutes in the checker, which drew boxes around all new cells in
every pass; the checker now draws a box around a new cell only in the
first check after its placement. An edit of the stage script in the last
minute of trial 8 stopped it after its final timing report, so it wrote
no views.

Both ECOs then ran once more with the stage as committed (the check-box
change included), side by side at 14 threads each. Three lanes, trial 22::

    cells added 146, removed 19, resized 0, moved 0
    nets routed again 323
    stage 28.4 min to the filled routed database, detailed route included
    router violations 0, check markers 7 (7 on wires the router kept as clean), last pass 1.4
    detailed route 23.4 min, second hold round 3 delay cells
    released patch rectangles kept 127813, lost 0

Its LEF and both Liberty views equal the committed ones (trial 21's) byte
for byte, its netlist equals trial 21's, its SPEF differs only in the
date line, and its GDS only in the date fields of the library and cell
records (1,026 bytes of BGNLIB and BGNSTR records, read with a record
parser), so the later edits left the three-lane database as it was. Four
lanes, trial 9, peak 20.5 GB::

    cells added 156, removed 20, resized 0, moved 0
    nets routed again 314
    fill removed 122987, placed 123089
    stage 33.9 min to the filled routed database, detailed route included
    router violations 0, check markers 4 (4 on wires the router kept as clean), last pass 1.4
    detailed route 27.7 min, second hold round 8 delay cells
    SS setup WNS 18.4 ps TNS 0.0 ps, hold WNS 26.0 ps TNS 0.0 ps
    FF setup WNS 300.2 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
    clk SS registers 19508 skew 87.8 ps, port registers within 38.7 ps of the mean
    clk SS loop registers 5796 skew 26.7 ps, within the 45 ps budget

with core chains of 2,438 and 2,439 flops. Both stage times were taken
beside the other ECO, so neither is the time alone that the target asks
for; trial 8's 35.1 minutes, nearly alone, was over the 30-minute target
before the check-box change.

``make VARIANT=4lane out-stall-signoff SIGNOFF_ARGS=--record`` on trial 9
ended::

    SIGNOFF FAIL sassuolo_sd_4lane_out_stall (not signed off): 30 passed; failed: rebuilt;
      not applicable: antenna, levels, record

``rebuilt`` again failed only on the missing committed views ("there is no
file views/4lane_out_stall/sassuolo_sd.lef"). ``routing`` passed with 0
violations, opens and shorts on 95,231 nets, and ``drc`` with 0
violations. Setup +18.4 ps at SS; hold +28.1 ps at SS, +14.2 ps at TT and
+6.4 ps at FF in both modes (release 1.2: +8.9 ps at FF); port-register
skew 38.7 ps at SS (release 1.2: 38.4 ps); IR drop 1.32% on VDD and 1.38%
on VSS; power 70.64 mW at TT; SLVT 0.9% of 94,348 cells; 334 nets
rerouted and 0 cells moved. The project's own checks passed, with chains
of 2,438 and 2,439 and 313 flops. Its views and 19 recorded figures are
committed beside this record, and the picture ``make VARIANT=4lane
out-stall-image`` is ``doc/images/eco_out_stall_4lane.png``.

With both ECOs' views committed, ``signoff run ... --only rebuilt`` (its
own ``--out``) on each ECO's build folder ended ``PASS rebuilt 3 of 3
items passed`` at three and at four lanes (``SIGNOFF PARTIAL``, since
only that check ran).

Not done
--------

No release run has been made: both released blocks and both ECOs built
from a fresh clone at one commit, and ``make signoff THREADS=14
SIGNOFF_ARGS=--release`` on all four levels. So the ECO stage's time alone
at 14 threads (target 30 minutes) is not measured for the committed
stage, neither ECO has a ``SIGNOFF PASS`` with the release bars, and
release 1.3 is not tagged. The four-lane stage's 33.9 minutes (trial 9,
beside the three-lane trial) and trial 8's 35.1 minutes, nearly alone,
are over the 30-minute target; the release run will give the time alone.
