Sassuolo-SD block specification
================================

Sassuolo-SD is the soft-output list sequence detector of the E-band
backhaul modem. It takes whitened samples from the equalizer, detects the
I and Q rails as two independent PAM-4 sequences with a breadth-first list
search over a six-symbol interference history, and sends max-log LLRs to
the LDPC decoder. The modem carries two instances, one for each
polarization. The block is one flat ASAP7 layout clocked at 800 MHz, with
seven SRAM macros at the default of three lanes (nine with four).

The search is a breadth-first form of the list sphere decoding of *VLSI
Implementation of the List Sphere Algorithm* (section II, with the max-log
LLRs of its section I), applied to a sequence instead of a MIMO channel.
The triangular channel matrix becomes the tap vector of the residual
intersymbol interference, and each level of the tree is one
symbol period. The reference model in ``model/`` is the bit-exact
statement of everything in the sections on arithmetic below. Ports,
registers, handshakes and resets are in the interface description
(``doc/interface.rst``).

Data flow and rates
-------------------

A beat on the sample port carries two complex samples. The window
distributor splits each beat into the I stream and the Q stream. Stream
sample ``s`` is carried by beat ``s / 2`` (integer division), so beat
``b`` carries samples ``2b`` and ``2b + 1`` of both streams.

Each stream is cut into windows of 32 samples. Window ``n`` covers stream
samples ``24n - 6`` to ``24n + 25``, and window position ``p`` (0 to 31)
holds sample ``24n - 6 + p``. Positions 0 to 5 are the head, which only
builds up the interference history, positions 6 to 29 are delivered, and
positions 30 and 31 are the tail. Consecutive windows overlap by 8
samples, so beats ``12n - 3`` to ``12n`` carry samples of windows ``n - 1``
and ``n``. Every window starts on a beat boundary.

Window 0 after a core reset has no head. It starts at position 6 (sample
0), its buffer words for positions 0 to 5 are never read, and it is
complete after beat 12. Window numbers count from 0 after each core reset
and wrap at 4,096. Only the first window after a reset is a window 0 in
this sense: window 4,096 has a head like any other.

Windows are dealt one at a time in the sequence I0, Q0, I1, Q1 and so on.
Sequence index ``k = 2n + q`` (``q`` is 0 for I and 1 for Q) goes to lane
``k mod LANES``. Here ``n`` counts windows since the core reset and does not
wrap with the window number, so with three lanes the dealing goes on round
the lanes across the wrap. With four lanes every beat writes each lane's buffer at
most once. With three lanes, 4 of every 12 beats write two windows of one
lane, and the distributor spends two cycles on such a beat (12 beats in 16
cycles, against the 0.5625 beats a cycle that three lanes consume).

A lane retires one search level a cycle. A window has 32 levels and
delivers 24 symbols, so a lane delivers 24 symbols every 32 cycles, which
is 750 real symbols per 1,000 cycles. Four lanes deliver 3,000 symbols per
1,000 cycles (1.2 GBaud of 16-QAM at 800 MHz, 4.8 Gb/s). The output port
can send a beat every cycle, and the input port takes one every cycle with
four lanes and 12 beats in 16 cycles with three. Back-pressure works in
both directions.

Lane count
~~~~~~~~~~

The lane count moves the size most. The first synthesis (Yosys, ASAP7 SS
Liberty, before scan insertion, from the RTL at commit ``a880fb6``)
counted:

=======  ======  ===============  ==============================
lanes    cells   cell area (um2)  throughput (symbols/1,000 cycles)
=======  ======  ===============  ==============================
4        86,935  12,721           3,000
3        66,516  9,736            2,250
=======  ======  ===============  ==============================

Three lanes come nearer the planned 51,000 cells, so ``LANES`` defaults to
3. The block then delivers 2.25 real symbols a cycle, which is 1.8 Gsymbol/s
or 0.9 GBaud of 16-QAM (3.6 Gb/s) at 800 MHz. Four lanes stay available
through the parameter.

The profile index and the gain of the beat that carries a window's first
delivered sample (beat ``12n``) apply to the whole window, to its I and Q
rails alike.

Arithmetic
----------

Formats
~~~~~~~

