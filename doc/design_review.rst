Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases
came later from another reading of the plan. Every finding below was
shown with a failing case, and each row names the test or run that now
covers it. No requirement was eased.

First review
------------

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
R1   An output register gated by its load         serious   Every gate enable of a bank that resets          bench runs ``core_reset`` and
     enable stays closed through a core reset               includes its synchronized reset. Only banks      ``ctl_reset`` (reset with the
     with ``out_ready`` low, so a stale beat                without reset are gated by their enable alone.   output stalled), four-state
     leaves afterwards. ``CTRL.RUN`` behind a                                                                reset simulation
     write-strobe gate misses ``ctl_rst_n``.
R2   Taps fetched at window entry reach the       serious   Each lane fetches the oldest queued window's     bench run ``profiles`` (a new
     second lane of a pair one cycle before                 taps into a next-window register as soon as its  profile in every window, all
     stage 4 reads ``h0``, so any register on               index is known. A window enters only with that   lanes entering in one
     the broadcast uses the previous window's               register loaded.                                 rotation)
     main cursor.
R3   With the output stalled, a finished          serious   Each window takes a survivor region and a        bench run ``stalls`` (stalls
     window's final metrics and tag have no                 final-state register at entry. The pool has      of several hundred cycles,
     storage, and its LLR scale is overwritten              nine registers.                                  every beat compared)
     by the next window of the slot.
R4   With three lanes one window buffer needs     serious   Windows are dealt one at a time. The             bench run ``workload`` at the
     two writes on 4 of 12 beats.                           distributor spends two cycles on such a beat.    chosen lane count
R5   34 bit-slice columns in a 41 um band are     serious   About 17 columns, each with bit b of the         column-width check of the
     1.21 um wide, narrower than a scan flop.               arithmetic registers and one payload bit. The    slice-placement script
                                                            column width is derived in the floorplan.
R6   The profile table in the middle of the       serious   The table straddles the boundary of lanes 1      loop-region density and
     north edge leaves lanes 1 and 2 a 63%                  and 2, and the band widths give every lane the   global-route overflow in the
     dense loop region (81% with three lanes).              same full-width loop region.                     trial placement record
R7   An error clamp at 255 gives 65,025, so a     moderate  The clamp is 256, the smallest magnitude whose   model self-test and case
     candidate that the model drops survives.               square alone saturates the metric.               ``corners`` (clamp at 255, 256,
                                                                                                             257)
R8   A Gray count cleared by the core reset can   moderate  Only the profile word crosses as a multi-bit     bench run ``core_reset``
     read 7 or 3 across the crossing.                       value. Status bits cross one by one.             (register reads during and
                                                                                                             after the reset)
R9   A core reset cuts a profile-read             moderate  The core side of the handshake is reset by the   bench run ``core_reset``
     acknowledge short, and zero taps are                   control reset. A command waits while the core    (profile read with a core
     written back by a read-modify-write.                   is in reset.                                     reset at several offsets)
R10  Window 0 reads head words that were never    moderate  Window 0 starts at level 6 with one survivor.    bench runs ``core_reset`` and
     written.                                                                                                ``workload`` (window 0
                                                                                                             compared)
R11  A slicer built for ``h0 > 0`` picks 3 and    moderate  Children are the nearest symbols by exact        case ``corners`` (``h0`` below
     1 for ``h0 = -100, r = 250``.                          distance, ties to the lower symbol.              and at zero), model self-test
R12  A uniform M9 mesh can miss the 8.36 um       moderate  The grid script places one VDD and one VSS M9    CI's unconnected-supply check,
     wide register files.                                   strap over every register file by query.         sign-off grid and drop checks
===  ===========================================  ========  ===============================================  ==============================

Second review
-------------

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
C1   Two candidates tie at metric 29 for the      serious   Survivors are stored in ascending metric order,  model self-test (tie order),
     last place. The winner depends on the                  ties to the lower candidate index. All pairs     case ``corners``
     stored survivor order, which the plan did              are ranked at once, so the order costs one
     not define.                                            comparator level, not five.
C2   A profile rewritten while buffered windows   serious   A profile write waits while an accepted window   bench run ``profiles``
     still name it changes their taps, with no              that has not fetched its taps names the entry.   (write held while the output
     flag.                                                  ``PROFILE_BUSY`` shows the wait.                 is stalled)
