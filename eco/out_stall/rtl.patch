--- a/rtl/cdc_bridge.v
+++ b/rtl/cdc_bridge.v
@@ -25,7 +25,9 @@
   output             profile_ack_sync,
   output             core_reset_sync,
   input  [LANES-1:0] radius_event,
-  output             radius_empty_sync
+  output             radius_empty_sync,
+  input              stall_event,
+  output             out_stall_sync
 );
 
   wire core_reset_n;
@@ -131,4 +133,51 @@
     .q   (radius_empty_sync)
   );
 
+  // Stretch output-stall events over 16 core cycles
+  // The control reset synchronized to the core clock resets this stretch,
+  // not the core reset, so that a stall that reached 64 edges before a core
+  // reset is still passed on in full.
+  reg [3:0] stall_stretch_count;
+  reg       stall_level;
+  wire      stall_stretch_clock;
+
+  wire stall_stretching = stall_stretch_count != 4'd0;
+
+  clock_gate u_stall_stretch_gate (
+    .clk         (clk),
+    .enable      (profile_rst | stall_event | stall_stretching),
+    .test_enable (scan_en),
+    .gated_clk   (stall_stretch_clock)
+  );
+
+  always @(posedge stall_stretch_clock) begin
+    if (profile_rst) begin
+      stall_stretch_count <= 4'd0;
+    end
+    else if (stall_event) begin
+      stall_stretch_count <= 4'd15;
+    end
+    else begin
+      stall_stretch_count <= stall_stretch_count - 4'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (profile_rst) begin
+      stall_level <= 1'b0;
+    end
+    else if (stall_event) begin
+      stall_level <= 1'b1;
+    end
+    else if (!stall_stretching) begin
+      stall_level <= 1'b0;
+    end
+  end
+
+  sync_cell u_out_stall (
+    .clk (ctl_clk),
+    .d   (stall_level),
+    .q   (out_stall_sync)
+  );
+
 endmodule
--- a/rtl/output_packer.v
+++ b/rtl/output_packer.v
@@ -20,7 +20,10 @@
   // windows whose beat 0 has left, low bits of the number
   output reg             delivered_valid,
   output reg [4:0]       delivered_number,
-  output reg             delivered_rail
+  output reg             delivered_rail,
+
+  // the LLR port has been stalled at 64 consecutive edges or more
+  output                 stall_event
 );
 
   localparam integer LAST = LANES - 1;
@@ -133,4 +136,39 @@
     delivered_rail <= out_data[51];
   end
 
+  // Count the consecutive edges at which the LLR port stalls
+  // The port register takes the stall at the edge it happens; the count
+  // then saturates at 64, and an unstalled edge clears it.
+  reg       stalled;
+  reg [6:0] stall_count;
+  wire      stall_clock;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      stalled <= 1'b0;
+    end
+    else begin
+      stalled <= out_valid & ~out_ready;
+    end
+  end
+
+  clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (rst | (stalled ? ~stall_count[6] : stall_count != 7'd0)),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clock)
+  );
+
+  always @(posedge stall_clock) begin
+    if (rst | ~stalled) begin
+      stall_count <= 7'd0;
+    end
+    else begin
+      stall_count <= stall_count + 7'd1;
+    end
+  end
+
+  // The count reaches 64 at this edge, or a later edge stalls as well
+  assign stall_event = stalled & (stall_count[6] | (&stall_count[5:0]));
+
 endmodule
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -18,6 +18,7 @@
   // status from the core, synchronized
   input              core_reset,
   input              radius_empty,
+  input              out_stall,
 
   // control
   output reg         run,
@@ -37,7 +38,7 @@
   localparam [15:0] ADDR_EVENTS      = 16'h000C;
   localparam [15:0] ADDR_PROFILE_CMD = 16'h0010;
 
-  localparam [31:0] ID_VALUE = {16'h5A5D, 8'h01, 4'h0, LANES[3:0]};
+  localparam [31:0] ID_VALUE = {16'h5A5D, 8'h02, 4'h0, LANES[3:0]};
 
   // Accept a request, acknowledge it one cycle later
   reg request_pending;
@@ -85,17 +86,20 @@
   // Keep the sticky events, set wins over clear
   reg radius_flag;
   reg refused_flag;
+  reg stall_flag;
 
-  wire [1:0] events_clear = (write_strobe & hit_events) ? reg_wdata[1:0] : 2'b00;
+  wire [2:0] events_clear = (write_strobe & hit_events) ? reg_wdata[2:0] : 3'b000;
 
   always @(posedge ctl_clk) begin
     if (ctl_rst) begin
       radius_flag <= 1'b0;
       refused_flag <= 1'b0;
+      stall_flag <= 1'b0;
     end
     else begin
       radius_flag <= radius_empty | (radius_flag & ~events_clear[0]);
       refused_flag <= refused | (refused_flag & ~events_clear[1]);
+      stall_flag <= out_stall | (stall_flag & ~events_clear[2]);
     end
   end
 
@@ -171,6 +175,7 @@
     if (hit_events) begin
       read_value[0] = radius_flag;
       read_value[1] = refused_flag;
+      read_value[2] = stall_flag;
     end
     if (hit_command) begin
       read_value[5:0] = profile_index;
--- a/rtl/sassuolo_sd.v
+++ b/rtl/sassuolo_sd.v
@@ -54,6 +54,8 @@
   wire profile_ack_sync;
   wire core_reset_sync;
   wire radius_empty_sync;
+  wire stall_event;
+  wire out_stall_sync;
 
   wire [LANES-1:0] radius_event;
 
@@ -76,7 +78,9 @@
     .profile_ack_sync  (profile_ack_sync),
     .core_reset_sync   (core_reset_sync),
     .radius_event      (radius_event),
-    .radius_empty_sync (radius_empty_sync)
+    .radius_empty_sync (radius_empty_sync),
+    .stall_event       (stall_event),
+    .out_stall_sync    (out_stall_sync)
   );
 
   // Register block
@@ -99,6 +103,7 @@
     .reg_rdata         (reg_rdata),
     .core_reset        (core_reset_sync),
     .radius_empty      (radius_empty_sync),
+    .out_stall         (out_stall_sync),
     .run               (run),
     .profile_req       (profile_req),
     .profile_ack       (profile_ack_sync),
@@ -242,7 +247,8 @@
     .out_ready        (out_ready),
     .delivered_valid  (delivered_valid),
     .delivered_number (delivered_number),
-    .delivered_rail   (delivered_rail)
+    .delivered_rail   (delivered_rail),
+    .stall_event      (stall_event)
   );
 
 endmodule
