module tlb_walker
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic inv_start,

  input  logic add_valid,
  input  logic add_start,
  input  preq_t add,
  input  logic [27:0] start_base,

  output logic idle,
  output logic mergeable,
  output logic full,
  output logic busy,
  output logic [3:0] ctx,
  output logic [35:0] vpn,
  output logic [1:0] level,
  output logic [27:0] table_ppn,

  output logic cache_req,
  output logic cache_write,
  input  logic cache_grant,
  input  logic cache_result_valid,
  input  logic cache_hit_l1,
  input  logic cache_hit_l2,
  input  logic [27:0] cache_ppn,

  output logic read_req,
  input  logic read_grant,
  input  logic beat_valid,
  input  logic [31:0] beat_data,
  input  logic beat_error,

  output logic fill_req,
  input  logic fill_grant,
  output xlate_t xlate,

  output logic return_req,
  output logic return_error,
  output logic return_fill,
  output logic [1:0] return_port,
  output logic [15:0] return_ray,
  output logic [5:0] return_offset,
  input  logic return_grant,

  output logic park_req,
  input  logic park_grant,
  input  logic park_pending,
  output logic record_req,
  output logic [63:0] record,
  input  logic record_grant
);

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    LOOKUP_WAIT,
    READ,
    READ_WAIT,
    CHECK,
    CACHE_FILL,
    BANK_FILL,
    RETURN,
    PARK,
    RECORD
  } state_t;

  state_t state;
  logic [3:0] valid;
  logic [1:0] slot_port [4];
  logic [15:0] slot_ray [4];
  logic [5:0] slot_offset [4];
  logic [1:0] start_port;
  logic stale;
  logic bus_error;
  logic [1:0] cause;
  logic [1:0] size;

  logic present;
  logic table_bit;
  logic readable;
  logic executable;
  logic descriptor_error;

  logic [3:0] free_slot;
  logic [3:0] head_slot;
  logic [3:0] add_slot;
  logic [3:0] taken_slot;
  logic [3:0] valid_next;
  logic leaving;
  logic record_due;

  // slot selection
  always_comb begin
    free_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!valid[s]) begin
        free_slot = 4'd1 << s;
      end
    end
  end

  always_comb begin
    head_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (valid[s]) begin
        head_slot = 4'd1 << s;
      end
    end
  end

  assign add_slot = add_start ? 4'b0001 : free_slot;
  assign taken_slot = (return_grant || park_grant) ? head_slot : 4'b0000;
  assign valid_next = (valid & ~taken_slot) | (add_valid ? add_slot : 4'b0000);
  assign leaving = valid_next == 4'b0000;

  // request list
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = add_valid && add_slot[s];

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    logic [1:0] port;
    logic [15:0] ray;
    logic [5:0] offset;

    always_ff @(posedge slot_clk) begin
      port <= add.port;
      ray <= add.req.ray;
      offset <= add.req.va[5:0];
    end

    assign slot_port[s] = port;
    assign slot_ray[s] = ray;
    assign slot_offset[s] = offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // page of the walk
  logic page_clk;

  tlb_clock_gate u_page_gate (
    .clk(clk),
    .enable(add_start),
    .scan_en(scan_en),
    .gclk(page_clk)
  );

  always_ff @(posedge page_clk) begin
    ctx <= add.req.ctx;
    vpn <= add.req.va[41:6];
    start_port <= add.port;
  end

  // descriptor register
  logic descriptor_enable;
  logic descriptor_clk;
  logic cache_hit;

  assign cache_hit = cache_hit_l1 || cache_hit_l2;
  assign descriptor_enable = add_start || (cache_result_valid && cache_hit) || beat_valid;

  tlb_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(descriptor_enable),
    .scan_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (add_start) begin
      table_ppn <= start_base;
    end else if (cache_result_valid) begin
      table_ppn <= cache_ppn;
    end else begin
      table_ppn <= beat_data[31:4];
    end
    present <= beat_data[0];
    table_bit <= beat_data[1];
    readable <= beat_data[2];
    executable <= beat_data[3];
    descriptor_error <= beat_error;
  end

  // descriptor check
  logic fault;
  logic descend;

  assign fault = !present || (table_bit && level == 2'd3) || (!table_bit && level == 2'd0)
                 || (!table_bit && !readable);
  assign descend = !descriptor_error && !fault && table_bit;

  // walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (add_start) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (cache_grant) begin
            state <= LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (cache_result_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (beat_valid) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (descriptor_error) begin
            state <= RETURN;
          end else if (fault) begin
            state <= PARK;
          end else if (table_bit && level != 2'd0 && !stale) begin
            state <= CACHE_FILL;
          end else if (table_bit) begin
            state <= READ;
          end else if (!stale) begin
            state <= BANK_FILL;
          end else begin
            state <= RETURN;
          end
        end
        CACHE_FILL: begin
          if (cache_grant || stale) begin
            state <= READ;
          end
        end
        BANK_FILL: begin
          if (fill_grant || stale) begin
            state <= RETURN;
          end
        end
        RETURN: begin
          if (leaving) begin
            state <= IDLE;
          end
        end
        PARK: begin
          if (record_due) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          if (record_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (add_start) begin
      level <= 2'd0;
    end else if (state == LOOKUP_WAIT && cache_result_valid) begin
      level <= cache_hit_l2 ? 2'd3 : cache_hit_l1 ? 2'd2 : 2'd0;
    end else if (state == CHECK && descend) begin
      level <= level + 2'd1;
    end
  end

  // outcome
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      bus_error <= descriptor_error;
      size <= (level == 2'd1) ? SIZE_1G : (level == 2'd2) ? SIZE_2M : SIZE_4K;
      if (!present) begin
        cause <= CAUSE_NOT_PRESENT;
      end else if (table_bit && level == 2'd3) begin
        cause <= CAUSE_TABLE_AT_L3;
      end else if (!table_bit && level == 2'd0) begin
        cause <= CAUSE_LEAF_AT_L0;
      end else begin
        cause <= CAUSE_NOT_READABLE;
      end
    end
  end

  // a walk in flight when an invalidation starts still answers its requests
  // but fills nothing, because its descriptors may predate the invalidation.
  always_ff @(posedge clk) begin
    if (rst || add_start) begin
      stale <= 1'b0;
    end else if (inv_start && state != IDLE) begin
      stale <= 1'b1;
    end
  end

  // fault record
  // the record goes out once every request of the walk is in the replay
  // queue, so software always hears of a parked request after it was parked.
  // the walk unit has reserved a slot for each of them.
  assign record_due = valid == 4'b0000 && !park_pending;

  // status for the miss table
  // a miss joins only a walk that has not read its leaf yet
  assign idle = state == IDLE;
  assign mergeable = state == LOOKUP || state == LOOKUP_WAIT || state == READ || state == READ_WAIT
                     || state == CACHE_FILL;
  assign full = &valid;
  assign busy = state != IDLE && state != PARK && state != RECORD;

  // requests to the shared resources
  assign cache_req = state == LOOKUP || (state == CACHE_FILL && !stale);
  assign cache_write = state == CACHE_FILL;
  assign read_req = state == READ;
  assign fill_req = state == BANK_FILL && !stale;
  assign return_req = state == RETURN && valid != 4'b0000;
  assign park_req = state == PARK && valid != 4'b0000;
  assign record_req = state == RECORD;

  assign xlate.ctx = ctx;
  assign xlate.vpn = vpn;
  assign xlate.ppn = table_ppn;
  assign xlate.size = size;
  assign xlate.perm = {executable, readable};

  always_comb begin
    return_port = slot_port[0];
    return_ray = slot_ray[0];
    return_offset = slot_offset[0];
    for (int s = 3; s >= 0; s--) begin
      if (head_slot[s]) begin
        return_port = slot_port[s];
        return_ray = slot_ray[s];
        return_offset = slot_offset[s];
      end
    end
  end

  assign return_error = bus_error;
  assign return_fill = !stale && !bus_error;

  assign record = {18'd0, start_port, level, cause, ctx, vpn};

endmodule
