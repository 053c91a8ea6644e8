--- a/rtl/tlb_pkg.sv
+++ b/rtl/tlb_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [2:0] OP_INV_PAGE = 3'd3;
   localparam logic [2:0] OP_RESUME = 3'd4;
   localparam logic [2:0] OP_ABORT = 3'd5;
+  localparam logic [2:0] OP_ABORT_CTX = 3'd6;
 
   // invalidation scope
   localparam logic [1:0] INV_ALL = 2'd0;
--- a/rtl/tlb_cmd.sv
+++ b/rtl/tlb_cmd.sv
@@ -70,7 +70,7 @@
 
   assign start = state == IDLE && req_sync;
   assign is_inv = cmd_op == OP_INV_ALL || cmd_op == OP_INV_CTX || cmd_op == OP_INV_PAGE;
-  assign is_scan = cmd_op == OP_RESUME || cmd_op == OP_ABORT;
+  assign is_scan = cmd_op == OP_RESUME || cmd_op == OP_ABORT || cmd_op == OP_ABORT_CTX;
 
   // operands, held by the fabric while the request is up
   tlb_clock_gate u_operand_gate (
--- a/rtl/tlb_replay.sv
+++ b/rtl/tlb_replay.sv
@@ -157,10 +157,12 @@
         scan_active <= 1'b0;
       end
       check_new <= 1'b0;
+
+      // ABORT_CTX matches on the context alone
       if (advance) begin
         read_valid <= read_issue && slot_valid[scan_pointer[5:0]];
-        check_match <= read_valid && stored.req.ctx == scan_ctx && stored.req.va[41:6] == scan_vpn;
-        check_new <= read_valid && stored.req.ctx == scan_ctx && stored.req.va[41:6] == scan_vpn;
+        check_match <= read_valid && stored.req.ctx == scan_ctx && (stored.req.va[41:6] == scan_vpn || scan_op == OP_ABORT_CTX);
+        check_new <= read_valid && stored.req.ctx == scan_ctx && (stored.req.va[41:6] == scan_vpn || scan_op == OP_ABORT_CTX);
       end
     end
   end
@@ -175,7 +177,7 @@
     if (advance) begin
       candidate <= stored;
       check_slot <= read_slot;
-      check_abort <= scan_op == OP_ABORT;
+      check_abort <= scan_op == OP_ABORT || scan_op == OP_ABORT_CTX;
     end
   end
 