========================  ======================================  ===========
quantity                  format                                  bits
========================  ======================================  ===========
sample ``y``              two's complement                        8
tap ``h0`` to ``h6``      two's complement, 4 bits finer than y   12
gain ``g``                unsigned, 8 fraction bits               10
base radius               unsigned                                16
LLR scale                 unsigned                                8
path metric               unsigned, saturating at 65,535          16
LLR                       two's complement, -31 to 31             6
========================  ======================================  ===========

Symbols are ``-3, -1, +1, +3``. Every shift right truncates.

Window radius
~~~~~~~~~~~~~

The radius of a window is ``min(65535, (base_radius * g) >> 8)``, taken
from the profile that the window names and the gain of beat ``12n``.

One level
~~~~~~~~~

A window holds up to four survivors, numbered 0 to 3. Each has a valid
bit, a path metric ``m`` and a history of its last six symbols. A history
position before the window's first level is empty and contributes zero.
The first level of a window (level 0, or level 6 for window 0) starts with
survivor 0 valid, metric 0 and an empty history, and survivors 1 to 3
invalid.

At level ``t``, with sample ``y = y_t`` and the taps of the window's rail,
each valid survivor ``i`` with history symbols ``s_{t-1}`` to ``s_{t-6}``
forms:

1. the residual ``r = 16*y - (h1*s_{t-1} + h2*s_{t-2} + ... + h6*s_{t-6})``,
   exact in 17 bits;
2. for each symbol ``s``, the error ``e(s) = r - h0*s`` and the distance
   ``d(s) = |e(s)|``;
3. child 0, the symbol of smallest ``d``, and child 1, the symbol of
   smallest ``d`` among the other three, with ties going to the lower
   symbol in both cases (so ``h0 = 0`` gives children -3 and -1);
4. for each child, the branch metric ``min(d >> 4, 256)^2`` and the
   candidate metric ``min(65535, m + branch)``.

The clamp at 256 is the smallest magnitude whose square alone saturates
the metric, so it never changes a result. Candidate ``c = 2i + child``
is valid when survivor ``i`` is valid. Because child 0 is never farther
than child 1, candidate ``2i`` never has a larger metric than ``2i + 1``.

Selection and pruning
~~~~~~~~~~~~~~~~~~~~~

The valid candidates are ordered by metric, ties by the lower candidate
index, and the first four (or fewer) become the new survivors 0, 1, 2 and
3 in that order. The stored survivor order is therefore ascending metric,
and survivor 0 is the best path.

Survivors 1 to 3 whose metric exceeds the radius are made invalid.
Survivor 0 is always kept. When its metric exceeds the radius the radius
has removed every candidate, the single best one is kept, and the event
``RADIUS_EMPTY`` is raised.

Finally the metric of survivor 0 is subtracted from every valid survivor
(renormalization), so survivor 0 ends each level with metric 0. Each new
survivor records its parent index (back-pointer) and its new symbol, and
its history is the parent's history shifted by one with the new symbol in
front.

LLRs
~~~~

After level 31 the window has up to four final paths, each traced back
through the back-pointers to its symbols at levels 6 to 29. Symbols carry
Gray labels ``{b0, b1}``:

=======  ======
symbol   label
=======  ======
-3       00
-1       01
+1       11
+3       10
=======  ======

With ``scale`` from the profile, each valid final survivor ``i`` has the
scaled metric ``q_i = min(31, (m_i * scale) >> 6)``. For a level ``t`` and
a label bit ``b``, the magnitude is the smallest ``q_i`` over valid paths
whose bit differs from the bit of path 0, or 31 when every valid path
agrees. The LLR is the magnitude when path 0's bit is 0 and its negation
when it is 1.

Output beats
~~~~~~~~~~~~

A window gives 48 LLRs in six beats. Beat ``k`` (0 to 5) holds levels
``6 + 4k`` to ``9 + 4k``, and LLR ``j`` (0 to 7) of a beat is bit ``j mod 2``
of level ``6 + 4k + j / 2``. The beats of a window leave in the order 5,
4, 3, 2, 1, 0. Beats of different windows interleave, and the decoder
reorders them by tag.

Out-of-order bound
~~~~~~~~~~~~~~~~~~

Let ``n_old`` be the oldest window number that still has an undelivered
beat. No beat leaves with a window number more than 31 above ``n_old``
(modulo 4,096), so a decoder that buffers 32 window numbers never waits
for a beat that is stuck behind one it cannot take. The distributor
enforces the bound: it accepts the beat that starts window ``n`` (beat
``12n - 3``, or beat 0 for window 0) only while ``n - n_old`` is at most
31. The bound costs no throughput, because a window spends about 19 window
numbers of time in the block when the output runs freely.

