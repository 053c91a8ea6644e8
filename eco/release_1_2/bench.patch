--- a/tb/tb_sandpiper.sv
+++ b/tb/tb_sandpiper.sv
@@ -18,6 +18,7 @@
   localparam bit [1:0] RULE_ANY = 2'd0;
   localparam bit [1:0] RULE_HIT = 2'd1;
   localparam bit [1:0] RULE_MISS = 2'd2;
+  localparam bit [1:0] RULE_HELD = 2'd3;
 
   localparam int RESPONSE_OKAY = 0;
   localparam int RESPONSE_ERROR = 1;
@@ -280,6 +281,24 @@
   int answer_limit = 0;
   bit [1:0] latency_rule[int];
 
+  // latency rule of micro-TLB hits and misaligned requests, watched on every port
+  bit fast_offered[PORTS];
+  bit [15:0] fast_offered_ray[PORTS];
+  longint fast_offered_at[PORTS];
+  bit fast_armed[PORTS];
+  bit [15:0] fast_armed_ray[PORTS];
+  longint fast_armed_at[PORTS];
+  bit fast_armed_behind_miss[PORTS];
+  bit fast_armed_held[PORTS];
+  int fast_late = 0;
+  int fast_late_prints = 5;
+  int fast_checked = 0;
+  int fast_emptied_behind_miss = 0;
+  int rate_port = -1;
+  longint rate_miss_edges[$];
+  longint rate_hit_edges[$];
+  longint rate_miss_loads[$];
+
   read_t reads[$];
   bit id_busy[8];
   bit beat_active = 0;
@@ -300,10 +319,12 @@
   bit ar_forbidden = 0;
   int reads_of[bit [39:0]];
   longint read_cycles[bit [39:0]][$];
+  longint data_cycles[bit [39:0]][$];
   int reads_peak = 0;
   bit [39:0] watch_address = '1;
   longint watch_seen = -1;
   bit watch_hold = 0;
+  bit hold_reads = 0;
 
   int flt_ready_percent = 100;
   bit flt_hold = 0;
@@ -330,6 +351,10 @@
   localparam int SHIFTS = 2000;
   logic [23:0] shifted_out[SHIFTS];
   bit [23:0] shifted_in[SHIFTS];
+  logic [543:0] shifted_nd_out[SHIFTS];
+  bit [543:0] shifted_nd_in[SHIFTS];
+  localparam int CHAINS = 24;
+  int chain_length[CHAINS];
 
   bit [543:0] nd_history[2];
   int nd_valid = 0;
@@ -433,6 +458,7 @@
     end
     track_core_reset();
     for (int p = 0; p < PORTS; p++) begin
+      watch_latency(p);
       request_step(p);
       response_step(p);
     end
@@ -534,6 +560,7 @@
       message = model.accept(p, offer_ray[p], offer[p].va, offer[p].ctx);
       if (message != "") fail(message);
       if (offer[p].rule != RULE_ANY) latency_rule[model.key(p, offer_ray[p])] = offer[p].rule;
+      note_accept(p);
       offer_active[p] = 0;
     end
   endfunction
@@ -602,6 +629,78 @@
     latency_rule.delete(k);
   endfunction
 
