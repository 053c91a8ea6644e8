module tlb_bank
  import tlb_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic lk_valid,
  output logic lk_ready,
  input preq_t lk,

  output logic ret_valid,
  input logic ret_ready,
  output logic [1:0] ret_port,
  output ret_t ret,

  output logic wmiss_valid,
  input logic wmiss_ready,
  output preq_t wmiss,

  input logic fill_valid,
  input xlate_t fill,

  input logic inv_start,
  input inval_t inv,
  input logic hold,
  input logic sweep_start,
  output logic busy,
  output logic sweep_done,
  output logic init_done
);

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_INIT,
    SWEEP_READ,
    SWEEP_CHECK,
    SWEEP_WRITE
  } sweep_state_t;

  typedef struct packed {
    logic [1:0] port;
    ret_t ret;
  } hit_slot_t;

  sweep_state_t sweep_state;
  logic sweep_idle;
  logic fill_here;

  assign sweep_idle = sweep_state == SWEEP_IDLE;
  assign fill_here = fill_valid & (fill.vpn[1:0] == 2'(BANK));

  // input register and skid entry (E2)
  preq_t head;
  preq_t skid;
  logic head_valid;
  logic skid_valid;
  logic head_stale;
  logic skid_stale;
  logic head_free;
  logic skid_valid_next;
  logic accept;
  logic issue;

  assign accept = lk_valid & lk_ready;
  assign head_free = ~head_valid | issue;
  assign skid_valid_next = head_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      lk_ready <= init_done & sweep_idle & ~sweep_start & ~hold & ~inv_start & ~skid_valid_next;
    end
  end

  // a lookup accepted before or on the edge of inv_start answers but fills nothing.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : lk;
      head_stale <= (skid_valid & skid_stale) | inv_start;
    end else begin
      head_stale <= head_stale | inv_start;
    end
    if (~skid_valid | head_free) begin
      skid <= lk;
      skid_stale <= inv_start;
    end else begin
      skid_stale <= skid_stale | inv_start;
    end
  end

  // sram read stage (E3)
  preq_t lookup;
  logic lookup_valid;
  logic lookup_stale;
  logic lookup_miss_held;
  logic lookup_miss;
  logic lookup_advance;
  logic hit_space;
  logic miss_space;

  // issue needs room in both output queues, so the sram enable does not wait for the compare.
  assign issue = head_valid & (~lookup_valid | (hit_space & miss_space)) & ~fill_here & sweep_idle;
  assign lookup_advance = lookup_valid & (lookup_miss ? miss_space : hit_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue | (lookup_valid & ~lookup_advance);
    end
  end

  // a miss that waits for the walk unit is remembered, because a sweep may read the sram under it.
  always_ff @(posedge clk) begin
    if (issue) begin
      lookup <= head;
      lookup_stale <= head_stale | inv_start;
      lookup_miss_held <= 1'b0;
    end else begin
      lookup_stale <= lookup_stale | inv_start;
      lookup_miss_held <= lookup_miss;
    end
  end

  // ways
  logic [1:0] way_ce;
  logic [1:0] way_we;
  logic [6:0] way_addr;
  logic [63:0] way_wdata;
  logic [1:0][63:0] way_rdata;

  for (genvar w = 0; w < 2; w++) begin : g_way
    tlb_sram_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(way_ce[w]),
      .we(way_we[w]),
      .addr(way_addr),
      .wdata(way_wdata),
      .rdata(way_rdata[w])
    );
  end

  // sweep command, latched at its start
  logic sweep_clk;
  inval_t sweep_inv;
  logic [6:0] sweep_set;
  logic [1:0] sweep_match;

  tlb_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(sweep_start & sweep_idle),
    .scan_en(scan_en),
    .gclk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_inv <= inv;
  end

  // way compare (E4), and the sweep compare on the same read data
  logic [35:0] lookup_vpn;
  logic [1:0] way_hit;
  xlate_t [1:0] way_xlate;
  logic [1:0][33:0] way_pa;
  hit_slot_t hit_item;

  assign lookup_vpn = lookup.req.va[41:6];

  for (genvar w = 0; w < 2; w++) begin : g_compare
    entry_t entry;
    logic high_equal;
    logic low_equal;

    assign entry = way_rdata[w];
    assign high_equal = entry.tag[26:9] == lookup_vpn[35:18];
    assign low_equal = (entry.size == SIZE_1G) | (entry.tag[8:0] == lookup_vpn[17:9]);
    assign way_hit[w] = entry.valid & (entry.ctx == lookup.req.ctx) & high_equal & low_equal;
    assign way_xlate[w] = '{ctx: lookup.req.ctx, vpn: lookup_vpn, ppn: entry.ppn, size: entry.size, perm: entry.perm};
    assign way_pa[w] = translate(way_xlate[w], lookup.req.va);

    logic sweep_ctx_equal;
    logic sweep_page_equal;

    assign sweep_ctx_equal = entry.ctx == sweep_inv.ctx;
    assign sweep_page_equal = page_match({entry.tag, sweep_set, 2'(BANK)}, entry.size, sweep_inv.vpn);
    assign sweep_match[w] = entry.valid & ((sweep_inv.scope == INV_ALL) |
                                           ((sweep_inv.scope == INV_CTX) & sweep_ctx_equal) |
                                           ((sweep_inv.scope == INV_PAGE) & sweep_ctx_equal & sweep_page_equal));
  end

  assign lookup_miss = lookup_miss_held | ~|way_hit;
  assign hit_item.port = lookup.port;
  assign hit_item.ret.rsp.ray = lookup.req.ray;
  assign hit_item.ret.rsp.pa = way_hit[0] ? way_pa[0] : way_pa[1];
  assign hit_item.ret.rsp.status = STATUS_OK;
  assign hit_item.ret.fill = ~lookup_stale & ~inv_start;
  assign hit_item.ret.xlate = way_hit[0] ? way_xlate[0] : way_xlate[1];

  // hit queue, two slots
  hit_slot_t [1:0] hit_slot;
  logic [1:0] hit_count;
  logic [1:0] hit_count_next;
  logic hit_write_pointer;
  logic hit_read_pointer;
  logic hit_push;
  logic hit_pop;

  assign hit_push = lookup_advance & ~lookup_miss;
  assign hit_pop = ret_valid & ret_ready;
  assign hit_count_next = hit_count + {1'b0, hit_push} - {1'b0, hit_pop};
  assign ret_valid = hit_count != 2'd0;
  assign ret_port = hit_slot[hit_read_pointer].port;
  assign ret = hit_slot[hit_read_pointer].ret;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count <= 2'd0;
      hit_write_pointer <= 1'b0;
      hit_read_pointer <= 1'b0;
      hit_space <= 1'b0;
    end else begin
      hit_count <= hit_count_next;
      hit_write_pointer <= hit_write_pointer ^ hit_push;
      hit_read_pointer <= hit_read_pointer ^ hit_pop;
      hit_space <= hit_count_next != 2'd2;
    end
  end

  // the slot at the write pointer is free while hit_space is 1, so it loads before the compare settles.
  always_ff @(posedge clk) begin
    if (lookup_valid & hit_space) begin
      hit_slot[hit_write_pointer] <= hit_item;
    end
    if (inv_start) begin
      hit_slot[0].ret.fill <= 1'b0;
      hit_slot[1].ret.fill <= 1'b0;
    end
  end

  // walk queue, two slots
  preq_t [1:0] miss_slot;
  logic [1:0] miss_count;
  logic [1:0] miss_count_next;
  logic miss_write_pointer;
  logic miss_read_pointer;
  logic miss_push;
  logic miss_pop;

  assign miss_push = lookup_advance & lookup_miss;
  assign miss_pop = wmiss_valid & wmiss_ready;
  assign miss_count_next = miss_count + {1'b0, miss_push} - {1'b0, miss_pop};
  assign wmiss_valid = miss_count != 2'd0;
  assign wmiss = miss_slot[miss_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_count <= 2'd0;
      miss_write_pointer <= 1'b0;
      miss_read_pointer <= 1'b0;
      miss_space <= 1'b0;
    end else begin
      miss_count <= miss_count_next;
      miss_write_pointer <= miss_write_pointer ^ miss_push;
      miss_read_pointer <= miss_read_pointer ^ miss_pop;
      miss_space <= miss_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid & miss_space) begin
      miss_slot[miss_write_pointer] <= lookup;
    end
  end

  // only lookups that have read the sram keep an invalidation waiting. a lookup still in e2 is held
  // until the sweep ends and fills nothing, and a miss held for the walk unit holds no translation,
  // so waiting for either could hang while walk starts are held.
  assign busy = (lookup_valid & ~lookup_miss_held) | ret_valid;

  // sweeps
  // the match is registered before it steers the sram, and a set with no match has its write slot
  // used for the read of the next set, so a sweep takes two cycles a set
  logic [1:0] sweep_hit;
  logic sweep_last;
  logic [6:0] sweep_next_set;

  assign sweep_last = sweep_set == 7'd127;
  assign sweep_next_set = sweep_set + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_INIT;
      sweep_set <= 7'd0;
      init_done <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_INIT: begin
          if (~fill_here) begin
            sweep_set <= sweep_set + 7'd1;
            if (sweep_last) begin
              sweep_state <= SWEEP_IDLE;
              init_done <= 1'b1;
            end
          end
        end
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_READ;
            sweep_set <= 7'd0;
          end
        end
        SWEEP_READ: begin
          if (~fill_here) begin
            sweep_state <= SWEEP_CHECK;
          end
        end
        SWEEP_CHECK: begin
          sweep_state <= SWEEP_WRITE;
        end
        SWEEP_WRITE: begin
          if (~fill_here) begin
            sweep_set <= sweep_next_set;
            if (sweep_last) begin
              sweep_state <= SWEEP_IDLE;
            end else if (sweep_hit != 2'b00) begin
              sweep_state <= SWEEP_READ;
            end else begin
              sweep_state <= SWEEP_CHECK;
            end
          end
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_CHECK) begin
      sweep_hit <= sweep_match;
    end
  end

  assign sweep_done = sweep_idle;

  // sram port, fills first
  logic victim;
  entry_t fill_entry;

  assign fill_entry = '{valid: 1'b1, ctx: fill.ctx, tag: fill.vpn[35:9], ppn: fill.ppn, size: fill.size, perm: fill.perm};

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= 1'b0;
    end else begin
      victim <= victim ^ fill_here;
    end
  end

  always_comb begin
    way_ce = 2'b00;
    way_we = 2'b00;
    way_addr = head.req.va[14:8];
    way_wdata = '0;
    if (fill_here) begin
      way_ce[victim] = 1'b1;
      way_we[victim] = 1'b1;
      way_addr = fill.vpn[8:2];
      way_wdata = fill_entry;
    end else if (sweep_state == SWEEP_INIT) begin
      way_ce = 2'b11;
      way_we = 2'b11;
      way_addr = sweep_set;
    end else if (sweep_state == SWEEP_READ) begin
      way_ce = 2'b11;
      way_addr = sweep_set;
    end else if ((sweep_state == SWEEP_WRITE) & (sweep_hit != 2'b00)) begin
      way_ce = sweep_hit;
      way_we = sweep_hit;
      way_addr = sweep_set;
    end else if ((sweep_state == SWEEP_WRITE) & ~sweep_last) begin
      way_ce = 2'b11;
      way_addr = sweep_next_set;
    end else if (issue) begin
      way_ce = 2'b11;
    end
  end

endmodule