Profiles
--------

The profile table holds 64 words of 256 bits:

===========  =====================================
bits         field
===========  =====================================
11:0         I rail ``h0`` (main cursor)
23:12 ...    I rail ``h1`` to ``h6``, 12 bits each
83:72        I rail ``h6``
95:84        Q rail ``h0``
167:156      Q rail ``h6``
183:168      base radius
191:184      LLR scale
255:192      not used; stored and read back
===========  =====================================

Tap ``hj`` of the I rail is in bits ``12j + 11`` to ``12j`` and of the Q
rail in bits ``84 + 12j + 11`` to ``84 + 12j``.

A window fetches its taps once, when it is the oldest queued window of
its lane with a known profile index, and keeps them until it ends. A
profile write to entry ``x`` is held while any window that the block has
accepted (its beat ``12n`` has been taken) and that has not fetched its
taps names entry ``x``. A window therefore sees every write carried out at
or before the edge that accepts its beat ``12n``, and none carried out
later. Rewrite only an entry that the stream no longer
selects: a stream that keeps naming it holds the write for as long as it
does.

Units
-----

==================  ==========================  ===========================================
unit                module (instance)           function
==================  ==========================  ===========================================
window distributor  ``window_distributor``      splits beats, cuts windows, writes the lane
                    (``u_dist``)                buffers, queues each window's sideband
profile table       ``profile_table``           64 profile words in the single-port macro,
                    (``u_profile``)             served round-robin to the lanes, then to
                                                the register block
detector lane (x4)  ``detector_lane``           window buffer, slot scheduler, tap slot
                    (``g_lane[i].u_lane``)      registers, search loop, survivor memory
list and LLR stage  ``llr_stage``               traceback and LLRs, two levels a cycle
                    (inside each lane)
output packer       ``output_packer``           takes finished beats round-robin and drives
                    (``u_pack``)                the output port
register block      ``reg_block`` (``u_regs``)  register port, profile staging, status
crossings           ``cdc_bridge`` (``u_cdc``)  profile handshake and status synchronizers
wrappers            ``clock_gate``,             the only places where kit cells and macros
                    ``sync_cell``,              are instantiated
                    ``ram_2p_64x64``,
                    ``ram_2p_128x64``,
                    ``ram_1p_64x256``
==================  ==========================  ===========================================

The lane count is the top-level parameter ``LANES`` (4 or 3).

Search loop
~~~~~~~~~~~

Each lane runs eight windows at once, one in each of eight loop slots. The
loop has eight register stages and a window's state goes once round the
loop per level, so the survivor recurrence closes in exactly eight cycles
and the lane retires one level every cycle. Registers of the loop carry
the prefix ``loop_``.

=====  ============================================================
stage  work
=====  ============================================================
1      finish the residual from the carry-save interference terms and
       pick the slot's main cursor
2      slice against the main cursor, form the two child distances,
       truncate and clamp them
3      square the distances and add them to the parent metrics
4      rank the eight candidates and pick the slot's radius
5      select the best four in order, prune by radius, renormalize,
       shift the histories and form the survivor memory word
6      carry the state
7      finish the level, admit a new window into the slot and read
       the window buffer
8      form the interference terms of the next level and the scaled
       sample in carry-save form
=====  ============================================================

The ranking compares every pair of valid candidates in one step, and the
rank of a candidate is the number of candidates ahead of it. The two
children of one parent need no comparator, since child 0 is always ahead.
This replaces the five compare-exchange levels that a sorted merge of
four pairs needs with one comparator level, a 3-bit count and a one-hot
select, so the ranking fits stage 4 and the selection stage 5. Stage 6
holds no logic of its own. It keeps the recurrence at eight cycles, which
the interleaving of eight windows needs, and gives the wires between the
folded stages a cycle of their own.

Window entry
~~~~~~~~~~~~

Each lane keeps the sideband of its queued windows in order. As soon as
the oldest queued window's profile index is known, the lane fetches its
tap set into a next-window register, computes ``3h`` for every tap and the
radius there, and holds it. A window enters a loop slot when its samples
are all in the buffer, its next-window register is loaded, and a survivor
memory region and a final-state register are free. Entry copies the
next-window register into the tap slot register of the slot, which is
written once a window and clock-gated. A slot that finishes level 31
takes its next window in the following rotation, so a loaded lane has no
idle slot.