C3   A decoder with finite reorder storage        serious   No beat leaves more than 31 window numbers       bench run ``decoder_depth``
     waits for a beat that is stuck behind one              ahead of the oldest window with an undelivered   (decoder model of exactly 32
     it cannot take, and both sides hang.                   beat. The distributor enforces it.               window numbers)
===  ===========================================  ========  ===============================================  ==============================

Found in layout
---------------

The sign-off runs of the routed design found one fault of the plan, which
changed the power grid.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
L1   The planned grid, stacks from every rail to  serious   Straps on M5, M6 and M7 carry the rails'         sign-off ``grid`` and ``ir``
     the M9 straps with M8 under 0.5 um so that             current up to wide M8 and M9 straps, and the     from run 11, the supply-layer
     the stacks pass it, dropped 17.4% on VDD               rail stacks cross only M3 and M4.                check of
     in run 10. Current crossed between the M9                                                               ``scripts/check_floorplan.tcl``
     straps only on 0.08 um M8 straps, and a
     wider strap would cut the stacks off.
===  ===========================================  ========  ===============================================  ==============================

Layout findings
---------------

The layout of run 12 was read against the specification's targets. Each
finding below gives its failing figure from run 12, the fix now in the
flow, and the run that covers it.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
L2   Detailed routing left 39,333 violations      serious   Each column strip takes only the rows that its   run 17, router violations and
     after its first iteration and 9,282 after              registers fill at 80%, and the registers are     sign-off ``routing``, ``drc``
     its second. The exclusive strips covered               fixed in their strips before global placement,   and ``lvs``
     the whole stage bands, 41 to 54% of each               so the logic gathers round them. The strips
     loop area at 28 to 36% register fill, so               cover 2,213 um2 instead of 4,866, and no 10 um
     the loop logic packed to 75 to 91% beside              tile of the placement passes 68% outside the
     them, and a third of lane 1's loop logic               macros' edges (run 16).
     lay in lane 2's band.
L3   Setup missed by 97.7 ps at SS on 420         serious   Route clean first, then compare global-route     run 17, sign-off ``slack``
     endpoints on the capped routed database,               and routed slack on the worst endpoints and set
     against 0.0 ps at global route, with the               the repair margin before routing from that gap.
     worst path from the tap-slot ring to the
     stage-8 sums.
L4   ``clk`` spread 79 ps at SS, and 8 register   moderate  The loop's skew budget is derived (45 ps at SS)  run 17, the clock report and
     clock pins reached 63.4 ps of slew at TT               and reported. A clock leaf whose far registers   sign-off ``clocks``
     against 60 ps, on one 80 um leaf of lane               see more than 55 ps at SS is split.
     2's capture clock.
L5   Pointers, counters and state registers of    moderate  The clock gating rule of the specification,      the clock gating report on
     four bits or more ran on the free clock,               34 more gates, and a report of the gated share   run 17's final database
     although the specification asks for clock              held to a floor.
     gating throughout (66.90% of flops gated).
L6   One scan-in pin missed hold by 15.0 ps at    moderate  A delay cell before each register input that     run 17, sign-off ``slack``
     FF after the hold repair, whose capture                the hold repair leaves, where its setup slack
     clock came 48 ps late.                                 passes 300 ps.
L7   The scan-enable pins of the input staging    moderate  The scan-enable tree is repaired again on        run 17, sign-off
     registers reached 904 ps of slew at SS                 global-route parasitics with its case analysis   ``electrical``
     against 320 ps, since both modes hold                  lifted.
     ``scan_en`` constant and the repair skips
     it after placement.
L8   The M5 straps over the macros came from the  minor     The grid stage builds them with the macro grid.  run 17, sign-off ``grid`` and
     detailed-route stage, after placement and                                                               ``ir``
     timing had been judged on a grid without
     them.
===  ===========================================  ========  ===============================================  ==============================

The column change of L2 was then reviewed in its own right.

