--- a/model/tlb_ref_pkg.sv
+++ b/model/tlb_ref_pkg.sv
@@ -23,6 +23,7 @@
   localparam bit [2:0] OP_INV_PAGE = 3'd3;
   localparam bit [2:0] OP_RESUME = 3'd4;
   localparam bit [2:0] OP_ABORT = 3'd5;
+  localparam bit [2:0] OP_ABORT_CTX = 3'd6;
 
   // descriptor bits
   localparam bit [63:0] DESC_P = 64'h1;
@@ -203,6 +204,7 @@
     longint error_time[$];
     bit [39:0] error_address[$];
     int fault_records;
+    int aborted[16];
     longint now;
 
     function new();
@@ -358,7 +360,7 @@
       foreach (request.outcomes[i]) faulted |= request.outcomes[i].fault;
       if (!faulted) return 0;
       foreach (aborts[i]) begin
-        if (aborts[i].ctx == request.ctx && aborts[i].vpn == request.va[47:12] && aborts[i].issued <= now
+        if (aborts[i].ctx == request.ctx && (aborts[i].op == OP_ABORT_CTX || aborts[i].vpn == request.va[47:12]) && aborts[i].issued <= now
             && (aborts[i].acknowledged < 0 || aborts[i].acknowledged > request.accepted)) return 1;
       end
       return 0;
@@ -405,7 +407,9 @@
           if (!translation_allowed(request, pa)) return $sformatf("%0s: pa %09h, expected %0s", where, pa, expected(request));
         end
         RSP_ABORTED: begin
-          if (!abort_allowed(request)) return $sformatf("%0s: ABORTED with no abort of its page, expected %0s", where, expected(request));
+          aborted[request.ctx]++;
+          if (!abort_allowed(request))
+            return $sformatf("%0s: ABORTED with no abort of its page or context, expected %0s", where, expected(request));
         end
         RSP_BUS_ERROR: begin
           if (!bus_error_allowed(request)) return $sformatf("%0s: BUS_ERROR with no error beat on its walk, expected %0s", where, expected(request));
@@ -473,7 +477,7 @@
       command.ctx = ctx;
       command.vpn = vpn;
       command.issued = now;
-      if (op == OP_ABORT) aborts.push_back(command);
+      if (op == OP_ABORT || op == OP_ABORT_CTX) aborts.push_back(command);
       return command;
     endfunction
 
@@ -508,6 +512,13 @@
       return outstanding.size();
     endfunction
 
+    function int pending_of(bit [3:0] ctx);
+      int count;
+      count = 0;
+      foreach (outstanding[k]) count += int'(outstanding[k].ctx == ctx);
+      return count;
+    endfunction
+
     // requests that could still translate are listed ahead of parked ones
     function string pending_list(int limit);
       string text;
--- a/tb/tb_sandpiper.sv
+++ b/tb/tb_sandpiper.sv
@@ -32,6 +32,8 @@
   localparam int JOB_CORE_RESET_VIEW = 9;
   localparam int JOB_WITHDRAW = 10;
   localparam int JOB_COUNT_WATCH = 11;
+  localparam int JOB_RESET_IN_SCAN = 12;
+  localparam int JOB_FIRST_COMMAND = 13;
 
   typedef struct packed {
     bit [3:0] ctx;
@@ -802,6 +804,19 @@
     if (!seen) fail($sformatf("no fault record for ctx %0d va %012h within %0d cycles", page.ctx, page.va, limit));
   endtask
 
+  function automatic longint answered();
+    return status_count[0] + status_count[1] + status_count[2] + status_count[3];
+  endfunction
+
+  // the requests of a context left pending, and the aborts of the context since aborted_before was taken
+  task automatic expect_context(bit [3:0] ctx, int left, int aborted, int aborted_before, string what);
+    for (int i = 0; i < 3000 && model.pending_of(ctx) > left; i++) @(posedge clk);
+    wait_cycles(50);
+    if (model.pending_of(ctx) != left || model.aborted[ctx] - aborted_before != aborted)
+      fail($sformatf("%0s: %0d requests of context %0d pending and %0d answered ABORTED, expected %0d and %0d", what, model.pending_of(ctx),
+                     ctx, model.aborted[ctx] - aborted_before, left, aborted));
+  endtask
+
   task automatic wait_core_ready(int limit);
     int waited;
     waited = 0;
@@ -872,6 +887,22 @@
     return -1;
   endfunction
 
+  function automatic page_t broken_page(bit [3:0] ctx, bit [47:0] va, bit abort_page);
+    page_t page;
+    page = map_page(ctx, va, PAGE_4K);
+    break_page(page, 3, CAUSE_NOT_PRESENT, abort_page);
+    return page;
+  endfunction
+
+  function automatic void fix_page(page_t page);
+    int index;
+    index = find_broken(page.ctx, page.va[47:12]);
+    if (index < 0) return;
+    model.now = cycle;
+    model.write_descriptor(broken[index].address, broken[index].good);
+    broken[index].fixed = 1;
+  endfunction
+
   // register access, used only by the software process
   task automatic register_read(bit [11:0] address, output bit [31:0] data, output int response);
     ahb.access(0, address, 0, response, data);
@@ -1069,9 +1100,12 @@
     read_status(data, response);
     if (data != 0) fail($sformatf("STATUS reads %08h while idle", data));
 
+    // two codes that do nothing, and a context abort with nothing parked
     for (int i = 0; i < 3; i++) begin
       bit [2:0] op;
-      op = i == 0 ? 3'd0 : i == 1 ? 3'd6 : 3'd7;
+      op = i == 0 ? 3'd0 : i == 1 ? OP_ABORT_CTX : 3'd7;
+      model.now = cycle;
+      void'(model.issue(op, 4'd1, 0));
       register_write(REG_CMD, {20'd0, 4'd1, 5'd0, op}, response);
       if (response != RESPONSE_OKAY) fail($sformatf("CMD op %0d refused while idle", op));
       read_status(data, response);
@@ -1088,7 +1122,7 @@
     ahb.collect(tag_second, response, unused);
     if (response != RESPONSE_ERROR) fail("TBASE write while busy not refused");
     wait_not_busy(800, idle);
-    ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd6}, tag_first);
+    ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd7}, tag_first);
     ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd1}, tag_second);
     ahb.collect(tag_first, response, unused);
     ahb.collect(tag_second, response, unused);