When level 31 ends, the four final metrics, their valid bits, the
window's tag and its LLR scale go into the final-state register. The LLR
stage traces the window, frees its survivor memory region and final-state
register, and holds at most two finished beats for the packer. The pool
has nine final-state registers. A window's survivor memory region is the
index of its final-state register, so regions 0 to 8 of the 16 are in use.
The final metrics are held clamped at 2,048, which changes no LLR, since
any metric of 2,048 or more scales to the clip value at every scale other
than zero. With the output port stalled, the lanes fill their final-state
pools, and ``in_ready`` falls when the next window would pass the
out-of-order bound. The loop never stops inside a window.

Memories
--------

===============  ======================  =====  =========  ==========================================
memory           macro                   count  words      use
===============  ======================  =====  =========  ==========================================
window buffer    ``fakeregfile_64x64``   lane   64 x 64    16 window slots of 4 words
survivor memory  ``fakeregfile_128x64``  lane   128 x 64   16 regions of 8 words, 4 levels a word
profile table    ``fakeram7_64x256``     one    64 x 256   one profile an entry
===============  ======================  =====  =========  ==========================================

Window buffer slot ``w`` holds position ``p`` in word ``4w + p / 8``,
bits ``8(p mod 8) + 7`` to ``8(p mod 8)``, written with 16-bit masks.
Survivor memory region ``g`` holds level ``t`` in word ``8g + t / 4``,
bits ``16(t mod 4) + 15`` to ``16(t mod 4)``, where survivor ``i`` takes
bits ``4i + 3`` to ``4i`` of the field as its back-pointer (upper two
bits) and symbol code (lower two bits, ``(s + 3) / 2``).

A window buffer slot is written only while no loop slot owns it, and a
survivor memory region is read only after its last level is written, so
no read meets a write on one address. Each macro model returns an unknown
word on such a collision, so that a fault shows in simulation. Both ports
of every macro are clocked on the rising edge of ``clk``, and a macro
model stops the simulation with an error when its write clock rises while
its read clock is low. The macros'
Liberty views are typical only, so every figure that rests on them is an
estimate, and their timing carries a 10% derate.

Clocks, resets and modes
------------------------

===========  ===========  ====================  ==========
clock        port         functional            scan shift
===========  ===========  ====================  ==========
``clk``      ``clk``      1.25 ns (800 MHz)     10 ns
``ctl_clk``  ``ctl_clk``  5.0 ns, asynchronous  10 ns
===========  ===========  ====================  ==========

The clocks may have any phase and drift, and each may run slower, ``clk``
down to 400 MHz and ``ctl_clk`` down to 100 MHz.

The modes are ``func`` and ``shift``. Scan is full scan with nine chains,
eight on ``clk`` and one on ``ctl_clk``, each within one clock, and no
chain ends on the first stage of a synchronizer. ASAP7 scan flip-flops
have no asynchronous reset, so every register resets synchronously, behind
a reset synchronizer of its own domain.

Only the profile word crosses between the clocks as a multi-bit value,
under a four-phase handshake. Every other crossing is one bit through a
two-stage synchronizer.

Clock gating
~~~~~~~~~~~~