The change that sizes each loop register strip to its registers, pins the
registers before global placement and builds the grid's macro straps in
the grid stage was worked through on run 12's netlist. Global placement
and the slice stage were run on a copy of run 12's grid database (the old
grid) with four threads, and the other cases were read from the scripts
and from run 12's databases. Clock tree, routing and the new grid were not
run on the change, so hold after the tree and slack after repair are
unchecked. The fixes below are not yet in the flow, and the last column
names the run or check that will show each one.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
S1   Global placement of run 12's netlist with    serious   Grow each strip from the edge of its band that   slack report of global
     the registers pinned gives a worst slack of            faces the stage feeding it across another band,  placement; after repair not
     -111.3 ps and a total of -8,557 ps, against            and keep the change only when stage 1 to 2       run
     -33.7 and -1,638 ps in run 12's global                 slack at global placement is back near run 12's
     placement. The worst path runs from stage 1            figure.
     to stage 2 in lane 2 (-111.3 ps, -27.7 ps
     in run 12). Strips grow from the middle of
     their band, so stage 1's strips (90.18 to
     94.23 um) and stage 2's (72.09 to 75.87 um)
     stand 14.3 um apart, with stage 8's strips
     between them.
S2   A tap of the checkerboard falls inside lane  moderate  Align strips and taps so that any tap meeting a  ``fullest`` line of the slice
     1's column 14 on every second row, because             strip stands at its edge, for example by         stage log
     the columns are not aligned with the tap               shifting the strip left edge onto the tap, or
     grid, so the strip's 0.108 um tap allowance            by placing the taps of the loop areas at the
     is never used. Stage 1's strip of that                 strip edges.
     column fills its whole band (30 rows, 16
     with a tap) and holds 12 registers in 14
     free rows, which is 86%. One more register
     there, or a band one free row shorter,
     passes 90% and stops global placement.
S3   The Makefile rules of ``3_1_global.odb``     moderate  Add ``flow/slice_columns.tcl`` to the stamps of  ``make -n`` after an edit of
     and ``3_2_slice.odb`` have no stamp of                 both rules.                                      the file
     ``flow/slice_columns.tcl``. An edit of the
     column assignment rebuilds neither stage,
     and both keep the old columns.
S4   The four-lane netlist (14,167 um2 of cells   moderate  Say in the floorplan document that the frozen    floorplan script at
     with scan and 3,616 um2 of macros) fills               outline holds three lanes and drop the           ``LANES=4``
     71.5% of the frozen core of 24,875 um2, so             four-lane outline figures, or take the frozen
     the floorplan script stops above 70%. The              core only at the RTL's lane count.
     floorplan document still derives the core
     from the netlist, gives a four-lane core of
     195.21 x 162.54 um and says the same script
     writes both lane counts.
S5   The column check counts every group member   minor     Find the loop registers by their prefix in the   column check on a database
     as a loop register. The slice row of the               check, fail on any that has no group, and count  with one register out of its
     pending list reports 4,569, which is 4,347             registers and buffers apart.                     group
     registers and 222 hold buffers. A loop
     register that the name pattern misses gets
     no group, and the check still passes.
S6   The slice stage places every register again  minor     Count the registers whose place differs from     slice stage log
     without comparing with global placement. A             the one global placement used and stop on any.
     register resized to SDFHx2 (1.404 um) no
     longer fits a row with a tap at its edge,
     and a resize also changes the band heights,
     so registers would leave the logic gathered
     round them without a message.
S7   The floorplan document says                  minor     Name global placement as the stage that stops.   none needed
     ``flow/slice_place.tcl`` stops on a column
     narrower than 1.728 um. The check now sits
     in ``flow/slice_columns.tcl`` and stops
     global placement first.
===  ===========================================  ========  ===============================================  ==============================

The following cases were checked and need no change.

* The two passes agree. Of 4,347 loop registers, none has a different
  place or master in the slice stage's database than in global
  placement's.
* Global placement treats the pinned registers as fixed (7,777 fixed
  cells, 4,347 of them the registers) and leaves them SDFHx1.
