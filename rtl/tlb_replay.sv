module tlb_replay
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hs,
  input  logic scan_en,

  input  logic park_valid,
  output logic park_ready,
  input  preq_t park,
  input  logic frec_valid,
  output logic frec_ready,
  input  logic [63:0] frec,

  output logic resume_valid,
  input  logic resume_ready,
  output preq_t resume,
  output logic abort_valid,
  input  logic abort_ready,
  output logic [1:0] abort_port,
  output ret_t abort_ret,

  input  logic scan_start,
  input  logic [2:0] scan_op,
  input  logic [3:0] scan_ctx,
  input  logic [35:0] scan_vpn,
  output logic scan_done,

  output logic flt_valid,
  input  logic flt_ready,
  output logic [63:0] flt_data,

  output logic [15:0] fault_count,
  output logic queue_full,
  output logic [6:0] parked
);

  logic [REPLAY_SLOTS-1:0] slot_valid;
  logic [REPLAY_SLOTS-1:0] slot_taken;
  logic [REPLAY_SLOTS-1:0] slot_removed;
  logic [5:0] free_slot;
  logic free_any;
  logic park_accept;

  logic scan_active;
  logic [6:0] scan_pointer;
  logic read_issue;
  logic read_valid;
  logic [5:0] read_slot;
  preq_t stored;
  logic advance;
  logic check_match;
  logic check_new;
  logic [5:0] check_slot;
  logic check_abort;
  preq_t candidate;
  logic item_taken;
  logic record_sent;

  // fault records
  assign frec_ready = !flt_valid;

  always_ff @(posedge clk) begin
    if (rst_hs) begin
      flt_valid <= 1'b0;
    end else if (!flt_valid) begin
      flt_valid <= frec_valid;
    end else if (flt_ready) begin
      flt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!flt_valid) begin
      flt_data <= frec;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_sent <= 1'b0;
      fault_count <= '0;
    end else begin
      record_sent <= flt_valid && flt_ready;
      fault_count <= fault_count + 16'(record_sent);
    end
  end

  // parking
  // parking goes on during a scan. a scan waits for the walkers to take its
  // resumed requests, and walkers waiting for a slot would otherwise never
  // come free. a request parked behind the scan stays parked and its walk
  // sends a record after it.
  assign park_ready = free_any;
  assign park_accept = park_valid && park_ready;
  assign slot_taken = park_accept ? REPLAY_SLOTS'(1) << free_slot : '0;

  always_comb begin
    free_slot = '0;
    free_any = 1'b0;
    for (int s = REPLAY_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 6'(s);
        free_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      parked <= '0;
    end else begin
      slot_valid <= (slot_valid | slot_taken) & ~slot_removed;
      parked <= parked + 7'(park_accept) - 7'(check_new);
    end
  end

  assign queue_full = parked == 7'(REPLAY_SLOTS);

  tlb_regfile_64x64 u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .re(read_issue),
    .raddr(scan_pointer[5:0]),
    .rdata(stored),
    .we(park_accept),
    .waddr(free_slot),
    .wdata(park)
  );

  // resume and abort scan
  // every slot is read once, and a match is compared a cycle after its read.
  // the matching request leaves its slot in the cycle after the compare, so
  // the slot is free again while the request still waits for the walkers or
  // the return path.
  assign item_taken = (resume_valid && resume_ready) || (abort_valid && abort_ready);
  assign advance = !check_match || item_taken;
  assign read_issue = scan_active && !scan_pointer[6] && advance;
  assign slot_removed = check_new ? REPLAY_SLOTS'(1) << check_slot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_pointer <= '0;
      read_valid <= 1'b0;
      check_match <= 1'b0;
      check_new <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_pointer <= '0;
      end else if (read_issue) begin
        scan_pointer <= scan_pointer + 7'd1;
      end else if (scan_pointer[6] && !read_valid) begin
        scan_active <= 1'b0;
      end
      check_new <= 1'b0;
      if (advance) begin
        read_valid <= read_issue && slot_valid[scan_pointer[5:0]];
        check_match <= read_valid && stored.req.ctx == scan_ctx && stored.req.va[41:6] == scan_vpn;
        check_new <= read_valid && stored.req.ctx == scan_ctx && stored.req.va[41:6] == scan_vpn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_slot <= scan_pointer[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate <= stored;
      check_slot <= read_slot;
      check_abort <= scan_op == OP_ABORT;
    end
  end

  assign scan_done = !scan_active && !check_match;

  // outputs of the scan
  assign resume_valid = check_match && !check_abort;
  assign resume = candidate;
  assign abort_valid = check_match && check_abort;
  assign abort_port = candidate.port;
  assign abort_ret.rsp.ray = candidate.req.ray;
  assign abort_ret.rsp.pa = '0;
  assign abort_ret.rsp.status = STATUS_ABORTED;
  assign abort_ret.fill = 1'b0;
  assign abort_ret.xlate = '0;

endmodule
