module tlb_cmd
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cmd_req,
  input  logic [2:0] cmd_op,
  input  logic cmd_set_base,
  input  logic [3:0] cmd_ctx,
  input  logic [35:0] cmd_vpn,
  input  logic [27:0] cmd_base,
  output logic cmd_ack,
  output logic cmd_active,

  output logic stat_req,
  output logic [23:0] stat_data,
  input  logic stat_ack,

  output logic inv_start,
  output inval_t inv,
  output logic hold,
  input  logic [BANKS-1:0] bank_busy,
  input  logic walk_busy,
  output logic sweep_start,
  input  logic [BANKS-1:0] sweep_done,
  input  logic wc_sweep_done,

  output logic scan_start,
  output logic [2:0] scan_op,
  output logic [3:0] scan_ctx,
  output logic [35:0] scan_vpn,
  input  logic scan_done,

  output logic base_we,
  output logic [3:0] base_ctx,
  output logic [27:0] base_ppn,

  input  logic [15:0] fault_count,
  input  logic queue_full,
  input  logic [6:0] parked
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SWEEP,
    SCAN,
    FINISH
  } state_t;

  state_t state;
  logic req_sync;
  logic stat_ack_sync;
  logic start;
  logic is_inv;
  logic is_scan;
  logic [1:0] settle;
  logic [2:0] op;
  logic [3:0] ctx;
  logic [35:0] vpn;
  logic operand_clk;

  tlb_sync #(.WIDTH(2)) u_fabric_sync (
    .clk(clk),
    .d({cmd_req, stat_ack}),
    .q({req_sync, stat_ack_sync})
  );

  assign start = state == IDLE && req_sync;
  assign is_inv = cmd_op == OP_INV_ALL || cmd_op == OP_INV_CTX || cmd_op == OP_INV_PAGE;
  assign is_scan = cmd_op == OP_RESUME || cmd_op == OP_ABORT;

  // operands, held by the fabric while the request is up
  tlb_clock_gate u_operand_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op <= cmd_op;
    ctx <= cmd_ctx;
    vpn <= cmd_vpn;
  end

  assign inv.scope = op == OP_INV_CTX ? INV_CTX : op == OP_INV_PAGE ? INV_PAGE : INV_ALL;
  assign inv.ctx = ctx;
  assign inv.vpn = vpn;
  assign scan_op = op;
  assign scan_ctx = ctx;
  assign scan_vpn = vpn;

  // the table base is written straight from the fabric's held operand, which
  // is stable for as long as the request is seen.
  assign base_ctx = cmd_ctx;
  assign base_ppn = cmd_base;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cmd_ack <= 1'b0;
      cmd_active <= 1'b0;
      hold <= 1'b0;
      inv_start <= 1'b0;
      sweep_start <= 1'b0;
      scan_start <= 1'b0;
      base_we <= 1'b0;
      settle <= '0;
    end else begin
      inv_start <= 1'b0;
      sweep_start <= 1'b0;
      scan_start <= 1'b0;
      base_we <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            cmd_active <= 1'b1;
            settle <= 2'd3;
            if (is_inv) begin
              inv_start <= 1'b1;
              hold <= 1'b1;
              state <= DRAIN;
            end else if (is_scan) begin
              scan_start <= 1'b1;
              state <= SCAN;
            end else begin
              base_we <= cmd_set_base;
              state <= FINISH;
            end
          end
        end
        DRAIN: begin
          if (settle == 2'd0 && bank_busy == '0 && !walk_busy) begin
            sweep_start <= 1'b1;
            settle <= 2'd3;
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (settle == 2'd0 && &sweep_done && wc_sweep_done) begin
            hold <= 1'b0;
            state <= FINISH;
          end
        end
        SCAN: begin
          if (settle == 2'd0 && scan_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          cmd_ack <= req_sync;
          if (!req_sync) begin
            cmd_active <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_req <= 1'b0;
    end else if (stat_req && stat_ack_sync) begin
      stat_req <= 1'b0;
    end else if (!stat_req && !stat_ack_sync) begin
      stat_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stat_req && !stat_ack_sync) begin
      stat_data <= {fault_count, queue_full, parked};
    end
  end

endmodule
