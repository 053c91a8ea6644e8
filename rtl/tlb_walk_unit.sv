module tlb_walk_unit
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hs,
  input  logic scan_en,

  input  logic [BANKS-1:0] wmiss_valid,
  output logic [BANKS-1:0] wmiss_ready,
  input  preq_t [BANKS-1:0] wmiss,
  input  logic resume_valid,
  output logic resume_ready,
  input  preq_t resume,

  input  logic inv_start,
  input  inval_t inv,
  input  logic hold,
  input  logic sweep_start,
  output logic wc_sweep_done,
  output logic init_done,
  input  logic ready_init,
  output logic walk_busy,
  input  logic base_we,
  input  logic [3:0] base_ctx,
  input  logic [27:0] base_ppn,

  output logic [BANKS-1:0] fill_valid,
  output xlate_t fill,

  output logic walk_valid,
  input  logic walk_ready,
  output logic [1:0] walk_port,
  output ret_t walk_ret,

  output logic park_valid,
  input  logic park_ready,
  output preq_t park,
  input  logic [6:0] replay_parked,
  output logic frec_valid,
  input  logic frec_ready,
  output logic [63:0] frec,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [2:0] axi_arid,
  output logic [39:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [2:0] axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  localparam int QUEUE_DEPTH = 8;

  function automatic logic [7:0] pick_next(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] choice;
    logic [2:0] index;
    choice = '0;
    for (int i = 8; i >= 1; i--) begin
      index = last + 3'(i);
      if (request[index]) begin
        choice = 8'd1 << index;
      end
    end
    return choice;
  endfunction

  function automatic logic [7:0] pick_first(input logic [7:0] request);
    logic [7:0] choice;
    choice = '0;
    for (int i = 7; i >= 0; i--) begin
      if (request[i]) begin
        choice = 8'd1 << i;
      end
    end
    return choice;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // spread contexts over the sets
  function automatic logic [7:0] cache_index(input logic [3:0] ctx, input logic [7:0] va_bits);
    return va_bits ^ {ctx, 4'd0};
  endfunction

  // walker status
  logic [WALKERS-1:0] walker_idle;
  logic [WALKERS-1:0] walker_mergeable;
  logic [WALKERS-1:0] walker_full;
  logic [WALKERS-1:0] walker_busy;
  logic [3:0] walker_ctx [WALKERS];
  logic [35:0] walker_vpn [WALKERS];
  logic [1:0] walker_level [WALKERS];
  logic [27:0] walker_table [WALKERS];
  logic [WALKERS-1:0] cache_req;
  logic [WALKERS-1:0] cache_write;
  logic [WALKERS-1:0] read_req;
  logic [WALKERS-1:0] fill_req;
  xlate_t walker_xlate [WALKERS];
  logic [WALKERS-1:0] return_req;
  logic [WALKERS-1:0] return_error;
  logic [WALKERS-1:0] return_fill;
  logic [1:0] return_port [WALKERS];
  logic [15:0] return_ray [WALKERS];
  logic [5:0] return_offset [WALKERS];
  logic [WALKERS-1:0] park_req;
  logic [WALKERS-1:0] record_req;
  logic [63:0] walker_record [WALKERS];

  // miss queue
  logic [7:0] source_valid;
  logic [7:0] source_grant;
  logic [1:0] source_last;
  preq_t source_item;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic queue_full;
  logic queue_empty;
  logic push;
  logic pop;
  preq_t queue_item [QUEUE_DEPTH];
  preq_t head;

  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_empty = queue_count == 4'd0;
  assign source_valid = {4'b0000, wmiss_valid};
  assign source_grant = queue_full ? 8'd0 : pick_next(source_valid, {1'b0, source_last});
  assign wmiss_ready = source_grant[BANKS-1:0];
  assign push = |source_grant;

  always_comb begin
    source_item = wmiss[0];
    for (int b = 1; b < BANKS; b++) begin
      if (source_grant[b]) begin
        source_item = wmiss[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_last <= '0;
    end else if (push) begin
      source_last <= 2'(encode(source_grant));
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && write_pointer == 3'(e);

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    preq_t item;

    always_ff @(posedge entry_clk) begin
      item <= source_item;
    end

    assign queue_item[e] = item;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  assign head = queue_item[read_pointer];

  // resumed requests
  // a resumed request brings its own slot, so it starts a walk ahead of the
  // misses and does not wait for room.
  logic resume_held;
  preq_t resume_item;
  logic resume_start;
  logic resume_accept;

  assign resume_ready = !resume_held;
  assign resume_accept = resume_valid && resume_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_held <= 1'b0;
    end else if (resume_accept) begin
      resume_held <= 1'b1;
    end else if (resume_start) begin
      resume_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resume_accept) begin
      resume_item <= resume;
    end
  end

  // dispatch
  // the page compare of the next miss is registered with it. a walker that is
  // started in the same cycle gets the compare against the request that starts it.
  logic dispatch_valid;
  preq_t dispatch;
  preq_t add_item;
  logic [WALKERS-1:0] dispatch_match;
  logic [WALKERS-1:0] merge_candidate;
  logic [WALKERS-1:0] merge_choice;
  logic [WALKERS-1:0] start_choice;
  logic can_start;
  logic room;
  logic dispatch_add;
  logic merge;
  logic start;
  logic consume;
  logic [WALKERS-1:0] add_valid;
  logic [WALKERS-1:0] add_start;
  logic [WALKERS-1:0] head_match;
  logic head_same;
  logic head_same_resume;
  logic dispatch_same_resume;
  logic [27:0] table_base [CONTEXTS];
  logic [27:0] start_base;

  assign can_start = |walker_idle && !hold && ready_init;
  assign resume_start = resume_held && can_start;
  assign merge_candidate = dispatch_match & walker_mergeable & ~walker_full;
  assign merge_choice = pick_first(merge_candidate);
  assign start_choice = pick_first(walker_idle);
  assign merge = dispatch_valid && room && !resume_held && |merge_candidate;
  assign start = dispatch_valid && room && !resume_held && !merge && can_start;
  assign consume = merge || start;
  assign dispatch_add = consume;
  assign add_valid = merge ? merge_choice : (start || resume_start ? start_choice : '0);
  assign add_start = start || resume_start ? start_choice : '0;
  assign add_item = resume_held ? resume_item : dispatch;
  assign pop = !queue_empty && (!dispatch_valid || consume);

  for (genvar w = 0; w < WALKERS; w++) begin : g_match
    assign head_match[w] = {head.req.ctx, head.req.va[41:6]} == {walker_ctx[w], walker_vpn[w]};
  end

  assign head_same = {head.req.ctx, head.req.va[41:6]} == {dispatch.req.ctx, dispatch.req.va[41:6]};
  assign head_same_resume = {head.req.ctx, head.req.va[41:6]}
                            == {resume_item.req.ctx, resume_item.req.va[41:6]};
  assign dispatch_same_resume = {dispatch.req.ctx, dispatch.req.va[41:6]}
                                == {resume_item.req.ctx, resume_item.req.va[41:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
    end else if (pop) begin
      dispatch_valid <= 1'b1;
    end else if (consume) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dispatch <= head;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (add_start[w] && resume_start) begin
        dispatch_match[w] <= pop ? head_same_resume : dispatch_same_resume;
      end else if (add_start[w]) begin
        dispatch_match[w] <= head_same;
      end else if (pop) begin
        dispatch_match[w] <= head_match[w];
      end
    end
  end

  // table bases
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_base
    logic base_enable;
    logic base_clk;

    assign base_enable = base_we && base_ctx == 4'(c);

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(base_enable),
      .scan_en(scan_en),
      .gclk(base_clk)
    );

    logic [27:0] base;

    always_ff @(posedge base_clk) begin
      base <= base_ppn;
    end

    assign table_base[c] = base;
  end

  assign start_base = table_base[add_item.req.ctx];

  // walkers
  logic [WALKERS-1:0] cache_grant;
  logic [WALKERS-1:0] cache_result;
  logic result_hit_l1;
  logic result_hit_l2;
  logic [27:0] result_ppn;
  logic [WALKERS-1:0] read_grant;
  logic [WALKERS-1:0] beat_to;
  logic beat_valid;
  logic [2:0] beat_id;
  logic [31:0] beat_data;
  logic beat_error;
  logic [WALKERS-1:0] fill_grant;
  logic [WALKERS-1:0] return_grant;
  logic [WALKERS-1:0] park_grant;
  logic [WALKERS-1:0] record_grant;
  logic [2:0] park_owner;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    assign beat_to[w] = beat_valid && beat_id == 3'(w);

    tlb_walker u_walker (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .inv_start(inv_start),
      .add_valid(add_valid[w]),
      .add_start(add_start[w]),
      .add(add_item),
      .start_base(start_base),
      .idle(walker_idle[w]),
      .mergeable(walker_mergeable[w]),
      .full(walker_full[w]),
      .busy(walker_busy[w]),
      .ctx(walker_ctx[w]),
      .vpn(walker_vpn[w]),
      .level(walker_level[w]),
      .table_ppn(walker_table[w]),
      .cache_req(cache_req[w]),
      .cache_write(cache_write[w]),
      .cache_grant(cache_grant[w]),
      .cache_result_valid(cache_result[w]),
      .cache_hit_l1(result_hit_l1),
      .cache_hit_l2(result_hit_l2),
      .cache_ppn(result_ppn),
      .read_req(read_req[w]),
      .read_grant(read_grant[w]),
      .beat_valid(beat_to[w]),
      .beat_data(beat_data),
      .beat_error(beat_error),
      .fill_req(fill_req[w]),
      .fill_grant(fill_grant[w]),
      .xlate(walker_xlate[w]),
      .return_req(return_req[w]),
      .return_error(return_error[w]),
      .return_fill(return_fill[w]),
      .return_port(return_port[w]),
      .return_ray(return_ray[w]),
      .return_offset(return_offset[w]),
      .return_grant(return_grant[w]),
      .park_req(park_req[w]),
      .park_grant(park_grant[w]),
      .park_pending(park_valid && park_owner == 3'(w)),
      .record_req(record_req[w]),
      .record(walker_record[w]),
      .record_grant(record_grant[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= |walker_busy;
    end
  end

  // slot accounting
  // a request enters a walker only while the replay queue can still take it,
  // counting every request held by the walkers, waiting to park or resumed
  // and not yet walking. a faulted walk then never waits for a slot, so the
  // walkers always come free for the requests a resume scan sends.
  // room is registered, so both outcomes of this cycle's dispatch are
  // compared ahead and the dispatch only selects one.
  logic [6:0] committed;
  logic [6:0] occupancy;
  logic room_after_add;
  logic room_without_add;
  logic park_accept;

  assign park_accept = park_valid && park_ready;
  assign occupancy = committed + replay_parked + 7'(resume_valid);
  assign room_after_add = occupancy < 7'(REPLAY_SLOTS - 1);
  assign room_without_add = occupancy < 7'(REPLAY_SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      room <= 1'b0;
    end else begin
      committed <= committed + 7'(dispatch_add) + 7'(resume_accept) - 7'(|return_grant) - 7'(park_accept);
      room <= dispatch_add ? room_after_add : room_without_add;
    end
  end

  // walk cache
  // way 0 holds level-2 table descriptors and way 1 level-1 table descriptors,
  // so one read of both macros finds the deepest cached level.
  typedef struct packed {
    logic [3:0] unused;
    logic valid;
    logic [3:0] ctx;
    logic [26:0] tag;
    logic [27:0] ppn;
  } cache_entry_t;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_CLEAR,
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [7:0] sweep_set;
  logic sweep_last;

  logic [2:0] cache_last;
  logic [WALKERS-1:0] cache_choice;
  logic [2:0] cache_walker;
  logic [3:0] cache_ctx;
  logic [35:9] cache_vpn;
  logic [1:0] cache_level;
  logic [27:0] cache_table;
  logic cache_is_write;
  cache_entry_t fill_entry;

  logic l2_ce;
  logic l2_we;
  logic [7:0] l2_addr;
  logic [59:0] cache_wdata;
  cache_entry_t l2_rdata;
  logic l1_ce;
  logic l1_we;
  logic [7:0] l1_addr;
  cache_entry_t l1_rdata;

  logic lookup_issued;
  logic [2:0] lookup_issued_walker;
  logic [3:0] lookup_issued_ctx;
  logic [35:9] lookup_issued_vpn;
  logic lookup_read;
  logic [2:0] lookup_walker;
  logic [3:0] lookup_ctx;
  logic [35:9] lookup_vpn;
  logic result_valid;
  logic [2:0] result_walker;
  logic sweep_match_l2;
  logic sweep_match_l1;

  assign cache_choice = sweep_state == SWEEP_IDLE ? pick_next(cache_req, cache_last) : '0;
  assign cache_grant = cache_choice;
  assign cache_walker = encode(cache_choice);
  assign cache_ctx = walker_ctx[cache_walker];
  assign cache_vpn = walker_vpn[cache_walker][35:9];
  assign cache_level = walker_level[cache_walker];
  assign cache_table = walker_table[cache_walker];
  assign cache_is_write = |(cache_choice & cache_write);

  assign fill_entry.unused = '0;
  assign fill_entry.valid = 1'b1;
  assign fill_entry.ctx = cache_ctx;
  assign fill_entry.tag = cache_level == 2'd3 ? cache_vpn[35:9] : {9'd0, cache_vpn[35:18]};
  assign fill_entry.ppn = cache_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_last <= '0;
    end else if (|cache_choice) begin
      cache_last <= cache_walker;
    end
  end

  // sweep and initial clear
  assign sweep_last = sweep_set == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_CLEAR;
      sweep_set <= '0;
      init_done <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          sweep_set <= '0;
          if (sweep_start) begin
            sweep_state <= inv.scope == INV_ALL ? SWEEP_CLEAR : SWEEP_READ;
          end
        end
        SWEEP_CLEAR: begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_last) begin
            sweep_state <= SWEEP_IDLE;
            init_done <= 1'b1;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_WAIT;
        end
        SWEEP_WAIT: begin
          sweep_state <= SWEEP_WRITE;
        end
        SWEEP_WRITE: begin
          sweep_set <= sweep_set + 8'd1;
          sweep_state <= sweep_last ? SWEEP_IDLE : SWEEP_READ;
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  assign wc_sweep_done = sweep_state == SWEEP_IDLE;

  assign sweep_match_l2 = l2_rdata.valid && l2_rdata.ctx == inv.ctx
                          && (inv.scope != INV_PAGE || l2_rdata.tag == inv.vpn[35:9]);
  assign sweep_match_l1 = l1_rdata.valid && l1_rdata.ctx == inv.ctx
                          && (inv.scope != INV_PAGE
                              || l1_rdata.tag == {9'd0, inv.vpn[35:18]});

  // macro commands
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_ce <= 1'b0;
      l1_ce <= 1'b0;
    end else if (sweep_state == SWEEP_CLEAR) begin
      l2_ce <= 1'b1;
      l1_ce <= 1'b1;
    end else if (sweep_state == SWEEP_READ) begin
      l2_ce <= 1'b1;
      l1_ce <= 1'b1;
    end else if (sweep_state == SWEEP_WRITE) begin
      l2_ce <= sweep_match_l2;
      l1_ce <= sweep_match_l1;
    end else if (|cache_choice && cache_is_write) begin
      l2_ce <= cache_level == 2'd3;
      l1_ce <= cache_level == 2'd2;
    end else begin
      l2_ce <= |cache_choice;
      l1_ce <= |cache_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state != SWEEP_IDLE) begin
      l2_we <= sweep_state != SWEEP_READ;
      l1_we <= sweep_state != SWEEP_READ;
      l2_addr <= sweep_set;
      l1_addr <= sweep_set;
      cache_wdata <= '0;
    end else begin
      l2_we <= cache_is_write;
      l1_we <= cache_is_write;
      l2_addr <= cache_index(cache_ctx, cache_vpn[16:9]);
      l1_addr <= cache_index(cache_ctx, cache_vpn[25:18]);
      cache_wdata <= fill_entry[59:0];
    end
  end

  tlb_sram_256x64 u_cache_l2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(l2_ce),
    .we(l2_we),
    .addr(l2_addr),
    .wdata({4'd0, cache_wdata}),
    .rdata(l2_rdata)
  );

  tlb_sram_256x64 u_cache_l1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(l1_ce),
    .we(l1_we),
    .addr(l1_addr),
    .wdata({4'd0, cache_wdata}),
    .rdata(l1_rdata)
  );

  // lookup result
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_issued <= 1'b0;
      lookup_read <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_issued <= |cache_choice && !cache_is_write;
      lookup_read <= lookup_issued;
      result_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    lookup_issued_walker <= cache_walker;
    lookup_issued_ctx <= cache_ctx;
    lookup_issued_vpn <= cache_vpn[35:9];
    lookup_walker <= lookup_issued_walker;
    lookup_ctx <= lookup_issued_ctx;
    lookup_vpn <= lookup_issued_vpn;
  end

  always_ff @(posedge clk) begin
    result_walker <= lookup_walker;
    result_hit_l2 <= l2_rdata.valid && l2_rdata.ctx == lookup_ctx && l2_rdata.tag == lookup_vpn[35:9];
    result_hit_l1 <= l1_rdata.valid && l1_rdata.ctx == lookup_ctx
                     && l1_rdata.tag == {9'd0, lookup_vpn[35:18]};
    result_ppn <= l2_rdata.valid && l2_rdata.ctx == lookup_ctx && l2_rdata.tag == lookup_vpn[35:9]
                  ? l2_rdata.ppn : l1_rdata.ppn;
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_result
    assign cache_result[w] = result_valid && result_walker == 3'(w);
  end

  // descriptor reads
  // two addresses wait ahead of the AR register, so axi_arready only enables
  // that register and never reaches the walkers.
  logic [2:0] read_last;
  logic [WALKERS-1:0] read_choice;
  logic [2:0] read_walker;
  logic [8:0] read_index;
  logic [1:0] read_count;
  logic read_head;
  logic read_tail;
  logic read_push;
  logic read_pop;
  logic ar_load;
  logic [2:0] read_queue_id [2];
  logic [39:3] read_queue_address [2];

  assign read_choice = pick_next(read_req, read_last);
  assign read_grant = read_count == 2'd2 ? '0 : read_choice;
  assign read_walker = encode(read_choice);
  assign read_push = |read_grant;
  assign ar_load = !axi_arvalid || axi_arready;
  assign read_pop = ar_load && read_count != 2'd0;

  always_comb begin
    case (walker_level[read_walker])
      2'd0: read_index = walker_vpn[read_walker][35:27];
      2'd1: read_index = walker_vpn[read_walker][26:18];
      2'd2: read_index = walker_vpn[read_walker][17:9];
      default: read_index = walker_vpn[read_walker][8:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_queue_id[read_tail] <= read_walker;
      read_queue_address[read_tail] <= {walker_table[read_walker], read_index};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_head <= 1'b0;
      read_tail <= 1'b0;
      read_last <= '0;
    end else begin
      read_count <= read_count + 2'(read_push) - 2'(read_pop);
      if (read_push) begin
        read_tail <= !read_tail;
        read_last <= read_walker;
      end
      if (read_pop) begin
        read_head <= !read_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= read_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid <= read_queue_id[read_head];
      axi_araddr[39:3] <= read_queue_address[read_head];
    end
  end

  assign axi_araddr[2:0] = 3'd0;

  // descriptor beats
  always_ff @(posedge clk) begin
    if (rst_hs) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_id <= axi_rid;
      beat_data <= {axi_rdata[39:12], axi_rdata[3:0]};
      beat_error <= axi_rresp[1];
    end
  end

  // bank fills
  logic [2:0] fill_last;
  logic [WALKERS-1:0] fill_choice;
  logic [2:0] fill_walker;

  assign fill_choice = pick_next(fill_req, fill_last);
  assign fill_grant = fill_choice;
  assign fill_walker = encode(fill_choice);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= '0;
      fill_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= |fill_choice && !inv_start && walker_xlate[fill_walker].vpn[1:0] == 2'(b);
      end
      if (|fill_choice) begin
        fill_last <= fill_walker;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill <= walker_xlate[fill_walker];
  end

  // returns
  // the walker to return next is picked a cycle ahead, so the output register
  // loads through a registered select.
  logic [2:0] return_last;
  logic [WALKERS-1:0] return_pick;
  logic [WALKERS-1:0] return_choice;
  logic [2:0] return_walker;
  logic return_load;
  xlate_t return_xlate;
  logic [41:0] return_va;

  assign return_load = !walk_valid || walk_ready;
  assign return_choice = return_pick & return_req;
  assign return_grant = return_load ? return_choice : '0;
  assign return_walker = encode(return_pick);
  assign return_xlate = walker_xlate[return_walker];
  assign return_va = {return_xlate.vpn, return_offset[return_walker]};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      return_pick <= '0;
      return_last <= '0;
    end else begin
      if (return_load) begin
        walk_valid <= |return_choice;
      end
      return_pick <= pick_next(return_req, return_last);
      if (|return_grant) begin
        return_last <= return_walker;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      walk_port <= return_port[return_walker];
      walk_ret.rsp.ray <= return_ray[return_walker];
      walk_ret.rsp.pa <= return_error[return_walker] ? '0 : translate(return_xlate, return_va);
      walk_ret.rsp.status <= return_error[return_walker] ? STATUS_BUS_ERROR : STATUS_OK;
      walk_ret.xlate <= return_xlate;
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      walk_ret.fill <= return_fill[return_walker] && !inv_start;
    end else if (inv_start) begin
      walk_ret.fill <= 1'b0;
    end
  end

  // parking
  // one walk parks all it can before the next starts, so a few freed slots
  // let a whole walk finish and give back its walker.
  logic [WALKERS-1:0] park_choice;
  logic [2:0] park_walker;
  logic park_load;

  assign park_load = !park_valid || park_ready;
  assign park_choice = pick_first(park_req);
  assign park_grant = park_load ? park_choice : '0;
  assign park_walker = encode(park_choice);

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
    end else if (park_load) begin
      park_valid <= |park_req;
    end
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_owner <= park_walker;
      park.port <= return_port[park_walker];
      park.req.ctx <= walker_ctx[park_walker];
      park.req.ray <= return_ray[park_walker];
      park.req.va <= {walker_vpn[park_walker], return_offset[park_walker]};
    end
  end

  // fault records
  logic [2:0] record_last;
  logic [WALKERS-1:0] record_choice;
  logic [2:0] record_walker;
  logic record_load;

  assign record_load = !frec_valid || frec_ready;
  assign record_choice = pick_next(record_req, record_last);
  assign record_grant = record_load ? record_choice : '0;
  assign record_walker = encode(record_choice);

  always_ff @(posedge clk) begin
    if (rst) begin
      frec_valid <= 1'b0;
      record_last <= '0;
    end else begin
      if (record_load) begin
        frec_valid <= |record_req;
      end
      if (|record_grant) begin
        record_last <= record_walker;
      end
    end
  end

  assign frec[63:46] = '0;

  always_ff @(posedge clk) begin
    if (record_load) begin
      frec[45:0] <= walker_record[record_walker][45:0];
    end
  end

endmodule
