--- a/rtl/dir_bank_control.sv
+++ b/rtl/dir_bank_control.sv
@@ -214,7 +214,14 @@
   logic [WAYS-2:0] back_tree;
 
   assign check_tag = front.addr[ADDR_W-1:ADDR_W-TAG_W];
-  assign check_host = HOSTS'(1) << front.host;
+
+  // Each way's alone flag leaves out the requester and every fenced host, so a
+  // hit whose only other sharers are fenced is granted in its own way. The mask
+  // is taken in B3, with the alone flag, because B4 has no time left ahead of
+  // the decode. A fence in the cycle between is harmless, since the tracker
+  // masks its snoops with the live hosts every cycle. An eviction that leaves
+  // only fenced sharers also turns the line invalid, as the sweep would.
+  assign check_host = (HOSTS'(1) << front.host) | ~live_hosts;
 
   always_comb begin
     seen = 1'b0;
@@ -293,7 +300,7 @@
   assign any_uncorrectable = way_uncorrectable != '0;
   assign cpl_poison = (back_cpl_way & way_poison) != '0;
 
-  // B4 sharers of the hit way, snooped on a DEFER
+  // B4 live sharers of the hit way, snooped on a DEFER
   logic [HOSTS-1:0] hit_sharers;
 
   always_comb begin
@@ -498,7 +505,7 @@
     final_silent <= silent;
     final_claim <= claim;
     final_victim <= evict_victim;
-    final_snoop <= hit_sharers & ~update_host;
+    final_snoop <= hit_sharers & live_hosts & ~update_host;
     final_corrected <= work && way_corrected != '0;
     final_fatal <= work && any_uncorrectable;
     final_fatal_way <= lowest_uncorrectable;