@@ -1114,13 +1148,15 @@
     if (address == REG_TBASE && data != 0) fail("TBASE 0 not cleared by hresetn");
   endtask
 
-  task automatic do_core_reset_crossing(int offset);
+  task automatic do_core_reset_crossing(int offset, bit [2:0] op, bit [3:0] ctx);
     int response;
     bit [31:0] data;
     bit idle;
     wait_not_busy(800, idle);
-    register_write(REG_CMD, {20'd0, 4'd0, 5'd0, OP_INV_ALL}, response);
-    if (response != RESPONSE_OKAY) fail("INV_ALL refused while idle");
+    model.now = cycle;
+    void'(model.issue(op, ctx, 0));
+    register_write(REG_CMD, {20'd0, ctx, 5'd0, op}, response);
+    if (response != RESPONSE_OKAY) fail($sformatf("command %0d refused while idle", op));
     wait_hclk(offset);
     #(0.1 + 0.2 * $urandom_range(10));
     core_reset_pulse();
@@ -1135,13 +1171,15 @@
     end
   endtask
 
-  task automatic do_fabric_reset_crossing(int offset);
+  task automatic do_fabric_reset_crossing(int offset, bit [2:0] op, bit [3:0] ctx);
     int response;
     bit [31:0] data;
     bit idle;
     wait_not_busy(800, idle);
-    register_write(REG_CMD, {20'd0, 4'd0, 5'd0, OP_INV_ALL}, response);
-    if (response != RESPONSE_OKAY) fail("INV_ALL refused while idle");
+    model.now = cycle;
+    void'(model.issue(op, ctx, 0));
+    register_write(REG_CMD, {20'd0, ctx, 5'd0, op}, response);
+    if (response != RESPONSE_OKAY) fail($sformatf("command %0d refused while idle", op));
     wait_hclk(offset);
     #(0.1 + 0.2 * $urandom_range(10));
     hresetn = 0;
@@ -1193,6 +1231,103 @@
     if (!idle) fail("BUSY stuck after a command withdrawn by hresetn");
   endtask
 
+  // the scan is held by a stalled return path when the reset comes, so the command is still in the core
+  task automatic do_reset_in_scan(bit [3:0] ctx, bit both);
+    int response;
+    bit [31:0] data;
+    bit idle;
+    wait_not_busy(800, idle);
+    model.now = cycle;
+    void'(model.issue(OP_ABORT_CTX, ctx, 0));
+    register_write(REG_CMD, {20'd0, ctx, 5'd0, OP_ABORT_CTX}, response);
+    if (response != RESPONSE_OKAY) fail("ABORT_CTX refused while idle");
+    wait_hclk(200);
+    read_status(data, response);
+    if (data[0] != 1'b1) fail($sformatf("STATUS %08h: ABORT_CTX finished while rsp_ready held its aborts", data));
+
+    off_edge();
+    rst_n = 0;
+    if (both) hresetn = 0;
+    wait_hclk(9);
+    if (!both) begin
+      read_status(data, response);
+      if (data[1] != 1'b1) fail($sformatf("STATUS %08h while the core is in reset during ABORT_CTX", data));
+      rst_n = 1;
+    end else begin
+      release_resets($urandom_range(2));
+      fabric_reset_model();
+    end
+    wait_core_ready(400);
+    wait_not_busy(800, idle);
+    if (!idle) fail_stop("BUSY or CORE_RESET stuck after a reset during ABORT_CTX");
+    read_status(data, response);
+    if (!both && data[2] != 1'b1) fail($sformatf("STATUS %08h: CMD_LOST not set by a core reset during ABORT_CTX", data));
+    if (data[2]) register_write(REG_STATUS, 32'h4, response);
+    read_status(data, response);
+    if (data != 0) fail($sformatf("STATUS %08h after a reset during ABORT_CTX, with CMD_LOST cleared", data));
+    do_check_fault_status(0);
+  endtask
+
+  function automatic string reset_name(int kind);
+    case (kind)
+      0: return "hresetn";
+      1: return "rst_n";
+      2: return "both resets released together";
+      3: return "both resets, rst_n released first";
+      default: return "both resets, hresetn released first";
+    endcase
+  endfunction
+
+  // the command is written as soon as the fabric takes it after the reset: kind 0 is a fabric reset, 1 a core
+  // reset, 2 to 4 both with each order of release
+  task automatic do_first_command(bit [2:0] op, bit [3:0] ctx, int kind);
+    command_record record;
+    int tag;
+    int response;
+    int attempts;
+    bit [31:0] data;
+    bit idle;
+    wait_not_busy(800, idle);
+    model.now = cycle;
+    record = model.issue(op, ctx, 0);
+    if (kind == 0) begin
+      hresetn = 0;
+      wait_hclk(8);
+      @(posedge hclk);
+      #0.05;
+      ahb.start(1, REG_CMD, {20'd0, ctx, 5'd0, op}, tag);
+      hresetn = 1;
+      fabric_reset_model();
+      ahb.collect(tag, response, data);
+      attempts = 1;
+    end else begin
+      off_edge();
+      rst_n = 0;
+      if (kind > 1) hresetn = 0;
+      #(core_reset_ns() > 20.0 ? core_reset_ns() : 20.0);
+      if (kind > 1) begin
+        release_resets(kind - 2);
+        fabric_reset_model();
+      end else begin
+        rst_n = 1;
+      end
+      attempts = 0;
+      response = RESPONSE_ERROR;
+      while (response != RESPONSE_OKAY && attempts < 40) begin
+        register_write(REG_CMD, {20'd0, ctx, 5'd0, op}, response);
+        attempts++;
+      end
+    end
+    if (response != RESPONSE_OKAY) fail($sformatf("command %0d written after %0s got response %0d", op, reset_name(kind), response));
+    wait_not_busy(800, idle);
+    if (!idle) fail_stop($sformatf("command %0d written just after %0s never finished", op, reset_name(kind)));
+    read_status(data, response);
+    if (data != 0) fail($sformatf("STATUS %08h after command %0d written just after %0s", data, op, reset_name(kind)));
+    model.now = cycle;
+    model.acknowledge(record);
+    phase($sformatf("command %0d taken at write %0d after %0s", op, attempts, reset_name(kind)));
+  endtask
+
   task automatic run_job(job_t job, output bit result);
     result = 1;
     case (job.kind)
@@ -1209,11 +1344,13 @@
       JOB_CHECK_BASES: do_check_bases();
       JOB_FAULT_STATUS: do_check_fault_status(job.value);
       JOB_REGISTERS: do_check_registers();
-      JOB_CORE_CROSSING: do_core_reset_crossing(job.value);
-      JOB_FABRIC_CROSSING: do_fabric_reset_crossing(job.value);
+      JOB_CORE_CROSSING: do_core_reset_crossing(job.value, job.op, job.ctx);
+      JOB_FABRIC_CROSSING: do_fabric_reset_crossing(job.value, job.op, job.ctx);
       JOB_FABRIC_RESET: do_fabric_reset_with_transfer(12'(job.value));
       JOB_WITHDRAW: do_withdraw(job.op, job.ctx, job.vpn);
       JOB_COUNT_WATCH: do_count_watch(job.value);
+      JOB_RESET_IN_SCAN: do_reset_in_scan(job.ctx, job.value[0]);
+      JOB_FIRST_COMMAND: do_first_command(job.op, job.ctx, job.value);
       default: do_core_reset_view();
     endcase
   endtask
@@ -1288,6 +1425,25 @@
     software(JOB_COMMAND_ONCE, op, ctx, vpn, 0, done);
   endtask
 
+  task automatic command_done(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn);
+    bit done;
+    software(JOB_COMMAND_ONCE, op, ctx, vpn, 0, done);
+    if (!done) fail($sformatf("command %0d ctx %0d vpn %09h not acknowledged", op, ctx, vpn));
+  endtask
+
+  // abort by page whatever is left of a context's pages
+  task automatic abort_pages(page_t pages[$], bit [3:0] ctx);
+    foreach (pages[k]) begin
+      if (pages[k].ctx == ctx) command_retry(OP_ABORT, ctx, pages[k].va[47:12]);
+    end
+  endtask
+
+  task automatic park_wait(int parked);
+    wait_offers(2000);
+    wait_cycles(600);
+    check_fault_status(parked);
+  endtask
+
   task automatic set_base(bit [3:0] ctx);
     bit result;
     software(JOB_SET_BASE, 0, ctx, 0, 0, result);
@@ -1616,9 +1772,13 @@
     page_t cases[$];
     page_t page;
     page_t errors_pages[3];
+    page_t waiting;
     longint bus_errors_before;
     longint records_before;
+    longint answered_before;
+    int aborted_before[16];
     bit done;
+    bit finished;
     watchdog_ns = 150000.0;
     start_up(16'h0006);
     for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
@@ -1885,6 +2045,203 @@
     wait_cycles(100);
     check_fault_status(0);
     software_delay = 30;
+
+    phase("operations 0 and 7 leave parked requests alone, and a context abort with nothing of its context answers nothing");
+    software_on = 0;
+    set_base(3);
+    answered_before = answered();
+    command_done(OP_ABORT_CTX, 5, 0);
+    wait_cycles(100);
+    if (answered() != answered_before) fail($sformatf("ABORT_CTX of an empty replay queue answered %0d requests", answered() - answered_before));
+    check_fault_status(0);
+    cases.delete();
+    for (int c = 1; c <= 2; c++) begin
+      for (int k = 0; k < 2; k++) begin
+        page = broken_page(4'(c), va_of(11, 4, c, k), 1);
+        cases.push_back(page);
+        send_page(k, page);
+        send_page(k + 2, page);
+      end
+    end
+    park_wait(8);
+    answered_before = answered();
+    command_done(3'd7, 1, cases[0].va[47:12]);
+    command_done(3'd0, 2, cases[2].va[47:12]);
+    command_done(OP_ABORT_CTX, 4, cases[0].va[47:12]);
+    wait_cycles(200);
+    if (answered() != answered_before) fail($sformatf("operations 0 and 7 and ABORT_CTX of context 4 answered %0d parked requests",
+                                                      answered() - answered_before));
+    check_fault_status(8);
+    aborted_before = model.aborted;
+    command_done(OP_ABORT_CTX, 1, 0);
+    command_done(OP_ABORT_CTX, 2, 0);
+    expect_context(1, 0, 4, aborted_before[1], "ABORT_CTX 1 after operations 0 and 7");
+    expect_context(2, 0, 4, aborted_before[2], "ABORT_CTX 2 after operations 0 and 7");
+    wait_cycles(100);
+    check_fault_status(0);
+    abort_pages(cases, 1);
+    abort_pages(cases, 2);
+    drain(3000);
+
+    phase("context abort with three contexts parked on every port, the other two resumed after it");
+    fault_queue.delete();
+    cases.delete();
+    for (int c = 1; c <= 3; c++) begin
+      for (int k = 0; k < 4; k++) begin
+        page = broken_page(4'(c), va_of(11, 0, c, k), c == 2);
+        cases.push_back(page);
+        send_page((c + k) % PORTS, page);
+        send_page((c + k + 1) % PORTS, page);
+      end
+    end
+    park_wait(24);
+    aborted_before = model.aborted;
+    command_done(OP_ABORT_CTX, 2, 0);
+    expect_context(2, 0, 8, aborted_before[2], "ABORT_CTX 2 with contexts 1 and 3 parked");
+    if (model.pending_of(1) != 8 || model.pending_of(3) != 8)
+      fail($sformatf("%0d and %0d requests of contexts 1 and 3 pending after ABORT_CTX 2, expected 8 and 8", model.pending_of(1),
+                     model.pending_of(3)));
+    wait_cycles(100);
+    check_fault_status(16);
+    abort_pages(cases, 2);
+    foreach (cases[k]) begin
+      if (cases[k].ctx != 2) begin
+        fix_page(cases[k]);
+        command_done(OP_RESUME, cases[k].ctx, cases[k].va[47:12]);
+      end
+    end
+    drain(5000);
+    wait_cycles(100);
+    check_fault_status(0);
+
+    // sixteen aborts for port 0 are more than its response path can hold
+    phase("context abort while port 0 takes no response, every abort arriving once rsp_ready returns");
+    fault_queue.delete();
+    cases.delete();
+    for (int k = 0; k < 4; k++) begin
+      page = broken_page(2, va_of(11, 1, 2, k), 1);
+      cases.push_back(page);
+      for (int n = 0; n < 4; n++) send_page(0, page);
+      send_page(1 + k % 3, page);
+    end
+    for (int k = 0; k < 2; k++) begin
+      page = broken_page(1, va_of(11, 1, 1, k), 0);
+      cases.push_back(page);
+      send_page(k + 1, page);
+      send_page(k + 2, page);
+    end
+    park_wait(24);
+    aborted_before = model.aborted;
+    response_mode[0] = READY_NEVER;
+    response_mode[1] = READY_RANDOM;
+    ready_percent[1] = 10;
+    finished = 0;
+    fork
+      begin
+        command_done(OP_ABORT_CTX, 2, 0);
+        finished = 1;
+      end
+    join_none
+    wait_cycles(600);
+    if (finished) fail("ABORT_CTX finished while port 0 took none of its sixteen aborts");
+    response_mode[0] = READY_ALWAYS;
+    for (int i = 0; i < 5000 && !finished; i++) @(posedge clk);
+    if (!finished) fail("ABORT_CTX not finished 5000 cycles after rsp_ready returned");
+    set_ready(READY_ALWAYS, 100);
+    expect_context(2, 0, 20, aborted_before[2], "ABORT_CTX 2 behind a stalled return path");
+    if (model.pending_of(1) != 4) fail($sformatf("%0d requests of context 1 pending after ABORT_CTX 2, expected 4", model.pending_of(1)));
+    wait_cycles(100);
+    check_fault_status(4);
+    abort_pages(cases, 2);
+    foreach (cases[k]) begin
+      if (cases[k].ctx == 1) begin
+        fix_page(cases[k]);
+        command_done(OP_RESUME, 1, cases[k].va[47:12]);
+      end
+    end
+    drain(5000);
+
+    phase("resume and abort by page of a context before and after its context abort");
+    fault_queue.delete();
+    cases.delete();
+    for (int k = 0; k < 4; k++) begin
+      page = broken_page(2, va_of(11, 5, 2, k), 0);
+      cases.push_back(page);
+      send_page(k, page);
+      send_page((k + 1) % PORTS, page);
+    end
+    for (int k = 0; k < 2; k++) begin
+      page = broken_page(1, va_of(11, 5, 1, k), 1);
+      cases.push_back(page);
+      send_page(k, page);
+      send_page(k + 2, page);
+    end
+    park_wait(12);
+    aborted_before = model.aborted;
+    fix_page(cases[0]);
+    command_done(OP_RESUME, 2, cases[0].va[47:12]);
+    command_done(OP_ABORT, 2, cases[1].va[47:12]);
+    expect_context(2, 4, 2, aborted_before[2], "RESUME and ABORT of context 2 before ABORT_CTX");
+    command_done(OP_ABORT_CTX, 2, 0);
+    expect_context(2, 0, 6, aborted_before[2], "ABORT_CTX 2 after a RESUME and an ABORT");
+    answered_before = answered();
+    fix_page(cases[2]);
+    command_done(OP_RESUME, 2, cases[2].va[47:12]);
+    command_done(OP_ABORT, 2, cases[3].va[47:12]);
+    wait_cycles(300);
+    if (answered() != answered_before) fail($sformatf("RESUME and ABORT after ABORT_CTX 2 answered %0d requests", answered() - answered_before));
+    check_fault_status(4);
+    send_page(0, cases[2]);
+    send_page(3, cases[2]);
+    expect_context(2, 0, 6, aborted_before[2], "new requests of context 2 after ABORT_CTX");
+    abort_pages(cases, 1);
+    expect_context(1, 0, 4, aborted_before[1], "ABORT of context 1's pages after ABORT_CTX 2");
+    wait_cycles(100);
+    check_fault_status(0);
+
+    // Every slot that is free during the scan is one the scan has read and emptied, so the miss that waited for
+    // a slot parks behind the scan. The first abort must leave it, and its record calls for the second.
+    phase("full replay queue: ABORT_CTX frees slots for a waiting miss of its context, which parks and is aborted by a second ABORT_CTX");
+    fault_queue.delete();
+    cases.delete();
+    for (int k = 0; k < 16; k++) begin
+      page = broken_page(k < 10 ? 4'd3 : 4'd1, va_of(11, 3, k < 10 ? 3 : 1, k), 1);
+      cases.push_back(page);
+      for (int p = 0; p < PORTS; p++) send_page(p, page);
+    end
+    wait_offers(2000);
+    wait_cycles(800);
+    check_fault_status(REPLAY_SLOTS);
+    waiting = broken_page(3, va_of(11, 3, 3, 40), 1);
+    send_page(2, waiting);
+    wait_offers(1000);
+    wait_cycles(300);
+    if (model.pending() != REPLAY_SLOTS + 1) fail($sformatf("%0d requests pending, 64 parked and one waiting expected", model.pending()));
+    foreach (fault_queue[i]) begin
+      if (fault_queue[i][39:0] == {4'd3, waiting.va[47:12]}) fail("the miss walked with the replay queue full");
+    end
+    fault_queue.delete();
+    aborted_before = model.aborted;
+    command_done(OP_ABORT_CTX, 3, 0);
+    wait_fault_record(waiting, 2000);
+    wait_cycles(100);
+    if (model.aborted[3] - aborted_before[3] != 40)
+      fail($sformatf("first ABORT_CTX 3 answered %0d requests ABORTED, 40 were parked", model.aborted[3] - aborted_before[3]));
+    if (model.pending_of(3) != 1) fail($sformatf("%0d requests of context 3 pending after the first ABORT_CTX 3, expected the miss that waited",
+                                                 model.pending_of(3)));
+    check_fault_status(REPLAY_SLOTS - 40 + 1);
+    command_done(OP_ABORT_CTX, 3, 0);
+    expect_context(3, 0, 41, aborted_before[3], "second ABORT_CTX 3");
+    if (model.pending_of(1) != 24) fail($sformatf("%0d requests of context 1 pending after ABORT_CTX 3, expected 24", model.pending_of(1)));
+    wait_cycles(100);
+    check_fault_status(REPLAY_SLOTS - 40);
+    fault_queue.delete();
+    software_on = 1;
+    abort_pages(cases, 1);
+    abort_pages(cases, 3);
+    drain(10000);
+    wait_cycles(100);
+    check_fault_status(0);
   endtask
 
   // every port holds the same fourteen pages; the hits go first, so that no miss stands in their way
@@ -1917,6 +2274,16 @@
     page_t slow[PORTS];
     longint reads_before;
     bit done;
+    walk_t old_walk;
+    walk_t new_walk;
+    bit [63:0] record;
+    longint accepted_cycle;
+    longint free_cycle;
+    longint abort_cycle;
+    longint first_read;
+    longint ok_before;
+    int busy;
+    int waiting;
     watchdog_ns = 150000.0;
     start_up(16'h000E);
     for (int c = 1; c <= 3; c++) begin
@@ -2138,6 +2505,92 @@
     wait_cycles(300);
     generators(0);
     drain(5000);
+
+    // Eight walks of context 1 hold every walker on first reads of 500 cycles, longer than ABORT_CTX takes with its
+    // register accesses, so two misses of context 3 to a mapped page wait in the walk unit through ABORT_CTX.
+    // INV_CTX comes only after their answers.
+    phase("context teardown in the specified order while misses of the context wait for a walker, then the number reused");
+    software_on = 0;
+    set_ready(READY_ALWAYS, 100);
+    arready_percent = 100;
+    fault_queue.delete();
+    page = map_page(3, va_of(20, 0, 0, 5), PAGE_4K);
+    old_walk = model.tables.walk(3, page.va[47:12]);
+    watch_address = model.tables.descriptor_address(3, page.va, 3, 0);
+    watch_seen = -1;
+    read_latency_min = 500;
+    read_latency_max = 500;
+    reads_before = ar_count;
+    for (int k = 0; k < 8; k++) send_page(k % PORTS, map_page(1, va_of(21, 0, 0, k), PAGE_4K));
+    for (int i = 0; i < 200 && ar_count - reads_before < 8; i++) @(posedge clk);
+    read_latency_min = 6;
+    read_latency_max = 14;
+    if (ar_count - reads_before < 8) fail($sformatf("%0d of eight walks started", ar_count - reads_before));
+
+    // misses of context 3
+    send_page(0, page);
+    send_page(2, page);
+    for (int i = 0; i < 200 && model.pending_of(3) < 2; i++) @(posedge clk);
+    accepted_cycle = cycle;
+    busy = 0;
+    foreach (id_busy[i]) busy += int'(id_busy[i]);
+    free_cycle = -1;
+    foreach (reads[i]) begin
+      if (free_cycle < 0 || reads[i].due < free_cycle) free_cycle = reads[i].due;
+    end
+    if (model.pending_of(3) != 2 || busy != 8)
+      fail($sformatf("%0d misses of context 3 accepted with %0d of 8 walkers holding a read, expected 2 with 8", model.pending_of(3), busy));
+
+    // teardown
+    command_done(OP_ABORT_CTX, 3, 0);
+    abort_cycle = cycle;
+    waiting = model.pending_of(3);
+    if (waiting != 2) fail($sformatf("%0d misses of context 3 still waiting when ABORT_CTX finished, expected 2", waiting));
+    first_read = -1;
+    for (int i = 0; i < 3000 && model.pending_of(3) > 0; i++) begin
+      @(posedge clk);
+      if (first_read < 0 && watch_seen >= 0) first_read = watch_seen;
+      while (fault_queue.size() > 0) begin
+        record = fault_queue.pop_front();
+        if (record[39:36] == 4'd3) command_done(OP_ABORT_CTX, 3, 0);
+      end
+    end
+    if (model.pending_of(3) != 0) fail($sformatf("%0d requests of context 3 not answered after ABORT_CTX", model.pending_of(3)));
+    if (first_read < 0) fail("no walk of context 3 read the level-3 descriptor of its page");
+    else if (first_read <= free_cycle)
+      fail($sformatf("the page of context 3 was walked at cycle %0d, before any walker could be free at cycle %0d", first_read, free_cycle));
+    $display("  context 3: two misses accepted by cycle %0d with %0d of 8 walkers holding a read until cycle %0d or later", accepted_cycle,
+             busy, free_cycle);
+    $display("  context 3: %0d misses still waiting when ABORT_CTX finished at cycle %0d, level-3 descriptor read at cycle %0d, last answer by cycle %0d",
+             waiting, abort_cycle, first_read, cycle);
+
+    // The model takes the new tables before INV_CTX, so that INV_CTX counts the old translation as removed and
+    // any later answer with it fails. The block gets the new base only after INV_CTX, and nothing of context 3
+    // is in flight in between.
+    model.now = cycle;
+    model.set_base(3, model.tables.new_table());
+    void'(map_page(3, page.va, PAGE_4K));
+    new_walk = model.tables.walk(3, page.va[47:12]);
+    if (new_walk.fault || new_walk.ppn == old_walk.ppn) fail($sformatf("the new tables of context 3 give %0s", describe(new_walk)));
+    command_done(OP_INV_CTX, 3, 0);
+    set_base(3);
+    drain(3000);
+
+    // requests of the next owner
+    watch_address = model.tables.descriptor_address(3, page.va, 3, 0);
+    watch_seen = -1;
+    ok_before = status_count[RSP_OK];
+    for (int p = 0; p < PORTS; p++) send_rule(p, page, RULE_MISS);
+    drain(3000);
+    for (int p = 0; p < PORTS; p++) send_rule(p, page, RULE_HIT);
+    drain(3000);
+    if (watch_seen < 0) fail("no walk of context 3 read the new tables after the reuse");
+    if (status_count[RSP_OK] - ok_before != 2 * PORTS)
+      fail($sformatf("%0d of %0d requests of context 3 answered OK after the reuse", status_count[RSP_OK] - ok_before, 2 * PORTS));
+    $display("  context 3 reused: page %012h moved from ppn %07h to %07h, new level-3 descriptor read at cycle %0d, %0d answers on %0d ports",
+             page.va, old_walk.ppn, new_walk.ppn, watch_seen, status_count[RSP_OK] - ok_before, PORTS);
+    watch_address = '1;
+    software_on = 1;
   endtask
 
   task automatic test_collide();
@@ -2424,7 +2877,7 @@
             command_retry(OP_INV_PAGE, page.ctx, page.va[47:12]);
           end
         end
-        4: command_retry(3'(6 + $urandom_range(1)), 4'(ctx), 36'($urandom));
+        4: command_retry($urandom_range(1) ? 3'd7 : OP_ABORT_CTX, 4'(ctx), 36'($urandom));
         5: begin
           check_bases();
         end
@@ -2456,6 +2909,10 @@
     page_t fresh[$];
     page_t moved;
     page_t page;
+    page_t parked[$];
+    longint answered_before;
+    int aborted_before;
+    string missed;
     bit result;
     watchdog_ns = 250000.0;
     start_up(16'h0006);
@@ -2529,13 +2986,13 @@
 
     phase("a reset in each cycle of a command crossing");
     for (int k = 0; k < 14; k++) begin
-      software(JOB_CORE_CROSSING, 0, 0, 0, k, result);
+      software(JOB_CORE_CROSSING, OP_INV_ALL, 0, 0, k, result);
       command_retry(OP_INV_ALL, 0, 0);
       for (int p = 0; p < PORTS; p++) send_page(p, fresh[(4 * k + p) % 256]);
       drain(3000);
     end
     for (int k = 0; k < 14; k++) begin
-      software(JOB_FABRIC_CROSSING, 0, 0, 0, k, result);
+      software(JOB_FABRIC_CROSSING, OP_INV_ALL, 0, 0, k, result);
       set_base(1);
       command_retry(OP_INV_ALL, 0, 0);
       for (int p = 0; p < PORTS; p++) send_page(p, fresh[(64 + 4 * k + p) % 256]);
@@ -2597,6 +3054,88 @@
       send_page(p, fresh[200 + p]);
     end
     drain(5000);
+
+    phase("a core reset, then both resets, while ABORT_CTX waits on a stalled return path");
+    software_on = 0;
+    set_ready(READY_ALWAYS, 100);
+    for (int both = 0; both < 2; both++) begin
+      for (int k = 0; k < 8; k++) begin
+        page = broken_page(2, va_of(13, both, 0, k), 1);
+        for (int n = 0; n < 3; n++) send_page(0, page);
+        send_page(1 + k % 3, page);
+      end
+      for (int k = 0; k < 4; k++) send_page(k, broken_page(1, va_of(13, both, 1, k), 1));
+      park_wait(36);
+      answered_before = answered();
+      set_ready(READY_NEVER, 0);
+      software(JOB_RESET_IN_SCAN, OP_ABORT_CTX, 2, 0, both, result);
+      set_ready(READY_ALWAYS, 100);
+      if (both) begin
+        set_base(1);
+        set_base(2);
+      end
+      wait_cycles(300);
+      if (answered() != answered_before) fail($sformatf("%0d responses after a reset that emptied the replay queue", answered() - answered_before));
+    end
+
+    phase("a reset in each cycle of an ABORT_CTX crossing, written again after a fabric reset");
+    set_ready(READY_RANDOM, 70);
+    for (int k = 0; k < 14; k++) begin
+      page = broken_page(2, va_of(13, 2, k, 0), 1);
+      for (int p = 0; p < PORTS; p++) send_page(p, page);
+      park_wait(4);
+      software(JOB_CORE_CROSSING, OP_ABORT_CTX, 2, 0, k, result);
+      wait_cycles(50);
+    end
+    missed = "";
+    for (int k = 0; k < 14; k++) begin
+      page = broken_page(2, va_of(13, 3, k, 0), 1);
+      for (int p = 0; p < PORTS; p++) send_page(p, page);
+      park_wait(4);
+      aborted_before = model.aborted[2];
+      software(JOB_FABRIC_CROSSING, OP_ABORT_CTX, 2, 0, k, result);
+      set_base(1);
+      set_base(2);
+      command_retry(OP_ABORT_CTX, 2, 0);
+      for (int i = 0; i < 3000 && model.pending_of(2) > 0; i++) @(posedge clk);
+      wait_cycles(50);
+      if (model.pending_of(2) != 0 || model.aborted[2] - aborted_before != 4)
+        missed = {missed, $sformatf(" %0d (%0d pending, %0d aborted)", k, model.pending_of(2), model.aborted[2] - aborted_before)};
+      command_retry(OP_ABORT, 2, page.va[47:12]);
+    end
+    if (missed != "") fail({"ABORT_CTX written again after a fabric reset did not abort the four parked requests, by hclk offset:", missed});
+
+    phase("ABORT_CTX written as soon as each reset ends");
+    for (int kind = 0; kind < 5; kind++) begin
+      if (kind == 0) begin
+        page = broken_page(2, va_of(13, 4, 0, 0), 1);
+        for (int p = 0; p < PORTS; p++) send_page(p, page);
+        park_wait(4);
+      end
+      aborted_before = model.aborted[2];
+      answered_before = answered();
+      software(JOB_FIRST_COMMAND, OP_ABORT_CTX, 2, 0, kind, result);
+      if (kind != 1) begin
+        set_base(1);
+        set_base(2);
+      end
+      if (kind == 0) expect_context(2, 0, 4, aborted_before, "ABORT_CTX written in the first cycle after hresetn");
+      else if (answered() != answered_before) fail($sformatf("%0d responses after a reset that emptied the replay queue", answered() - answered_before));
+    end
+    parked.delete();
+    for (int k = 0; k < 4; k++) begin
+      parked.push_back(broken_page(2, va_of(13, 5, 0, k), 1));
+      send_page(k, parked[k]);
+      send_page((k + 1) % PORTS, parked[k]);
+    end
+    park_wait(8);
+    aborted_before = model.aborted[2];
+    command_retry(OP_ABORT_CTX, 2, 0);
+    expect_context(2, 0, 8, aborted_before, "ABORT_CTX after the resets");
+    abort_pages(parked, 2);
+    fault_queue.delete();
+    software_on = 1;
+    drain(5000);
   endtask
 
   task automatic test_xcheck();
@@ -2621,12 +3160,16 @@
   //   workload          power load: hits on every port, walkers busy, bus toggling
   //   shift             scan shift with random data, then reset from the shifted state
   //   faults            every fault cause, resume, abort, stalled fault channel, full replay queue, bus errors, registers,
-  //                     earliest read of a record's count in FAULT_STATUS
+  //                     earliest read of a record's count in FAULT_STATUS, context abort among other contexts, behind a
+  //                     stalled return path, around resumes and aborts by page, on a full queue with a miss waiting,
+  //                     operations 0 and 7 with requests parked
   //   invalidate        remaps under traffic, invalidation by page, context and all, large pages, micro-TLB entries kept,
-  //                     lookups held while walks drain
+  //                     lookups held while walks drain, context teardown with misses waiting for a walker and the number
+  //                     reused with new tables
   //   collide           hits against main-TLB returns, slow rsp_ready, latency bound, merged misses, walk-cache reuse
   //   random            mixed traffic, back-pressure on every ready, reordered reads, errors, software commands
-  //   resets            each reset alone and together, minimum lengths, command crossings, release races
+  //   resets            each reset alone and together, minimum lengths, command crossings, release races, resets during
+  //                     a stalled context abort and in its crossing, a context abort written just after each reset
   initial begin
     int seed;
     for (int p = 0; p < PORTS; p++) begin
