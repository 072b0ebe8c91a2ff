deliberate test bug: the output-stall event after 63 stalled edges instead of
64, which the bench must catch. Apply with patch -p1 from the repository root
to the patched copy that eco/out_stall/prepare_sources.sh writes.
--- a/build/out_stall/src/rtl/output_packer.v
+++ b/build/out_stall/src/rtl/output_packer.v
@@ -169,6 +169,6 @@
   end
 
   // The count reaches 64 at this edge, or a later edge stalls as well
-  assign stall_event = stalled & (stall_count[6] | (&stall_count[5:0]));
+  assign stall_event = stalled & (stall_count[6] | (&stall_count[5:1]));
 
 endmodule