Every register group of four or more bits that holds its value under an
enable is behind a ``clock_gate`` (the kit's ICG) whose test enable is
``scan_en``. A group is the registers of one module that load under one
enable, and groups with the same enable share a gate (the lane's
``pool_next`` and its queue's ``head_pointer`` both load on ``take``). The
gate enable of every group that resets includes its synchronized reset, so
the reset reaches the group while its own enable is low. Groups with no
reset (tap slots, beat data, profile staging) are gated by their enable
alone. The threshold is four bits because an ICGx1 (0.262 um2) costs about
as much as the hold multiplexers of two or three bits.

Narrower groups and registers that load every cycle stay on the free clock:

==============  ======================================  ==================  ======================================
unit            registers                               bits                reason
==============  ======================================  ==================  ======================================
search loop     ``loop_*`` stage registers,             1,449 a lane        load every cycle
                ``buffer_release``
tap slots       ``ring``                                8                   rotates every cycle
next-window     ``tap_index``, ``step``                 6, 3                load every cycle
next-window     ``state``, ``tap_req``                  2, 1                narrow
LLR stage       ``phase``, ``step``, ``word``,          2, 2, 3, 3          narrow, each with an enable of its own
                ``data_word``
LLR stage       ``fifo_count``, ``beat_valid``,         2, 1, 1             load every cycle
                ``data_valid``
distributor     ``outstanding``                         32 entries of 2     narrow, each entry with its own enable
distributor     ``in_ready``, ``stage_valid``,          1 each, or 1 a      load every cycle
                ``stage_late``, lane strobes            lane
packer          ``last_served``                         2                   narrow
packer          ``out_valid``, ``skid_valid``,          1 each              narrow
                ``stalled``
packer          ``delivered_*``                         7                   load every cycle
profile table   ``last_served``                         2                   narrow
profile table   ``lane_reading``, ``tap_valid``,        1 a lane, 1         load every cycle
                ``lane_delivered``, command flags
register block  ``reg_rdata``                           32                  loads every cycle, zero outside the
                                                                            acknowledge
register block  port handshake, ``run``, event flags    1 each              narrow
crossings       ``stretch_level``, ``stall_level``      1 each              narrow
crossings       synchronizer stages (``sync_cell``)     9 x 2               load every cycle
==============  ======================================  ==================  ======================================

Synthesis recodes the two-bit ``state`` and ``phase`` machines one-hot, so
they count four flip-flops each in the netlist.

The rule puts this share of the synthesized flip-flops behind a gate, and
the floor below it is what the gating report holds the block to:

=======  ==============  =====  ======
lanes    gated flops     share  floor
=======  ==============  =====  ======
3        10,586/15,217   69.6%  69.5%
4        13,707/19,821   69.2%  69.0%
=======  ==============  =====  ======

``scripts/clock_gating_report.tcl`` traces the clock pin of every flip-flop
through buffers and inverters to an ICG, prints the share for each
top-level unit, and fails when the whole block is below the floor of its
lane count. Run it on a netlist or database by naming the file in
``GATING_INPUT``.

Floorplan
---------

The floorplan is derived in ``doc/floorplan.rst``.

RTL freeze
----------

The RTL was first frozen at commit ``63177c3``, the RTL of layout runs 5
to 16, then at commit ``3da9e03`` after the clock gating change below, the
RTL of releases 1.1 and 1.2. It is now frozen at commit ``a63d422``, the
RTL of revision 0x02 (release 1.3). An RTL change needs a reason from a
report, a review finding or a failing test, and the run record that gives
the reason names the change.

The change comes from the layout review's clock gating finding. Pointers, counters and the
stream position of the distributor, the lanes' queues and pool counters,
the LLR stage and the radius-event stretch ran on the free clock, which
did not meet the specification's full clock gating. Commit ``e869907`` puts
every such group of four or more bits behind a gate, as the clock gating
rule above states. It adds 34 gates (271 in all) and gates 402 more
flip-flops, and every output is unchanged at every cycle. Synthesis then
counts 65,807 cells, against 66,516 at the freeze.

Revision 0x02 makes two changes. It adds the output-stall event
(``EVENTS.OUT_STALL``): a count of stalled edges in the packer, a stretch
and a synchronizer of its own in the crossings, a sticky flag in the
register block, and revision 0x02 in ``ID``. It also resets the
radius-event stretch by the control reset synchronized to ``clk`` rather
than by the core reset, as the output-stall stretch is. A core reset that
took effect within three core cycles of a radius event cut the held level
to a pulse of 1.25 to 3.75 ns, which the synchronizer on ``ctl_clk``
caught only at some phases, so ``RADIUS_EMPTY`` could stay 0 (design
review finding S15, bench run ``radius_reset``). Synthesis then counts
65,745 cells and 15,217 flip-flops at three lanes, and 85,694 cells and
19,821 flip-flops at four. The outline is unchanged.

The freeze also fixes the outline that 56% starting utilization gave at
three lanes. ``scripts/check_floorplan.tcl`` fails on any other outline.

=======  ========  ========  ===========
outline  width     height    area
=======  ========  ========  ===========
die      175.554   146.610   25,737.97
core     172.854   143.910   24,875.42
=======  ========  ========  ===========

Widths, heights and areas are in um and um2. The core is 1.201:1 and sits
1.35 um inside the die on every side.
