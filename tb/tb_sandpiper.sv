module tb_sandpiper;
  import tlb_ref_pkg::*;

  localparam int PORTS = 4;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_GRACE = 1;
  localparam int PHASE_RESET = 2;
  localparam int PHASE_WAKE = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_NEVER = 3;

  localparam bit [1:0] RULE_ANY = 2'd0;
  localparam bit [1:0] RULE_HIT = 2'd1;
  localparam bit [1:0] RULE_MISS = 2'd2;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;

  localparam int JOB_COMMAND = 0;
  localparam int JOB_COMMAND_ONCE = 1;
  localparam int JOB_SET_BASE = 2;
  localparam int JOB_CHECK_BASES = 3;
  localparam int JOB_FAULT_STATUS = 4;
  localparam int JOB_REGISTERS = 5;
  localparam int JOB_CORE_CROSSING = 6;
  localparam int JOB_FABRIC_CROSSING = 7;
  localparam int JOB_FABRIC_RESET = 8;
  localparam int JOB_CORE_RESET_VIEW = 9;
  localparam int JOB_WITHDRAW = 10;
  localparam int JOB_COUNT_WATCH = 11;

  typedef struct packed {
    bit [3:0] ctx;
    bit [47:0] va;
    bit [1:0] size;
    bit anywhere;
    bit [1:0] rule;
  } request_t;

  typedef struct packed {
    bit [3:0] ctx;
    bit [47:0] va;
    bit [1:0] size;
  } page_t;

  typedef struct packed {
    bit [2:0] id;
    bit [39:0] address;
    bit [63:0] data;
    longint due;
  } read_t;

  typedef struct packed {
    bit [3:0] ctx;
    bit [35:0] base;
    bit [35:0] mask;
    bit [39:0] address;
    bit [63:0] good;
    bit [1:0] cause;
    bit [1:0] level;
    bit abort_page;
    bit fixed;
  } broken_t;

  typedef struct packed {
    int kind;
    bit [2:0] op;
    bit [3:0] ctx;
    bit [35:0] vpn;
    int value;
    int ticket;
  } job_t;

  // clocks and resets
  real clk_period = 0.909;
  bit clk_run = 1;
  bit hclk_run = 1;
  bit scan_run = 0;
  logic clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_en = 0;
  logic [1:0] scan_trim = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  // traversal ports
  logic req_valid[PORTS];
  logic req_ready[PORTS];
  logic [47:0] req_va[PORTS];
  logic [15:0] req_ray[PORTS];
  logic [3:0] req_ctx[PORTS];
  logic rsp_valid[PORTS];
  logic rsp_ready[PORTS];
  logic [15:0] rsp_ray[PORTS];
  logic [33:0] rsp_pa[PORTS];
  logic [1:0] rsp_status[PORTS];

  // pass-through, l2 and fault record
  logic [543:0] nd_in = 0;
  logic [543:0] nd_out;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [2:0] axi_arid;
  logic [39:0] axi_araddr;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [2:0] axi_rid = 0;
  logic [63:0] axi_rdata = 0;
  logic [1:0] axi_rresp = 0;
  logic flt_valid;
  logic flt_ready = 0;
  logic [63:0] flt_data;

  // ahb-lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  sandpiper_tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_trim(scan_trim),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tp0_req_valid(req_valid[0]),
    .tp0_req_ready(req_ready[0]),
    .tp0_req_va(req_va[0]),
    .tp0_req_ray(req_ray[0]),
    .tp0_req_ctx(req_ctx[0]),
    .tp0_rsp_valid(rsp_valid[0]),
    .tp0_rsp_ready(rsp_ready[0]),
    .tp0_rsp_ray(rsp_ray[0]),
    .tp0_rsp_pa(rsp_pa[0]),
    .tp0_rsp_status(rsp_status[0]),
    .tp1_req_valid(req_valid[1]),
    .tp1_req_ready(req_ready[1]),
    .tp1_req_va(req_va[1]),
    .tp1_req_ray(req_ray[1]),
    .tp1_req_ctx(req_ctx[1]),
    .tp1_rsp_valid(rsp_valid[1]),
    .tp1_rsp_ready(rsp_ready[1]),
    .tp1_rsp_ray(rsp_ray[1]),
    .tp1_rsp_pa(rsp_pa[1]),
    .tp1_rsp_status(rsp_status[1]),
    .tp2_req_valid(req_valid[2]),
    .tp2_req_ready(req_ready[2]),
    .tp2_req_va(req_va[2]),
    .tp2_req_ray(req_ray[2]),
    .tp2_req_ctx(req_ctx[2]),
    .tp2_rsp_valid(rsp_valid[2]),
    .tp2_rsp_ready(rsp_ready[2]),
    .tp2_rsp_ray(rsp_ray[2]),
    .tp2_rsp_pa(rsp_pa[2]),
    .tp2_rsp_status(rsp_status[2]),
    .tp3_req_valid(req_valid[3]),
    .tp3_req_ready(req_ready[3]),
    .tp3_req_va(req_va[3]),
    .tp3_req_ray(req_ray[3]),
    .tp3_req_ctx(req_ctx[3]),
    .tp3_rsp_valid(rsp_valid[3]),
    .tp3_rsp_ready(rsp_ready[3]),
    .tp3_rsp_ray(rsp_ray[3]),
    .tp3_rsp_pa(rsp_pa[3]),
    .tp3_rsp_status(rsp_status[3]),
    .nd_in(nd_in),
    .nd_out(nd_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  tb_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  tlb_reference model = new();

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit ending = 0;
  bit stopping = 0;
  real watchdog_ns = 200000.0;
  string test_name = "";

  int core_phase = PHASE_GRACE;
  bit cold = 1;
  int low_edges = 0;
  bit rst_at_edge = 0;
  longint released_at = 0;
  longint woke_at = 0;
  bit wake_reported = 0;
  int core_resets = 0;
  int fabric_resets = 0;

  request_t request_queue[PORTS][$];
  request_t offer[PORTS];
  bit offer_active[PORTS];
  bit [15:0] offer_ray[PORTS];
  bit [15:0] next_ray[PORTS];
  int gap_percent[PORTS];
  page_t pool[PORTS][$];
  page_t bank_pages[PORTS][$];
  bit generate_on[PORTS];
  int misaligned_percent = 0;

  int response_mode[PORTS];
  int ready_percent[PORTS];
  bit last_rsp_valid[PORTS];
  bit last_rsp_ready[PORTS];
  bit [15:0] last_rsp_ray[PORTS];
  bit [33:0] last_rsp_pa[PORTS];
  bit [1:0] last_rsp_status[PORTS];
  longint status_count[4];

  longint window_start = -1;
  longint window_end = -1;
  longint window_responses = 0;
  int window_request = 0;
  bit latency_on = 0;
  int latency_max = 0;
  int latency_samples = 0;
  int latency_over_one = 0;
  int latency_limit = 0;
  int answer_limit = 0;
  bit [1:0] latency_rule[int];

  read_t reads[$];
  bit id_busy[8];
  bit beat_active = 0;
  read_t beat;
  bit [1:0] beat_response = 0;
  int arready_percent = 100;
  int read_latency_min = 6;
  int read_latency_max = 14;
  int error_permille = 0;
  int exokay_percent = 0;
  bit [1:0] forced_response[bit [36:0]];
  bit last_ar_valid = 0;
  bit last_ar_ready = 0;
  bit [2:0] last_ar_id = 0;
  bit [39:0] last_ar_address = 0;
  longint ar_count = 0;
  longint ar_window = 0;
  bit ar_forbidden = 0;
  int reads_of[bit [39:0]];
  int reads_peak = 0;
  bit [39:0] watch_address = '1;
  longint watch_seen = -1;

  int flt_ready_percent = 100;
  bit flt_hold = 0;
  bit last_flt_valid = 0;
  bit last_flt_ready = 0;
  bit [63:0] last_flt_data = 0;
  bit [63:0] fault_queue[$];
  longint fault_count = 0;

  // the earliest read of a record in FAULT_STATUS: for each record accepted while count_watch is on, the
  // edge of clk after its transfer, then the first edge of hclk after that one (-1 until it comes)
  localparam int COUNT_WATCH_READS = 48;
  localparam int COUNT_BURSTS = 14;
  bit count_watch = 0;
  int count_release_cycles = 0;
  int count_skew_hclk = 0;
  longint count_reference_cycle[$];
  real count_reference_ns[$];
  longint count_first_hclk[$];
  longint hcycle = 0;
  bit hready_before = 1;
  longint status_read_hclk[$];

  localparam int SHIFTS = 2000;
  logic [23:0] shifted_out[SHIFTS];
  bit [23:0] shifted_in[SHIFTS];

  bit [543:0] nd_history[2];
  int nd_valid = 0;

  job_t jobs[$];
  int jobs_issued = 0;
  int jobs_done = 0;
  bit job_result[int];
  bit software_on = 0;
  int software_delay = 20;
  broken_t broken[$];
  bit [27:0] fabric_base[16];
  bit fabric_base_known[16];


  // clock generation
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    #0.2;
    forever begin
      clk = clk_run;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  initial begin
    #0.7;
    forever begin
      hclk = hclk_run;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  initial begin
    forever begin
      #2.5;
      scan_clk = scan_run ? !scan_clk : 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t cycle %0d: %0s", $realtime, cycle, text);
  endfunction

  // a hang leaves every later step waiting on it, so the run ends at once
  function automatic void fail_stop(string text);
    fail(text);
    stopping = 1;
  endfunction

  function automatic void phase(string text);
    $display("cycle %0d: %0s", cycle, text);
  endfunction

  task automatic finish_run();
    if (ending) return;
    ending = 1;
    $display("summary: %0s, %0d cycles, %0d responses (ok %0d, misaligned %0d, aborted %0d, bus error %0d), %0d reads, %0d fault records, %0d core resets",
             test_name, cycle, status_count[0] + status_count[1] + status_count[2] + status_count[3], status_count[0], status_count[1],
             status_count[2], status_count[3], ar_count, fault_count, core_resets);
    if (errors == 0 && ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + ahb.errors);
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns && errors + ahb.errors < 20 && !stopping) #100;
    if (errors + ahb.errors < 20 && !stopping) fail($sformatf("watchdog: %0s did not end by %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  always @(negedge hresetn) fabric_resets++;

  // per-cycle agents, just after each clock edge
  always @(posedge clk) begin
    cycle++;
    rst_at_edge = rst_n === 1'b1;
    while (count_reference_cycle.size() > 0 && count_reference_cycle[0] <= cycle) begin
      void'(count_reference_cycle.pop_front());
      count_reference_ns.push_back($realtime);
      count_first_hclk.push_back(-1);
    end
    #0.05;
    core_step();
  end

  function automatic void core_step();
    model.now = cycle + 1;
    if (window_request > 0) begin
      window_start = cycle + 1;
      window_end = window_start + longint'(window_request);
      window_request = 0;
    end
    track_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      request_step(p);
      response_step(p);
    end
    address_step();
    data_step();
    fault_step();
    passthru_step();
    if (answer_limit > 0 && cycle % 64 == 0) check_answer_time();
  endfunction

  function automatic void track_core_reset();
    if (!rst_at_edge) begin
      low_edges++;
      if (core_phase == PHASE_RUN || core_phase == PHASE_WAKE) core_phase = PHASE_GRACE;
      if (low_edges >= 3) begin
        core_phase = PHASE_RESET;
        cold = 0;
      end
    end else begin
      if (core_phase == PHASE_GRACE || core_phase == PHASE_RESET) begin
        core_phase = PHASE_WAKE;
        released_at = cycle;
        wake_reported = 0;
        model.now = cycle;
        model.core_reset();
        latency_rule.delete();
        model.now = cycle + 1;
        core_resets++;
      end
      low_edges = 0;
    end

    if (core_phase == PHASE_RESET) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0) fail($sformatf("port %0d handshake output not 0 in core reset", p));
      end
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || flt_valid !== 1'b0) fail("l2 or fault handshake output not 0 in core reset");
    end

    if (core_phase == PHASE_WAKE) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p] !== 1'b0) fail($sformatf("port %0d rsp_valid before the block is ready", p));
        if ($isunknown(req_ready[p])) fail($sformatf("port %0d req_ready unknown after reset", p));
      end
      if (axi_arvalid !== 1'b0 || flt_valid !== 1'b0) fail("arvalid or flt_valid before the block is ready");
      if (req_ready[0] === 1'b1 || req_ready[1] === 1'b1 || req_ready[2] === 1'b1 || req_ready[3] === 1'b1) begin
        core_phase = PHASE_RUN;
        woke_at = cycle;
        if (cycle - released_at > 300) fail($sformatf("req_ready rose %0d cycles after rst_n", cycle - released_at));
      end else if (cycle - released_at > 300 && !wake_reported) begin
        wake_reported = 1;
        fail("req_ready still 0 300 cycles after rst_n rose");
      end
    end

    if (core_phase == PHASE_RUN) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown({req_ready[p], rsp_valid[p]})) fail($sformatf("port %0d handshake output unknown", p));
      end
      if ($isunknown({axi_arvalid, axi_rready, flt_valid})) fail("l2 or fault handshake output unknown");
      if (cycle >= woke_at + 2 && axi_rready !== 1'b1) fail("axi_rready is 0 out of reset");
    end
  endfunction

  function automatic bit [47:0] pick_node(page_t page);
    bit [47:0] va;
    bit [47:0] offset;
    offset = {16'($urandom), $urandom};
    case (page.size)
      PAGE_1G: va = {page.va[47:30], offset[29:6], 6'd0};
      PAGE_2M: va = {page.va[47:21], offset[20:6], 6'd0};
      default: va = {page.va[47:12], offset[11:6], 6'd0};
    endcase
    if ($urandom_range(99) < misaligned_percent) va[5:0] = 6'($urandom_range(63, 1));
    return va;
  endfunction

  function automatic void request_step(int p);
    if (!offer_active[p] && request_queue[p].size() == 0 && generate_on[p] && pool[p].size() > 0) begin
      page_t page;
      page = pool[p][$urandom_range(pool[p].size() - 1)];
      request_queue[p].push_back({page, 1'b1, RULE_ANY});
    end
    if (!offer_active[p] && request_queue[p].size() > 0 && $urandom_range(99) >= gap_percent[p]) begin
      offer[p] = request_queue[p].pop_front();
      if (offer[p].anywhere) offer[p].va = pick_node({offer[p].ctx, offer[p].va, offer[p].size});
      offer_ray[p] = next_ray[p];
      next_ray[p]++;
      offer_active[p] = 1;
    end
    req_valid[p] = offer_active[p];
    if (offer_active[p]) begin
      req_va[p] = offer[p].va;
      req_ray[p] = offer_ray[p];
      req_ctx[p] = offer[p].ctx;
    end
    if (offer_active[p] && req_ready[p] === 1'b1) begin
      string message;
      message = model.accept(p, offer_ray[p], offer[p].va, offer[p].ctx);
      if (message != "") fail(message);
      if (offer[p].rule != RULE_ANY) latency_rule[model.key(p, offer_ray[p])] = offer[p].rule;
      offer_active[p] = 0;
    end
  endfunction

  function automatic bit ready_choice(int p);
    case (response_mode[p])
      READY_RANDOM: return $urandom_range(99) < ready_percent[p];
      READY_ALTERNATE: return cycle[0];
      READY_NEVER: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic void response_step(int p);
    bit held;
    bit ready;
    held = last_rsp_valid[p] && !last_rsp_ready[p];
    if (held && core_phase == PHASE_RUN && rst_at_edge) begin
      if (rsp_valid[p] !== 1'b1 || rsp_ray[p] !== last_rsp_ray[p] || rsp_pa[p] !== last_rsp_pa[p] || rsp_status[p] !== last_rsp_status[p])
        fail($sformatf("port %0d response dropped or changed before rsp_ready", p));
    end
    if (rsp_valid[p] === 1'b1 && !cold && $isunknown({rsp_ray[p], rsp_pa[p], rsp_status[p]})) fail($sformatf("port %0d response unknown", p));

    if (rsp_valid[p] === 1'b1 && !held && !cold) begin
      longint accepted;
      accepted = model.accepted_at(p, rsp_ray[p]);
      if (accepted >= 0) begin
        int latency;
        latency = int'(cycle - accepted);
        if (latency_on) begin
          latency_samples++;
          if (latency > latency_max) latency_max = latency;
          if (latency > 1) latency_over_one++;
        end
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("port %0d ray %04h latency %0d, bound %0d", p, rsp_ray[p], latency, latency_limit));
        check_rule(p, rsp_ray[p], latency);
      end
    end

    ready = ready_choice(p);
    rsp_ready[p] = ready;
    if (rsp_valid[p] === 1'b1 && ready && !cold) begin
      string message;
      message = model.respond(p, rsp_ray[p], rsp_pa[p], rsp_status[p]);
      if (message != "") fail(message);
      status_count[rsp_status[p]]++;
      if (cycle + 1 >= window_start && cycle + 1 < window_end) window_responses++;
    end
    last_rsp_valid[p] = rsp_valid[p] === 1'b1;
    last_rsp_ready[p] = ready;
    last_rsp_ray[p] = rsp_ray[p];
    last_rsp_pa[p] = rsp_pa[p];
    last_rsp_status[p] = rsp_status[p];
  endfunction

  // a page held in the micro-TLB answers in one cycle, a page that has left it takes longer
  function automatic void check_rule(int p, bit [15:0] ray, int latency);
    int k;
    string where;
    k = model.key(p, ray);
    if (!latency_rule.exists(k)) return;
    where = $sformatf("port %0d ray %04h ctx %0d va %012h", p, ray, model.outstanding[k].ctx, model.outstanding[k].va);
    if (latency_rule[k] == RULE_HIT && latency != 1) fail($sformatf("%0s latency %0d, its page is held in the micro-TLB", where, latency));
    if (latency_rule[k] == RULE_MISS && latency == 1) fail($sformatf("%0s latency 1, its page should not be in the micro-TLB", where));
    latency_rule.delete(k);
  endfunction

  function automatic bit [1:0] choose_response(bit [39:0] address);
    int roll;
    if (forced_response.exists(address[39:3])) return forced_response[address[39:3]];
    roll = $urandom_range(999);
    if (roll < error_permille) return 2'(2 + roll % 2);
    if ($urandom_range(99) < exokay_percent) return 2'd1;
    return 2'd0;
  endfunction

  // the l2 port is reset with rst_n, so reads outstanding at a reset are dropped
  function automatic void address_step();
    bit ready;
    if (rst_n !== 1'b1) begin
      reads.delete();
      foreach (id_busy[i]) id_busy[i] = 0;
      beat_active = 0;
      axi_arready = 0;
      last_ar_valid = 0;
      return;
    end
    if (last_ar_valid && !last_ar_ready && core_phase == PHASE_RUN && rst_at_edge) begin
      if (axi_arvalid !== 1'b1 || axi_arid !== last_ar_id || axi_araddr !== last_ar_address) fail("AR dropped or changed before arready");
    end
    if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr})) fail("AR address or ID unknown");
    ready = $urandom_range(99) < arready_percent;
    axi_arready = ready;
    if (axi_arvalid === 1'b1 && ready) begin
      string message;
      read_t read;
      if (id_busy[axi_arid]) fail($sformatf("AR for ID %0d while its read is outstanding", axi_arid));
      message = model.address_read(axi_araddr);
      if (message != "") fail(message);
      if (ar_forbidden) fail($sformatf("descriptor read %010h where every request should hit the main TLB", axi_araddr));
      read.id = axi_arid;
      read.address = axi_araddr;
      read.data = model.tables.read(axi_araddr);
      if (axi_araddr == watch_address) watch_seen = cycle + 1;
      if (reads_of.exists(axi_araddr)) reads_of[axi_araddr]++;
      else reads_of[axi_araddr] = 1;
      read.due = cycle + 1 + longint'($urandom_range(read_latency_max, read_latency_min));
      reads.push_back(read);
      if (reads.size() + int'(beat_active) > reads_peak) reads_peak = reads.size() + int'(beat_active);
      if (reads_peak > 8) fail($sformatf("%0d descriptor reads outstanding", reads_peak));
      id_busy[axi_arid] = 1;
      ar_count++;
      if (cycle + 1 >= window_start && cycle + 1 < window_end) ar_window++;
    end
    last_ar_valid = axi_arvalid === 1'b1;
    last_ar_ready = ready;
    last_ar_id = axi_arid;
    last_ar_address = axi_araddr;
  endfunction

  function automatic void data_step();
    if (rst_n !== 1'b1) begin
      axi_rvalid = 0;
      return;
    end
    if (!beat_active) begin
      int chosen;
      chosen = -1;
      foreach (reads[i]) begin
        if (reads[i].due <= cycle + 1 && (chosen < 0 || $urandom_range(1) == 1)) chosen = i;
      end
      if (chosen >= 0) begin
        beat = reads[chosen];
        reads.delete(chosen);
        beat_active = 1;
        beat_response = choose_response(beat.address);
        axi_rid = beat.id;
        axi_rdata = beat.data;
        axi_rresp = beat_response;
      end else begin
        axi_rid = 3'($urandom);
        axi_rdata = {$urandom, $urandom};
        axi_rresp = 2'($urandom);
      end
    end
    axi_rvalid = beat_active;
    if (beat_active && axi_rready === 1'b1) begin
      id_busy[beat.id] = 0;
      if (beat_response[1]) model.bus_error(beat.address);
      beat_active = 0;
    end
  endfunction

  function automatic void fault_step();
    bit ready;
    if (last_flt_valid && !last_flt_ready && core_phase == PHASE_RUN && rst_at_edge) begin
      if (flt_valid !== 1'b1 || flt_data !== last_flt_data) fail("fault record dropped or changed before flt_ready");
    end
    if (flt_valid === 1'b1 && !cold && $isunknown(flt_data)) fail("fault record unknown");
    ready = !flt_hold && $urandom_range(99) < flt_ready_percent;
    flt_ready = ready;
    if (flt_valid === 1'b1 && ready && !cold) begin
      string message;
      message = model.fault_record(flt_data);
      if (message != "") fail(message);
      fault_queue.push_back(flt_data);
      fault_count++;
      if (count_watch) count_reference_cycle.push_back(cycle + 2);
    end
    last_flt_valid = flt_valid === 1'b1;
    last_flt_ready = ready;
    last_flt_data = flt_data;
  endfunction

  function automatic void passthru_step();
    bit [543:0] value;
    if (scan_en !== 1'b0) begin
      nd_valid = 0;
      return;
    end
    if (nd_valid >= 2 && nd_out !== nd_history[1]) begin
      for (int i = 0; i < 544; i++) begin
        if (nd_out[i] !== nd_history[1][i]) begin
          fail($sformatf("nd_out[%0d] is %b, nd_in two edges earlier was %b", i, nd_out[i], nd_history[1][i]));
          break;
        end
      end
    end
    for (int i = 0; i < 17; i++) value[i * 32 +: 32] = $urandom;
    nd_in = value;
    nd_history[1] = nd_history[0];
    nd_history[0] = value;
    if (nd_valid < 2) nd_valid++;
  endfunction

  function automatic void check_answer_time();
    foreach (model.outstanding[k]) begin
      if (cycle - model.outstanding[k].accepted > longint'(answer_limit)) begin
        fail($sformatf("port %0d ray %04h not answered %0d cycles after it was accepted", model.outstanding[k].port, model.outstanding[k].ray,
                       cycle - model.outstanding[k].accepted));
        answer_limit = 0;
        break;
      end
    end
  endfunction

  // the fabric port: numbers the edges of hclk and notes the edge that ends each address phase of a FAULT_STATUS
  // read while count_watch is on. The bus is read just after the edge, before the master drives the next phase;
  // hready_before is the ready that held through the cycle up to the edge.
  always @(posedge hclk) begin
    real edge_ns;
    edge_ns = $realtime;
    hcycle++;
    foreach (count_first_hclk[i]) begin
      if (count_first_hclk[i] < 0 && count_reference_ns[i] < edge_ns) count_first_hclk[i] = hcycle;
    end
    #0.05;
    if (count_watch && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && hready_before && ahb_hwrite === 1'b0
        && ahb_haddr[11:2] == REG_FAULT_STATUS[11:2])
      status_read_hclk.push_back(hcycle);
    hready_before = ahb_hreadyout === 1'b1;
  end

  // waiting
  task automatic measure_window(int length);
    window_request = length;
    while (window_request > 0 || cycle < window_end) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_offers(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PORTS; p++) busy |= offer_active[p] || request_queue[p].size() > 0 || generate_on[p];
      if (!busy) return;
      @(posedge clk);
      waited++;
    end
    fail("requests were not accepted in time");
  endtask

  task automatic drain(int limit);
    int waited;
    wait_offers(limit);
    waited = 0;
    while (model.pending() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.pending() > 0) fail($sformatf("%0d requests not answered after %0d cycles:%0s", model.pending(), limit, model.pending_list(8)));
  endtask

  task automatic wait_fault_record(page_t page, int limit);
    int waited;
    bit seen;
    waited = 0;
    seen = 0;
    while (!seen && waited < limit) begin
      foreach (fault_queue[i]) seen |= fault_queue[i][35:0] == page.va[47:12] && fault_queue[i][39:36] == page.ctx;
      @(posedge clk);
      waited++;
    end
    if (!seen) fail($sformatf("no fault record for ctx %0d va %012h within %0d cycles", page.ctx, page.va, limit));
  endtask

  task automatic wait_core_ready(int limit);
    int waited;
    waited = 0;
    while (core_phase != PHASE_RUN && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (core_phase != PHASE_RUN) fail("block not ready after reset");
  endtask

  task automatic send(int p, bit [47:0] va, bit [3:0] ctx);
    request_queue[p].push_back({ctx, va, PAGE_4K, 1'b0, RULE_ANY});
  endtask

  task automatic send_page(int p, page_t page);
    request_queue[p].push_back({page, 1'b1, RULE_ANY});
  endtask

  task automatic send_rule(int p, page_t page, bit [1:0] rule);
    request_queue[p].push_back({page, 1'b1, rule});
  endtask

  task automatic set_ready(int mode, int percent);
    for (int p = 0; p < PORTS; p++) begin
      response_mode[p] = mode;
      ready_percent[p] = percent;
    end
  endtask

  task automatic generators(bit on);
    for (int p = 0; p < PORTS; p++) generate_on[p] = on;
  endtask

  // page tables
  function automatic page_t map_page(bit [3:0] ctx, bit [47:0] va, bit [1:0] size);
    page_t page;
    model.now = cycle;
    model.map_page(ctx, va, size, 1'($urandom_range(1)));
    page.ctx = ctx;
    page.va = va;
    page.size = size;
    return page;
  endfunction

  function automatic void remap(page_t page);
    model.now = cycle;
    model.map_page(page.ctx, page.va, page.size, 0);
  endfunction

  function automatic void break_page(page_t page, int level, bit [1:0] cause, bit abort_page);
    broken_t entry;
    model.now = cycle;
    entry.good = model.break_descriptor(page.ctx, page.va, level, cause, entry.address);
    entry.ctx = page.ctx;
    entry.mask = ~(36'hFFFFFFFFF >> (9 * (level + 1)));
    entry.base = page.va[47:12] & entry.mask;
    entry.cause = cause;
    entry.level = 2'(level);
    entry.abort_page = abort_page;
    entry.fixed = 0;
    broken.push_back(entry);
  endfunction

  function automatic int find_broken(bit [3:0] ctx, bit [35:0] vpn);
    foreach (broken[i]) begin
      if (!broken[i].fixed && broken[i].ctx == ctx && ((broken[i].base ^ vpn) & broken[i].mask) == 36'd0) return i;
    end
    return -1;
  endfunction

  // register access, used only by the software process
  task automatic register_read(bit [11:0] address, output bit [31:0] data, output int response);
    ahb.access(0, address, 0, response, data);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data, output int response);
    bit [31:0] unused;
    ahb.access(1, address, data, response, unused);
  endtask

  task automatic read_status(output bit [31:0] data, output int response);
    register_read(REG_STATUS, data, response);
  endtask

  // idle is 0 when BUSY or CORE_RESET stays high past the limit
  task automatic wait_not_busy(int limit, output bit idle);
    bit [31:0] status;
    int response;
    idle = 0;
    for (int i = 0; i < limit; i++) begin
      read_status(status, response);
      if (response == RESPONSE_OKAY && status[1:0] == 2'b00) begin
        idle = 1;
        return;
      end
      wait_hclk(3);
    end
  endtask

  // a command counts as done only when every write was OKAY and nothing reset the core meanwhile
  task automatic do_command(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn, output bit done);
    command_record record;
    bit idle;
    bit [31:0] status;
    int response;
    int resets_before;
    done = 0;
    wait_not_busy(800, idle);
    if (!idle) begin
      fail_stop("STATUS stayed busy before a command");
      return;
    end
    read_status(status, response);
    if (status[2]) register_write(REG_STATUS, 32'h4, response);
    resets_before = core_resets + fabric_resets;
    register_write(REG_CMD_VPN_LO, vpn[31:0], response);
    if (response == RESPONSE_OKAY) register_write(REG_CMD_VPN_HI, {28'd0, vpn[35:32]}, response);
    if (response != RESPONSE_OKAY) begin
      if (response == RESPONSE_ERROR) fail("CMD_VPN write refused");
      return;
    end
    model.now = cycle;
    record = model.issue(op, ctx, vpn);
    register_write(REG_CMD, {20'd0, ctx, 5'd0, op}, response);
    if (response != RESPONSE_OKAY) begin
      read_status(status, response);
      if (response == RESPONSE_OKAY && status[1] == 1'b0 && core_resets + fabric_resets == resets_before && core_phase == PHASE_RUN)
        fail("command refused while the block was idle");
      return;
    end
    wait_not_busy(800, idle);
    if (!idle) fail_stop($sformatf("command %0d not acknowledged", op));
    read_status(status, response);
    if (idle && core_resets + fabric_resets == resets_before && core_phase == PHASE_RUN && response == RESPONSE_OKAY && status[2] == 1'b0) begin
      model.now = cycle;
      model.acknowledge(record);
      done = 1;
    end
  endtask

  task automatic do_set_base(bit [3:0] ctx);
    bit idle;
    int response;
    wait_not_busy(800, idle);
    register_write(REG_TBASE + 12'(ctx) * 12'd4, {4'd0, model.tables.base[ctx]}, response);
    if (response != RESPONSE_OKAY) fail($sformatf("TBASE %0d write refused while idle", ctx));
    else begin
      fabric_base[ctx] = model.tables.base[ctx];
      fabric_base_known[ctx] = 1;
    end
    wait_not_busy(800, idle);
    if (!idle) fail("TBASE write not acknowledged");
  endtask

  task automatic do_check_bases();
    bit [31:0] data;
    int response;
    for (int c = 0; c < 16; c++) begin
      if (fabric_base_known[c]) begin
        register_read(REG_TBASE + 12'(c) * 12'd4, data, response);
        if (response != RESPONSE_OKAY || data != {4'd0, fabric_base[c]})
          fail($sformatf("TBASE %0d reads %08h response %0d, expected %08h", c, data, response, fabric_base[c]));
      end
    end
  endtask

  task automatic do_check_fault_status(int parked);
    bit [31:0] data;
    int response;
    register_read(REG_FAULT_STATUS, data, response);
    if (response != RESPONSE_OKAY) fail("FAULT_STATUS read refused");
    if (data[6:0] != 7'(parked)) fail($sformatf("FAULT_STATUS parked %0d, expected %0d", data[6:0], parked));
    if (data[8] != (parked == REPLAY_SLOTS)) fail($sformatf("FAULT_STATUS full %0d with %0d parked", data[8], parked));
    if (data[31:16] != 16'(model.fault_records)) fail($sformatf("FAULT_STATUS counts %0d records, %0d were sent", data[31:16], model.fault_records));
    if (data[15:9] != 0 || data[7] != 0) fail($sformatf("FAULT_STATUS reserved bits set: %08h", data));
  endtask

  // FAULT_STATUS read back to back, one read every second edge of hclk as the slave's wait state allows, while
  // the records held behind flt_ready are let through after count_release_cycles. A read returns the register
  // as it stands after the edge that ends its address phase, so a read that counts the n-th record let through
  // must end its address phase no sooner than the third edge of hclk after the clk edge that follows that
  // record's transfer (interface.rst, AHB-Lite registers).
  task automatic do_count_watch(int parked);
    int tags[$];
    int response;
    bit [31:0] data;
    bit [15:0] base;
    int seen;
    int release_cycles;
    base = 16'(model.fault_records);
    count_reference_cycle.delete();
    count_reference_ns.delete();
    count_first_hclk.delete();
    status_read_hclk.delete();
    count_watch = 1;
    wait_hclk(count_skew_hclk);
    for (int i = 0; i < COUNT_WATCH_READS; i++) begin
      int tag;
      ahb.start(0, REG_FAULT_STATUS, 0, tag);
      tags.push_back(tag);
    end
    release_cycles = count_release_cycles;
    fork
      begin
        wait_cycles(release_cycles);
        flt_hold = 0;
      end
    join_none
    foreach (tags[i]) begin
      longint read_hclk;
      ahb.collect(tags[i], response, data);
      if (status_read_hclk.size() == 0) begin
        fail("FAULT_STATUS read with no address phase seen on the bus");
        break;
      end
      read_hclk = status_read_hclk.pop_front();
      if (response != RESPONSE_OKAY) fail("FAULT_STATUS read refused");
      if (data[6:0] != 7'(parked)) fail($sformatf("FAULT_STATUS parked %0d, expected %0d", data[6:0], parked));
      seen = int'(16'(data[31:16] - base));
      if (seen > 0) begin
        if (seen > count_first_hclk.size() || count_first_hclk[seen - 1] < 0)
          fail($sformatf("FAULT_STATUS read at hclk edge %0d counts %0d new records before the clk edge after the transfer of the last",
                         read_hclk, seen));
        else if (read_hclk < count_first_hclk[seen - 1] + 2)
          fail($sformatf("FAULT_STATUS read at hclk edge %0d counts new record %0d; it may count it from hclk edge %0d on", read_hclk,
                         seen, count_first_hclk[seen - 1] + 2));
      end
    end
    count_watch = 0;
  endtask

  function automatic void fabric_reset_model();
    for (int c = 0; c < 16; c++) begin
      fabric_base[c] = 0;
      fabric_base_known[c] = 1;
    end
  endfunction

  task automatic do_check_registers();
    bit [31:0] data;
    int response;
    int tag_first;
    int tag_second;
    bit idle;
    bit [31:0] unused;

    do_check_bases();
    wait_not_busy(800, idle);
    register_write(REG_CMD_VPN_LO, 32'hA5A5_1234, response);
    register_write(REG_CMD_VPN_HI, 32'hFFFF_FFF7, response);
    register_read(REG_CMD_VPN_LO, data, response);
    if (data != 32'hA5A5_1234) fail($sformatf("CMD_VPN_LO reads %08h", data));
    register_read(REG_CMD_VPN_HI, data, response);
    if (data != 32'h0000_0007) fail($sformatf("CMD_VPN_HI reads %08h", data));

    register_write(12'h100, 32'hFFFF_FFFF, response);
    if (response != RESPONSE_OKAY) fail("write to an unmapped address not OKAY");
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address;
      address = i == 0 ? 12'h054 : i == 1 ? 12'h100 : i == 2 ? 12'h7FC : 12'hFFC;
      register_read(address, data, response);
      if (response != RESPONSE_OKAY || data != 0) fail($sformatf("unmapped address %03h reads %08h response %0d", address, data, response));
    end

    read_status(data, response);
    if (data != 0) fail($sformatf("STATUS reads %08h while idle", data));

    for (int i = 0; i < 3; i++) begin
      bit [2:0] op;
      op = i == 0 ? 3'd0 : i == 1 ? 3'd6 : 3'd7;
      register_write(REG_CMD, {20'd0, 4'd1, 5'd0, op}, response);
      if (response != RESPONSE_OKAY) fail($sformatf("CMD op %0d refused while idle", op));
      read_status(data, response);
      if (data[0] != 1'b1) fail("BUSY not set just after a command write");
      wait_not_busy(800, idle);
      if (!idle) fail($sformatf("CMD op %0d never finished", op));
    end

    // BUSY rises in the data phase of the first write, so the second must be refused
    ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd0}, tag_first);
    ahb.start(1, REG_TBASE + 12'd4, 32'h0ABC_DEF0, tag_second);
    ahb.collect(tag_first, response, unused);
    if (response != RESPONSE_OKAY) fail("CMD write refused while idle");
    ahb.collect(tag_second, response, unused);
    if (response != RESPONSE_ERROR) fail("TBASE write while busy not refused");
    wait_not_busy(800, idle);
    ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd6}, tag_first);
    ahb.start(1, REG_CMD, {20'd0, 4'd1, 5'd0, 3'd1}, tag_second);
    ahb.collect(tag_first, response, unused);
    ahb.collect(tag_second, response, unused);
    if (response != RESPONSE_ERROR) fail("CMD write while busy not refused");
    wait_not_busy(800, idle);
    do_check_bases();
  endtask

  // the release lands just before the master drives its first address phase
  task automatic do_fabric_reset_with_transfer(bit [11:0] address);
    int tag;
    int response;
    bit [31:0] data;
    hresetn = 0;
    wait_hclk(8);
    @(posedge hclk);
    #0.05;
    ahb.start(0, address, 0, tag);
    hresetn = 1;
    fabric_reset_model();
    ahb.collect(tag, response, data);
    if (response != RESPONSE_OKAY) fail($sformatf("read of %03h in the first cycle after hresetn got response %0d", address, response));
    if (address == REG_TBASE && data != 0) fail("TBASE 0 not cleared by hresetn");
  endtask

  task automatic do_core_reset_crossing(int offset);
    int response;
    bit [31:0] data;
    bit idle;
    wait_not_busy(800, idle);
    register_write(REG_CMD, {20'd0, 4'd0, 5'd0, OP_INV_ALL}, response);
    if (response != RESPONSE_OKAY) fail("INV_ALL refused while idle");
    wait_hclk(offset);
    #(0.1 + 0.2 * $urandom_range(10));
    core_reset_pulse();
    wait_core_ready(400);
    wait_not_busy(800, idle);
    if (!idle) fail($sformatf("BUSY stuck after a core reset %0d hclk cycles into a command", offset));
    read_status(data, response);
    if (data[2]) begin
      register_write(REG_STATUS, 32'h4, response);
      read_status(data, response);
      if (data[2]) fail("CMD_LOST not cleared by writing 1");
    end
  endtask

  task automatic do_fabric_reset_crossing(int offset);
    int response;
    bit [31:0] data;
    bit idle;
    wait_not_busy(800, idle);
    register_write(REG_CMD, {20'd0, 4'd0, 5'd0, OP_INV_ALL}, response);
    if (response != RESPONSE_OKAY) fail("INV_ALL refused while idle");
    wait_hclk(offset);
    #(0.1 + 0.2 * $urandom_range(10));
    hresetn = 0;
    #20.0;
    hresetn = 1;
    fabric_reset_model();
    wait_not_busy(800, idle);
    if (!idle) fail($sformatf("BUSY stuck after a fabric reset %0d hclk cycles into a command", offset));
    read_status(data, response);
    if (data != 0) fail($sformatf("STATUS %08h after a fabric reset with no core reset", data));
  endtask

  task automatic do_core_reset_view();
    int response;
    bit [31:0] data;
    bit idle;
    off_edge();
    rst_n = 0;
    wait_hclk(12);
    read_status(data, response);
    if (data[1] != 1'b1) fail($sformatf("STATUS %08h while the core is in reset", data));
    register_write(REG_CMD, {20'd0, 4'd1, 5'd0, OP_INV_ALL}, response);
    if (response != RESPONSE_ERROR) fail("CMD write not refused during a core reset");
    register_write(REG_TBASE + 12'd4, {4'd0, model.tables.base[1]}, response);
    if (response != RESPONSE_ERROR) fail("TBASE write not refused during a core reset");
    register_read(REG_FAULT_STATUS, data, response);
    if (data != 0) fail($sformatf("FAULT_STATUS %08h during a core reset", data));
    rst_n = 1;
    wait_core_ready(400);
    wait_not_busy(400, idle);
    if (!idle) fail("CORE_RESET did not clear");
  endtask

  // the fabric reset comes before the core can have sampled the command
  task automatic do_withdraw(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn);
    int response;
    bit idle;
    wait_not_busy(800, idle);
    register_write(REG_CMD_VPN_LO, vpn[31:0], response);
    register_write(REG_CMD_VPN_HI, {28'd0, vpn[35:32]}, response);
    register_write(REG_CMD, {20'd0, ctx, 5'd0, op}, response);
    if (response != RESPONSE_OKAY) fail("command refused while idle");
    #0.1;
    hresetn = 0;
    #20.0;
    hresetn = 1;
    fabric_reset_model();
    wait_not_busy(800, idle);
    if (!idle) fail("BUSY stuck after a command withdrawn by hresetn");
  endtask

  task automatic run_job(job_t job, output bit result);
    result = 1;
    case (job.kind)
      JOB_COMMAND: begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          do_command(job.op, job.ctx, job.vpn, result);
          if (result) break;
          wait_cycles(50);
        end
        if (!result) fail($sformatf("command %0d never completed", job.op));
      end
      JOB_COMMAND_ONCE: do_command(job.op, job.ctx, job.vpn, result);
      JOB_SET_BASE: do_set_base(job.ctx);
      JOB_CHECK_BASES: do_check_bases();
      JOB_FAULT_STATUS: do_check_fault_status(job.value);
      JOB_REGISTERS: do_check_registers();
      JOB_CORE_CROSSING: do_core_reset_crossing(job.value);
      JOB_FABRIC_CROSSING: do_fabric_reset_crossing(job.value);
      JOB_FABRIC_RESET: do_fabric_reset_with_transfer(12'(job.value));
      JOB_WITHDRAW: do_withdraw(job.op, job.ctx, job.vpn);
      JOB_COUNT_WATCH: do_count_watch(job.value);
      default: do_core_reset_view();
    endcase
  endtask

  // the software side of a fault record: fix the page and resume it, or abort it
  task automatic plan_fault(bit [63:0] data);
    job_t job;
    int index;
    job.kind = JOB_COMMAND;
    job.ctx = data[39:36];
    job.vpn = data[35:0];
    job.op = OP_RESUME;
    job.ticket = -1;
    wait_cycles($urandom_range(software_delay));
    index = find_broken(job.ctx, job.vpn);
    if (index >= 0) begin
      if (data[41:40] != broken[index].cause || data[43:42] != broken[index].level)
        fail($sformatf("fault record cause %0d level %0d, the page was broken with cause %0d at level %0d", data[41:40], data[43:42],
                       broken[index].cause, broken[index].level));
      if (broken[index].abort_page) begin
        job.op = OP_ABORT;
      end else begin
        broken[index].fixed = 1;
        model.now = cycle;
        model.write_descriptor(broken[index].address, broken[index].good);
      end
    end
    jobs.push_back(job);
  endtask

  initial begin
    #1;
    forever begin
      @(posedge hclk);
      if (jobs.size() > 0) begin
        job_t job;
        bit result;
        job = jobs.pop_front();
        run_job(job, result);
        if (job.ticket >= 0) begin
          job_result[job.ticket] = result;
          jobs_done++;
        end
      end else if (software_on && fault_queue.size() > 0) begin
        plan_fault(fault_queue.pop_front());
      end
    end
  end

  // what tests call
  task automatic software(int kind, bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn, int value, output bit result);
    job_t job;
    job.kind = kind;
    job.op = op;
    job.ctx = ctx;
    job.vpn = vpn;
    job.value = value;
    job.ticket = jobs_issued;
    jobs_issued++;
    jobs.push_back(job);
    while (jobs_done <= job.ticket) @(posedge hclk);
    result = job_result[job.ticket];
    job_result.delete(job.ticket);
  endtask

  task automatic command_retry(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn);
    bit result;
    software(JOB_COMMAND, op, ctx, vpn, 0, result);
  endtask

  task automatic command_once(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn, output bit done);
    software(JOB_COMMAND_ONCE, op, ctx, vpn, 0, done);
  endtask

  task automatic set_base(bit [3:0] ctx);
    bit result;
    software(JOB_SET_BASE, 0, ctx, 0, 0, result);
  endtask

  task automatic check_bases();
    bit result;
    software(JOB_CHECK_BASES, 0, 0, 0, 0, result);
  endtask

  task automatic check_fault_status(int parked);
    bit result;
    software(JOB_FAULT_STATUS, 0, 0, 0, parked, result);
  endtask

  task automatic check_registers();
    bit result;
    software(JOB_REGISTERS, 0, 0, 0, 0, result);
  endtask

  task automatic count_watch_reads(int parked, int release_cycles, int skew_hclk);
    bit result;
    count_release_cycles = release_cycles;
    count_skew_hclk = skew_hclk;
    software(JOB_COUNT_WATCH, 0, 0, 0, parked, result);
  endtask

  // resets
  task automatic release_resets(int order);
    case (order)
      1: begin
        rst_n = 1;
        #3.1 hresetn = 1;
      end
      2: begin
        hresetn = 1;
        #1.7 rst_n = 1;
      end
      default: begin
        rst_n = 1;
        hresetn = 1;
      end
    endcase
  endtask

  task automatic start_up(bit [15:0] contexts);
    rst_n = 0;
    hresetn = 0;
    fork
      wait_cycles(20);
      wait_hclk(10);
    join
    #0.33;
    release_resets($urandom_range(2));
    fabric_reset_model();
    wait_core_ready(400);
    for (int c = 0; c < 16; c++) begin
      if (contexts[c]) set_base(4'(c));
    end
  endtask

  // minimum lengths: 16 clk and 4 hclk cycles for rst_n, 8 hclk cycles for hresetn
  function automatic real core_reset_ns();
    real length;
    length = 16.0 * clk_period;
    if (length < 10.0) length = 10.0;
    return length;
  endfunction

  task automatic core_reset_pulse();
    rst_n = 0;
    #(core_reset_ns());
    rst_n = 1;
  endtask

  // waits for the edge, then lands an offset inside the next cycle away from both edges
  task automatic off_edge();
    @(posedge clk);
    #(0.1 + 0.3 * clk_period * ($urandom_range(100) / 100.0));
  endtask

  function automatic void allocate_roots();
    for (int c = 0; c < 16; c++) model.tables.base[c] = model.tables.new_table();
  endfunction

  function automatic bit [47:0] va_of(int l0, int l1, int l2, int l3);
    return {9'(l0), 9'(l1), 9'(l2), 9'(l3), 12'd0};
  endfunction

  function automatic page_t shifted(page_t page, bit [47:0] offset);
    page_t moved;
    moved = page;
    moved.va = page.va + offset;
    return moved;
  endfunction

  task automatic test_utlb_hit_rate();
    page_t hot[PORTS][4];
    watchdog_ns = 40000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) hot[p][j] = map_page(1, va_of(1, 0, p, j), PAGE_4K);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) send_page(p, hot[p][j]);
    end
    drain(2000);

    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 1600; n++) send_page(p, hot[p][n % 4]);
    end
    wait_cycles(100);
    measure_window(1200);
    drain(3000);
    $display("FIGURE utlb_hit_rate %0.3f", real'(window_responses) / 1200.0);
  endtask

  task automatic test_utlb_hit_latency();
    page_t hot[PORTS][4];
    page_t held[PORTS][14];
    watchdog_ns = 80000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) hot[p][j] = map_page(1, va_of(1, 0, p, j), PAGE_4K);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) send_page(p, hot[p][j]);
    end
    drain(2000);

    latency_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 16; n++) begin
        send_page(p, hot[p][n % 4]);
        drain(100);
        wait_cycles(n % 3);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 400; n++) send_page(p, hot[p][n % 4]);
    end
    drain(2000);
    latency_on = 0;
    if (latency_samples < 1600) fail($sformatf("only %0d latencies measured", latency_samples));
    $display("FIGURE utlb_hit_latency %0d", latency_max);

    // one page at a time from empty, so that over the rounds each entry holds a page filled twice
    phase("fourteen pages in each micro-TLB, two of them filled by two misses together");
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 14; n++) held[p][n] = map_page(1, va_of(7, p, 0, n), PAGE_4K);
    end
    for (int round = 0; round < 7; round++) begin
      command_retry(OP_INV_ALL, 0, 0);
      for (int n = 0; n < 14; n++) begin
        for (int p = 0; p < PORTS; p++) begin
          send_rule(p, held[p][n], RULE_MISS);
          if (n == round || n == round + 7) send_rule(p, held[p][n], RULE_MISS);
        end
        drain(1000);
      end
      for (int n = 0; n < 14; n++) begin
        for (int p = 0; p < PORTS; p++) send_rule(p, held[p][n], RULE_HIT);
      end
      drain(1000);
    end
  endtask

  // port p uses bank p only: VPN[1:0] = p, one page a set
  function automatic void map_bank_pages(int count);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < count; j++) bank_pages[p].push_back(map_page(1, va_of(2, 0, 0, 4 * j + p), PAGE_4K));
    end
  endfunction

  task automatic test_mtlb_hit_rate();
    watchdog_ns = 60000.0;
    start_up(16'h0002);
    map_bank_pages(128);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 128; j++) send_page(p, bank_pages[p][j]);
    end
    drain(20000);

    ar_forbidden = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 1600; n++) send_page(p, bank_pages[p][n % 128]);
    end
    wait_cycles(100);
    measure_window(1200);
    drain(5000);
    ar_forbidden = 0;
    $display("FIGURE mtlb_hit_rate %0.3f", real'(window_responses) / 1200.0);
  endtask

  // a micro-TLB of at most 16 entries hits at most 16 of each sweep of 64 pages
  task automatic test_mtlb_hit_latency();
    watchdog_ns = 60000.0;
    start_up(16'h0002);
    map_bank_pages(64);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 64; j++) send_page(p, bank_pages[p][j]);
    end
    drain(10000);

    ar_forbidden = 1;
    latency_on = 1;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < 64; j++) begin
          send_page(p, bank_pages[p][j]);
          drain(200);
          wait_cycles(2);
        end
      end
    end
    latency_on = 0;
    ar_forbidden = 0;
    if (latency_over_one < 384) fail($sformatf("only %0d of %0d requests missed the micro-TLB", latency_over_one, latency_samples));
    $display("FIGURE mtlb_hit_latency %0d", latency_max);
  endtask

  task automatic test_workload();
    page_t hot[PORTS][4];
    page_t fresh[$];
    int next_fresh;
    watchdog_ns = 60000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) hot[p][j] = map_page(1, va_of(1, 0, p, j), PAGE_4K);
    end
    for (int k = 0; k < 1024; k++) fresh.push_back(map_page(1, va_of(3, 0, k / 512, k % 512), PAGE_4K));
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) send_page(p, hot[p][j]);
    end
    send_page(0, fresh[1022]);
    send_page(1, fresh[1023]);
    drain(3000);

    read_latency_min = 10;
    read_latency_max = 30;
    next_fresh = 0;
    for (int n = 0; n < 2400; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (n % 16 == 5 + 2 * p) begin
          send_page(p, fresh[next_fresh]);
          next_fresh++;
        end else begin
          send_page(p, hot[p][n % 4]);
        end
      end
    end
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_offers(20000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain(5000);
  endtask

  // in the RTL scan_out is 0; in a stitched netlist each output repeats its input after the chain length
  task automatic test_shift();
    page_t hot[PORTS];
    page_t fresh[16];
    watchdog_ns = 60000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
    for (int k = 0; k < 16; k++) fresh[k] = map_page(1, va_of(3, 0, 0, k), PAGE_4K);
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, hot[p]);
      send_page(p, fresh[p]);
    end
    drain(3000);

    @(posedge clk);
    #0.3;
    clk_run = 0;
    hclk_run = 0;
    #5;
    scan_en = 1;
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    scan_run = 1;
    for (int n = 0; n < SHIFTS; n++) begin
      @(negedge scan_clk);
      shifted_out[n] = scan_out;
      scan_in = 24'($urandom);
      shifted_in[n] = scan_in;
    end
    @(posedge scan_clk);
    scan_run = 0;
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    #5;
    check_chains();

    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    cold = 1;
    nd_valid = 0;
    #5;
    clk_run = 1;
    hclk_run = 1;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, hot[p]);
      send_page(p, fresh[4 + p]);
      send_page(p, hot[p]);
    end
    drain(3000);
  endtask

  function automatic void check_chains();
    for (int i = 0; i < 24; i++) begin
      bit found;
      found = 1;
      for (int n = 0; n < SHIFTS; n++) found &= shifted_out[n][i] === 1'b0;
      for (int length = 1; length <= SHIFTS / 2 && !found; length++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          found = 1;
          for (int n = length; n < SHIFTS && found; n++) found = shifted_out[n][i] === (shifted_in[n - length][i] ^ invert[0]);
        end
      end
      if (!found) fail($sformatf("scan_out[%0d] is neither 0 nor scan_in[%0d] delayed by a chain, in either polarity", i, i));
    end
  endfunction

  task automatic test_faults();
    page_t hot[PORTS];
    page_t cases[$];
    page_t page;
    page_t errors_pages[3];
    longint bus_errors_before;
    longint records_before;
    bit done;
    watchdog_ns = 150000.0;
    start_up(16'h0006);
    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);

    phase("each cause, fixed and resumed or aborted");
    page = map_page(1, va_of(4, 1, 0, 5), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    cases.push_back(page);
    page = map_page(1, va_of(4, 2, 0, 5), PAGE_4K);
    break_page(page, 2, CAUSE_NOT_PRESENT, 0);
    cases.push_back(page);
    page = map_page(1, va_of(4, 3, 0, 5), PAGE_4K);
    break_page(page, 1, CAUSE_NOT_PRESENT, 1);
    cases.push_back(page);
    page = map_page(1, va_of(5, 0, 0, 5), PAGE_4K);
    break_page(page, 0, CAUSE_NOT_PRESENT, 0);
    cases.push_back(page);
    page = map_page(1, va_of(4, 4, 0, 6), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_READABLE, 0);
    cases.push_back(page);
    page = map_page(1, va_of(4, 5, 3, 0), PAGE_2M);
    break_page(page, 2, CAUSE_NOT_READABLE, 1);
    cases.push_back(page);
    page = map_page(1, va_of(6, 7, 0, 0), PAGE_1G);
    break_page(page, 1, CAUSE_NOT_READABLE, 0);
    cases.push_back(page);
    page = map_page(1, va_of(4, 6, 0, 9), PAGE_4K);
    break_page(page, 3, CAUSE_TABLE_AT_L3, 0);
    cases.push_back(page);
    page = map_page(1, va_of(7, 0, 0, 1), PAGE_4K);
    break_page(page, 0, CAUSE_LEAF_AT_L0, 1);
    cases.push_back(page);
    page = map_page(2, va_of(4, 1, 0, 5), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 1);
    cases.push_back(page);

    software_on = 1;
    software_delay = 30;
    foreach (cases[k]) begin
      send_page(k % PORTS, cases[k]);
      send_page(k % PORTS, cases[k]);
      send_page((k + 1) % PORTS, cases[k]);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 20; n++) send_page(p, hot[p]);
    end
    drain(20000);
    foreach (broken[i]) begin
      if (!broken[i].abort_page && !broken[i].fixed) fail($sformatf("no fault record for the page broken at %010h", broken[i].address));
    end

    phase("eight faults at once, one on each walker");
    read_latency_min = 40;
    read_latency_max = 40;
    records_before = fault_count;
    for (int k = 0; k < 8; k++) begin
      page = map_page(1, va_of(4, 15, 0, k), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      send_page(k % PORTS, page);
      send_page((k + 1) % PORTS, page);
    end
    drain(10000);
    if (fault_count - records_before < 8) fail($sformatf("%0d fault records for eight faulted pages", fault_count - records_before));
    foreach (broken[i]) begin
      if (!broken[i].abort_page && !broken[i].fixed) fail($sformatf("no fault record for the page broken at %010h", broken[i].address));
    end
    read_latency_min = 60;
    read_latency_max = 60;
    reads_peak = 0;
    for (int k = 0; k < 16; k++) send_page(k % PORTS, map_page(1, va_of(4, 15, 1, k), PAGE_4K));
    drain(3000);
    if (reads_peak != 8) fail($sformatf("at most %0d descriptor reads outstanding after eight faults, expected 8", reads_peak));
    read_latency_min = 6;
    read_latency_max = 14;

    phase("parked count and record count, with software away");
    software_on = 0;
    page = map_page(1, va_of(4, 8, 0, 1), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    for (int p = 0; p < 3; p++) send_page(p, page);
    page = map_page(1, va_of(4, 8, 0, 2), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    send_page(3, page);
    send_page(0, page);
    wait_offers(1000);
    wait_cycles(600);
    if (model.pending() != 5) fail($sformatf("%0d requests pending, 5 should be parked", model.pending()));
    wait_hclk(10);
    check_fault_status(5);
    software_on = 1;
    drain(10000);
    wait_cycles(100);
    check_fault_status(0);

    phase("resume written as soon as the record arrives");
    software_delay = 0;
    page = map_page(1, va_of(4, 13, 0, 1), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    send_page(2, page);
    drain(5000);

    phase("resume while a second walk of the page reads the old descriptor");
    software_on = 0;
    page = map_page(1, va_of(4, 13, 0, 2), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    send_page(0, page);
    wait_fault_record(page, 1000);
    watch_address = broken[broken.size() - 1].address;
    watch_seen = -1;
    read_latency_min = 150;
    read_latency_max = 150;
    send_page(1, page);
    for (int i = 0; i < 500 && watch_seen < 0; i++) @(posedge clk);
    if (watch_seen < 0) fail("the second walk read no descriptor");
    model.now = cycle;
    model.write_descriptor(broken[broken.size() - 1].address, broken[broken.size() - 1].good);
    broken[broken.size() - 1].fixed = 1;
    records_before = fault_count;
    command_retry(OP_RESUME, page.ctx, page.va[47:12]);
    read_latency_min = 6;
    read_latency_max = 14;
    software_on = 1;
    drain(5000);
    if (fault_count - records_before < 1) fail("no second record for a page parked after its resume");
    watch_address = '1;
    software_delay = 30;

    phase("stalled fault channel holds the walkers");
    flt_hold = 1;
    cases.delete();
    for (int k = 1; k <= 12; k++) begin
      page = map_page(1, va_of(4, 9, 0, k), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      cases.push_back(page);
      send_page(k % PORTS, page);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 100; n++) send_page(p, hot[p]);
    end
    wait_cycles(600);
    flt_hold = 0;
    drain(20000);

    phase("full replay queue: 64 parked, the rest wait in walkers, an invalidation still completes");
    software_on = 0;
    cases.delete();
    for (int k = 1; k <= 10; k++) begin
      page = map_page(1, va_of(4, 10, 0, k), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      cases.push_back(page);
    end
    for (int n = 0; n < 70; n++) send_page(n % PORTS, cases[n % 10]);
    wait_cycles(1500);
    if (model.pending() < REPLAY_SLOTS + 1) fail($sformatf("%0d requests pending, at least 65 should wait", model.pending()));
    check_fault_status(REPLAY_SLOTS);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 20; n++) send_page(p, hot[p]);
    end
    wait_cycles(100);
    command_once(OP_INV_ALL, 0, 0, done);
    if (!done) fail("INV_ALL did not complete with the replay queue full");
    command_once(OP_INV_PAGE, 1, hot[0].va[47:12], done);
    if (!done) fail("INV_PAGE did not complete with the replay queue full");
    software_on = 1;
    drain(40000);
    wait_cycles(100);
    check_fault_status(0);

    phase("a walk that does not fit in the last free slot");
    software_on = 0;
    cases.delete();
    for (int k = 1; k <= 9; k++) begin
      page = map_page(1, va_of(4, 14, 0, k), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      cases.push_back(page);
    end
    for (int n = 0; n < 63; n++) send_page(n % PORTS, cases[n % 9]);
    wait_offers(3000);
    wait_cycles(600);
    check_fault_status(63);
    page = map_page(1, va_of(4, 14, 0, 20), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    send_page(0, page);
    send_page(1, page);
    wait_fault_record(page, 1000);
    software_delay = 0;
    software_on = 1;
    drain(40000);
    software_delay = 30;

    phase("bus errors end the walk with no record and no fill");
    bus_errors_before = status_count[RSP_BUS_ERROR];
    errors_pages[0] = map_page(1, va_of(4, 11, 0, 3), PAGE_4K);
    forced_response[37'(model.tables.descriptor_address(1, errors_pages[0].va, 3) >> 3)] = 2'd2;
    errors_pages[1] = map_page(1, va_of(8, 1, 0, 0), PAGE_4K);
    forced_response[37'(model.tables.descriptor_address(1, errors_pages[1].va, 1) >> 3)] = 2'd3;
    errors_pages[2] = map_page(1, va_of(4, 11, 0, 4), PAGE_4K);
    forced_response[37'(model.tables.descriptor_address(1, errors_pages[2].va, 3) >> 3)] = 2'd1;
    for (int k = 0; k < 3; k++) begin
      send_page(k, errors_pages[k]);
      send_page(k + 1, errors_pages[k]);
    end
    drain(5000);
    if (status_count[RSP_BUS_ERROR] - bus_errors_before != 4)
      fail($sformatf("%0d BUS_ERROR responses, expected 4", status_count[RSP_BUS_ERROR] - bus_errors_before));
    forced_response.delete();
    wait_cycles(100);
    for (int k = 0; k < 3; k++) begin
      send_page(k + 1, errors_pages[k]);
      send_page(k, errors_pages[k]);
    end
    drain(5000);
    if (status_count[RSP_BUS_ERROR] - bus_errors_before != 4) fail("BUS_ERROR after the error was gone");

    phase("every walker reads after the faults");
    read_latency_min = 60;
    read_latency_max = 60;
    reads_peak = 0;
    send_page(0, map_page(1, va_of(4, 12, 1, 0), PAGE_4K));
    drain(1000);
    for (int k = 1; k <= 16; k++) send_page(k % PORTS, map_page(1, va_of(4, 12, 1, k), PAGE_4K));
    drain(3000);
    if (reads_peak != 8) fail($sformatf("at most %0d descriptor reads outstanding with 16 misses waiting, expected 8", reads_peak));
    read_latency_min = 6;
    read_latency_max = 14;

    phase("misaligned requests need no lookup");
    latency_limit = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 16; n++) send(p, va_of(9, n, p, 3) | 48'(n + 1), 4'(n));
    end
    drain(2000);
    latency_limit = 0;

    check_registers();
    for (int k = 0; k < 8; k++) send_page(k % PORTS, map_page(1, va_of(4, 12, 0, k), PAGE_4K));
    drain(5000);

    // The bound is checked at the ports, as interface.rst states it, and not by an assertion on the fabric's
    // register inside dut: the sign-off's bench may not reach inside dut, and gate simulation runs this bench
    // on the flat netlist. Nine records (one in the channel, eight in the walkers) are held behind flt_ready and
    // let through together, one every second clk edge, so that some record is transferred just before the core
    // samples its status; a fabric register loaded before the synchronized request shows it two hclk edges sooner.
    // The core samples its status on a handshake of its own, so the release and the first read are moved at
    // random in each burst, and each burst's pages are resumed before the next.
    phase("FAULT_STATUS counts a record no sooner than the third hclk edge after the clk edge that follows its transfer");
    software_delay = 0;
    for (int b = 0; b < COUNT_BURSTS; b++) begin
      software_on = 0;
      flt_hold = 1;
      for (int k = 0; k < 9; k++) begin
        page = map_page(1, va_of(10, b, 0, k), PAGE_4K);
        break_page(page, 3, CAUSE_NOT_PRESENT, 0);
        send_page(k % PORTS, page);
      end
      wait_offers(1000);
      wait_cycles(600);
      if (model.pending() != 9) fail($sformatf("%0d requests pending, 9 should be parked", model.pending()));
      count_watch_reads(9, $urandom_range(24), $urandom_range(1));
      check_fault_status(9);
      software_on = 1;
      drain(5000);
    end
    wait_cycles(100);
    check_fault_status(0);
    software_delay = 30;
  endtask

  // every port holds the same fourteen pages; the hits go first, so that no miss stands in their way
  task automatic check_held(page_t held[14], page_t removed[$]);
    bit gone[14];
    for (int n = 0; n < 14; n++) begin
      gone[n] = 0;
      foreach (removed[i]) gone[n] |= removed[i] == held[n];
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 14; n++) begin
        if (!gone[n]) send_rule(p, held[n], RULE_HIT);
      end
      for (int n = 0; n < 14; n++) begin
        if (gone[n]) send_rule(p, held[n], RULE_MISS);
      end
    end
    drain(3000);
  endtask

  task automatic test_invalidate();
    page_t small_pages[4][16];
    page_t large_2m;
    page_t large_1g;
    page_t page;
    page_t held[14];
    page_t removed[$];
    page_t twin[14];
    page_t banked[PORTS];
    page_t slow[PORTS];
    longint reads_before;
    bit done;
    watchdog_ns = 150000.0;
    start_up(16'h000E);
    for (int c = 1; c <= 3; c++) begin
      for (int k = 0; k < 16; k++) small_pages[c][k] = map_page(4'(c), va_of(1, 1, 0, 3 * k), PAGE_4K);
    end
    large_2m = map_page(1, va_of(2, 0, 5, 0), PAGE_2M);
    large_1g = map_page(1, va_of(3, 4, 0, 0), PAGE_1G);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) pool[p].push_back(small_pages[1][k]);
      for (int k = 0; k < 4; k++) begin
        pool[p].push_back(small_pages[2][k]);
        pool[p].push_back(small_pages[3][k]);
      end
    end
    software_on = 1;
    set_ready(READY_RANDOM, 80);
    arready_percent = 80;

    phase("invalidation while misses wait for walkers");
    read_latency_min = 40;
    read_latency_max = 40;
    for (int k = 0; k < 32; k++) send_page(k % PORTS, map_page(1, va_of(5, 0, 0, k), PAGE_4K));
    wait_cycles(20);
    command_once(OP_INV_ALL, 0, 0, done);
    if (!done) fail("INV_ALL not acknowledged while misses waited for walkers");
    drain(3000);
    read_latency_min = 6;
    read_latency_max = 14;

    phase("remap under traffic, invalidate by page");
    generators(1);
    wait_cycles(200);
    for (int k = 0; k < 12; k++) begin
      remap(small_pages[1][k]);
      command_retry(OP_INV_PAGE, 1, small_pages[1][k].va[47:12]);
      wait_cycles(100);
    end

    phase("a large page leaves copies in many sets; one invalidation by page removes them all");
    generators(0);
    drain(5000);
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < 6; o++) send_page(p, shifted(large_2m, (48'(o * 5 + p) << 12)));
    end
    drain(5000);
    remap(large_2m);
    command_retry(OP_INV_PAGE, 1, large_2m.va[47:12] + 36'h1F3);
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < 6; o++) send_page((p + 1) % PORTS, shifted(large_2m, (48'(o * 5 + p) << 12)));
    end
    drain(5000);
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < 6; o++) send_page(p, shifted(large_1g, (48'(o * 37 + p) << 21) | (48'(p) << 12)));
    end
    drain(5000);
    remap(large_1g);
    command_retry(OP_INV_PAGE, 1, large_1g.va[47:12] + 36'h2_0013);
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < 6; o++) send_page((p + 3) % PORTS, shifted(large_1g, (48'(o * 37 + p) << 21) | (48'(p) << 12)));
    end
    drain(5000);

    phase("invalidation by context and of everything, under traffic");
    for (int p = 0; p < PORTS; p++) begin
      pool[p].push_back(large_2m);
      pool[p].push_back(large_1g);
    end
    generators(1);
    wait_cycles(200);
    for (int k = 4; k < 7; k++) remap(small_pages[2][k % 4]);
    remap(small_pages[3][1]);
    command_retry(OP_INV_CTX, 2, 0);
    wait_cycles(200);
    command_retry(OP_INV_CTX, 3, 0);
    wait_cycles(200);
    remap(small_pages[1][9]);
    remap(small_pages[2][2]);
    remap(small_pages[3][3]);
    remap(large_2m);
    command_retry(OP_INV_ALL, 0, 0);
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      page = k % 2 == 0 ? large_2m : large_1g;
      remap(page);
      command_retry(OP_INV_PAGE, 1, page.va[47:12] + 36'(k * 7));
      remap(small_pages[1][10 + k]);
      command_retry(OP_INV_PAGE, 1, small_pages[1][10 + k].va[47:12]);
      wait_cycles(150);
    end

    phase("every micro-TLB holds the page when it moves");
    generators(0);
    drain(5000);
    for (int i = 0; i < 3; i++) begin
      page = small_pages[2][12 + i];
      for (int p = 0; p < PORTS; p++) begin
        send_page(p, page);
        send_page(p, page);
      end
      drain(2000);
      remap(page);
      command_retry(i == 0 ? OP_INV_PAGE : i == 1 ? OP_INV_CTX : OP_INV_ALL, 2, page.va[47:12]);
      for (int p = 0; p < PORTS; p++) send_page(p, page);
      drain(2000);
    end

    phase("an invalidation leaves the entries it does not match");
    generators(0);
    drain(5000);
    command_retry(OP_INV_ALL, 0, 0);
    for (int k = 0; k < 16; k++) begin
      send_page(k % PORTS, small_pages[1][k]);
      send_page(k % PORTS, small_pages[2][k]);
    end
    drain(5000);
    command_retry(OP_INV_PAGE, 1, small_pages[1][0].va[47:12]);
    command_retry(OP_INV_CTX, 3, 0);
    ar_forbidden = 1;
    for (int k = 1; k < 16; k++) begin
      send_page((k + 1) % PORTS, small_pages[1][k]);
      send_page((k + 2) % PORTS, small_pages[2][k]);
    end
    drain(5000);
    ar_forbidden = 0;

    // contexts 1 and 2 share five addresses, so a page compare that ignores the context shows
    phase("micro-TLB entries that an invalidation does not match still hit");
    set_ready(READY_ALWAYS, 100);
    for (int j = 0; j < 5; j++) begin
      held[j] = map_page(1, va_of(8, 0, 0, j), PAGE_4K);
      held[5 + j] = map_page(2, va_of(8, 0, 0, j), PAGE_4K);
    end
    for (int j = 0; j < 4; j++) held[10 + j] = map_page(3, va_of(8, 0, 1, j), PAGE_4K);
    command_retry(OP_INV_ALL, 0, 0);
    removed.delete();
    for (int n = 0; n < 14; n++) removed.push_back(held[n]);
    check_held(held, removed);
    removed.delete();
    check_held(held, removed);
    command_retry(OP_INV_PAGE, 1, held[0].va[47:12]);
    removed.push_back(held[0]);
    check_held(held, removed);
    removed.delete();
    command_retry(OP_INV_PAGE, 2, held[8].va[47:12]);
    removed.push_back(held[8]);
    check_held(held, removed);
    removed.delete();
    command_retry(OP_INV_CTX, 3, held[1].va[47:12]);
    for (int j = 10; j < 14; j++) removed.push_back(held[j]);
    check_held(held, removed);
    removed.delete();
    command_retry(OP_INV_CTX, 2, held[12].va[47:12]);
    for (int j = 5; j < 10; j++) removed.push_back(held[j]);
    check_held(held, removed);
    removed.delete();
    command_retry(OP_INV_CTX, 1, held[7].va[47:12]);
    for (int j = 0; j < 5; j++) removed.push_back(held[j]);
    check_held(held, removed);
    set_ready(READY_RANDOM, 80);

    phase("a 2 MiB leaf replaced by a table of 4 KiB pages");
    generators(0);
    drain(5000);
    page = map_page(1, va_of(2, 0, 9, 0), PAGE_2M);
    for (int p = 0; p < PORTS; p++) send_page(p, shifted(page, (48'(p) << 12)));
    drain(5000);
    for (int p = 0; p < PORTS; p++) void'(map_page(1, page.va + (48'(p) << 12), PAGE_4K));
    command_retry(OP_INV_PAGE, 1, page.va[47:12] + 36'd2);
    for (int p = 0; p < PORTS; p++) begin
      send(p, page.va + (48'(p) << 12) + 48'h40, 1);
      send((p + 1) % PORTS, page.va + (48'(p) << 12) + 48'h80, 1);
    end
    drain(5000);

    // seven pages each mapped in contexts 1 and 2 fill every micro-TLB, and each of the fourteen is
    // invalidated in turn, so every entry sees its page invalidated in the other context
    phase("a page invalidation leaves the same page of the other context in every micro-TLB entry");
    set_ready(READY_ALWAYS, 100);
    for (int j = 0; j < 7; j++) begin
      twin[j] = map_page(1, va_of(12, 0, 0, j), PAGE_4K);
      twin[7 + j] = map_page(2, va_of(12, 0, 0, j), PAGE_4K);
    end
    command_retry(OP_INV_ALL, 0, 0);
    removed.delete();
    for (int n = 0; n < 14; n++) removed.push_back(twin[n]);
    check_held(twin, removed);
    for (int n = 0; n < 14; n++) begin
      removed.delete();
      removed.push_back(twin[n]);
      command_retry(OP_INV_PAGE, twin[n].ctx, twin[n].va[47:12]);
      check_held(twin, removed);
    end

    // slow descriptor reads keep the walks of four other pages in flight, so the invalidation drains
    // for a few hundred cycles while port p asks again and again for the page of bank p it has just lost
    phase("main-TLB lookups wait while an invalidation drains the walks in flight");
    set_ready(READY_RANDOM, 80);
    for (int p = 0; p < PORTS; p++) begin
      banked[p] = map_page(1, va_of(13, 0, 0, 8 + p), PAGE_4K);
      slow[p] = map_page(1, va_of(14 + p, 0, 0, 0), PAGE_4K);
    end
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, banked[p]);
      pool[p].delete();
      pool[p].push_back(banked[p]);
    end
    drain(3000);
    read_latency_min = 300;
    read_latency_max = 300;
    reads_before = ar_count;
    for (int p = 0; p < PORTS; p++) send_page(p, slow[p]);
    for (int i = 0; i < 200 && ar_count - reads_before < PORTS; i++) @(posedge clk);
    if (ar_count - reads_before < PORTS) fail($sformatf("%0d of four walks started", ar_count - reads_before));
    read_latency_min = 6;
    read_latency_max = 14;
    for (int p = 0; p < PORTS; p++) remap(banked[p]);
    generators(1);
    command_retry(OP_INV_CTX, 1, 0);
    wait_cycles(300);
    generators(0);
    drain(5000);
  endtask

  task automatic test_collide();
    page_t hot[PORTS];
    page_t fresh[128];
    int next_fresh;
    watchdog_ns = 120000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
    map_bank_pages(64);
    for (int k = 0; k < 128; k++) fresh[k] = map_page(1, va_of(3, 0, 0, k), PAGE_4K);
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, hot[p]);
      for (int j = 0; j < 64; j++) send_page(p, bank_pages[p][j]);
    end
    drain(10000);

    phase("hits and main-TLB returns on every port; every answer inside the bound");
    ar_forbidden = 1;
    latency_limit = 9;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 600; n++) begin
        if (n % 5 == 4) send_page(p, bank_pages[p][(n / 5 + 17 * p) % 64]);
        else send_page(p, hot[p]);
      end
    end
    drain(5000);
    latency_limit = 0;
    ar_forbidden = 0;

    phase("port 0 offers hits continuously and takes a response every second cycle");
    response_mode[0] = READY_ALTERNATE;
    for (int p = 1; p < PORTS; p++) begin
      response_mode[p] = READY_RANDOM;
      ready_percent[p] = 50;
    end
    answer_limit = 400;
    next_fresh = 0;
    for (int n = 0; n < 800; n++) begin
      if (n % 29 == 11) begin
        send_page(0, fresh[next_fresh]);
        next_fresh++;
      end else if (n % 7 == 3) begin
        send_page(0, bank_pages[0][n % 64]);
      end else begin
        send_page(0, hot[0]);
      end
      if (n % 4 == 0) begin
        for (int p = 1; p < PORTS; p++) send_page(p, n % 8 == 0 ? hot[p] : bank_pages[p][(n / 4) % 64]);
      end
    end
    drain(10000);

    // eight pages at once keep every walker busy, and an invalidation makes them miss again
    phase("misses to one page from four ports join one walk");
    set_ready(READY_ALWAYS, 100);
    read_latency_min = 40;
    read_latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      page_t common_page[8];
      bit [39:0] leaf[8];
      for (int k = 0; k < 8; k++) begin
        common_page[k] = map_page(1, va_of(6, 1, round, 8 * k), PAGE_4K);
        leaf[k] = model.tables.descriptor_address(1, common_page[k].va, 3, 0);
      end
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < PORTS; p++) send_page(p, common_page[(p + i) % 8]);
      end
      drain(2000);
      for (int k = 0; k < 8; k++) begin
        if (reads_of[leaf[k]] != 1) fail($sformatf("%0d reads of the descriptor at %010h for four misses that met", reads_of[leaf[k]], leaf[k]));
      end
      command_retry(OP_INV_ALL, 0, 0);
      for (int k = 0; k < 8; k++) send_page(k % PORTS, common_page[k]);
      drain(2000);
      for (int k = 0; k < 8; k++) begin
        if (reads_of[leaf[k]] != 2) fail($sformatf("%0d reads of the descriptor at %010h, expected a second walk", reads_of[leaf[k]], leaf[k]));
      end
    end
    read_latency_min = 6;
    read_latency_max = 14;

    // seven walks wait on arready with one walker left idle, first at level 0 and then, with the
    // walk cache warm, at level 3
    phase("misses join a walk whose read waits for arready");
    for (int round = 0; round < 2; round++) begin
      page_t waiting[7];
      int reads_before[bit [39:0]];
      for (int k = 0; k < 7; k++) begin
        waiting[k] = map_page(1, va_of(10 + k, 0, 0, round), PAGE_4K);
        for (int level = 0; level < 4; level++) begin
          bit [39:0] address;
          address = model.tables.descriptor_address(1, waiting[k].va, level, 0);
          reads_before[address] = reads_of.exists(address) ? reads_of[address] : 0;
        end
      end
      arready_percent = 0;
      for (int k = 0; k < 7; k++) send_page(k % PORTS, waiting[k]);
      wait_offers(200);
      wait_cycles(40);
      for (int k = 0; k < 7; k++) begin
        for (int j = 1; j < PORTS; j++) send_page((k + j) % PORTS, waiting[k]);
      end
      wait_offers(200);
      wait_cycles(40);
      arready_percent = 100;
      drain(2000);
      for (int k = 0; k < 7; k++) begin
        for (int level = 0; level < 4; level++) begin
          bit [39:0] address;
          address = model.tables.descriptor_address(1, waiting[k].va, level, 0);
          if (reads_of.exists(address) && reads_of[address] - reads_before[address] > 1)
            fail($sformatf("%0d reads of the level %0d descriptor at %010h for misses that met", reads_of[address] - reads_before[address],
                           level, address));
        end
      end
    end

    // the walk's first read returns while three others fill the read queue, so its second read waits
    phase("misses join a walk whose second read waits behind others");
    begin
      page_t first;
      page_t ahead[3];
      int reads_before[4];
      bit [39:0] path[4];
      read_latency_min = 60;
      read_latency_max = 60;
      first = map_page(1, va_of(17, 0, 0, 0), PAGE_4K);
      for (int k = 0; k < 3; k++) ahead[k] = map_page(1, va_of(18 + k, 0, 0, 0), PAGE_4K);
      for (int level = 0; level < 4; level++) begin
        path[level] = model.tables.descriptor_address(1, first.va, level, 0);
        reads_before[level] = reads_of.exists(path[level]) ? reads_of[path[level]] : 0;
      end
      send_page(0, first);
      wait_cycles(15);
      arready_percent = 0;
      for (int k = 0; k < 3; k++) send_page(k + 1, ahead[k]);
      wait_cycles(85);
      for (int p = 1; p < PORTS; p++) send_page(p, first);
      wait_offers(200);
      wait_cycles(40);
      arready_percent = 100;
      drain(3000);
      for (int level = 0; level < 4; level++) begin
        if (reads_of.exists(path[level]) && reads_of[path[level]] - reads_before[level] > 1)
          fail($sformatf("%0d reads of the level %0d descriptor at %010h for misses that met", reads_of[path[level]] - reads_before[level], level,
                         path[level]));
      end
      read_latency_min = 6;
      read_latency_max = 14;
    end

    // eight first walks at once, so that every walker fills the walk cache for one level-3 table
    phase("a walk that hits the walk cache reads one descriptor");
    for (int round = 0; round < 2; round++) begin
      page_t second[8];
      for (int k = 0; k < 8; k++) begin
        send_page(k % PORTS, map_page(1, va_of(6, 2 + round, k, 0), PAGE_4K));
        second[k] = map_page(1, va_of(6, 2 + round, k, 7), PAGE_4K);
      end
      drain(2000);
      for (int k = 0; k < 8; k++) begin
        longint reads_before;
        reads_before = ar_count;
        send_page((k + 1) % PORTS, second[k]);
        drain(1000);
        if (ar_count - reads_before != 1) fail($sformatf("walk of va %012h after its neighbour read %0d descriptors", second[k].va, ar_count - reads_before));
      end
    end

    phase("slow consumers on every port, every kind of answer");
    set_ready(READY_RANDOM, 10);
    arready_percent = 50;
    flt_ready_percent = 50;
    answer_limit = 3000;
    misaligned_percent = 5;
    for (int n = 0; n < 300; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        case (n % 6)
          0: begin
            send_page(p, fresh[next_fresh % 128]);
            next_fresh++;
          end
          1, 2: send_page(p, bank_pages[p][(n + p) % 64]);
          3: send_page(p, bank_pages[(p + 1) % PORTS][n % 64]);
          default: send_page(p, hot[p]);
        endcase
      end
    end
    drain(30000);
    answer_limit = 0;
    misaligned_percent = 0;
  endtask

  task automatic test_random();
    page_t pages[$];
    page_t remappable[$];
    page_t breakable[$];
    page_t page;
    int action;
    int ctx;
    longint stop;
    watchdog_ns = 200000.0;
    start_up(16'h001E);
    for (int c = 1; c <= 4; c++) begin
      for (int k = 0; k < 24; k++) begin
        page = map_page(4'(c), va_of(1, c, 0, 3 * k), PAGE_4K);
        pages.push_back(page);
        if (k < 16) remappable.push_back(page);
        else breakable.push_back(page);
      end
      for (int k = 0; k < 2; k++) begin
        page = map_page(4'(c), va_of(2, c, k, 0), PAGE_2M);
        pages.push_back(page);
        remappable.push_back(page);
      end
      page = map_page(4'(c), va_of(3, c, 0, 0), PAGE_1G);
      pages.push_back(page);
      remappable.push_back(page);
      for (int k = 0; k < 4; k++) begin
        page = map_page(4'(c), va_of(9'h1F0 + c, 9'h1A5 - k, 9'h15A, 9'h0F3 + 3 * k), PAGE_4K);
        pages.push_back(page);
        remappable.push_back(page);
      end
      page = map_page(4'(c), va_of(9'h1E0 + c, 9'h0AA, 9'h1F1, 0), PAGE_2M);
      pages.push_back(page);
      remappable.push_back(page);
      page = map_page(4'(c), va_of(4, c, 0, 1), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      pages.push_back(page);
      page = map_page(4'(c), va_of(4, c, 0, 2), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_READABLE, 1);
      pages.push_back(page);
      page = map_page(4'(c), va_of(4, c, 0, 3), PAGE_4K);
      break_page(page, 3, CAUSE_TABLE_AT_L3, 0);
      pages.push_back(page);
      page = map_page(4'(c), va_of(5, c, 1, 0), PAGE_4K);
      break_page(page, 2, CAUSE_NOT_PRESENT, 0);
      pages.push_back(page);
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (pages[i]) pool[p].push_back(pages[i]);
      response_mode[p] = READY_RANDOM;
      ready_percent[p] = $urandom_range(95, 40);
      gap_percent[p] = $urandom_range(20);
    end
    arready_percent = 60;
    flt_ready_percent = 60;
    read_latency_min = 1;
    read_latency_max = 40;
    error_permille = 6;
    exokay_percent = 10;
    misaligned_percent = 3;
    software_on = 1;
    software_delay = 60;
    generators(1);

    stop = cycle + 7000;
    while (cycle < stop) begin
      wait_cycles($urandom_range(700, 300));
      action = $urandom_range(6);
      ctx = $urandom_range(4, 1);
      case (action)
        0: begin
          page = remappable[$urandom_range(remappable.size() - 1)];
          remap(page);
          command_retry(OP_INV_PAGE, page.ctx, page.va[47:12] + 36'($urandom_range(page.size == PAGE_4K ? 0 : 511)));
        end
        1: begin
          foreach (remappable[i]) begin
            if (remappable[i].ctx == 4'(ctx) && $urandom_range(3) == 0) remap(remappable[i]);
          end
          command_retry(OP_INV_CTX, 4'(ctx), 36'($urandom));
        end
        2: begin
          page = remappable[$urandom_range(remappable.size() - 1)];
          remap(page);
          command_retry(OP_INV_ALL, 0, 0);
        end
        3: begin
          page = breakable[$urandom_range(breakable.size() - 1)];
          if (find_broken(page.ctx, page.va[47:12]) < 0) begin
            break_page(page, 3, CAUSE_NOT_PRESENT, 0);
            command_retry(OP_INV_PAGE, page.ctx, page.va[47:12]);
          end
        end
        4: command_retry(3'(6 + $urandom_range(1)), 4'(ctx), 36'($urandom));
        5: begin
          check_bases();
        end
        default: begin
          for (int p = 0; p < PORTS; p++) begin
            ready_percent[p] = $urandom_range(95, 20);
            gap_percent[p] = $urandom_range(30);
          end
          arready_percent = $urandom_range(100, 30);
          flt_ready_percent = $urandom_range(100, 20);
        end
      endcase
    end
    generators(0);
    error_permille = 0;
    drain(60000);
  endtask

  task automatic reset_traffic(page_t pages[$]);
    for (int p = 0; p < PORTS; p++) begin
      pool[p].delete();
      foreach (pages[i]) pool[p].push_back(pages[i]);
    end
  endtask

  task automatic test_resets();
    page_t hot[PORTS];
    page_t main_pages[$];
    page_t fresh[$];
    page_t moved;
    page_t page;
    bit result;
    watchdog_ns = 250000.0;
    start_up(16'h0006);
    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
    for (int k = 0; k < 32; k++) main_pages.push_back(map_page(1, va_of(2, 0, 0, k), PAGE_4K));
    for (int k = 0; k < 32; k++) main_pages.push_back(map_page(2, va_of(2, 0, 0, k), PAGE_4K));
    for (int k = 0; k < 256; k++) fresh.push_back(map_page(1, va_of(3, 0, 0, k), PAGE_4K));
    moved = map_page(1, va_of(1, 0, 1, 0), PAGE_4K);
    main_pages.push_back(moved);
    for (int k = 0; k < 4; k++) begin
      page = map_page(1, va_of(4, 0, 0, k), PAGE_4K);
      break_page(page, 3, CAUSE_NOT_PRESENT, 0);
      main_pages.push_back(page);
    end
    for (int p = 0; p < PORTS; p++) main_pages.push_back(hot[p]);
    reset_traffic(main_pages);
    software_on = 1;
    set_ready(READY_RANDOM, 70);
    arready_percent = 70;
    flt_ready_percent = 70;
    read_latency_min = 4;
    read_latency_max = 30;

    phase("core reset alone in mid-traffic; the page moves while the core is in reset");
    for (int i = 0; i < 3; i++) begin
      generators(1);
      wait_cycles($urandom_range(400, 150));
      for (int p = 0; p < PORTS; p++) send_page(p, moved);
      wait_cycles(20);
      off_edge();
      rst_n = 0;
      remap(moved);
      #(core_reset_ns());
      set_ready(READY_ALWAYS, 100);
      arready_percent = 100;
      rst_n = 1;
      for (int p = 0; p < PORTS; p++) send_page(p, moved);
      wait_core_ready(400);
      wait_cycles(60);
      set_ready(READY_RANDOM, 70);
      arready_percent = 70;
      for (int p = 0; p < PORTS; p++) send_page(p, moved);
      check_bases();
      wait_cycles(200);
    end

    phase("fabric reset alone in mid-traffic, with an access in its first cycle");
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(300, 100));
      software(JOB_FABRIC_RESET, 0, 0, 0, i == 0 ? int'(REG_STATUS) : int'(REG_TBASE), result);
      check_bases();
      set_base(1);
      set_base(2);
    end

    phase("both together at their minimum lengths, each order of release");
    for (int order = 0; order < 3; order++) begin
      wait_cycles($urandom_range(300, 100));
      off_edge();
      rst_n = 0;
      hresetn = 0;
      #(core_reset_ns() > 20.0 ? core_reset_ns() : 20.0);
      release_resets(order);
      fabric_reset_model();
      wait_core_ready(400);
      set_base(1);
      set_base(2);
    end
    generators(0);
    drain(20000);

    phase("a reset in each cycle of a command crossing");
    for (int k = 0; k < 14; k++) begin
      software(JOB_CORE_CROSSING, 0, 0, 0, k, result);
      command_retry(OP_INV_ALL, 0, 0);
      for (int p = 0; p < PORTS; p++) send_page(p, fresh[(4 * k + p) % 256]);
      drain(3000);
    end
    for (int k = 0; k < 14; k++) begin
      software(JOB_FABRIC_CROSSING, 0, 0, 0, k, result);
      set_base(1);
      command_retry(OP_INV_ALL, 0, 0);
      for (int p = 0; p < PORTS; p++) send_page(p, fresh[(64 + 4 * k + p) % 256]);
      drain(3000);
    end

    phase("releases racing the clock edges");
    for (int i = 0; i < 8; i++) begin
      real delta;
      delta = 0.001 * real'(i % 4) - 0.0015;
      generators(1);
      wait_cycles(100);
      off_edge();
      rst_n = 0;
      if (i >= 4) hresetn = 0;
      #25.0;
      if (i % 2 == 0) @(posedge clk);
      else @(posedge hclk);
      #(i % 2 == 0 ? clk_period + delta : 2.5 + delta);
      rst_n = 1;
      if (i >= 4) begin
        @(posedge hclk);
        #(2.5 + delta);
        hresetn = 1;
        fabric_reset_model();
      end
      wait_core_ready(400);
      if (i >= 4) begin
        set_base(1);
        set_base(2);
      end
      generators(0);
      for (int p = 0; p < PORTS; p++) send_page(p, fresh[(128 + 8 * i + p) % 256]);
      command_retry(OP_INV_ALL, 0, 0);
    end
    drain(20000);

    phase("a resume withdrawn by a fabric reset is written again");
    software_on = 0;
    page = map_page(1, va_of(4, 0, 0, 9), PAGE_4K);
    break_page(page, 3, CAUSE_NOT_PRESENT, 0);
    send_page(2, page);
    wait_fault_record(page, 1000);
    model.now = cycle;
    model.write_descriptor(broken[broken.size() - 1].address, broken[broken.size() - 1].good);
    broken[broken.size() - 1].fixed = 1;
    software(JOB_WITHDRAW, OP_RESUME, page.ctx, page.va[47:12], 0, result);
    set_base(1);
    set_base(2);
    command_retry(OP_RESUME, page.ctx, page.va[47:12]);
    software_on = 1;
    drain(5000);

    phase("a long core reset as seen from the fabric");
    software(JOB_CORE_RESET_VIEW, 0, 0, 0, 0, result);
    check_bases();
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, moved);
      send_page(p, fresh[200 + p]);
    end
    drain(5000);
  endtask

  task automatic test_xcheck();
    page_t hot[PORTS];
    watchdog_ns = 30000.0;
    start_up(16'h0002);
    for (int p = 0; p < PORTS; p++) hot[p] = map_page(1, va_of(1, 0, 0, p), PAGE_4K);
    for (int p = 0; p < PORTS; p++) begin
      send_page(p, hot[p]);
      send_page(p, hot[(p + 1) % PORTS]);
      send(p, hot[p].va | 48'h4, 1);
    end
    drain(3000);
    check_registers();
  endtask

  // test dispatcher
  //   utlb_hit_rate     four micro-TLB hits a cycle, FIGURE utlb_hit_rate
  //   mtlb_hit_rate     four main-TLB hits a cycle on four banks, FIGURE mtlb_hit_rate
  //   utlb_hit_latency  largest micro-TLB hit latency without contention, fourteen pages held after duplicate fills
  //   mtlb_hit_latency  largest main-TLB hit latency without contention
  //   workload          power load: hits on every port, walkers busy, bus toggling
  //   shift             scan shift with random data, then reset from the shifted state
  //   faults            every fault cause, resume, abort, stalled fault channel, full replay queue, bus errors, registers,
  //                     earliest read of a record's count in FAULT_STATUS
  //   invalidate        remaps under traffic, invalidation by page, context and all, large pages, micro-TLB entries kept,
  //                     lookups held while walks drain
  //   collide           hits against main-TLB returns, slow rsp_ready, latency bound, merged misses, walk-cache reuse
  //   random            mixed traffic, back-pressure on every ready, reordered reads, errors, software commands
  //   resets            each reset alone and together, minimum lengths, command crossings, release races
  initial begin
    int seed;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 0;
      req_va[p] = 0;
      req_ray[p] = 0;
      req_ctx[p] = 0;
      rsp_ready[p] = 0;
      offer_active[p] = 0;
      next_ray[p] = 16'(p * 4096);
      gap_percent[p] = 0;
      generate_on[p] = 0;
      response_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      last_rsp_valid[p] = 0;
      last_rsp_ready[p] = 0;
    end
    for (int i = 0; i < 4; i++) status_count[i] = 0;
    for (int i = 0; i < 8; i++) id_busy[i] = 0;
    for (int c = 0; c < 16; c++) begin
      fabric_base[c] = 0;
      fabric_base_known[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "utlb_hit_rate";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    allocate_roots();
    case (test_name)
      "utlb_hit_rate": test_utlb_hit_rate();
      "mtlb_hit_rate": test_mtlb_hit_rate();
      "utlb_hit_latency": test_utlb_hit_latency();
      "mtlb_hit_latency": test_mtlb_hit_latency();
      "workload": test_workload();
      "shift": test_shift();
      "faults": test_faults();
      "invalidate": test_invalidate();
      "collide": test_collide();
      "random": test_random();
      "resets": test_resets();
      "xcheck": test_xcheck();
      default: fail($sformatf("no test named %0s", test_name));
    endcase
    finish_run();
  end

endmodule
