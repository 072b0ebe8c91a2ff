Sassuolo-SD interface
=====================

This is what you see at the ports and registers of Sassuolo-SD. The
arithmetic behind the LLRs is in the block specification, section
Arithmetic, and the reference model computes it bit for bit.

Ports
-----

=================  =====  ====  =========  ===============================================
port               dir    bits  clock      use
=================  =====  ====  =========  ===============================================
``clk``            in     1                core clock, 800 MHz
``rst_n``          in     1     async      core reset, active low
``ctl_clk``        in     1                control clock, 200 MHz, asynchronous to clk
``ctl_rst_n``      in     1     async      control reset, active low
``in_valid``       in     1     clk        sample beat offered
``in_data``        in     48    clk        sample beat
``in_ready``       out    1     clk        beat accepted at this edge when in_valid is high
``out_valid``      out    1     clk        LLR beat offered
``out_data``       out    64    clk        LLR beat
``out_ready``      in     1     clk        decoder takes the beat at this edge
``reg_req``        in     1     ctl_clk    register request, held until reg_ack
``reg_we``         in     1     ctl_clk    1 for a write
``reg_addr``       in     16    ctl_clk    byte address
``reg_wdata``      in     32    ctl_clk    write data
``reg_ack``        out    1     ctl_clk    one cycle, completes the request
``reg_rdata``      out    32    ctl_clk    read data in the acknowledge of a read, else zero
``scan_en``        in     1     both       scan shift enable and clock-gate test enable
``scan_in``        in     9     both       chain inputs, eight on clk then one on ctl_clk
``scan_out``       out    9     both       chain outputs
=================  =====  ====  =========  ===============================================

``in_ready``, ``out_valid``, ``out_data``, ``reg_ack`` and ``reg_rdata``
are driven straight from registers. In functional mode ``scan_en`` must
be low.

Sample beat
~~~~~~~~~~~

=========  ============================================
bits       field
=========  ============================================
7:0        Q rail, earlier sample
15:8       I rail, earlier sample
23:16      Q rail, later sample
31:24      I rail, later sample
37:32      profile index
47:38      gain, unsigned with 8 fraction bits
=========  ============================================

A beat is taken at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. The first beat after the core reset carries
stream samples 0 and 1. The profile index and gain are read only from
beats ``12n`` (the first delivered sample of window ``n``) and are ignored
on every other beat.

LLR beat
~~~~~~~~

=========  ============================================
bits       field
=========  ============================================
6k+5:6k    LLR k, k = 0 to 7, two's complement
50:48      beat index within the window, 0 to 5
51         rail, 0 for I and 1 for Q
63:52      window number, modulo 4,096
=========  ============================================

A beat leaves at a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. Once high, ``out_valid`` stays high until
its beat leaves, unless a core reset discards the beat, and ``out_data``
holds still while ``out_valid`` is high and ``out_ready`` is low. The beats of one window leave in the
order 5 to 0. Beats of different windows interleave in any order, within
the out-of-order bound of the specification: a beat's window number is at
most 31 above the oldest window that still has an undelivered beat.

Register port
~~~~~~~~~~~~~

The register port is a level handshake on ``ctl_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them
until ``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle, and
a read returns its data in ``reg_rdata`` in that cycle. A write takes
effect at the edge that raises ``reg_ack``. After ``reg_ack`` the block
takes no new request until it has seen ``reg_req`` low for one cycle, so
you lower ``reg_req`` in the cycle after ``reg_ack`` and may raise it again
one cycle later. The acknowledge comes two cycles after ``reg_req`` rises.
The control domain leaves reset at the second or third ``ctl_clk`` edge
after ``ctl_rst_n`` rises, and a request raised before then is
acknowledged two cycles after that edge.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted addresses read
zero and ignore writes, and are acknowledged like the others. Unlisted bits
read zero.

