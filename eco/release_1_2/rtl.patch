--- a/rtl/tlb_port.sv
+++ b/rtl/tlb_port.sv
@@ -35,6 +35,12 @@
 
   localparam int INDEX_WIDTH = $clog2(UTLB_ENTRIES);
 
+  // requests held between acceptance and the output register or the crossbar. six lets hits stream
+  // at one a cycle while four misses wait for the crossbar, with one slot for the request in the
+  // lookup stage and one for the request accepted on the same edge.
+  localparam int MISS_DEPTH = 6;
+  localparam int HELD_WIDTH = $clog2(MISS_DEPTH + 3);
+
   typedef struct packed {
     logic [3:0] ctx;
     logic [15:0] ray;
@@ -45,8 +51,6 @@
   // each control term is built for both values of out_free, and tpN_rsp_ready picks one at the end,
   // because it arrives late in the cycle.
   logic out_free;
-  logic miss_space;
-  logic advance_if_free;
   logic take_lookup;
   logic take_lookup_if_free;
   logic take_return;
@@ -340,46 +344,84 @@
   assign hit_pa[14:6] = hit_low_care ? hit_ppn[8:0] : head.va[20:12];
   assign hit_pa[5:0] = head.va[11:6];
 
-  // lookup stage moves only when both of its destinations can take it
+  // lookup stage
+  // a hit or misaligned request leaves for the output register when it is free, and a miss always
+  // leaves for the miss queue, which has room because req_ready counts every request that may need it.
+  logic lookup_miss;
   logic miss_push;
 
   assign out_free = ~rsp_valid | rsp_ready;
-  assign advance_if_free = head_valid & miss_space;
-  assign advance = out_free & advance_if_free;
-  assign take_lookup_if_free = advance_if_free & (misaligned | hit);
+  assign take_lookup_if_free = head_valid & (misaligned | hit);
   assign take_lookup = out_free & take_lookup_if_free;
-  assign miss_push = advance & ~misaligned & ~hit;
+  assign lookup_miss = head_valid & ~misaligned & ~hit;
+  assign miss_push = lookup_miss;
+  assign advance = take_lookup | lookup_miss;
+
+  // miss queue, the output register and MISS_STORE entries behind it
+  localparam int MISS_STORE = MISS_DEPTH - 1;
+  localparam int STORE_WIDTH = $clog2(MISS_STORE);
+  localparam int STORE_COUNT_WIDTH = $clog2(MISS_STORE + 1);
 
-  // miss queue
   req_t new_miss;
-  req_t miss_skid;
-  logic miss_skid_valid;
+  req_t [MISS_STORE-1:0] miss_store;
+  logic [STORE_WIDTH-1:0] store_write_pointer;
+  logic [STORE_WIDTH-1:0] store_read_pointer;
+  logic [STORE_COUNT_WIDTH-1:0] store_count;
+  logic store_empty;
+  logic store_full;
+  logic store_push;
+  logic store_pop;
   logic miss_head_free;
-  logic miss_skid_valid_next;
 
   assign new_miss = '{ctx: head.ctx, ray: head.ray, va: head.va[47:6]};
   assign miss_head_free = ~miss_valid | miss_ready;
-  assign miss_skid_valid_next = miss_head_free ? (miss_skid_valid & miss_push) : (miss_skid_valid | miss_push);
+  assign store_empty = store_count == '0;
+  assign store_full = store_count == STORE_COUNT_WIDTH'(MISS_STORE);
+  assign store_pop = miss_head_free & ~store_empty;
+  assign store_push = miss_push & ~(miss_head_free & store_empty);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       miss_valid <= 1'b0;
-      miss_skid_valid <= 1'b0;
-      miss_space <= 1'b0;
+      store_count <= '0;
+      store_write_pointer <= '0;
+      store_read_pointer <= '0;
     end else begin
-      miss_valid <= ~miss_head_free | miss_skid_valid | miss_push;
-      miss_skid_valid <= miss_skid_valid_next;
-      miss_space <= ~miss_skid_valid_next;
+      miss_valid <= ~miss_head_free | ~store_empty | miss_push;
+      store_count <= store_count + STORE_COUNT_WIDTH'(store_push) - STORE_COUNT_WIDTH'(store_pop);
+      if (store_push) begin
+        store_write_pointer <= (store_write_pointer == STORE_WIDTH'(MISS_STORE - 1)) ? '0 : store_write_pointer + 1'b1;
+      end
+      if (store_pop) begin
+        store_read_pointer <= (store_read_pointer == STORE_WIDTH'(MISS_STORE - 1)) ? '0 : store_read_pointer + 1'b1;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (miss_head_free) begin
-      miss_req <= miss_skid_valid ? miss_skid : new_miss;
+      miss_req <= store_empty ? new_miss : miss_store[store_read_pointer];
     end
-    if (~miss_skid_valid) begin
-      miss_skid <= new_miss;
+  end
+
+  // the entry at the write pointer is free unless the store is full, so it loads the lookup stage
+  // every cycle and a push only moves the pointer. this keeps the micro-tlb hit out of its enable.
+  for (genvar e = 0; e < MISS_STORE; e++) begin : g_miss_store
+    logic store_clk;
+    req_t stored;
+
+    tlb_clock_gate u_store_gate (
+      .clk(clk),
+      .enable(head_valid & ~store_full & (store_write_pointer == STORE_WIDTH'(e))),
+      .scan_en(scan_en),
+      .gclk(store_clk)
+    );
+
+    always_ff @(posedge store_clk) begin
+      stored <= new_miss;
     end
+
+    assign miss_store[e] = stored;
   end
 
   // output register
@@ -408,7 +450,9 @@
   // request ready
   // a return that could not load closes the port until the return queue has emptied, so a stream
   // of micro-tlb hits cannot hold returns back.
-  logic skid_valid_if_free;
+  // the port accepts only while the requests it holds after the edge, counting every one that may
+  // still need a miss-queue entry, stay below MISS_DEPTH. the terms with the output register busy
+  // leave out the micro-tlb hit and treat the lookup stage as a hit that stays.
   logic skid_valid_if_busy;
   logic [1:0] ret_count_if_free;
   logic [1:0] ret_count_if_busy;
@@ -416,12 +460,14 @@
   logic return_hold_if_free;
   logic return_hold_if_busy;
   logic return_hold_next;
+  logic [HELD_WIDTH-1:0] held;
+  logic [HELD_WIDTH-1:0] held_if_stay;
+  logic room_if_stay;
   logic ready_if_free;
   logic ready_if_busy;
 
-  assign skid_valid_if_free = head_valid & ~miss_space & (skid_valid | accept);
+  assign skid_valid_next = ~out_free & take_lookup_if_free & (skid_valid | accept);
   assign skid_valid_if_busy = head_valid & (skid_valid | accept);
-  assign skid_valid_next = out_free ? skid_valid_if_free : skid_valid_if_busy;
 
   assign ret_count_if_free = ret_count + {1'b0, ret_push} - {1'b0, take_return_if_free};
   assign ret_count_if_busy = ret_count + {1'b0, ret_push};
@@ -431,8 +477,12 @@
   assign return_hold_if_busy = (return_hold | ret_waiting) & (ret_count_if_busy != 2'd0);
   assign return_hold_next = out_free ? return_hold_if_free : return_hold_if_busy;
 
-  assign ready_if_free = ready_init & ~skid_valid_if_free & ~return_hold_if_free;
-  assign ready_if_busy = ready_init & ~skid_valid_if_busy & ~return_hold_if_busy;
+  assign held = HELD_WIDTH'(miss_valid) + HELD_WIDTH'(store_count) + HELD_WIDTH'(head_valid) + HELD_WIDTH'(skid_valid);
+  assign held_if_stay = held + HELD_WIDTH'(accept) - HELD_WIDTH'(miss_valid & miss_ready);
+  assign room_if_stay = held_if_stay < HELD_WIDTH'(MISS_DEPTH);
+
+  assign ready_if_free = ready_init & ~return_hold_if_free & (room_if_stay | take_lookup_if_free);
+  assign ready_if_busy = ready_init & ~skid_valid_if_busy & ~return_hold_if_busy & room_if_stay;
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/tlb_walk_unit.sv
+++ b/rtl/tlb_walk_unit.sv
@@ -97,6 +97,8 @@
   // walker status
   logic [WALKERS-1:0] walker_idle;
   logic [WALKERS-1:0] walker_mergeable;
+  logic [WALKERS-1:0] walker_settled;
+  logic [WALKERS-1:0] walker_closing;
   logic [WALKERS-1:0] walker_full;
   logic [WALKERS-1:0] walker_busy;
   logic [3:0] walker_ctx [WALKERS];
@@ -105,6 +107,8 @@
   logic [27:0] walker_table [WALKERS];
   logic [WALKERS-1:0] cache_req;
   logic [WALKERS-1:0] cache_write;
+  logic [1:0] walker_cache_level [WALKERS];
+  logic [27:0] walker_cache_table [WALKERS];
   logic [WALKERS-1:0] read_req;
   logic [WALKERS-1:0] fill_req;
   xlate_t walker_xlate [WALKERS];
@@ -198,12 +202,13 @@
   assign head = queue_item[read_pointer];
 
   // resumed requests
-  // a resumed request brings its own slot, so it starts a walk ahead of the
-  // misses and does not wait for room.
+  // a resumed request brings its own slot, so it goes ahead of the misses and
+  // does not wait for room. it joins a walk of its page like a miss, and
+  // otherwise starts one.
   logic resume_held;
   preq_t resume_item;
-  logic resume_start;
   logic resume_accept;
+  logic resume_done;
 
   assign resume_ready = !resume_held;
   assign resume_accept = resume_valid && resume_ready;
@@ -213,7 +218,7 @@
       resume_held <= 1'b0;
     end else if (resume_accept) begin
       resume_held <= 1'b1;
-    end else if (resume_start) begin
+    end else if (resume_done) begin
       resume_held <= 1'b0;
     end
   end
@@ -227,13 +232,33 @@
   // dispatch
   // the page compare of the next miss is registered with it. a walker that is
   // started in the same cycle gets the compare against the request that starts it.
+  // a miss that meets a walk of its page whose walker is full keeps its slot
+  // reservation and waits for that walker alone. the walker then neither ends
+  // nor sends its record before the miss has joined, so the miss is answered
+  // or parked by that walk.
   logic dispatch_valid;
   preq_t dispatch;
   preq_t add_item;
   logic [WALKERS-1:0] dispatch_match;
-  logic [WALKERS-1:0] merge_candidate;
-  logic [WALKERS-1:0] merge_choice;
+  logic [WALKERS-1:0] dispatch_candidate;
+  logic [WALKERS-1:0] dispatch_choice;
+  logic [WALKERS-1:0] dispatch_target;
+  logic dispatch_waiting;
+  logic dispatch_fresh;
+  logic dispatch_wait;
+  logic dispatch_join;
+  logic [WALKERS-1:0] resume_match;
+  logic [WALKERS-1:0] resume_candidate;
+  logic [WALKERS-1:0] resume_choice;
+  logic [WALKERS-1:0] resume_target;
+  logic resume_waiting;
+  logic resume_fresh;
+  logic resume_merge;
+  logic resume_wait;
+  logic resume_join;
+  logic resume_start;
   logic [WALKERS-1:0] start_choice;
+  logic [WALKERS-1:0] walker_keep;
   logic can_start;
   logic room;
   logic dispatch_add;
@@ -243,28 +268,116 @@
   logic [WALKERS-1:0] add_valid;
   logic [WALKERS-1:0] add_start;
   logic [WALKERS-1:0] head_match;
+  logic [WALKERS-1:0] resume_walker_match;
   logic head_same;
   logic head_same_resume;
   logic dispatch_same_resume;
+  logic resume_same_dispatch;
   logic [27:0] table_base [CONTEXTS];
   logic [27:0] start_base;
 
+  // misses that met a walk before it read its last descriptor
+  // when a walk reads its last descriptor, the misses then waiting in the
+  // queue and the dispatch register are counted. they still join the walk
+  // while it answers or parks its requests, as they would have if a waiting
+  // miss ahead of them had not held them back.
+  logic [3:0] open_count [WALKERS];
+  logic [WALKERS-1:0] walker_open;
+  logic [3:0] waiting_misses;
+
+  assign waiting_misses = queue_count + 4'(dispatch_valid) - 4'(consume);
+
+  for (genvar w = 0; w < WALKERS; w++) begin : g_open
+    always_ff @(posedge clk) begin
+      if (rst || add_start[w]) begin
+        open_count[w] <= '0;
+      end else if (walker_closing[w]) begin
+        open_count[w] <= waiting_misses;
+      end else if (consume && open_count[w] != 4'd0) begin
+        open_count[w] <= open_count[w] - 4'd1;
+      end
+    end
+
+    assign walker_open[w] = walker_settled[w] && open_count[w] != 4'd0;
+  end
+
   assign can_start = |walker_idle && !hold && ready_init;
-  assign resume_start = resume_held && can_start;
-  assign merge_candidate = dispatch_match & walker_mergeable & ~walker_full;
-  assign merge_choice = pick_first(merge_candidate);
   assign start_choice = pick_first(walker_idle);
-  assign merge = dispatch_valid && room && !resume_held && |merge_candidate;
-  assign start = dispatch_valid && room && !resume_held && !merge && can_start;
-  assign consume = merge || start;
-  assign dispatch_add = consume;
-  assign add_valid = merge ? merge_choice : (start || resume_start ? start_choice : '0);
-  assign add_start = start || resume_start ? start_choice : '0;
-  assign add_item = resume_held ? resume_item : dispatch;
+
+  // a waiting miss joins first, then the resumed request, then the next miss
+  assign dispatch_join = dispatch_valid && dispatch_waiting && !(|(dispatch_target & walker_full));
+  assign resume_join = resume_held && resume_waiting && !(|(resume_target & walker_full)) && !dispatch_join;
+
+  assign resume_candidate = resume_match & walker_mergeable;
+  assign resume_choice = pick_first(resume_candidate & ~walker_full);
+  assign resume_fresh = resume_held && !resume_waiting && !dispatch_join;
+  assign resume_merge = resume_fresh && |resume_choice;
+  assign resume_wait = resume_fresh && !resume_merge && |resume_candidate;
+  assign resume_start = resume_fresh && !(|resume_candidate) && can_start;
+  assign resume_done = resume_join || resume_merge || resume_start;
+
+  assign dispatch_candidate = dispatch_match & (walker_mergeable | walker_open);
+  assign dispatch_choice = pick_first(dispatch_candidate & ~walker_full);
+  assign dispatch_fresh = dispatch_valid && !dispatch_waiting && room && !resume_held;
+  assign merge = dispatch_fresh && |dispatch_choice;
+  assign dispatch_wait = dispatch_fresh && !merge && |dispatch_candidate;
+  assign start = dispatch_fresh && !(|dispatch_candidate) && can_start;
+
+  assign consume = merge || start || dispatch_join;
+  assign dispatch_add = merge || start || dispatch_wait;
   assign pop = !queue_empty && (!dispatch_valid || consume);
 
+  always_comb begin
+    if (dispatch_join) begin
+      add_valid = dispatch_target;
+    end else if (resume_join) begin
+      add_valid = resume_target;
+    end else if (resume_merge) begin
+      add_valid = resume_choice;
+    end else if (merge) begin
+      add_valid = dispatch_choice;
+    end else if (start || resume_start) begin
+      add_valid = start_choice;
+    end else begin
+      add_valid = '0;
+    end
+  end
+
+  assign add_start = start || resume_start ? start_choice : '0;
+  assign add_item = resume_held && !dispatch_join ? resume_item : dispatch;
+  assign walker_keep = (dispatch_valid && dispatch_waiting ? dispatch_target : '0)
+                       | (resume_held && resume_waiting ? resume_target : '0);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dispatch_waiting <= 1'b0;
+      resume_waiting <= 1'b0;
+    end else begin
+      if (dispatch_wait) begin
+        dispatch_waiting <= 1'b1;
+      end else if (dispatch_join) begin
+        dispatch_waiting <= 1'b0;
+      end
+      if (resume_wait) begin
+        resume_waiting <= 1'b1;
+      end else if (resume_join) begin
+        resume_waiting <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (dispatch_wait) begin
+      dispatch_target <= pick_first(dispatch_candidate);
+    end
+    if (resume_wait) begin
+      resume_target <= pick_first(resume_candidate);
+    end
+  end
+
   for (genvar w = 0; w < WALKERS; w++) begin : g_match
     assign head_match[w] = {head.req.ctx, head.req.va[41:6]} == {walker_ctx[w], walker_vpn[w]};
+    assign resume_walker_match[w] = {resume.req.ctx, resume.req.va[41:6]} == {walker_ctx[w], walker_vpn[w]};
   end
 
   assign head_same = {head.req.ctx, head.req.va[41:6]} == {dispatch.req.ctx, dispatch.req.va[41:6]};
@@ -272,6 +385,8 @@
                             == {resume_item.req.ctx, resume_item.req.va[41:6]};
   assign dispatch_same_resume = {dispatch.req.ctx, dispatch.req.va[41:6]}
                                 == {resume_item.req.ctx, resume_item.req.va[41:6]};
+  assign resume_same_dispatch = {resume.req.ctx, resume.req.va[41:6]}
+                                == {dispatch.req.ctx, dispatch.req.va[41:6]};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -301,6 +416,16 @@
     end
   end
 
+  // a resumed request is taken only while no other resumed request is held,
+  // so a walker started in that cycle was started by the dispatch
+  always_ff @(posedge clk) begin
+    for (int w = 0; w < WALKERS; w++) begin
+      if (resume_accept) begin
+        resume_match[w] <= add_start[w] ? resume_same_dispatch : resume_walker_match[w];
+      end
+    end
+  end
+
   // table bases
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_base
     logic base_enable;
@@ -354,10 +479,13 @@
       .inv_start(inv_start),
       .add_valid(add_valid[w]),
       .add_start(add_start[w]),
+      .keep(walker_keep[w]),
       .add(add_item),
       .start_base(start_base),
       .idle(walker_idle[w]),
       .mergeable(walker_mergeable[w]),
+      .settled(walker_settled[w]),
+      .closing(walker_closing[w]),
       .full(walker_full[w]),
       .busy(walker_busy[w]),
       .ctx(walker_ctx[w]),
@@ -366,6 +494,8 @@
       .table_ppn(walker_table[w]),
       .cache_req(cache_req[w]),
       .cache_write(cache_write[w]),
+      .cache_level(walker_cache_level[w]),
+      .cache_table(walker_cache_table[w]),
       .cache_grant(cache_grant[w]),
       .cache_result_valid(cache_result[w]),
       .cache_hit_l1(result_hit_l1),
@@ -492,8 +622,8 @@
   assign cache_walker = encode(cache_choice);
   assign cache_ctx = walker_ctx[cache_walker];
   assign cache_vpn = walker_vpn[cache_walker][35:9];
-  assign cache_level = walker_level[cache_walker];
-  assign cache_table = walker_table[cache_walker];
+  assign cache_level = walker_cache_level[cache_walker];
+  assign cache_table = walker_cache_table[cache_walker];
   assign cache_is_write = |(cache_choice & cache_write);
 
   assign fill_entry.unused = '0;
--- a/rtl/tlb_walker.sv
+++ b/rtl/tlb_walker.sv
@@ -8,11 +8,14 @@
 
   input  logic add_valid,
   input  logic add_start,
+  input  logic keep,
   input  preq_t add,
   input  logic [27:0] start_base,
 
   output logic idle,
   output logic mergeable,
+  output logic settled,
+  output logic closing,
   output logic full,
   output logic busy,
   output logic [3:0] ctx,
@@ -22,6 +25,8 @@
 
   output logic cache_req,
   output logic cache_write,
+  output logic [1:0] cache_level,
+  output logic [27:0] cache_table,
   input  logic cache_grant,
   input  logic cache_result_valid,
   input  logic cache_hit_l1,
@@ -68,11 +73,13 @@
     RECORD
   } state_t;
 
+  localparam int SLOTS = 8;
+
   state_t state;
-  logic [3:0] valid;
-  logic [1:0] slot_port [4];
-  logic [15:0] slot_ray [4];
-  logic [5:0] slot_offset [4];
+  logic [SLOTS-1:0] valid;
+  logic [1:0] slot_port [SLOTS];
+  logic [15:0] slot_ray [SLOTS];
+  logic [5:0] slot_offset [SLOTS];
   logic [1:0] start_port;
   logic stale;
   logic bus_error;
@@ -85,40 +92,40 @@
   logic executable;
   logic descriptor_error;
 
-  logic [3:0] free_slot;
-  logic [3:0] head_slot;
-  logic [3:0] add_slot;
-  logic [3:0] taken_slot;
-  logic [3:0] valid_next;
+  logic [SLOTS-1:0] free_slot;
+  logic [SLOTS-1:0] head_slot;
+  logic [SLOTS-1:0] add_slot;
+  logic [SLOTS-1:0] taken_slot;
+  logic [SLOTS-1:0] valid_next;
   logic leaving;
   logic record_due;
 
   // slot selection
   always_comb begin
     free_slot = '0;
-    for (int s = 3; s >= 0; s--) begin
+    for (int s = SLOTS - 1; s >= 0; s--) begin
       if (!valid[s]) begin
-        free_slot = 4'd1 << s;
+        free_slot = SLOTS'(1) << s;
       end
     end
   end
 
   always_comb begin
     head_slot = '0;
-    for (int s = 3; s >= 0; s--) begin
+    for (int s = SLOTS - 1; s >= 0; s--) begin
       if (valid[s]) begin
-        head_slot = 4'd1 << s;
+        head_slot = SLOTS'(1) << s;
       end
     end
   end
 
-  assign add_slot = add_start ? 4'b0001 : free_slot;
-  assign taken_slot = (return_grant || park_grant) ? head_slot : 4'b0000;
-  assign valid_next = (valid & ~taken_slot) | (add_valid ? add_slot : 4'b0000);
-  assign leaving = valid_next == 4'b0000;
+  assign add_slot = add_start ? SLOTS'(1) : free_slot;
+  assign taken_slot = (return_grant || park_grant) ? head_slot : '0;
+  assign valid_next = (valid & ~taken_slot) | (add_valid ? add_slot : '0);
+  assign leaving = valid_next == '0;
 
   // request list
-  for (genvar s = 0; s < 4; s++) begin : g_slot
+  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
     logic slot_enable;
     logic slot_clk;
 
@@ -242,21 +249,21 @@
         CHECK: begin
           if (descriptor_error) begin
             state <= RETURN;
-          end else if (fault) begin
-            state <= PARK;
-          end else if (table_bit && level != 2'd0 && !stale) begin
-            state <= CACHE_FILL;
-          end else if (table_bit) begin
+          end else if (descend) begin
             state <= READ;
-          end else if (!stale) begin
-            state <= BANK_FILL;
+          end else if (stale) begin
+            state <= fault ? PARK : RETURN;
+          end else if (upper_due || lower_due) begin
+            state <= CACHE_FILL;
           end else begin
-            state <= RETURN;
+            state <= fault ? PARK : BANK_FILL;
           end
         end
         CACHE_FILL: begin
-          if (cache_grant || stale) begin
-            state <= READ;
+          if (stale) begin
+            state <= fault ? PARK : RETURN;
+          end else if (cache_grant && !(upper_due && lower_due)) begin
+            state <= fault ? PARK : BANK_FILL;
           end
         end
         BANK_FILL: begin
@@ -265,7 +272,7 @@
           end
         end
         RETURN: begin
-          if (leaving) begin
+          if (leaving && !keep) begin
             state <= IDLE;
           end
         end
@@ -313,6 +320,39 @@
     end
   end
 
+  // table descriptors for the walk cache
+  // they are written only once the walk has ended without a bus error, so a
+  // later SLVERR or DECERR leaves nothing of the walk behind.
+  logic upper_due;
+  logic lower_due;
+  logic [27:0] upper_table;
+  logic [27:0] lower_table;
+
+  always_ff @(posedge clk) begin
+    if (rst || add_start) begin
+      upper_due <= 1'b0;
+      lower_due <= 1'b0;
+    end else if (state == CHECK && descend) begin
+      upper_due <= upper_due || level == 2'd1;
+      lower_due <= lower_due || level == 2'd2;
+    end else if (state == CACHE_FILL && cache_grant) begin
+      upper_due <= 1'b0;
+      lower_due <= lower_due && upper_due;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == CHECK && descend && level == 2'd1) begin
+      upper_table <= table_ppn;
+    end
+    if (state == CHECK && descend && level == 2'd2) begin
+      lower_table <= table_ppn;
+    end
+  end
+
+  assign cache_level = upper_due ? 2'd2 : 2'd3;
+  assign cache_table = upper_due ? upper_table : lower_table;
+
   // a walk in flight when an invalidation starts still answers its requests
   // but fills nothing, because its descriptors may predate the invalidation.
   always_ff @(posedge clk) begin
@@ -326,14 +366,19 @@
   // fault record
   // the record goes out once every request of the walk is in the replay
   // queue, so software always hears of a parked request after it was parked.
-  // the walk unit has reserved a slot for each of them.
-  assign record_due = valid == 4'b0000 && !park_pending;
+  // the walk unit has reserved a slot for each of them, and a miss that waits
+  // to join holds the record back until it is parked too.
+  assign record_due = valid == '0 && !add_valid && !park_pending && !keep;
 
   // status for the miss table
-  // a miss joins only a walk that has not read its leaf yet
+  // a miss joins a walk that has not read its last descriptor yet. a walk that
+  // has read it still takes the misses that met it before, while it answers
+  // or parks its requests.
   assign idle = state == IDLE;
   assign mergeable = state == LOOKUP || state == LOOKUP_WAIT || state == READ || state == READ_WAIT
-                     || state == CACHE_FILL;
+                     || state == CHECK;
+  assign settled = state == CACHE_FILL || state == BANK_FILL || state == RETURN || state == PARK;
+  assign closing = state == CHECK && !descend;
   assign full = &valid;
   assign busy = state != IDLE && state != PARK && state != RECORD;
 
@@ -342,8 +387,8 @@
   assign cache_write = state == CACHE_FILL;
   assign read_req = state == READ;
   assign fill_req = state == BANK_FILL && !stale;
-  assign return_req = state == RETURN && valid != 4'b0000;
-  assign park_req = state == PARK && valid != 4'b0000;
+  assign return_req = state == RETURN && valid != '0;
+  assign park_req = state == PARK && valid != '0;
   assign record_req = state == RECORD;
 
   assign xlate.ctx = ctx;
@@ -356,7 +401,7 @@
     return_port = slot_port[0];
     return_ray = slot_ray[0];
     return_offset = slot_offset[0];
-    for (int s = 3; s >= 0; s--) begin
+    for (int s = SLOTS - 1; s >= 0; s--) begin
       if (head_slot[s]) begin
         return_port = slot_port[s];
         return_ray = slot_ray[s];