+  // A micro-TLB hit or misaligned request that finds no other hit or misaligned request of its port waiting loads
+  // at the first edge after its acceptance at which the output register is free or being emptied. The bench
+  // knows a request as a hit only by its rule (RULE_HIT or RULE_HELD), and as a miss only by RULE_MISS, so a request
+  // is judged only when every older request still waiting on its port is a known miss.
+  function automatic void note_accept(int p);
+    bit fast;
+    fast = offer[p].va[5:0] != 6'd0 || offer[p].rule == RULE_HIT || offer[p].rule == RULE_HELD;
+    fast_offered[p] = fast;
+    fast_offered_ray[p] = offer_ray[p];
+    fast_offered_at[p] = cycle + 1;
+    if (p == rate_port && offer[p].rule == RULE_MISS) rate_miss_edges.push_back(cycle + 1);
+    if (p == rate_port && offer[p].rule == RULE_HELD) rate_hit_edges.push_back(cycle + 1);
+  endfunction
+
+  function automatic bit known_miss(int k);
+    return latency_rule.exists(k) && latency_rule[k] == RULE_MISS && model.outstanding[k].va[5:0] == 6'd0;
+  endfunction
+
+  function automatic void watch_latency(int p);
+    bit free;
+    bit loaded;
+    if (core_phase != PHASE_RUN || !rst_at_edge || cold || scan_en !== 1'b0) begin
+      fast_armed[p] = 0;
+      fast_offered[p] = 0;
+      return;
+    end
+    free = !(last_rsp_valid[p] && !last_rsp_ready[p]);
+    loaded = free && rsp_valid[p] === 1'b1;
+    if (loaded && p == rate_port && known_miss(model.key(p, rsp_ray[p]))) rate_miss_loads.push_back(cycle);
+
+    // the request waiting for its edge
+    if (fast_armed[p] && fast_armed_at[p] < cycle) begin
+      if (free) begin
+        fast_checked++;
+        if (last_rsp_valid[p] && fast_armed_behind_miss[p] && fast_armed_held[p]) fast_emptied_behind_miss++;
+      end
+      if (loaded && rsp_ray[p] == fast_armed_ray[p]) begin
+        fast_armed[p] = 0;
+      end else if (free) begin
+        fast_late++;
+        if (fast_late_prints > 0) begin
+          fast_late_prints--;
+          fail($sformatf("port %0d ray %04h accepted at edge %0d: no hit or misaligned request of its port was waiting and the output register was free or being emptied at edge %0d, but the request was not loaded%0s",
+                         p, fast_armed_ray[p], fast_armed_at[p], cycle, fast_armed_behind_miss[p] ? " (a miss was accepted before it)" : ""));
+        end
+        fast_armed[p] = 0;
+      end
+    end
+
+    // the request accepted at this edge
+    if (fast_offered[p] && fast_offered_at[p] == cycle) begin
+      bit waiting;
+      bit behind_miss;
+      waiting = 0;
+      behind_miss = 0;
+      foreach (model.outstanding[k]) begin
+        if (model.outstanding[k].port == p && model.outstanding[k].accepted < cycle && !(rsp_valid[p] === 1'b1 && rsp_ray[p] == model.outstanding[k].ray)) begin
+          if (known_miss(k)) behind_miss = 1;
+          else waiting = 1;
+        end
+      end
+      if (!waiting && !fast_armed[p]) begin
+        fast_armed[p] = 1;
+        fast_armed_ray[p] = fast_offered_ray[p];
+        fast_armed_at[p] = cycle;
+        fast_armed_behind_miss[p] = behind_miss;
+        fast_armed_held[p] = !free;
+      end
+    end
+    if (fast_offered_at[p] <= cycle) fast_offered[p] = 0;
+  endfunction
+
   function automatic bit [1:0] choose_response(bit [39:0] address);
     int roll;
     if (forced_response.exists(address[39:3])) return forced_response[address[39:3]];
@@ -644,6 +743,7 @@
       read_cycles[axi_araddr].push_back(cycle + 1);
       read.due = cycle + 1 + longint'($urandom_range(read_latency_max, read_latency_min));
       if (watch_hold && axi_araddr == watch_address) read.due = longint'(1) << 62;
+      if (hold_reads) read.due = longint'(1) << 62;
       reads.push_back(read);
       if (reads.size() + int'(beat_active) > reads_peak) reads_peak = reads.size() + int'(beat_active);
       if (reads_peak > 8) fail($sformatf("%0d descriptor reads outstanding", reads_peak));
@@ -685,11 +785,33 @@
     axi_rvalid = beat_active;
     if (beat_active && axi_rready === 1'b1) begin
       id_busy[beat.id] = 0;
+      data_cycles[beat.address].push_back(cycle + 1);
       if (beat_response[1]) model.bus_error(beat.address);
       beat_active = 0;
     end
   endfunction
 
+  // reads held back by hold_reads, and their release by ID, every one for -1
+  function automatic int held_reads();
+    int count;
+    count = 0;
+    foreach (reads[i]) count += int'(reads[i].due == longint'(1) << 62);
+    return count;
+  endfunction
+
+  function automatic bit read_held(int id);
+    foreach (reads[i]) begin
+      if (reads[i].due == longint'(1) << 62 && reads[i].id == 3'(id)) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void release_held(int id);
+    foreach (reads[i]) begin
+      if (reads[i].due == longint'(1) << 62 && (id < 0 || reads[i].id == 3'(id))) reads[i].due = cycle + 1;
+    end
+  endfunction
+
   function automatic void release_watch();
     foreach (reads[i]) begin
       if (reads[i].address == watch_address && reads[i].due > cycle + 1) reads[i].due = cycle + 1;
@@ -1737,6 +1859,172 @@
       end
       drain(1000);
     end
+
+    hits_behind_misses();
+  endtask
+
+  // a node of the page, misaligned when offset is not 0
+  task automatic send_node(int p, page_t page, int node, int offset, bit [1:0] rule);
+    request_queue[p].push_back({page.ctx, page.va + 48'(node * 64 + offset), PAGE_4K, 1'b0, rule});
+  endtask
+
+  // port 0 holds page on its own, and nothing else is held anywhere
+  task automatic hold_only(page_t page);
+    command_retry(OP_INV_ALL, 0, 0);
+    send_rule(0, page, RULE_MISS);
+    drain(2000);
+    wait_cycles(10);
+  endtask
+
+  // a stream of misses of ports 1 to 3 to cold pages, which keeps every walker reading and their queue full
+  task automatic busy_walkers(bit [47:0] region);
+    read_latency_min = 300;
+    read_latency_max = 300;
+    for (int k = 0; k < 72; k++) send_rule(1 + k % 3, map_page(1, region + va_of(0, 0, k / 16, k % 16), PAGE_4K), RULE_MISS);
+    wait_cycles(60);
+  endtask
+
+  // misses of port 0 to pages of a cold region, then hits on held, a quarter of them misaligned
+  task automatic misses_then_hits(page_t held, bit [47:0] region, int misses, int hits);
+    rate_miss_edges.delete();
+    rate_hit_edges.delete();
+    rate_miss_loads.delete();
+    rate_port = 0;
+    for (int k = 0; k < misses; k++) send_rule(0, map_page(1, region + va_of(0, 0, 0, k), PAGE_4K), RULE_MISS);
+    for (int n = 0; n < hits; n++) send_node(0, held, n % 64, n % 4 == 3 ? 1 + n % 63 : 0, RULE_HELD);
+  endtask
+
+  // With no rule that lets a port stop while its misses wait, a port offered hits after its misses accepts one a cycle
+  // from the edge after the last miss. The rule on a response waiting for the output register does let it stop, so
+  // the rate is not judged when a miss of the port was loaded in the window.
+  task automatic check_accept_rate(string what, int misses, int hits);
+    longint last_miss;
+    int accepted;
+    bit returned;
+    for (int i = 0; i < 20000 && rate_miss_edges.size() < misses; i++) @(posedge clk);
+    if (rate_miss_edges.size() < misses) begin
+      fail($sformatf("%0s: port 0 accepted %0d of its %0d misses", what, rate_miss_edges.size(), misses));
+      rate_port = -1;
+      return;
+    end
+    last_miss = rate_miss_edges[misses - 1];
+    while (cycle < last_miss + hits + 3) @(posedge clk);
+    accepted = 0;
+    foreach (rate_hit_edges[i]) accepted += int'(rate_hit_edges[i] > last_miss && rate_hit_edges[i] <= last_miss + hits);
+    returned = 0;
+    foreach (rate_miss_loads[i]) returned |= rate_miss_loads[i] > last_miss && rate_miss_loads[i] <= last_miss + hits + 2;
+    rate_port = -1;
+    phase($sformatf("%0s: port 0 accepted %0d of %0d hits in the %0d cycles after its last miss (rate %0.2f)", what, accepted, hits, hits,
+                    real'(accepted) / real'(hits)));
+    if (returned) phase($sformatf("%0s: a miss of port 0 was loaded in the window, so the rate is not judged", what));
+    else if (accepted < hits)
+      fail($sformatf("%0s: port 0 accepted %0d of %0d micro-TLB hits in the %0d cycles after its last miss, with no response of its own waiting for the output register",
+                     what, accepted, hits, hits));
+  endtask
+
+  task automatic begin_latency_phase(string what);
+    phase(what);
+    fast_late = 0;
+    fast_late_prints = 1;
+    fast_checked = 0;
+    fast_emptied_behind_miss = 0;
+    watchdog_ns = $realtime + 40000.0;
+  endtask
+
+  task automatic end_latency_phase(string what);
+    phase($sformatf("%0s: %0d hits or misaligned requests judged, %0d of them at an edge that emptied the output register with a miss ahead, %0d late",
+                    what, fast_checked, fast_emptied_behind_miss, fast_late));
+    if (fast_late > 0) fail($sformatf("%0s: %0d micro-TLB hits or misaligned requests not loaded at the first edge that could take them", what, fast_late));
+    fast_late_prints = 5;
+  endtask
+
+  task automatic hits_behind_misses();
+    page_t held;
+    page_t faulty[16];
+    page_t hot[6];
+    page_t failing[3];
+    longint inv_end;
+    longint window_end;
+    held = map_page(1, va_of(12, 0, 0, 0), PAGE_4K);
+
+    for (int misses = 3; misses <= 4; misses++) begin
+      string what;
+      what = $sformatf("hits behind %0d misses of port 0, walkers busy", misses);
+      begin_latency_phase(what);
+      hold_only(held);
+      busy_walkers(va_of(12, misses, 0, 0));
+      misses_then_hits(held, va_of(12, misses, 8, 0), misses, 24);
+      check_accept_rate(what, misses, 24);
+      drain(20000);
+      end_latency_phase(what);
+    end
+
+    begin_latency_phase("hits behind 3 misses of port 0 during an INV_CTX of context 2");
+    hold_only(held);
+    busy_walkers(va_of(12, 5, 0, 0));
+    inv_end = -1;
+    window_end = -1;
+    fork
+      begin
+        command_done(OP_INV_CTX, 2, 0);
+        inv_end = cycle;
+      end
+      begin
+        wait_command_write();
+        wait_cycles(40);
+        misses_then_hits(held, va_of(12, 5, 8, 0), 3, 24);
+        check_accept_rate("hits during INV_CTX", 3, 24);
+        window_end = cycle;
+      end
+    join
+    if (inv_end >= 0 && inv_end < window_end) fail($sformatf("INV_CTX ended at %0d, before the hits' window ended at %0d", inv_end, window_end));
+    drain(20000);
+    end_latency_phase("hits during INV_CTX");
+
+    begin_latency_phase("hits behind 3 misses of port 0 that wait for a replay slot, 64 requests parked");
+    read_latency_min = 6;
+    read_latency_max = 14;
+    hold_only(held);
+    fault_queue.delete();
+    for (int k = 0; k < 16; k++) faulty[k] = broken_page(1, va_of(12, 6, 0, k), 1);
+    for (int n = 0; n < REPLAY_SLOTS; n++) send_page(1 + n % 3, faulty[n % 16]);
+    wait_offers(2000);
+    await_parked(REPLAY_SLOTS);
+    for (int k = 0; k < 48; k++) send_rule(1 + k % 3, map_page(1, va_of(12, 6, 4, k), PAGE_4K), RULE_MISS);
+    wait_cycles(60);
+    misses_then_hits(held, va_of(12, 6, 8, 0), 3, 24);
+    check_accept_rate("hits with the replay queue full", 3, 24);
+    wait_cycles(100);
+    software_on = 1;
+    drain(20000);
+    software_on = 0;
+    fault_queue.delete();
+    end_latency_phase("hits with the replay queue full");
+
+    begin_latency_phase("port 0 alone, one request in ten misses, random rsp_ready");
+    for (int j = 0; j < 6; j++) hot[j] = map_page(1, va_of(12, 7, 0, j), PAGE_4K);
+    for (int j = 0; j < 3; j++) begin
+      failing[j] = map_page(1, va_of(12, 7, 1, j), PAGE_4K);
+      forced_response[37'(model.tables.descriptor_address(1, failing[j].va, 3) >> 3)] = 2'd2;
+    end
+    command_retry(OP_INV_ALL, 0, 0);
+    for (int j = 0; j < 6; j++) send_rule(0, hot[j], RULE_MISS);
+    drain(2000);
+    wait_cycles(10);
+    misaligned_percent = 10;
+    response_mode[0] = READY_RANDOM;
+    ready_percent[0] = 50;
+    for (int n = 0; n < 3000; n++) begin
+      if (n % 10 == 9) send_node(0, failing[n % 3], n % 64, 0, RULE_MISS);
+      else send_rule(0, hot[n % 6], RULE_HELD);
+    end
+    drain(20000);
+    response_mode[0] = READY_ALWAYS;
+    misaligned_percent = 0;
+    forced_response.delete();
+    if (fast_emptied_behind_miss < 20)
+      fail($sformatf("only %0d hits met an edge that emptied the output register with a miss ahead, at least 20 expected", fast_emptied_behind_miss));
+    end_latency_phase("port 0 alone with random rsp_ready");
   endtask
 
   // port p uses bank p only: VPN[1:0] = p, one page a set
@@ -1829,7 +2117,8 @@
     drain(5000);
   endtask
 
-  // in the RTL scan_out is 0; in a stitched netlist each output repeats its input after the chain length
+  // in the RTL scan_out is 0; in a stitched netlist each output repeats its input after the chain length that the
+  // scan group map gives
   task automatic test_shift();
     page_t hot[PORTS];
     page_t fresh[16];
@@ -1854,8 +2143,11 @@
     for (int n = 0; n < SHIFTS; n++) begin
       @(negedge scan_clk);
       shifted_out[n] = scan_out;
+      shifted_nd_out[n] = nd_out;
       scan_in = 24'($urandom);
       shifted_in[n] = scan_in;
+      for (int i = 0; i < 17; i++) nd_in[i * 32 +: 32] = $urandom;
+      shifted_nd_in[n] = nd_in;
     end
     @(posedge scan_clk);
     scan_run = 0;
@@ -1880,19 +2172,90 @@
     drain(3000);
   endtask
 
-  function automatic void check_chains();
-    for (int i = 0; i < 24; i++) begin
-      bit found;
-      found = 1;
-      for (int n = 0; n < SHIFTS; n++) found &= shifted_out[n][i] === 1'b0;
-      for (int length = 1; length <= SHIFTS / 2 && !found; length++) begin
-        for (int invert = 0; invert < 2 && !found; invert++) begin
-          found = 1;
-          for (int n = length; n < SHIFTS && found; n++) found = shifted_out[n][i] === (shifted_in[n - length][i] ^ invert[0]);
-        end
+  // The map has a line "instance group chain position" a register, and comment lines that start with #. Each
+  // chain must hold positions 0 to its length less one, once each.
+  function automatic bit read_scan_map();
+    string path;
+    string line;
+    string register;
+    int file;
+    int group;
+    int chain;
+    int position;
+    int count[CHAINS];
+    bit seen[longint];
+    for (int i = 0; i < CHAINS; i++) begin
+      count[i] = 0;
+      chain_length[i] = 0;
+    end
+    if (!$value$plusargs("scan_map=%s", path)) begin
+      fail("no scan group map: the shift run needs +scan_map=PATH");
+      return 0;
+    end
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("scan group map %0s cannot be read", path));
+      return 0;
+    end
+    while ($fgets(line, file) > 0) begin
+      if (line.substr(0, 0) == "#" || line == "\n") continue;
+      if ($sscanf(line, "%s %d %d %d", register, group, chain, position) != 4 || chain < 0 || chain >= CHAINS || position < 0
+          || seen.exists(longint'(chain) * 65536 + position)) begin
+        fail($sformatf("scan group map %0s: line not understood: %0s", path, line));
+        $fclose(file);
+        return 0;
+      end
+      seen[longint'(chain) * 65536 + position] = 1;
+      count[chain]++;
+      if (position >= chain_length[chain]) chain_length[chain] = position + 1;
+    end
+    $fclose(file);
+    for (int i = 0; i < CHAINS; i++) begin
+      if (count[i] == 0 || count[i] != chain_length[i]) begin
+        fail($sformatf("scan group map %0s: chain %0d has %0d registers at positions up to %0d", path, i, count[i], chain_length[i] - 1));
+        return 0;
       end
-      if (!found) fail($sformatf("scan_out[%0d] is neither 0 nor scan_in[%0d] delayed by a chain, in either polarity", i, i));
     end
+    return 1;
+  endfunction
+
+  // A design without chains holds scan_out at 0 and its pass-through registers load nd_in under the scan clock. A
+  // stitched netlist shifts chain data through those registers even where a chain's end is cut, so it is held to
+  // the map: each chain delivers scan_in after its length, inverted when the length is odd.
+  function automatic void check_chains();
+    bit silent;
+    bit loads;
+    if (!read_scan_map()) return;
+    silent = 1;
+    loads = 1;
+    for (int n = 0; n < SHIFTS; n++) silent &= shifted_out[n] === 24'd0;
+    for (int n = 2; n < SHIFTS; n++) loads &= shifted_nd_out[n] === shifted_nd_in[n - 2];
+    if (silent && loads) begin
+      phase("no scan chains: scan_out stays 0 and the pass-through loads nd_in in shift");
+      return;
+    end
+    for (int i = 0; i < CHAINS; i++) begin
+      int length;
+      int wrong;
+      int ones;
+      length = chain_length[i];
+      if (length + 16 > SHIFTS) begin
+        fail($sformatf("chain %0d has %0d registers, too many for a shift of %0d cycles", i, length, SHIFTS));
+        continue;
+      end
+      wrong = -1;
+      ones = 0;
+      for (int n = length; n < SHIFTS; n++) begin
+        if (wrong < 0 && shifted_out[n][i] !== (shifted_in[n - length][i] ^ length[0])) wrong = n;
+        ones += int'(shifted_out[n][i] === 1'b1);
+      end
+      if (ones == 0 || ones == SHIFTS - length)
+        fail($sformatf("scan_out[%0d] stays %0d through the shift; the map gives chain %0d %0d registers", i, ones == 0 ? 0 : 1, i, length));
+      else if (wrong >= 0)
+        fail($sformatf("scan_out[%0d] does not deliver scan_in[%0d] after the map's %0d registers%0s: shift %0d gave %b", i, i, length,
+                       length[0] ? ", inverted" : "", wrong, shifted_out[wrong][i]));
+    end
+    phase("scan chains checked against the scan group map");
   endfunction
 
   task automatic test_faults();
@@ -2490,6 +2853,115 @@
     drain(10000);
     wait_cycles(100);
     check_fault_status(0);
+
+    phase("a walk that ends with BUS_ERROR fills nothing, so a descriptor it read may change without an invalidation");
+    for (int round = 0; round < 12; round++) walk_after_bus_error(round, 1 + round % 2, 2'(2 + (round / 2) % 2), round < 8, round >= 4);
+  endtask
+
+  // reads whose address handshake came at or after a cycle
+  function automatic int reads_from(bit [39:0] address, longint since);
+    longint times[$];
+    int count;
+    count = 0;
+    if (!read_cycles.exists(address)) return 0;
+    times = read_cycles[address];
+    foreach (times[i]) count += int'(times[i] >= since);
+    return count;
+  endfunction
+
+  function automatic int table_reads_from(bit [27:0] table_ppn, longint since);
+    bit [39:0] address;
+    int count;
+    count = 0;
+    if (read_cycles.first(address)) begin
+      do begin
+        if (address[39:12] == table_ppn) count += reads_from(address, since);
+      end while (read_cycles.next(address));
+    end
+    return count;
+  endfunction
+
+  // Each round uses a level-0 entry that no other walk has used, so nothing of its region can be cached. A walk of
+  // the page ends with an error beat at the table that the descriptor at the given level names, either a table
+  // that answers every read with the error or a good table that answers once. Software then points the descriptor
+  // at good tables with no invalidation, which is allowed because the only walk that read it filled nothing. Every
+  // later walk must read the tables as they now stand and never the table named before. The first of them must read
+  // all four of its descriptors, since nothing of the region may be cached. The neighbour lies in another 2 MiB of
+  // the same 1 GiB, so with a table at level 2 it finds a stale level-1 entry only by its read count.
+  task automatic walk_after_bus_error(int round, int level, bit [1:0] response, bit bad_table, bit neighbour_first);
+    page_t same;
+    page_t neighbour;
+    page_t order[2];
+    bit [39:0] descriptor;
+    bit [63:0] good;
+    bit [27:0] old_table;
+    bit [39:0] error_address;
+    bit [36:0] forced[$];
+    longint start;
+    longint bus_errors_before;
+    longint ok_before;
+    string where;
+    string problems;
+    same = map_page(1, va_of(9'h100 + round, 1, 1, 1), PAGE_4K);
+    neighbour = map_page(1, va_of(9'h100 + round, 1, 2, 3), PAGE_4K);
+    descriptor = model.tables.descriptor_address(1, same.va, level, 0);
+    good = model.tables.read(descriptor);
+    where = $sformatf("round %0d, %0s at level %0d, %0s", round, bad_table ? "bad table named" : "one error beat below the descriptor",
+                      level, response == 2'd2 ? "SLVERR" : "DECERR");
+
+    // the error
+    if (bad_table) begin
+      old_table = model.tables.new_table();
+      model.now = cycle;
+      model.write_descriptor(descriptor, {24'd0, old_table, 12'd0} | DESC_P | DESC_T);
+      forced.push_back({old_table, same.va[47 - 9 * (level + 1) -: 9]});
+      forced.push_back({old_table, neighbour.va[47 - 9 * (level + 1) -: 9]});
+    end else begin
+      old_table = good[39:12];
+      forced.push_back({old_table, same.va[47 - 9 * (level + 1) -: 9]});
+    end
+    error_address = {forced[0], 3'b000};
+    foreach (forced[i]) forced_response[forced[i]] = response;
+    start = cycle;
+    bus_errors_before = status_count[RSP_BUS_ERROR];
+    send_page(round % PORTS, same);
+    drain(2000);
+    if (status_count[RSP_BUS_ERROR] - bus_errors_before != 1 || reads_from(error_address, start) == 0)
+      fail($sformatf("%0s: %0d BUS_ERROR responses and %0d reads of %010h, expected one BUS_ERROR after a read there", where,
+                     status_count[RSP_BUS_ERROR] - bus_errors_before, reads_from(error_address, start), error_address));
+    if (!bad_table) forced_response.delete(forced[0]);
+
+    // the change, with no invalidation
+    model.now = cycle;
+    if (bad_table) begin
+      model.write_descriptor(descriptor, good);
+    end else begin
+      model.write_descriptor(descriptor, 64'd0);
+      same = map_page(1, same.va, PAGE_4K);
+      neighbour = map_page(1, neighbour.va, PAGE_4K);
+    end
+
+    order[0] = neighbour_first ? neighbour : same;
+    order[1] = neighbour_first ? same : neighbour;
+    for (int k = 0; k < 2; k++) begin
+      walk_t path;
+      string which;
+      which = $sformatf("%0s va %012h", order[k] == same ? "same page" : "neighbour", order[k].va);
+      path = model.tables.walk(1, order[k].va[47:12]);
+      ok_before = status_count[RSP_OK];
+      start = cycle;
+      send_page((round + 1 + k) % PORTS, order[k]);
+      drain(2000);
+      problems = "";
+      if (status_count[RSP_OK] - ok_before != 1) problems = {problems, " was not answered OK,"};
+      if (table_reads_from(old_table, start) != 0)
+        problems = {problems, $sformatf(" read the table at %07h that the descriptor no longer names,", old_table)};
+      for (int l = 0; l < 4 && k == 0; l++) begin
+        if (reads_from(path.path[l], start) == 0) problems = {problems, $sformatf(" did not read its level %0d descriptor at %010h,", l, path.path[l])};
+      end
+      if (problems != "") fail($sformatf("%0s: after the change the %0s%0s", where, which, problems.substr(0, problems.len() - 2)));
+    end
+    foreach (forced[i]) forced_response.delete(forced[i]);
   endtask
 
   // every port holds the same fourteen pages; the hits go first, so that no miss stands in their way
@@ -3085,6 +3557,375 @@
     drain(30000);
     answer_limit = 0;
     misaligned_percent = 0;
+
+    phase("misses that meet a walk before its last descriptor read join it, eight or sixteen from four ports");
+    set_ready(READY_ALWAYS, 100);
+    arready_percent = 100;
+    flt_ready_percent = 100;
+    read_latency_min = 40;
+    read_latency_max = 40;
+    begin
+      int in_time;
+      in_time = 0;
+      for (int round = 0; round < 12; round++) begin
+        bit met;
+        walk_joined(round, round % 3, (round / 3) % 2 == 0 ? 8 : 16, round >= 6, $urandom_range(15), met);
+        in_time += int'(met);
+      end
+      if (in_time == 0) fail("no round had all its misses accepted in time to join the walk");
+    end
+    read_latency_min = 6;
+    read_latency_max = 14;
+
+    phase("one late miss of a cold page, accepted at each edge around the walk's last data handshake");
+    read_latency_min = LATE_READ_LATENCY;
+    read_latency_max = LATE_READ_LATENCY;
+    begin
+      int round;
+      round = 0;
+      for (int kind = 0; kind < 4; kind++) begin
+        for (int offset = LATE_FIRST; offset <= LATE_LAST; offset++) begin
+          late_miss(round, offset, kind % 2 == 1, kind >= 2, -1);
+          round++;
+        end
+      end
+    end
+
+    phase("the late miss with a companion, its page walked on each walker while the seven others hold a walk");
+    begin
+      int round;
+      round = LATE_ROUNDS;
+      for (int walker = 0; walker < 8; walker++) begin
+        for (int faulting = 0; faulting < 2; faulting++) begin
+          for (int offset = LATE_WALKER_FIRST; offset <= LATE_WALKER_LAST; offset++) begin
+            late_miss(round, offset, faulting == 1, 1, walker);
+            round++;
+          end
+        end
+      end
+    end
+    read_latency_min = 6;
+    read_latency_max = 14;
+  endtask
+
+  // A miss accepted at least this many edges before the address handshake of the walk's last descriptor has met the
+  // walk, since its lookup ends within the 9 edges that bound a main-TLB hit. Later misses need not join. The walkers'
+  // queue holds eight misses, and a miss that finds it full meets a walk only when it enters, so of the misses in time
+  // only the first eight are sure to meet it.
+  localparam int JOIN_MARGIN = 10;
+  localparam int WALK_QUEUE = 8;
+
+  // Each round walks a page in a region that no other walk has used, so the walk reads all four descriptors. The
+  // other misses are offered once the walk's read at the given level has begun. Every port takes them when it is
+  // ready, and only the misses accepted in time are counted as met. A page that faults parks every request under
+  // one record and is resumed once all are parked.
+  task automatic walk_joined(int round, int level, int joiners, bit faulting, int delay, output bit met);
+    page_t page;
+    walk_t path;
+    bit [15:0] first_ray[PORTS];
+    longint accepted[PORTS][$];
+    longint start;
+    longint ok_before;
+    longint leaf_read;
+    longint leaf_times[$];
+    longint earliest;
+    longint latest;
+    int waiting;
+    int late;
+    int records;
+    string where;
+    string problems;
+    page = map_page(1, va_of(9'h140 + round, 1, 1, 1), PAGE_4K);
+    if (faulting) break_page(page, 3, CAUSE_NOT_PRESENT, 0);
+    path = model.tables.walk(1, page.va[47:12]);
+    where = $sformatf("round %0d, %0d misses offered %0d cycles after the level %0d read of %0s began", round, joiners, delay, level,
+                      faulting ? "a faulting page" : "a page");
+    fault_queue.delete();
+    ok_before = status_count[RSP_OK];
+    start = cycle;
+    send_page(round % PORTS, page);
+    for (int i = 0; i < 1000 && reads_from(path.path[level], start) == 0; i++) @(posedge clk);
+    if (reads_from(path.path[level], start) == 0) fail($sformatf("%0s: the walk did not read its level %0d descriptor", where, level));
+    wait_cycles(delay);
+
+    // the misses that meet the walk
+    waiting = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      first_ray[p] = next_ray[p] + 16'(request_queue[p].size());
+      for (int n = 0; n < joiners / PORTS; n++) begin
+        send_page(p, page);
+        accepted[p].push_back(-1);
+        waiting++;
+      end
+    end
+    for (int i = 0; i < 2000 && waiting > 0; i++) begin
+      @(posedge clk);
+      for (int p = 0; p < PORTS; p++) begin
+        foreach (accepted[p][n]) begin
+          if (accepted[p][n] < 0 && model.accepted_at(p, first_ray[p] + 16'(n)) >= 0) begin
+            accepted[p][n] = model.accepted_at(p, first_ray[p] + 16'(n));
+            waiting--;
+          end
+        end
+      end
+    end
+    if (waiting > 0) fail($sformatf("%0s: %0d misses not accepted in 2000 cycles", where, waiting));
+
+    // one walk, and for a fault one record
+    if (faulting) begin
+      await_parked(1 + joiners);
+      wait_cycles(100);
+      if (model.pending() != 1 + joiners) fail($sformatf("%0s: %0d requests pending, all %0d should be parked", where, model.pending(), 1 + joiners));
+    end else begin
+      drain(3000);
+    end
+    leaf_read = -1;
+    if (read_cycles.exists(path.path[3])) leaf_times = read_cycles[path.path[3]];
+    foreach (leaf_times[i]) begin
+      if (leaf_times[i] >= start && leaf_read < 0) leaf_read = leaf_times[i];
+    end
+    if (leaf_read < 0) fail($sformatf("%0s: the walk did not read its level 3 descriptor", where));
+    late = 0;
+    earliest = -1;
+    latest = -1;
+    for (int p = 0; p < PORTS; p++) begin
+      foreach (accepted[p][n]) begin
+        if (accepted[p][n] < 0 || accepted[p][n] + JOIN_MARGIN > leaf_read) late++;
+        if (accepted[p][n] >= 0 && (earliest < 0 || leaf_read - accepted[p][n] > earliest)) earliest = leaf_read - accepted[p][n];
+        if (accepted[p][n] >= 0 && (latest < 0 || leaf_read - accepted[p][n] < latest)) latest = leaf_read - accepted[p][n];
+      end
+    end
+    if (1 + joiners - late > 1 + WALK_QUEUE) late = joiners - WALK_QUEUE;
+    $display("  round %0d: misses accepted %0d to %0d edges before the level 3 read, %0d too late or beyond the queue", round, latest, earliest, late);
+    met = late == 0;
+    problems = "";
+    for (int l = 0; l < 4; l++) begin
+      int reads;
+      reads = reads_from(path.path[l], start);
+      if (reads < 1 || reads > 1 + late) problems = {problems, $sformatf(" %0d at level %0d,", reads, l)};
+    end
+    if (problems != "")
+      fail($sformatf("%0s: descriptor reads of the page's walk%0s expected %0s", where, problems,
+                     late == 0 ? "one of each for all the misses" : $sformatf("one to %0d of each", 1 + late)));
+    if (faulting) begin
+      wait_fault_record(page, 1000);
+      records = 0;
+      foreach (fault_queue[i]) records += int'(fault_queue[i][39:0] == {4'd1, page.va[47:12]});
+      if (records < 1 || records > 1 + late)
+        fail($sformatf("%0s: %0d fault records for the page, expected %0s", where, records,
+                       late == 0 ? "one" : $sformatf("at most %0d", 1 + late)));
+      fix_page(page);
+      command_done(OP_RESUME, 1, page.va[47:12]);
+      drain(3000);
+      fault_queue.delete();
+    end
+    if (status_count[RSP_OK] - ok_before != 1 + joiners)
+      fail($sformatf("%0s: %0d requests answered OK, expected %0d", where, status_count[RSP_OK] - ok_before, 1 + joiners));
+  endtask
+
+  // The specification's timing of a miss against the walk of its page. A miss that meets no other request on its way
+  // enters the walkers' queue QUEUE_ENTRY_EDGES edges after the edge that accepted it. A walk counts its last
+  // descriptor as read READ_EDGES edges after that descriptor's data handshake, and a miss that enters the queue at
+  // that edge or earlier joins the walk. A walk that read all four descriptors fills the main TLB in time for a
+  // request accepted FILL_EDGES edges after the data handshake or later.
+  localparam int QUEUE_ENTRY_EDGES = 5;
+  localparam int READ_EDGES = 1;
+  localparam int FILL_EDGES = 3;
+
+  // acceptance of the late miss, in edges from the data handshake of the walk's last descriptor
+  localparam int LATE_FIRST = -9;
+  localparam int LATE_LAST = 6;
+  localparam int LATE_READ_LATENCY = 24;
+  localparam int LATE_ROUNDS = 64;
+
+  // the offsets of the rounds on each walker, around the last edge at which the late miss joins
+  localparam int LATE_WALKER_FIRST = -4;
+  localparam int LATE_WALKER_LAST = 1;
+
+  // a request offered now is accepted at the given edge when its port is ready
+  task automatic offer_at(int p, page_t page, longint target, output bit [15:0] ray);
+    #0.1;
+    while (cycle + 2 < target) begin
+      @(posedge clk);
+      #0.1;
+    end
+    if (cycle + 2 != target) fail($sformatf("the offer for edge %0d comes at edge %0d", target, cycle + 2));
+    ray = next_ray[p] + 16'(request_queue[p].size());
+    send_page(p, page);
+  endtask
+
+  // Each round walks a page of a region that no other walk has used, from port 0, so that the walk reads all four
+  // descriptors. Once the address handshake of its last descriptor is seen, port 1 offers one miss of the page to be
+  // accepted the given number of edges after that descriptor's data handshake, which the fixed read latency places.
+  // With a companion, port 2 offers a miss of another page in another bank one edge earlier, so that the walkers take
+  // another miss between the end of the walk and the late miss.
+  // Given a walker, port 3 first sends eight misses of pages in banks 1 to 3 whose first reads are held back, so
+  // that every walker holds a walk, and the read of that walker alone is then returned. Its walk ends and the page's
+  // walk takes that walker, the only idle one, whatever order the walkers are picked in. The companion is then a
+  // miss of one of the held pages, which joins that page's walk, since no walker is left to start another.
+  task automatic late_miss(int round, int offset, bit faulting, bit companion, int walker);
+    page_t page;
+    page_t other;
+    page_t blockers[8];
+    bit [15:0] blocker_rays[8];
+    int first_id;
+    int first_held;
+    longint companion_accepted;
+    walk_t path;
+    bit [39:0] leaf;
+    bit [15:0] late_ray;
+    bit [15:0] other_ray;
+    longint start;
+    longint address_edge;
+    longint data_edge;
+    longint accepted;
+    longint entry;
+    int leaf_reads;
+    int records;
+    int expected_reads;
+    int expected_records;
+    string outcome;
+    string where;
+    if (walker < 0) begin
+      page = map_page(1, va_of(9'h180 + round, 1, 1, 4), PAGE_4K);
+      other = map_page(1, va_of(21, 0, 0, 4 * round + 1), PAGE_4K);
+    end else begin
+      page = map_page(1, va_of(9'h1C0, round - LATE_ROUNDS + 1, 1, 4), PAGE_4K);
+      for (int j = 0; j < 8; j++) blockers[j] = map_page(1, va_of(9'h1C8, j, 1, 4 * (round - LATE_ROUNDS) + 1 + j % 3), PAGE_4K);
+    end
+    if (faulting) break_page(page, 3, CAUSE_NOT_PRESENT, 0);
+    path = model.tables.walk(1, page.va[47:12]);
+    leaf = path.path[3];
+    where = $sformatf("round %0d, %0s%0s page%0s", round, walker < 0 ? "" : $sformatf("walker %0d, ", walker),
+                      faulting ? "non-resident" : "resident", companion ? " with a companion miss" : "");
+    fault_queue.delete();
+
+    // every walker busy, then the given one freed
+    if (walker >= 0) begin
+      int companion_index;
+      hold_reads = 1;
+      for (int j = 0; j < 8; j++) begin
+        blocker_rays[j] = next_ray[3] + 16'(request_queue[3].size());
+        send_page(3, blockers[j]);
+      end
+      for (int i = 0; i < 1000 && held_reads() < 8; i++) @(posedge clk);
+      hold_reads = 0;
+      if (held_reads() != 8 || !read_held(walker)) begin
+        fail($sformatf("%0s: %0d of the eight blocking walks hold a read, expected all eight", where, held_reads()));
+        release_held(-1);
+        drain(3000);
+        return;
+      end
+      release_held(walker);
+      for (int i = 0; i < 1000 && (model.pending() > 7 || reads.size() > 7 || beat_active); i++) @(posedge clk);
+      wait_cycles(8);
+      if (model.pending() != 7 || held_reads() != 7 || reads.size() != 7 || beat_active) begin
+        fail($sformatf("%0s: after the read of walker %0d returned, %0d requests pending and %0d reads held, expected 7 and 7", where,
+                       walker, model.pending(), held_reads()));
+        release_held(-1);
+        drain(3000);
+        return;
+      end
+      companion_index = -1;
+      for (int j = 7; j >= 0; j--) begin
+        if (model.accepted_at(3, blocker_rays[j]) >= 0) companion_index = j;
+      end
+      other = blockers[companion_index];
+    end
+    start = cycle;
+    send_page(0, page);
+
+    // the page's walk on the free walker, the others still holding their reads
+    if (walker >= 0) begin
+      for (int i = 0; i < 1000 && reads_from(path.path[0], start) == 0; i++) @(posedge clk);
+      first_id = -1;
+      foreach (reads[i]) begin
+        if (reads[i].address == path.path[0] && reads[i].due != longint'(1) << 62) first_id = int'(reads[i].id);
+      end
+      first_held = held_reads();
+      if (first_id != walker || first_held != 7)
+        fail($sformatf("%0s: the walk's first read has ID %0d with %0d held reads outstanding, expected ID %0d with 7", where, first_id,
+                       first_held, walker));
+    end
+
+    // the late miss, placed from the leaf's address handshake
+    for (int i = 0; i < 1000 && reads_from(leaf, start) == 0; i++) @(posedge clk);
+    if (reads_from(leaf, start) == 0) begin
+      fail($sformatf("%0s: the walk did not read its level 3 descriptor", where));
+      return;
+    end
+    address_edge = read_cycles[leaf][$];
+    if (companion) offer_at(2, other, address_edge + LATE_READ_LATENCY + offset - 1, other_ray);
+    offer_at(1, page, address_edge + LATE_READ_LATENCY + offset, late_ray);
+    accepted = -1;
+    companion_accepted = -1;
+    for (int i = 0; i < 100 && accepted < 0; i++) begin
+      @(posedge clk);
+      accepted = model.accepted_at(1, late_ray);
+      if (companion && companion_accepted < 0) companion_accepted = model.accepted_at(2, other_ray);
+    end
+    if (companion && accepted >= 0 && companion_accepted != accepted - 1)
+      fail($sformatf("%0s: the companion miss was accepted at edge %0d, one edge before the late miss at %0d expected", where,
+                     companion_accepted, accepted));
+
+    // the blocking walks go on once the page's walks are over
+    if (walker >= 0) begin
+      for (int i = 0; i < 3000 && (model.pending() > 8 + (faulting ? 2 : 0) || offer_active[1] || offer_active[2] || reads.size() > 7 || beat_active);
+           i++)
+        @(posedge clk);
+      wait_cycles(4 * LATE_READ_LATENCY);
+      if (held_reads() != 7) fail($sformatf("%0s: %0d reads held before their release, expected 7", where, held_reads()));
+      release_held(-1);
+    end
+
+    // settle: every walk has ended, and a faulting page has both its requests parked
+    for (int i = 0; i < 3000 && (model.pending() > (faulting ? 2 : 0) || offer_active[1] || offer_active[2] || reads.size() > 0 || beat_active);
+         i++)
+      @(posedge clk);
+    wait_cycles(4 * LATE_READ_LATENCY);
+    if (model.pending() != (faulting ? 2 : 0)) fail($sformatf("%0s: %0d requests pending:%0s", where, model.pending(), model.pending_list(4)));
+
+    // what the specification gives for the timing seen at the ports
+    data_edge = -1;
+    if (data_cycles.exists(leaf)) begin
+      foreach (data_cycles[leaf][i]) begin
+        if (data_cycles[leaf][i] > address_edge && data_edge < 0) data_edge = data_cycles[leaf][i];
+      end
+    end
+    if (data_edge < 0 || accepted < 0) begin
+      fail($sformatf("%0s: no data handshake of the level 3 descriptor or no acceptance of the late miss", where));
+      return;
+    end
+    if (accepted - data_edge != offset)
+      fail($sformatf("%0s: the late miss was accepted %0d edges from the data handshake instead of %0d", where, accepted - data_edge, offset));
+    entry = accepted + QUEUE_ENTRY_EDGES;
+    if (entry <= data_edge + READ_EDGES) begin
+      outcome = "joins the walk";
+      expected_reads = 1;
+    end else if (!faulting && accepted >= data_edge + FILL_EDGES) begin
+      outcome = "hits the main TLB";
+      expected_reads = 1;
+    end else begin
+      outcome = "walks again";
+      expected_reads = 2;
+    end
+    expected_records = faulting ? expected_reads : 0;
+    leaf_reads = reads_from(leaf, start);
+    records = 0;
+    foreach (fault_queue[i]) records += int'(fault_queue[i][39:0] == {4'd1, page.va[47:12]});
+    $display("  %0s: late miss accepted %0d edges from the data handshake, %0s; %0d leaf reads, %0d records", where, accepted - data_edge,
+             outcome, leaf_reads, records);
+    if (leaf_reads != expected_reads || records != expected_records)
+      fail($sformatf("%0s: the miss accepted %0d edges from the data handshake of the last descriptor %0s, but %0d leaf reads and %0d fault records, expected %0d and %0d",
+                     where, accepted - data_edge, outcome, leaf_reads, records, expected_reads, expected_records));
+
+    // resume the parked requests
+    if (faulting) begin
+      fix_page(page);
+      command_done(OP_RESUME, 1, page.va[47:12]);
+    end
+    drain(3000);
+    fault_queue.delete();
   endtask
 
   task automatic test_random();
@@ -3476,10 +4317,13 @@
   // test dispatcher
   //   utlb_hit_rate     four micro-TLB hits a cycle, FIGURE utlb_hit_rate
   //   mtlb_hit_rate     four main-TLB hits a cycle on four banks, FIGURE mtlb_hit_rate
-  //   utlb_hit_latency  largest micro-TLB hit latency without contention, fourteen pages held after duplicate fills
+  //   utlb_hit_latency  largest micro-TLB hit latency without contention, fourteen pages held after duplicate fills,
+  //                     hits behind waiting misses with the walkers busy, during an INV_CTX, with the replay queue full
+  //                     and with random rsp_ready
   //   mtlb_hit_latency  largest main-TLB hit latency without contention
   //   workload          power load: hits on every port, walkers busy, bus toggling
-  //   shift             scan shift with random data, then reset from the shifted state
+  //   shift             scan shift with random data against the scan group map that +scan_map=PATH names, then reset
+  //                     from the shifted state
   //   faults            every fault cause, resume, abort, stalled fault channel, full replay queue, bus errors, registers,
   //                     earliest read of a record's count in FAULT_STATUS, context abort among other contexts, behind a
   //                     stalled return path, around resumes and aborts by page, on a full queue with a miss waiting,