This description is of revision 0x02 (release 1.3), and what revision
0x02 adds or changes is marked so. Revision 0x01 (release 1.2) reads 0x01
in the revision field and zero in bit 2 of ``EVENTS``. Its core reset also
resets the held radius event, so a core reset that takes effect within
three core cycles of a radius event can cut it to a pulse that the control
side misses, and ``RADIUS_EMPTY`` then stays 0. Every other field is the
same in both revisions.

=======  ================  ======  =======  ==================================================
address  name              access  reset    fields
=======  ================  ======  =======  ==================================================
0x0000   ``ID``            RO               31:16 0x5A5D, 15:8 revision 0x02 (0x01 before
                                            revision 0x02), 3:0 lane count
0x0004   ``CTRL``          RW      0        0 ``RUN``
0x0008   ``STATUS``        RO               0 ``CORE_RESET``, 1 ``PROFILE_BUSY``
0x000C   ``EVENTS``        W1C     0        0 ``RADIUS_EMPTY``, 1 ``REFUSED``, 2 ``OUT_STALL``
                                            (revision 0x02)
0x0010   ``PROFILE_CMD``   RW      see      5:0 ``INDEX``, 8 ``WRITE``, 16 ``BUSY`` (RO)
                           below
0x0020   ``PROFILE_DATA``  RW      none     eight words at 0x20 to 0x3C, word k is
                                            profile bits 32k+31 to 32k
=======  ================  ======  =======  ==================================================

``CTRL.RUN``
  While ``RUN`` is 0 the block takes no sample beat. Windows that it has
  whole are still detected and delivered. A window that it has only in
  part waits for the rest of its samples. A sample beat can still be taken
  up to the fourth ``clk`` edge after the ``ctl_clk`` edge at which ``RUN``
  falls (the write's acknowledge edge, or the control domain's entry into
  reset).

``STATUS.CORE_RESET``
  1 while the core domain is in reset, as seen through a synchronizer.
  The core domain's reset follows ``rst_n`` at the second or third ``clk``
  edge after the pin changes, and ``CORE_RESET`` follows it within three
  ``ctl_clk`` edges.

``STATUS.PROFILE_BUSY`` and ``PROFILE_CMD.BUSY``
  1 from the write of ``PROFILE_CMD`` until the profile command has
  completed and its handshake has returned to idle.

``EVENTS.RADIUS_EMPTY``
  Set while some window, in some level, had its best candidate outside the
  radius (the single best candidate was kept). The core holds the event
  for 16 core cycles, so one event is always seen, also when a core reset
  follows it (revision 0x02). Writing 1 clears the bit, and it sets again
  at once if events are still occurring. An event shows in ``EVENTS``
  within two ``clk`` cycles and three ``ctl_clk`` cycles.

``EVENTS.REFUSED``
  Set when a write to ``PROFILE_CMD`` or ``PROFILE_DATA`` came while
  ``PROFILE_BUSY`` was 1. Such a write is ignored.

``EVENTS.OUT_STALL`` (revision 0x02)
  Set when ``out_valid`` was high and ``out_ready`` low at 64 consecutive
  rising edges of ``clk``. A stall of 63 edges or fewer never sets it. The
  core holds the event for 16 core cycles from the edge at which the count
  reaches 64, and again from every later stalled edge, and the held event
  crosses to ``ctl_clk`` through a synchronizer of its own. Writing 1
  clears the bit, and it sets again at once while the stall goes on.

  The held event also outlasts the stall. A clear written within 16 core
  cycles plus up to three ``ctl_clk`` cycles (about 35 ns) after a stall
  ends can be overridden, and the bit then stays set. A clear written
  later holds until the next stall of 64 edges.

``PROFILE_CMD``
  A write starts a profile command on entry ``INDEX``. With ``WRITE`` at 1
  the eight staging words are written to the entry. With ``WRITE`` at 0
  the entry is read into the staging words. A read returns the index and
  flag of the last command.

``PROFILE_DATA``
  Eight staging words. ``PROFILE_CMD.BUSY`` reads 0 after a control reset
  until the next command. ``INDEX``, ``WRITE`` and the staging words are
  not reset, so they read unknown after power-up until written.

Profile commands
~~~~~~~~~~~~~~~~

