module tlb_port
  import tlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 14
) (
  input logic clk,
  input logic rst,
  input logic rst_hs,
  input logic ready_init,
  input logic scan_en,

  input logic req_valid,
  output logic req_ready,
  input logic [47:0] req_va,
  input logic [15:0] req_ray,
  input logic [3:0] req_ctx,

  output logic rsp_valid,
  input logic rsp_ready,
  output logic [15:0] rsp_ray,
  output logic [33:0] rsp_pa,
  output logic [1:0] rsp_status,

  output logic miss_valid,
  input logic miss_ready,
  output req_t miss_req,

  input logic ret_valid,
  output logic ret_ready,
  input ret_t ret,

  input logic inv_start,
  input inval_t inv
);

  localparam int INDEX_WIDTH = $clog2(UTLB_ENTRIES);

  typedef struct packed {
    logic [3:0] ctx;
    logic [15:0] ray;
    logic [47:0] va;
  } lookup_t;

  // stage control
  // each control term is built for both values of out_free, and tpN_rsp_ready picks one at the end,
  // because it arrives late in the cycle.
  logic out_free;
  logic miss_space;
  logic advance_if_free;
  logic take_lookup;
  logic take_lookup_if_free;
  logic take_return;
  logic take_return_if_free;

  // micro-tlb state
  logic [UTLB_ENTRIES-1:0] entry_valid;
  logic [UTLB_ENTRIES-1:0] entry_write;

  // invalidation command, held locally
  // the entries are compared one cycle after inv_start against a local copy, so the broadcast from
  // the command sequencer drives one register a port and not every entry compare.
  logic inv_clk;
  logic inv_pending;
  inval_t inv_held;

  tlb_clock_gate u_inv_gate (
    .clk(clk),
    .enable(inv_start),
    .scan_en(scan_en),
    .gclk(inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_held <= inv;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_pending <= 1'b0;
    end else begin
      inv_pending <= inv_start;
    end
  end

  // input register and skid entry
  lookup_t incoming;
  lookup_t head;
  lookup_t skid;
  logic head_valid;
  logic skid_valid;
  logic head_free;
  logic skid_valid_next;
  logic accept;
  logic advance;

  assign incoming = '{ctx: req_ctx, ray: req_ray, va: req_va};
  assign accept = req_valid & req_ready;
  assign head_free = ~head_valid | advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : incoming;
    end
    if (~skid_valid) begin
      skid <= incoming;
    end
  end

  // return queue, two slots
  rsp_t [1:0] slot;
  logic [1:0] ret_count;
  logic [1:0] ret_count_next;
  logic ret_write_pointer;
  logic ret_read_pointer;
  logic ret_push;
  logic ret_waiting;
  rsp_t ret_head;

  assign ret_push = ret_valid & ret_ready;
  assign ret_waiting = ret_count != 2'd0;
  assign ret_head = slot[ret_read_pointer];
  assign take_return_if_free = ret_waiting & ~take_lookup_if_free;
  assign take_return = out_free & take_return_if_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_count <= 2'd0;
      ret_write_pointer <= 1'b0;
      ret_read_pointer <= 1'b0;
      ret_ready <= 1'b0;
    end else begin
      ret_count <= ret_count_next;
      ret_write_pointer <= ret_write_pointer ^ ret_push;
      ret_read_pointer <= ret_read_pointer ^ take_return;
      ret_ready <= ret_count_next != 2'd2;
    end
  end

  // the slot at the write pointer is free whenever ret_ready is 1, so it loads without waiting for ret_valid.
  always_ff @(posedge clk) begin
    if (ret_ready) begin
      slot[ret_write_pointer] <= ret.rsp;
    end
  end

  // micro-tlb fill, one edge after the return lands
  logic fill_pending;
  logic fill_enable;
  logic [UTLB_ENTRIES-1:0] entry_free;
  logic [INDEX_WIDTH-1:0] victim;
  logic [UTLB_ENTRIES-1:0] fill_replace;
  logic [INDEX_WIDTH-1:0] rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= ret_push & ret.fill & ~inv_start;
    end
  end

  assign fill_enable = fill_pending & ~inv_start;
  assign entry_free = ~entry_valid;

  always_comb begin
    victim = rotate;
    for (int e = UTLB_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        victim = INDEX_WIDTH'(e);
      end
    end
  end

  // a fill of a held page goes into that entry, so no other page is evicted
  always_comb begin
    entry_write = '0;
    entry_write[victim] = fill_enable;
    if (|fill_replace) begin
      entry_write = fill_replace;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= '0;
    end else if (fill_enable & ~|entry_free & ~|fill_replace) begin
      rotate <= (rotate == INDEX_WIDTH'(UTLB_ENTRIES - 1)) ? '0 : rotate + 1'b1;
    end
  end

  // micro-tlb entries
  logic [UTLB_ENTRIES-1:0] entry_clear;
  logic [UTLB_ENTRIES-1:0] entry_overlap;
  logic [UTLB_ENTRIES-1:0] entry_match;
  logic [UTLB_ENTRIES-1:0] entry_mid_care;
  logic [UTLB_ENTRIES-1:0] entry_low_care;
  logic [UTLB_ENTRIES-1:0][27:0] entry_ppn;

  // fill data in compare form, taken from every return and used after a push
  // perm is not kept, a node fetch needs only R and every filled leaf has it
  logic [3:0] fill_ctx;
  logic [17:0] fill_vpn_high;
  logic [8:0] fill_vpn_mid;
  logic [8:0] fill_vpn_low;
  logic fill_mid_care;
  logic fill_low_care;
  logic [27:0] fill_ppn;

  always_ff @(posedge clk) begin
    fill_ctx <= ret.xlate.ctx;
    fill_vpn_high <= ret.xlate.vpn[35:18];
    fill_vpn_mid <= ret.xlate.vpn[17:9];
    fill_vpn_low <= ret.xlate.vpn[8:0];
    fill_mid_care <= ret.xlate.size != SIZE_1G;
    fill_low_care <= ret.xlate.size == SIZE_4K;
    fill_ppn <= ret.xlate.ppn;
  end

  for (genvar e = 0; e < UTLB_ENTRIES; e++) begin : g_entry
    logic tag_clk;
    logic data_clk;
    logic [3:0] ctx_q;
    logic [17:0] vpn_high_q;
    logic [8:0] vpn_mid_q;
    logic [8:0] vpn_low_q;
    logic mid_care_q;
    logic low_care_q;
    logic [27:0] ppn_q;

    tlb_clock_gate u_tag_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .scan_en(scan_en),
      .gclk(tag_clk)
    );

    tlb_clock_gate u_data_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .scan_en(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge tag_clk) begin
      ctx_q <= fill_ctx;
      vpn_high_q <= fill_vpn_high;
      vpn_mid_q <= fill_vpn_mid;
      vpn_low_q <= fill_vpn_low;
      mid_care_q <= fill_mid_care;
      low_care_q <= fill_low_care;
    end

    always_ff @(posedge data_clk) begin
      ppn_q <= fill_ppn;
    end

    assign entry_mid_care[e] = mid_care_q;
    assign entry_low_care[e] = low_care_q;
    assign entry_ppn[e] = ppn_q;

    // lookup compare
    logic ctx_equal;
    logic high_equal;
    logic mid_equal;
    logic low_equal;

    assign ctx_equal = ctx_q == head.ctx;
    assign high_equal = vpn_high_q == head.va[47:30];
    assign mid_equal = ~mid_care_q | (vpn_mid_q == head.va[29:21]);
    assign low_equal = ~low_care_q | (vpn_low_q == head.va[20:12]);
    assign entry_match[e] = entry_valid[e] & ctx_equal & high_equal & mid_equal & low_equal;

    // invalidation compare, under the entry's own size
    logic inv_ctx_equal;
    logic inv_page_equal;

    assign inv_ctx_equal = ctx_q == inv_held.ctx;
    assign inv_page_equal = (vpn_high_q == inv_held.vpn[35:18]) &
                            (~mid_care_q | (vpn_mid_q == inv_held.vpn[17:9])) &
                            (~low_care_q | (vpn_low_q == inv_held.vpn[8:0]));
    assign entry_clear[e] = inv_pending & ((inv_held.scope == INV_ALL) |
                                           ((inv_held.scope == INV_CTX) & inv_ctx_equal) |
                                           ((inv_held.scope == INV_PAGE) & inv_ctx_equal & inv_page_equal));

    // fill compare, under the larger of the two sizes
    logic fill_ctx_equal;
    logic fill_page_equal;

    assign fill_ctx_equal = ctx_q == fill_ctx;
    assign fill_page_equal = (vpn_high_q == fill_vpn_high) &
                             (~mid_care_q | ~fill_mid_care | (vpn_mid_q == fill_vpn_mid)) &
                             (~low_care_q | ~fill_low_care | (vpn_low_q == fill_vpn_low));
    assign entry_overlap[e] = fill_enable & fill_ctx_equal & fill_page_equal;
    assign fill_replace[e] = entry_overlap[e] & entry_valid[e];
  end

  // a fill removes every entry that shares a page with it. two such entries can differ while a
  // changed descriptor waits for its invalidation, and the hit select ors the matching entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear & ~entry_overlap) | entry_write;
    end
  end

  // hit select
  logic hit;
  logic misaligned;
  logic hit_mid_care;
  logic hit_low_care;
  logic [27:0] hit_ppn;
  logic [33:0] hit_pa;

  always_comb begin
    hit_ppn = '0;
    hit_mid_care = 1'b0;
    hit_low_care = 1'b0;
    for (int e = 0; e < UTLB_ENTRIES; e++) begin
      hit_ppn = hit_ppn | ({28{entry_match[e]}} & entry_ppn[e]);
      hit_mid_care = hit_mid_care | (entry_match[e] & entry_mid_care[e]);
      hit_low_care = hit_low_care | (entry_match[e] & entry_low_care[e]);
    end
  end

  assign hit = |entry_match;
  assign misaligned = |head.va[5:0];
  assign hit_pa[33:24] = hit_ppn[27:18];
  assign hit_pa[23:15] = hit_mid_care ? hit_ppn[17:9] : head.va[29:21];
  assign hit_pa[14:6] = hit_low_care ? hit_ppn[8:0] : head.va[20:12];
  assign hit_pa[5:0] = head.va[11:6];

  // lookup stage moves only when both of its destinations can take it
  logic miss_push;

  assign out_free = ~rsp_valid | rsp_ready;
  assign advance_if_free = head_valid & miss_space;
  assign advance = out_free & advance_if_free;
  assign take_lookup_if_free = advance_if_free & (misaligned | hit);
  assign take_lookup = out_free & take_lookup_if_free;
  assign miss_push = advance & ~misaligned & ~hit;

  // miss queue
  req_t new_miss;
  req_t miss_skid;
  logic miss_skid_valid;
  logic miss_head_free;
  logic miss_skid_valid_next;

  assign new_miss = '{ctx: head.ctx, ray: head.ray, va: head.va[47:6]};
  assign miss_head_free = ~miss_valid | miss_ready;
  assign miss_skid_valid_next = miss_head_free ? (miss_skid_valid & miss_push) : (miss_skid_valid | miss_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      miss_skid_valid <= 1'b0;
      miss_space <= 1'b0;
    end else begin
      miss_valid <= ~miss_head_free | miss_skid_valid | miss_push;
      miss_skid_valid <= miss_skid_valid_next;
      miss_space <= ~miss_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_head_free) begin
      miss_req <= miss_skid_valid ? miss_skid : new_miss;
    end
    if (~miss_skid_valid) begin
      miss_skid <= new_miss;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst_hs | rst) begin
      rsp_valid <= 1'b0;
    end else if (out_free) begin
      rsp_valid <= take_lookup | take_return;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (take_lookup) begin
        rsp_ray <= head.ray;
        rsp_pa <= misaligned ? 34'd0 : hit_pa;
        rsp_status <= misaligned ? STATUS_MISALIGNED : STATUS_OK;
      end else begin
        rsp_ray <= ret_head.ray;
        rsp_pa <= ret_head.pa;
        rsp_status <= ret_head.status;
      end
    end
  end

  // request ready
  // a return that could not load closes the port until the return queue has emptied, so a stream
  // of micro-tlb hits cannot hold returns back.
  logic skid_valid_if_free;
  logic skid_valid_if_busy;
  logic [1:0] ret_count_if_free;
  logic [1:0] ret_count_if_busy;
  logic return_hold;
  logic return_hold_if_free;
  logic return_hold_if_busy;
  logic return_hold_next;
  logic ready_if_free;
  logic ready_if_busy;

  assign skid_valid_if_free = head_valid & ~miss_space & (skid_valid | accept);
  assign skid_valid_if_busy = head_valid & (skid_valid | accept);
  assign skid_valid_next = out_free ? skid_valid_if_free : skid_valid_if_busy;

  assign ret_count_if_free = ret_count + {1'b0, ret_push} - {1'b0, take_return_if_free};
  assign ret_count_if_busy = ret_count + {1'b0, ret_push};
  assign ret_count_next = out_free ? ret_count_if_free : ret_count_if_busy;

  assign return_hold_if_free = (return_hold | (ret_waiting & ~take_return_if_free)) & (ret_count_if_free != 2'd0);
  assign return_hold_if_busy = (return_hold | ret_waiting) & (ret_count_if_busy != 2'd0);
  assign return_hold_next = out_free ? return_hold_if_free : return_hold_if_busy;

  assign ready_if_free = ready_init & ~skid_valid_if_free & ~return_hold_if_free;
  assign ready_if_busy = ready_init & ~skid_valid_if_busy & ~return_hold_if_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_hold <= 1'b0;
    end else begin
      return_hold <= return_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_hs | rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= out_free ? ready_if_free : ready_if_busy;
    end
  end

endmodule
