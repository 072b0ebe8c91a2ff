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
