--- a/tb/tb_sandpiper.sv
+++ b/tb/tb_sandpiper.sv
@@ -3,6 +3,8 @@
 
   localparam int PORTS = 4;
 
+  localparam int SWEEP_DELAYS = 100;
+
   localparam int PHASE_RUN = 0;
   localparam int PHASE_GRACE = 1;
   localparam int PHASE_RESET = 2;
@@ -34,6 +36,8 @@
   localparam int JOB_COUNT_WATCH = 11;
   localparam int JOB_RESET_IN_SCAN = 12;
   localparam int JOB_FIRST_COMMAND = 13;
+  localparam int JOB_RESETS_IN_COMMAND = 14;
+  localparam int JOB_AWAIT_PARKED = 15;
 
   typedef struct packed {
     bit [3:0] ctx;
@@ -295,9 +299,11 @@
   longint ar_window = 0;
   bit ar_forbidden = 0;
   int reads_of[bit [39:0]];
+  longint read_cycles[bit [39:0]][$];
   int reads_peak = 0;
   bit [39:0] watch_address = '1;
   longint watch_seen = -1;
+  bit watch_hold = 0;
 
   int flt_ready_percent = 100;
   bit flt_hold = 0;
@@ -635,7 +641,9 @@
       if (axi_araddr == watch_address) watch_seen = cycle + 1;
       if (reads_of.exists(axi_araddr)) reads_of[axi_araddr]++;
       else reads_of[axi_araddr] = 1;
+      read_cycles[axi_araddr].push_back(cycle + 1);
       read.due = cycle + 1 + longint'($urandom_range(read_latency_max, read_latency_min));
+      if (watch_hold && axi_araddr == watch_address) read.due = longint'(1) << 62;
       reads.push_back(read);
       if (reads.size() + int'(beat_active) > reads_peak) reads_peak = reads.size() + int'(beat_active);
       if (reads_peak > 8) fail($sformatf("%0d descriptor reads outstanding", reads_peak));
@@ -682,6 +690,13 @@
     end
   endfunction
 
+  function automatic void release_watch();
+    foreach (reads[i]) begin
+      if (reads[i].address == watch_address && reads[i].due > cycle + 1) reads[i].due = cycle + 1;
+    end
+    watch_hold = 0;
+  endfunction
+
   function automatic void fault_step();
     bit ready;
     if (last_flt_valid && !last_flt_ready && core_phase == PHASE_RUN && rst_at_edge) begin
@@ -1010,6 +1025,16 @@
     if (data[15:9] != 0 || data[7] != 0) fail($sformatf("FAULT_STATUS reserved bits set: %08h", data));
   endtask
 
+  task automatic do_await_parked(int parked);
+    bit [31:0] data;
+    int response;
+    for (int i = 0; i < 400; i++) begin
+      register_read(REG_FAULT_STATUS, data, response);
+      if (response == RESPONSE_OKAY && data[6:0] == 7'(parked)) return;
+    end
+    fail($sformatf("FAULT_STATUS parked %0d after 400 reads, expected %0d", data[6:0], parked));
+  endtask
+
   // FAULT_STATUS read back to back, one read every second edge of hclk as the slave's wait state allows, while
   // the records held behind flt_ready are let through after count_release_cycles. A read returns the register
   // as it stands after the edge that ends its address phase, so a read that counts the n-th record let through
@@ -1231,11 +1256,15 @@
     if (!idle) fail("BUSY stuck after a command withdrawn by hresetn");
   endtask
 
-  // the scan is held by a stalled return path when the reset comes, so the command is still in the core
+  // The scan stops while port 0's response path is full, and the depth of that path is free, so STATUS is read
+  // just before the reset. A command still busy then is lost to a core reset alone. Both resets together leave
+  // CMD_LOST clear: the fabric reset clears it, and the core reset has withdrawn the command before the fabric
+  // leaves reset.
   task automatic do_reset_in_scan(bit [3:0] ctx, bit both);
     int response;
     bit [31:0] data;
     bit idle;
+    bit stalled;
     wait_not_busy(800, idle);
     model.now = cycle;
     void'(model.issue(OP_ABORT_CTX, ctx, 0));
@@ -1243,7 +1272,9 @@
     if (response != RESPONSE_OKAY) fail("ABORT_CTX refused while idle");
     wait_hclk(200);
     read_status(data, response);
-    if (data[0] != 1'b1) fail($sformatf("STATUS %08h: ABORT_CTX finished while rsp_ready held its aborts", data));
+    stalled = data[0];
+    $display("  ABORT_CTX %0s when %0s came", stalled ? "stalled behind port 0's response path" : "already finished, port 0's response path held its aborts,",
+             both ? "both resets" : "the core reset");
 
     off_edge();
     rst_n = 0;
@@ -1261,13 +1292,96 @@
     wait_not_busy(800, idle);
     if (!idle) fail_stop("BUSY or CORE_RESET stuck after a reset during ABORT_CTX");
     read_status(data, response);
-    if (!both && data[2] != 1'b1) fail($sformatf("STATUS %08h: CMD_LOST not set by a core reset during ABORT_CTX", data));
+    if (!both && stalled && data[2] != 1'b1) fail($sformatf("STATUS %08h: CMD_LOST not set by a core reset during ABORT_CTX", data));
+    if (!both && !stalled && data[2] != 1'b0) fail($sformatf("STATUS %08h: CMD_LOST set by a core reset after ABORT_CTX had finished", data));
+    if (both && data[2] != 1'b0) fail($sformatf("STATUS %08h: CMD_LOST set after both resets together during ABORT_CTX", data));
     if (data[2]) register_write(REG_STATUS, 32'h4, response);
     read_status(data, response);
     if (data != 0) fail($sformatf("STATUS %08h after a reset during ABORT_CTX, with CMD_LOST cleared", data));
     do_check_fault_status(0);
   endtask
 
+  function automatic string overlap_name(int variant);
+    case (variant)
+      0: return "both resets asserted and released together";
+      1: return "both resets asserted together, rst_n released first";
+      2: return "both resets asserted together, hresetn released first";
+      3: return "a fabric reset inside a core reset";
+      4: return "a core reset inside a fabric reset";
+      default: return "a fabric reset and then a core reset";
+    endcase
+  endfunction
+
+  // INV_ALL waits for the walk in flight, whose read is held, so the command is still in the core when the resets
+  // come. A fabric reset that overlaps the core reset leaves CMD_LOST clear: it clears the flag, and the core
+  // reset has withdrawn the command before the fabric leaves reset. A core reset after the fabric reset has ended
+  // finds the fabric still busy with the command and sets CMD_LOST.
+  task automatic do_resets_in_command(int variant);
+    int response;
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit idle;
+    wait_not_busy(800, idle);
+    read_status(data, response);
+    if (data[2]) register_write(REG_STATUS, 32'h4, response);
+    register_write(REG_CMD, {20'd0, 4'd0, 5'd0, OP_INV_ALL}, response);
+    if (response != RESPONSE_OKAY) fail("INV_ALL refused while idle");
+    wait_hclk(100);
+    read_status(data, response);
+    if (data != 32'h1) fail($sformatf("STATUS %08h while INV_ALL waits for a walk in flight, expected BUSY alone", data));
+
+    off_edge();
+    case (variant)
+      0, 1, 2: begin
+        rst_n = 0;
+        hresetn = 0;
+        #(core_reset_ns() > 20.0 ? core_reset_ns() : 20.0);
+        release_resets(variant);
+      end
+      3: begin
+        rst_n = 0;
+        wait_hclk(5);
+        hresetn = 0;
+        wait_hclk(9);
+        hresetn = 1;
+        wait_hclk(2);
+        rst_n = 1;
+      end
+      4: begin
+        hresetn = 0;
+        wait_hclk(2);
+        off_edge();
+        rst_n = 0;
+        #(core_reset_ns());
+        rst_n = 1;
+        wait_hclk(4);
+        hresetn = 1;
+      end
+      default: begin
+        hresetn = 0;
+        wait_hclk(9);
+        hresetn = 1;
+        fabric_reset_model();
+        wait_hclk(10);
+        read_status(data, response);
+        if (data != 32'h1) fail($sformatf("STATUS %08h after a fabric reset while the core runs INV_ALL, expected BUSY alone", data));
+        off_edge();
+        core_reset_pulse();
+      end
+    endcase
+    fabric_reset_model();
+    wait_core_ready(400);
+    wait_not_busy(800, idle);
+    if (!idle) fail_stop($sformatf("BUSY or CORE_RESET stuck after %0s during INV_ALL", overlap_name(variant)));
+
+    expected = variant == 5 ? 32'h4 : 32'h0;
+    read_status(data, response);
+    if (data != expected) fail($sformatf("STATUS %08h after %0s during INV_ALL, expected %08h", data, overlap_name(variant), expected));
+    if (data[2]) register_write(REG_STATUS, 32'h4, response);
+    read_status(data, response);
+    if (data != 0) fail($sformatf("STATUS %08h after %0s, with CMD_LOST cleared", data, overlap_name(variant)));
+  endtask
+
   function automatic string reset_name(int kind);
     case (kind)
       0: return "hresetn";
@@ -1351,6 +1465,8 @@
       JOB_COUNT_WATCH: do_count_watch(job.value);
       JOB_RESET_IN_SCAN: do_reset_in_scan(job.ctx, job.value[0]);
       JOB_FIRST_COMMAND: do_first_command(job.op, job.ctx, job.value);
+      JOB_RESETS_IN_COMMAND: do_resets_in_command(job.value);
+      JOB_AWAIT_PARKED: do_await_parked(job.value);
       default: do_core_reset_view();
     endcase
   endtask
@@ -1459,6 +1575,18 @@
     software(JOB_FAULT_STATUS, 0, 0, 0, parked, result);
   endtask
 
+  task automatic await_parked(int parked);
+    bit result;
+    software(JOB_AWAIT_PARKED, 0, 0, 0, parked, result);
+  endtask
+
+  // the address phase of the next CMD write, as the slave samples it
+  task automatic wait_command_write();
+    do @(posedge hclk);
+    while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_hreadyout === 1'b1
+             && ahb_haddr[11:2] == REG_CMD[11:2]));
+  endtask
+
   task automatic check_registers();
     bit result;
     software(JOB_REGISTERS, 0, 0, 0, 0, result);
@@ -1779,8 +1907,19 @@
     int aborted_before[16];
     bit done;
     bit finished;
-    watchdog_ns = 150000.0;
+    int errors_before;
+    bit sweep_order[SWEEP_DELAYS + 1];
+    int joined;
+    int followed;
+    int apart;
+    int together;
+    int joined_first;
+    int joined_last;
+    int together_first;
+    int together_last;
+    watchdog_ns = 250000.0;
     start_up(16'h0006);
+    foreach (sweep_order[d]) sweep_order[d] = 1'($urandom_range(1));
     for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
 
     phase("each cause, fixed and resumed or aborted");
@@ -1880,6 +2019,8 @@
     send_page(2, page);
     drain(5000);
 
+    // The second walk's read of the broken descriptor is held until RESUME is acknowledged, so that its request
+    // parks after the scan whatever the scan's length.
     phase("resume while a second walk of the page reads the old descriptor");
     software_on = 0;
     page = map_page(1, va_of(4, 13, 0, 2), PAGE_4K);
@@ -1888,6 +2029,7 @@
     wait_fault_record(page, 1000);
     watch_address = broken[broken.size() - 1].address;
     watch_seen = -1;
+    watch_hold = 1;
     read_latency_min = 150;
     read_latency_max = 150;
     send_page(1, page);
@@ -1898,6 +2040,7 @@
     broken[broken.size() - 1].fixed = 1;
     records_before = fault_count;
     command_retry(OP_RESUME, page.ctx, page.va[47:12]);
+    release_watch();
     read_latency_min = 6;
     read_latency_max = 14;
     software_on = 1;
@@ -1906,6 +2049,109 @@
     watch_address = '1;
     software_delay = 30;
 
+    // A fresh page is parked in each step, so that nothing of it is held in a TLB, and the probe is offered on
+    // port 3, which parks nothing, so that it misses its micro-TLB. Every walk of the page reads its leaf once,
+    // whatever the walk cache holds. How the requests share walks is free, so the probe's fate is only counted:
+    // fewer walks than requests mean a shared walk, and a latency within a main-TLB hit's bound means a fill.
+    phase("a new miss 0 to 100 cycles after a RESUME write, to the resumed page or to another page");
+    software_on = 0;
+    fault_queue.delete();
+    errors_before = errors;
+    joined = 0;
+    followed = 0;
+    apart = 0;
+    together = 0;
+    joined_first = -1;
+    joined_last = -1;
+    together_first = -1;
+    together_last = -1;
+    for (int step = 0; step < 2 * (SWEEP_DELAYS + 1) && errors == errors_before; step++) begin
+      page_t resumed;
+      page_t probe;
+      bit [39:0] leaf;
+      bit to_resumed;
+      int parked;
+      int delay;
+      int walks;
+      int reads_before;
+      longint answered_start;
+      longint ok_start;
+      longint probe_accepted;
+      longint probe_answered;
+      delay = step / 2;
+      to_resumed = step[0] ^ sweep_order[delay];
+      resumed = broken_page(1, va_of(12, 0, 0, step), 0);
+      leaf = broken[broken.size() - 1].address;
+      probe = to_resumed ? resumed : map_page(1, va_of(12, 1, 0, step), PAGE_4K);
+      parked = $urandom_range(8, 4);
+      for (int n = 0; n < parked; n++) send_page(n % 3, resumed);
+      wait_offers(1000);
+      await_parked(parked);
+
+      fix_page(resumed);
+      reads_before = read_cycles[leaf].size();
+      answered_start = answered();
+      ok_start = status_count[RSP_OK];
+      probe_accepted = -1;
+      probe_answered = -1;
+      fork
+        command_done(OP_RESUME, 1, resumed.va[47:12]);
+        begin
+          bit [15:0] ray;
+          wait_command_write();
+          repeat (delay) @(posedge clk);
+          send_rule(3, probe, RULE_MISS);
+          while (offer_active[3] || request_queue[3].size() > 0) @(posedge clk);
+          ray = next_ray[3] - 16'd1;
+          probe_accepted = model.accepted_at(3, ray);
+          for (int i = 0; i < 3000 && model.accepted_at(3, ray) >= 0; i++) @(posedge clk);
+          probe_answered = cycle;
+        end
+      join
+      drain(3000);
+      if (answered() - answered_start != parked + 1 || status_count[RSP_OK] - ok_start != parked + 1)
+        fail($sformatf("step %0d: %0d responses, %0d of them OK, for %0d resumed requests and one new miss", step,
+                       answered() - answered_start, status_count[RSP_OK] - ok_start, parked));
+
+      // the answer is seen one edge after the response is loaded, so a main-TLB hit counts up to 10
+      walks = read_cycles[leaf].size() - reads_before;
+      if (to_resumed) begin
+        if (probe_accepted >= 0 && probe_answered - probe_accepted <= 10) begin
+          followed++;
+        end else if (walks <= parked) begin
+          joined++;
+          if (joined_first < 0) joined_first = delay;
+          joined_last = delay;
+        end else begin
+          apart++;
+        end
+      end else begin
+        walk_t path;
+        longint first_read;
+        path = model.tables.walk(1, probe.va[47:12]);
+        first_read = -1;
+        for (int level = 1; level < 4; level++) begin
+          foreach (read_cycles[path.path[level]][i]) begin
+            if (read_cycles[path.path[level]][i] >= probe_accepted && (first_read < 0 || read_cycles[path.path[level]][i] < first_read))
+              first_read = read_cycles[path.path[level]][i];
+          end
+        end
+        if (walks > 0 && first_read >= read_cycles[leaf][reads_before] && first_read <= read_cycles[leaf][$]) begin
+          together++;
+          if (together_first < 0) together_first = delay;
+          together_last = delay;
+        end
+      end
+    end
+    $display("  %0d steps to the resumed page: %0d shared a walk (delays %0d to %0d), %0d hit its fill, %0d walked alone",
+             joined + followed + apart, joined, joined_first, joined_last, followed, apart);
+    $display("  %0d steps to another page: %0d began their walk among the resumed walks (delays %0d to %0d)",
+             2 * (SWEEP_DELAYS + 1) - joined - followed - apart, together, together_first, together_last);
+    wait_cycles(100);
+    check_fault_status(0);
+    fault_queue.delete();
+    software_on = 1;
+
     phase("stalled fault channel holds the walkers");
     flt_hold = 1;
     cases.delete();
@@ -2114,7 +2360,8 @@
     wait_cycles(100);
     check_fault_status(0);
 
-    // sixteen aborts for port 0 are more than its response path can hold
+    // The depth of a port's response path is free, so the scan may find room for all sixteen aborts of port 0.
+    // Whether it stalled is printed, and every abort must arrive once rsp_ready returns either way.
     phase("context abort while port 0 takes no response, every abort arriving once rsp_ready returns");
     fault_queue.delete();
     cases.delete();
@@ -2143,7 +2390,8 @@
       end
     join_none
     wait_cycles(600);
-    if (finished) fail("ABORT_CTX finished while port 0 took none of its sixteen aborts");
+    $display("  ABORT_CTX 2 %0s", finished ? "finished with port 0 taking none of its sixteen aborts, its response path held them all"
+                                          : "still busy 600 cycles on, stalled behind port 0's response path");
     response_mode[0] = READY_ALWAYS;
     for (int i = 0; i < 5000 && !finished; i++) @(posedge clk);
     if (!finished) fail("ABORT_CTX not finished 5000 cycles after rsp_ready returned");
@@ -2284,6 +2532,14 @@
     longint ok_before;
     int busy;
     int waiting;
+    page_t target;
+    page_t partner;
+    page_t others[$];
+    int pair;
+    int rounds;
+    int lookup_port;
+    bit settled;
+    longint target_reads;
     watchdog_ns = 150000.0;
     start_up(16'h000E);
     for (int c = 1; c <= 3; c++) begin
@@ -2390,24 +2646,68 @@
       drain(2000);
     end
 
+    // The page that INV_PAGE removes shares its main-TLB set with the same page of context 2, and the other
+    // pages stand one to a set. Which entry a fill replaces is free, so the pair is looked up from a port that
+    // has not held it, and filled again from the start while such a lookup still walks. Port 3 is kept out of
+    // this, so that its lookup of the twin after the invalidation must hit the main TLB.
     phase("an invalidation leaves the entries it does not match");
     generators(0);
     drain(5000);
-    command_retry(OP_INV_ALL, 0, 0);
+    set_ready(READY_ALWAYS, 100);
+    pair = $urandom_range(15);
+    target = small_pages[1][pair];
+    partner = small_pages[2][pair];
+    others.delete();
     for (int k = 0; k < 16; k++) begin
-      send_page(k % PORTS, small_pages[1][k]);
-      send_page(k % PORTS, small_pages[2][k]);
+      if (k != pair) others.push_back(small_pages[1 + k % 2][k]);
     end
-    drain(5000);
-    command_retry(OP_INV_PAGE, 1, small_pages[1][0].va[47:12]);
-    command_retry(OP_INV_CTX, 3, 0);
-    ar_forbidden = 1;
-    for (int k = 1; k < 16; k++) begin
-      send_page((k + 1) % PORTS, small_pages[1][k]);
-      send_page((k + 2) % PORTS, small_pages[2][k]);
+    settled = 0;
+    rounds = 0;
+    while (!settled && rounds < 4) begin
+      rounds++;
+      command_retry(OP_INV_ALL, 0, 0);
+      foreach (others[i]) send_page(0, others[i]);
+      drain(5000);
+      send_page(0, target);
+      drain(2000);
+      send_page(0, partner);
+      drain(2000);
+      for (lookup_port = 1; lookup_port <= 2 && !settled; lookup_port++) begin
+        reads_before = ar_count;
+        send_rule(lookup_port, target, RULE_MISS);
+        drain(2000);
+        send_rule(lookup_port, partner, RULE_MISS);
+        drain(2000);
+        settled = ar_count == reads_before;
+      end
     end
-    drain(5000);
-    ar_forbidden = 0;
+    lookup_port--;
+    if (!settled) begin
+      fail($sformatf("ctx 1 and ctx 2 va %012h never stood in bank %0d set %0d together after %0d rounds of fills", target.va,
+                     target.va[13:12], target.va[20:14], rounds));
+    end else begin
+      remap(target);
+      command_retry(OP_INV_PAGE, 1, target.va[47:12]);
+      command_retry(OP_INV_CTX, 3, 0);
+
+      // nothing but the removed page may walk
+      ar_forbidden = 1;
+      send_rule(3, partner, RULE_MISS);
+      drain(2000);
+      for (int p = 0; p <= lookup_port; p++) send_rule(p, partner, RULE_HIT);
+      drain(2000);
+      foreach (others[i]) send_page(1 + i % 3, others[i]);
+      drain(5000);
+      ar_forbidden = 0;
+      target_reads = ar_count;
+      send_rule(3, target, RULE_MISS);
+      drain(2000);
+      target_reads = ar_count - target_reads;
+      if (target_reads == 0) fail($sformatf("ctx 1 va %012h answered with no walk after INV_PAGE removed it", target.va));
+      $display("  va %012h of contexts 1 and 2 in bank %0d set %0d, both resident in round %0d by lookups on port %0d; after INV_PAGE 1 the twin hit on port 3 and the page walked again with %0d reads",
+               target.va, target.va[13:12], target.va[20:14], rounds, lookup_port, target_reads);
+    end
+    set_ready(READY_RANDOM, 80);
 
     // contexts 1 and 2 share five addresses, so a page compare that ignores the context shows
     phase("micro-TLB entries that an invalidation does not match still hit");
@@ -2599,7 +2899,9 @@
     int next_fresh;
     watchdog_ns = 120000.0;
     start_up(16'h0002);
-    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
+
+    // set 64 of bank p, clear of the bank pages, because the first phase forbids descriptor reads
+    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, 256 + p), PAGE_4K);
     map_bank_pages(64);
     for (int k = 0; k < 128; k++) fresh[k] = map_page(1, va_of(3, 0, 0, k), PAGE_4K);
     for (int p = 0; p < PORTS; p++) begin
@@ -2911,6 +3213,7 @@
     page_t page;
     page_t parked[$];
     longint answered_before;
+    longint reads_before;
     int aborted_before;
     string missed;
     bit result;
@@ -3078,6 +3381,24 @@
       if (answered() != answered_before) fail($sformatf("%0d responses after a reset that emptied the replay queue", answered() - answered_before));
     end
 
+    phase("both resets overlapping a command that waits for a walk, and a core reset after a fabric reset");
+    read_latency_min = 1000000;
+    read_latency_max = 1000000;
+    for (int variant = 0; variant < 6; variant++) begin
+      reads_before = ar_count;
+      send_page(variant % PORTS, fresh[220 + variant]);
+      for (int i = 0; i < 400 && ar_count == reads_before; i++) @(posedge clk);
+      if (ar_count == reads_before) fail("no walk started to hold INV_ALL");
+      software(JOB_RESETS_IN_COMMAND, 0, 0, 0, variant, result);
+      set_base(1);
+      set_base(2);
+    end
+    read_latency_min = 4;
+    read_latency_max = 30;
+    command_retry(OP_INV_ALL, 0, 0);
+    for (int p = 0; p < PORTS; p++) send_page(p, fresh[230 + p]);
+    drain(3000);
+
     phase("a reset in each cycle of an ABORT_CTX crossing, written again after a fabric reset");
     set_ready(READY_RANDOM, 70);
     for (int k = 0; k < 14; k++) begin
@@ -3162,14 +3483,16 @@
   //   faults            every fault cause, resume, abort, stalled fault channel, full replay queue, bus errors, registers,
   //                     earliest read of a record's count in FAULT_STATUS, context abort among other contexts, behind a
   //                     stalled return path, around resumes and aborts by page, on a full queue with a miss waiting,
-  //                     operations 0 and 7 with requests parked
+  //                     operations 0 and 7 with requests parked, a new miss at each delay across a resume's scan
   //   invalidate        remaps under traffic, invalidation by page, context and all, large pages, micro-TLB entries kept,
+  //                     the same page of another context kept in the main-TLB set of a page invalidated,
   //                     lookups held while walks drain, context teardown with misses waiting for a walker and the number
   //                     reused with new tables
   //   collide           hits against main-TLB returns, slow rsp_ready, latency bound, merged misses, walk-cache reuse
   //   random            mixed traffic, back-pressure on every ready, reordered reads, errors, software commands
   //   resets            each reset alone and together, minimum lengths, command crossings, release races, resets during
-  //                     a stalled context abort and in its crossing, a context abort written just after each reset
+  //                     a stalled context abort and in its crossing, a context abort written just after each reset,
+  //                     CMD_LOST after both resets overlap a command
   initial begin
     int seed;
     for (int p = 0; p < PORTS; p++) begin