* The registers stand R0 on every row after the slice stage, as they did
  before the change. Detailed placement turns those on flipped rows (2,117
  of 4,347 in run 12's placed database), and the later legalizations lock
  them.
* Every new strip has room for at least 12 HB1xp67 cells beside its
  registers, and 24 where run 12 put the most hold buffers into one
  column group (7, in lane 0's stage 8 column 13). The delay cells of the
  global-route stage join the same groups, and the buffers of its hold
  repair stay outside the strips.
* Scan stitching orders the flops by 12.96 um vertical strips and height,
  so the pinned registers change only the order inside a strip. The
  stitch was not run on the change, and the hold of the shorter scan hops
  between stacked registers waits for a clock tree.

The findings were taken up as follows.

* S1 stays as it is for now. After placement repair the same netlist ends
  at +0.3 ps and no negative slack (run 16), against -21.4 ps and -269 ps
  in run 12, with the stage 1 to stage 2 paths the worst. The strip
  position is judged again on the routed slack.
* S2 stays. The slice settings stop the flow above 90% of a strip's free
  rows, so a tap column that leaves too few rows fails loudly rather than
  spilling registers out of their column.
* S3 is fixed: both rules now carry the stamp of ``flow/slice_columns.tcl``.
* S4 is fixed: the frozen core applies at the RTL's lane count, and another
  lane count gets its core sized from its netlist. The four-lane
  floorplan has not been run since.
* S5 is fixed. The column check now gathers the registers whose names
  carry the ``loop_s`` prefix by a plain match, apart from the slice
  script's pattern, fails on any that has no column group, and counts the
  other group members apart. On run 17's final database it reports 4,347
  loop registers and no other cells in their columns. ``make
  ci-check-floorplan-fault`` takes one register out of its group in a copy
  of the placed database, and the check fails on the copy with ``FAIL loop
  register g_lane\[0\].u_lane.u_loop.loop_s1_active_reg has no column``.
  CI runs it beside the other checks of the placed database. A loop
  register whose name lost the prefix in synthesis would still go unseen.
* S6 is fixed: the slice stage counts the registers that it moves and stops
  on any in the flow. On run 12's global placement, whose registers were
  placed free, it stopped with 4,347 moved; on run 16's it moved none.
* S7 is fixed in the floorplan document.

Chain order after the clock tree
--------------------------------

The change that orders the scan chains along the clock trees after the
tree is built, clocks the macros one tree level earlier and sets the hold
margins from the routing gap (``runs/13_scan_order.rst``) was reviewed on
a copy of run 20's tree, where the order gave the same figures as in the
flow (13,622 links across leaves before, 1,642 after).

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
C1   The global-route stage puts delay cells      serious   The chain trace follows HB cells as well as      the check on run 21's global
     (HB1xp67) before scan inputs, and the                  buffers and inverters.                           route database: the old trace
     floorplan check traces chains through                                                                   fails all nine chains, the new
     buffers and inverters only, so every                                                                    one passes
     chain of the final database fails it.
C2   The order along the tree leaves 310 links    moderate  Buffer each link over 20 um beside its launch    the clock-tree stage's link
     over 20 um (127 um the longest) and chain              flop and repair slew right after the order.      report in runs 25 and 26
     ends of up to 275 um, hung on functional
     outputs. Before any repair the worst slew
     was 776 ps and setup at SS -93.5 ps.
C3   The synchronizer pattern ``*first_stage``    moderate  Match ``*first_stage*``.                         the floorplan check, and
     never matches ``first_stage_reg``, so                                                                   ``make ci-check-scan-guard``
     neither the stitch nor the check keeps a                                                                (the guard seen failing with
     first stage off a chain end.                                                                            the old pattern)
C4   The buffers left unloaded are sorted by      minor     Sort them by name.                               runs 25 and 26
     handle, whose order can differ from one
     session to the next.
C5   A hold endpoint at an output port would      minor     Skip ports before the lookup.                    reading of the two scripts
     stop the delay-cell step and the hold table
     on a NULL instance. The worst port hold at
     FF is 50.5 ps, so it is not reached.
C6   The integration notes give 1,862 flops a     minor     Correct the texts.                               the documents
     chain, and the floorplan notes 21.6 um
     strips and say every pair of flops shares a
     leaf or its parent.
C7   The delay-cell step no longer names its      minor     Record the run.                                  ``runs/13_scan_order.rst``
     pins, and the measurements had no record.
===  ===========================================  ========  ===============================================  ==============================

The following cases were checked and need no change. Every chain stays on
one clock, chains 0 to 7 hold 1,861 or 1,862 flops and chain 8 holds 310.
The walk reaches each flop once, and a clock structure that it misses
stops the stage, which is how the first run of the macro change was
caught. No net is left with two drivers, two scan inputs or none, and a
buffer is removed only when nothing else hangs on its output. The shift
simulation traces each chain's length and inversion from the netlist, so
it takes any order. Same-leaf scan links keep at least 10 ps of hold at
FF after the order.

The findings were first taken up as follows. C1, C3 in the check, C6 and C7 were
fixed. C2, C3 in the flow, C4 and C5 change the clock-tree stage and are
left for the next run of the flow, since run 21 was already routing, and
stay open. Run 22's global-route stage repaired the slew of the long
links: sign-off's ``electrical`` check passed on its final database, with
a worst slew of 306 ps against 320 ps, and ``crossings`` passed, with no
chain ending on a first stage. Run 22 repeated run 21's link counts, chain
lengths and delay cells, so the handle order of C4 did not change its
result there.

The rest were fixed in the flow with the four-lane derivative and first
built in runs 25 and 26. The stitch and the order share one guard, which
matches the register names, and ``make ci-check-scan-guard`` shows it
failing when the old pattern is put back. Buffers left unloaded are
removed in name order. The delay-cell step and the hold table skip port
endpoints before the instance lookup, which no run has reached yet. After
the order, each link over 20 um gets a BUFx2 beside its launch flop
through the resizer, whose slew repair does not see a driver made
directly in the database, and the slew is repaired at once. On the
three-lane placement (run 25) 324 links and 9 chain ends were buffered,
the worst slew at their loads fell from 569 ps to 303 ps, and setup at SS
before the timing repair from -93.5 ps to -44.6 ps.

Review of the four-lane derivative
----------------------------------

The plan for the four-lane derivative was read once more after release
1.1, against the requirements and the three-lane block's run records.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
D1   Views renamed to ``sassuolo_sd_4lane``       serious   The derivative is signed off and handed off as   the derivative's sign-off run
     would hand off a GDS top cell and a netlist            ``sassuolo_sd``, its lane count set by a define  on the views that it hands off
     module that no DRC, LVS or bench run saw,              in ``design_4lane.json``, with its views in      (run 26), the integration
     and no RTL module of that name exists.                 ``views/4lane/``. A chip holds one               notes
                                                            configuration.
D2   The four-lane detailed route can need 40     serious   The route starts only from a global route with   the route stage's memory cap
     to 48 GB (estimate) on a 48 GiB machine,               no overflow, runs alone under a memory cap       (``scripts/memory_cap.sh``),
     and a route killed by the kernel after an              that stops it with a message, and its first      run 26's record
     hour leaves no result.                                 iteration's peak is recorded.
D3   With the 50 um bump array the four-lane      serious   The drop is estimated at the floorplan, both     the drop estimate
     core gets the same nine VDD bumps for                  alignments are tried, and the pitch that         (``scripts/drop_estimate.tcl``,
     about 36% more current, 2.03% on VDD                   carries it with margin is chosen: 45 um, VDD     floorplan notes), sign-off
     (estimate). The plan also counted the                  on the core centre, 1.33% and 1.39%              ``ir`` on run 26
     nine macros at 15.0 mW for the drop,                   (estimate). The macros' allowance is added to
     where sign-off adds that allowance to                  their Liberty power, as sign-off does.
     their Liberty power.
D4   The long-wire budget missed the packer's     moderate  Each long path is budgeted in the floorplan      ``make long-paths`` and
     delivered-window report to the                         notes from run 23's routed figures before the    ``make long-paths-placed`` on
     distributor (about 300 um) and lane 0's                first placement, and reported by name at global  run 26
     beat handshake with the packer (about 2 x              placement and after placement.
     150 um).
D5   The define changes the RTL file, so every    minor     The three-lane block is rebuilt from the         run 25
     stage of the three-lane block is built                 changed sources, compared with release 1.1's
     again.                                                 databases and views, and signed off again
                                                            where they differ.
===  ===========================================  ========  ===============================================  ==============================

Found at the four-lane closure
------------------------------

Three findings came from closing the four-lane derivative and preparing
release 1.2.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
E1   At four lanes, lane 0's ``buffer_release``   moderate  None in the design, which is correct. The        open: no bench run holds
     stuck at 1 survives every bench run. Lane              locked testbench would need a check that, in     ``in_ready`` to a window
     0 takes only the even I windows, so its                ``workload`` at four lanes, every beat refused   count, and the case data
     16 slots span 32 window numbers, and the               after the first one opens a window at least 27   cannot add one
     out-of-order bound lets window n+32 open               numbers above the oldest window still missing
     only after window n's beat 0 has left.                 a beat. A trial of that check in a scratch
     The slot count never binds, so the mutant              copy of the bench failed on the mutant (beat
     changes no output beat. Its free count                 237 refused with window 0 the oldest) and
     wraps and refuses single beats, which no               passed on the design.
     bench check sees.
E2   Hold at FF before the ECO: +1.9 ps at four   serious   Global route keeps 22 ps of hold before a chain  global route on runs 25 and
     lanes on a scan link into a split clock                head launched by a ``scan_in`` port and before   26's clock-tree databases
     leaf from a register outside it (14.9 ps               a scan link into a split clock leaf from a       (delay cells at all three
     lost in routing, 9.6 ps of it on the split             register outside it, against 15 ps for other     short endpoints), run 27
     buffer's feed wire), and +5.6 ps at three              scan inputs, whose loss stayed under 7.1 ps.
     lanes on a chain head from ``scan_in[3]``
     (13.8 ps lost).
E3   ``signoff lock`` in a checkout of release    moderate  The release notes say, with each release's       ``signoff lock`` and
     1.0 (``0168a42``) or 1.1 (``8ece327``)                 rebuild steps, that its checkout fails the       ``signoff run --only lock`` in
     beside the current lock ends ``LOCK                    lock beside the current lock and why, and what   checkouts of both commits,
     FAIL``, since the four-lane limits joined              its sign-off gives with and without the lock     beside the lock and away
     the lock after both releases. The README               beside it.                                       from it
     said release 1.0 still passed.
===  ===========================================  ========  ===============================================  ==============================

Review of the output-stall ECO
------------------------------

The plan for the output-stall event, a functional ECO on release 1.2's
routed databases of both blocks, was read after release 1.2 against the
requirements. S4 and S6 are covered by the bench runs ``out_stall`` and
``out_stall_resets``. The layout findings S1 to S3, S5 and S7 to S14 concern
the ECO stage in ``eco/out_stall``, which runs at commit ``1c12a8f``.
Revision 0x02 is laid out from its RTL by the flow, so they apply to no
block that is handed off. S7 and S8 came from the ECO's trials in run 28,
S9 to S13 from run 30, and S14 from run 31.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
S1   The start database is filled, so with every  serious   The ECO removes the fillers first and fills      the ECOs' ``frozen`` placement
     start cell locked no new cell finds a free             again at its end. Each new cell gets its site    figures (cells moved 0) and
     site, and the plan linked scan and clock to            and is placed before its chain link and its      their scan shift simulation.
     new cells before they had places.                      clock gate are made.                             ECO stage only.
S2   The global router records only the edits     serious   The ECO opens with the released guides, starts   the ECOs' ``routing`` and
     made after ``-start_incremental``, so the              the incremental session before its first edit    ``lvs`` checks and their
     new nets get no guides and detailed routing            and makes every edit inside it, then destroys    nets-rerouted figure. ECO
     leaves them open.                                      the changed nets' wires and ends the session.    stage only.
S3   A new cell on a filler site under another    serious   A site is taken only where M1 and the M2 tracks  the ECOs' router logs (no
     net's M1 wire shorts it or finds no access             over the pins are free of other nets. Otherwise  DRT-1231 left) and ``drc``. ECO
     on M2. DRT-1231 stops the router, and                  the blocking nets' wires are destroyed or the    stage only.
     destroying the cell's own nets does not                cell moves, and those nets count as rerouted.
     clear it.
S4   With the stretch and level on the core       moderate  The stretch and level are reset by the control   the bench's core-reset cases
     reset, a core reset one or two edges after             reset synchronized to ``clk``, so a stall of 64  (a core reset at several
     the count reaches 64 leaves a 1.25 to 2.5              edges always sets the flag. The interface        offsets after the 64th stalled
     ns pulse, which ``ctl_clk`` catches in 25              description says so.                             edge), run ``out_stall_resets``.
     to 50% of its phases.
S5   ``out_ready`` already sets the packer's      moderate  The stall gate sits beside the ``out_ready``     the ECOs' ``slack`` and
     tightest paths (the ``out_valid`` register             input buffer, and the count's gate hangs on a    ``ports`` checks, and their
     and the ``out_data`` gate enable). The ECO             leaf without port registers. Every path through  port-register skew against
     loads that net, the ``out_valid`` output               a net or leaf whose load changed is timed and    release 1.2. ECO stage only.
     and a leaf of port registers, so repairing             repaired.
     only the new paths can leave an old one
     short.
S6   The held event stays high for the stretch    minor     The interface description states the window.     the bench's clears inside and
     and the synchronizer latency after a stall             The stretch starts when the count reaches 64.    outside the window, run 28.
     ends (about 35 ns), so a clear written then
     meets an active set.
S7   Read back from the routed database, the      serious   The ECO's router runs in a scratch session in    run 28, trials 3 and 4: 2,861
     released clock wires break their own                   which every other net is special, its wires      violations after the first
     non-default spacing beside the rails and               held as special wires, and only the changed      pass, then 69; run 30, trial
     the clock gates' pins in the router's eyes,            nets are routed; their wires are copied back.    9: 0 violations, 6.4 minutes.
     and it cannot mend wires it does not route.            The clock rules stay on.
S8   A released register linked behind a new one  serious   Closed by the scratch route (S7), in which no    run 30: no DRT-1231 in any
     gets a scan input without access, which                released wire moves; the stage still moves a     trial.
     stops the router with DRT-1231 in its                  new cell or takes the wires off the nets over
     second pass.                                           a released cell where the router names a pin.
S9   OpenDB's wire path iterator leaves out the   serious   The stage reads the patches from a DEF for its   run 30, trial 10: 8 shorts,
     router's patch rectangles, and extraction              site search and the held wires, extracts in a    16,426 V1 enclosure markers,
     takes them out of every wire of the                    session of its own, and stops if a released      53,158 nets rerouted; the
     session that runs it, so the ECO lost                  patch is missing from its final DEF.             ECO's ``drc``, ``lvs`` and
     128,928 released patches and placed cells                                                               ``frozen`` checks.
     under others.
S10  The scan flops and clock gates have M2 and   serious   Each site is checked against the new cell's own  run 30, trial 10's ``lvs``
     V1 inside them, which a released M2 wire               M2 and V1 with an M2 spacing around them.        shorts; the ECOs' ``lvs``.
     over the site shorts.
S11  A new clock gate drives its registers        moderate  ICGx5 for the new gates, estimated loads on the  run 30, trial 9: -33.8 ps of
     directly, where a released gate drives a               new nets, and a second hold round on the         hold at SS; the ECOs'
     buffer: the ICGx1 gave 182 ps of slew and              routed, extracted database.                      ``slack`` and ``clocks``.
     left hold 34 ps short after routing.
S12  Linking new registers to their nearest       moderate  Each chain takes new registers up to an even     run 30, trials 10 and 16; the
     neighbours unbalances the chains (1,861 to             length, and a buffer beside the register taken   project's floorplan check and
     1,868), and the regional chains then need              over drives a far link.                          the ECOs' ``slack``.
     links of up to 78 um, which loaded a loop
     register's output (-29.7 ps of setup).
S13  The scratch router holds the released        minor     Open. The new wires keep the LEF's spacing to    weakness, listed.
     wires as special wires, so new wires keep              the released clock wires.
     only the LEF's spacing to released clock
     wires, not the clock's double spacing.
S14  The router does not judge corner-spacing     serious   After each routing pass the router's checker     run 30, trial 17's ``routing``
     and end-of-line rules against special                  reads the copied routes with every net plain     and ``drc``; run 31: 86, 16,
     wires, so the scratch route left 80 such               (``eco/out_stall/eco_check.tcl``), and the nets  9 and 9 markers in four
     markers between new and held wires at                  that its markers name stay plain nets with       passes at three lanes, each
     three lanes, and a new cell's pin broke an             their wires in the next pass, for the router     left one read as clean by the
     end-of-line rule of a held wire. Taking the            to mend. A marker on wires that the router       router in a pass that kept its
     named nets' wires off and routing them                 keeps as they are is written down, and           nets plain.
     again met other held wires (86, 44, 38                 sign-off judges it.
     markers in three passes).
===  ===========================================  ========  ===============================================  ==============================

Review of revision 0x02
-----------------------

Two faults were shown on release 1.2 and on the output-stall ECO, and
revision 0x02 mends both in the RTL and the constraints, laid out afresh
by the flow.

===  ===========================================  ========  ===============================================  ==============================
id   failing case                                 severity  fix                                              covered by
===  ===========================================  ========  ===============================================  ==============================
S15  With the radius-event stretch and level on   moderate  The stretch and level are reset by the control   bench run ``out_stall_resets``
     the core reset, a core reset one to three              reset synchronized to ``clk``, as the            (its radius case: one event, a
     core cycles after a single radius event                output-stall stretch is (S4). The lanes make no  core reset one to four cycles
     leaves a 1.25 to 3.75 ns pulse, which                  radius event during a core reset. Every other    later, eight ``ctl_clk``
     ``ctl_clk`` catches in 2 to 6 of 8 phases,             event or status that the core holds for the      phases), and the fault case
     so ``RADIUS_EMPTY`` stays 0.                           control side was checked: the profile            ``radius_stretch_core_reset``
                                                            acknowledge is on the control reset (R9), and    in sign-off's ``faults``.
                                                            the core reset status is the reset itself.
S16  The shift constraints held ``scan_en`` at    serious   ``constraints/shift.sdc`` leaves ``scan_en``     sign-off's ``slack`` in
     1, and OpenSTA passes no clock through a               free, at the scan budget, so every register is   ``shift`` at SS and FF; the
     clock gate whose test enable is held at 1,             timed in shift mode. The flow repairs hold at    constraint check in ``shift``,
     so the shift mode timed 4,626 of 15,201                the scan enables after the tree, and its         seen failing on a held scan
     flops at three lanes, and the flow's                   constraint check judges ``shift`` as well,       enable (18,632 unconstrained
     constraint check judged ``func`` only.                 whose unconstrained endpoints show such          endpoints, ``make
                                                            registers.                                       ci-check-shift-fault``).
S17  The tree step's split of slow clock leaves   serious   The routed ECO stage moves each register more    sign-off's ``clocks`` (slew at
     takes the registers beyond the widest gap              than 40 um from the driver of a clock net with   TT) on run 33's four-lane
     in distance from the driver, which can lie             a register over 70 ps of slew at SS to the       block: 118 ps, 4 of 19,821
     on two sides of it: at four lanes one                  nearest buffer under the same clock gate, and    pins over before the move;
     split buffer drove four registers 20 um                routes the two nets again. The split itself is   none of them after it (run
     away and one 125 um away (118 ps of clock              unchanged, so that run 32's three-lane block,    34).
     slew at TT, limit 60 ps).                              where it moves nothing, stays as built.
S18  Routed parasitics took one pin 0.7 ps over   minor     The routed ECO stage swaps the driver of each    sign-off's ``electrical`` (slew
     the slew limit at SS that repair had met               pin over the slew limit to its faster            at SS) on run 33's four-lane
     on estimates: ``place11634/A``, 70 um from             threshold flavour, flops included, which keeps   block: 320.7 ps against 320
     a scan flop with eight loads, at 320.7 ps.             every wire (279.0 ps there in the flow's         ps before the swap, met after
                                                            timer).                                          it (run 34).
S19  After the ECO stage's clock move, which      minor     The finish stage times the final wires at TT     sign-off's ``clocks`` (slew at
     reroutes the whole die, three far                      and swaps the driver of each clock net with a    TT) on run 34's four-lane
     registers of another clock leaf of lane 0              register clock pin over 60 ps to its faster      route before the swap: 60.863
     read 60.9 ps of clock slew at TT (limit                threshold flavour, which keeps every wire        ps, 3 of 19,821 pins over;
     60 ps). They read 64.5 ps at SS, under                 (59.5 ps there in the flow's timer, setup and    59.542 ps after it.
     the ECO stage's 70 ps threshold there.                 hold slack unchanged at SS and FF).
                                                            ``flow/clock_swap.tcl`` applies the swaps to
                                                            the database saved before extraction, which
                                                            drops the router's patches.
===  ===========================================  ========  ===============================================  ==============================
