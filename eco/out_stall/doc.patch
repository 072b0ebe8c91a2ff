--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -94,13 +94,20 @@
 zero and ignore writes, and are acknowledged like the others. Unlisted bits
 read zero.
 
+This description is of revision 0x02 (release 1.3), and what revision
+0x02 adds is marked so. Revision 0x01 (release 1.2) reads 0x01 in the
+revision field and zero in bit 2 of ``EVENTS``, and is the same in every
+other field.
+
 =======  ================  ======  =======  ==================================================
 address  name              access  reset    fields
 =======  ================  ======  =======  ==================================================
-0x0000   ``ID``            RO               31:16 0x5A5D, 15:8 revision 0x01, 3:0 lane count
+0x0000   ``ID``            RO               31:16 0x5A5D, 15:8 revision 0x02 (0x01 before
+                                            revision 0x02), 3:0 lane count
 0x0004   ``CTRL``          RW      0        0 ``RUN``
 0x0008   ``STATUS``        RO               0 ``CORE_RESET``, 1 ``PROFILE_BUSY``
-0x000C   ``EVENTS``        W1C     0        0 ``RADIUS_EMPTY``, 1 ``REFUSED``
+0x000C   ``EVENTS``        W1C     0        0 ``RADIUS_EMPTY``, 1 ``REFUSED``, 2 ``OUT_STALL``
+                                            (revision 0x02)
 0x0010   ``PROFILE_CMD``   RW      none     5:0 ``INDEX``, 8 ``WRITE``, 16 ``BUSY`` (RO)
 0x0020   ``PROFILE_DATA``  RW      none     eight words at 0x20 to 0x3C, word k is
                                             profile bits 32k+31 to 32k
@@ -128,6 +135,19 @@
   Set when a write to ``PROFILE_CMD`` or ``PROFILE_DATA`` came while
   ``PROFILE_BUSY`` was 1. Such a write is ignored.
 
+``EVENTS.OUT_STALL`` (revision 0x02)
+  Set when ``out_valid`` was high and ``out_ready`` low at 64 consecutive
+  rising edges of ``clk``. A stall of 63 edges or fewer never sets it. The
+  core holds the event for 16 core cycles from the edge at which the count
+  reaches 64, and again from every later stalled edge, and the held event
+  crosses to ``ctl_clk`` through a synchronizer of its own. Writing 1
+  clears the bit, and it sets again at once while the stall goes on.
+
+  The held event also outlasts the stall. A clear written within 16 core
+  cycles plus up to three ``ctl_clk`` cycles (about 35 ns) after a stall
+  ends can be overridden, and the bit then stays set. A clear written
+  later holds until the next stall of 64 edges.
+
 ``PROFILE_CMD``
   A write starts a profile command on entry ``INDEX``. With ``WRITE`` at 1
   the eight staging words are written to the entry. With ``WRITE`` at 0
@@ -168,15 +188,27 @@
   ``rst_n``. The register port keeps working, and ``STATUS.CORE_RESET``
   reads 1.
 
+  For ``EVENTS.OUT_STALL`` (revision 0x02), ``rst_n`` clears only the
+  stall register and the count of stalled edges. The core reset reaches
+  them through the reset synchronizer, two or three ``clk`` edges after
+  ``rst_n`` falls, and ``out_valid`` is low from then on, so no stall is
+  counted in the reset. A stalled edge that the port still shows before
+  the reset takes effect may go uncounted. The held event is reset by the
+  control reset, so a stall that reached 64 counted edges before a core
+  reset always sets the bit.
+
 ``ctl_rst_n`` alone
   resets the control domain and the core side of the profile handshake.
   ``CTRL.RUN`` falls, so the core takes no sample beat from the next one
   on, but it finishes and delivers every whole window that it holds.
-  ``EVENTS`` clears. ``PROFILE_CMD`` and ``PROFILE_DATA`` keep their
-  contents. A profile command that was pending may or may not have been
-  carried out, and a write that was carried out wrote the whole word. The
-  register port gives no acknowledge while the control domain is in
-  reset, and takes a request raised in the first cycle after it.
+  ``EVENTS`` clears, ``OUT_STALL`` with the rest, and the core's held
+  output-stall event clears with it (revision 0x02). A stall that goes on
+  sets ``OUT_STALL`` again after the control reset ends. ``PROFILE_CMD``
+  and ``PROFILE_DATA`` keep their contents. A profile command that was
+  pending may or may not have been carried out, and a write that was
+  carried out wrote the whole word. The register port gives no
+  acknowledge while the control domain is in reset, and takes a request
+  raised in the first cycle after it.
 
 Where requests meet
 -------------------
@@ -193,7 +225,10 @@
 ``PROFILE_CMD`` while busy
 ``EVENTS`` clear and a new event in the   the event wins, and the bit stays set
 same cycle
+``EVENTS.OUT_STALL`` clear just after a   the held event can override the clear, within the window
+stall ends (revision 0x02)                given under ``EVENTS.OUT_STALL``
 beats ready in several lanes              the packer takes them round-robin, one a cycle
 output stalled                            lanes fill their final-state pools, then the window buffers,
-                                          then ``in_ready`` falls
+                                          then ``in_ready`` falls. ``EVENTS.OUT_STALL`` sets as its
+                                          field gives (revision 0x02).
 ========================================  ============================================================