A command crosses to the core as a four-phase handshake. The staging
words and the index are held still while the request is up. The core acts
once on each rising request: it waits until the core domain is out of
reset, until no lane is fetching taps, and, for a write, until no
accepted window that has not fetched its taps names the entry, and then
reads or writes the whole 256-bit word in one access. A window therefore
sees an entry entirely before or entirely after a write. Lane fetches have
priority over the command, so a command waits at most one fetch a lane
once the hold for its entry has cleared. At the rated clocks, a command
that nothing holds completes within ten ``ctl_clk`` cycles of the edge
that raises ``reg_ack``.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous at the pins. Each passes
through a two-stage synchronizer of its own domain, and every register
resets synchronously from that.

``rst_n`` alone
  resets the core domain. Every window in flight and every beat not yet
  sent is discarded, ``in_ready`` and ``out_valid`` stay low until the
  core runs again, and the profile table keeps its contents. Window
  numbering restarts at 0 with a window without a head. A profile command
  that is pending waits and completes once the core reset ends, because
  the core side of the handshake is reset by the control reset and not by
  ``rst_n``. The register port keeps working, ``STATUS.CORE_RESET`` reads
  1, and ``CTRL``, ``EVENTS``, ``PROFILE_CMD`` and ``PROFILE_DATA`` keep
  their contents.

  For ``EVENTS.OUT_STALL`` (revision 0x02), ``rst_n`` clears only the
  stall register and the count of stalled edges. The core reset reaches
  them through the reset synchronizer, two or three ``clk`` edges after
  ``rst_n`` falls, and ``out_valid`` is low from then on, so no stall is
  counted in the reset. A stalled edge that the port still shows before
  the reset takes effect may go uncounted. The held event is reset by the
  control reset, so a stall that reached 64 counted edges before a core
  reset always sets the bit. The held radius event is reset by the control
  reset too (revision 0x02), so a radius event before a core reset always
  sets ``RADIUS_EMPTY``, and the lanes make no event while the core is in
  reset.

``ctl_rst_n`` alone
  resets the control domain and the core side of the profile handshake.
  ``CTRL.RUN`` falls, so the core takes no sample beat from the next one
  on, but it finishes and delivers every whole window that it holds.
  ``EVENTS`` clears, ``OUT_STALL`` with the rest, and the core's held
  output-stall event clears with it (revision 0x02). A stall that goes on
  sets ``OUT_STALL`` again after the control reset ends. ``PROFILE_CMD``
  and ``PROFILE_DATA`` keep their contents. A profile command that was
  pending may or may not have been carried out. A write that was carried
  out wrote the whole word, and a read that was carried out updated all
  eight staging words, or none. The control domain enters reset at the
  second or third ``ctl_clk`` edge after ``ctl_rst_n`` falls and leaves it
  at the second or third edge after the pin rises. From the edge after its
  entry until it leaves reset, the register port gives no acknowledge, and
  it takes a request raised in the first cycle after the domain has left
  reset.

Where requests meet
-------------------

========================================  ============================================================
case                                      outcome
========================================  ============================================================
lane fetches in one cycle                 served round-robin, one a cycle, in the order lane 0 to 3
                                          after the last one served
profile command and a lane fetch          the fetch goes first
profile write to an entry that queued     the write waits until those windows have fetched
windows name
register write to ``PROFILE_DATA`` or     ignored, ``EVENTS.REFUSED`` set
``PROFILE_CMD`` while busy
``EVENTS`` clear and a new event in the   the event wins, and the bit stays set
same cycle
``EVENTS.OUT_STALL`` clear just after a   the held event can override the clear, within the window
stall ends (revision 0x02)                given under ``EVENTS.OUT_STALL``
beats ready in several lanes              the packer takes them round-robin, one a cycle, into its
                                          two-beat output stage
output stalled                            lanes fill their final-state pools, and ``in_ready`` falls
                                          when the next window would pass the out-of-order bound.
                                          ``EVENTS.OUT_STALL`` sets as its field gives (revision 0x02).
========================================  ============================================================
