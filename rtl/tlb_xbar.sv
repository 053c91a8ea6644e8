module tlb_xbar
  import tlb_pkg::*;
(
  input logic clk,
  input logic rst,

  input logic [PORTS-1:0] miss_valid,
  output logic [PORTS-1:0] miss_ready,
  input req_t [PORTS-1:0] miss_req,

  output logic [BANKS-1:0] lk_valid,
  input logic [BANKS-1:0] lk_ready,
  output preq_t [BANKS-1:0] lk,

  input logic [BANKS-1:0] bank_ret_valid,
  output logic [BANKS-1:0] bank_ret_ready,
  input logic [BANKS-1:0][1:0] bank_ret_port,
  input ret_t [BANKS-1:0] bank_ret,

  input logic walk_ret_valid,
  output logic walk_ret_ready,
  input logic [1:0] walk_ret_port,
  input ret_t walk_ret,

  input logic replay_ret_valid,
  output logic replay_ret_ready,
  input logic [1:0] replay_ret_port,
  input ret_t replay_ret,

  output logic [PORTS-1:0] ret_valid,
  input logic [PORTS-1:0] ret_ready,
  output ret_t [PORTS-1:0] ret
);

  localparam int SOURCES = BANKS + 2;

  // round-robin pick, the requester after the last one granted first
  function automatic logic [PORTS-1:0] pick_port(input logic [PORTS-1:0] request,
                                                 input logic [PORTS-1:0] last);
    logic [PORTS-1:0] after_last;
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] choice;
    after_last = ~((last << 1) - 1'b1) & ~last;
    upper = request & after_last;
    choice = (upper != '0) ? upper : request;
    return choice & (~choice + 1'b1);
  endfunction

  function automatic logic [SOURCES-1:0] pick_source(input logic [SOURCES-1:0] request,
                                                     input logic [SOURCES-1:0] last);
    logic [SOURCES-1:0] after_last;
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] choice;
    after_last = ~((last << 1) - 1'b1) & ~last;
    upper = request & after_last;
    choice = (upper != '0) ? upper : request;
    return choice & (~choice + 1'b1);
  endfunction

  // request crossbar, one arbiter a bank
  logic [BANKS-1:0][PORTS-1:0] bank_request;
  logic [BANKS-1:0][PORTS-1:0] bank_grant;
  logic [BANKS-1:0][PORTS-1:0] bank_last;
  logic [BANKS-1:0][PORTS-1:0] bank_held;
  logic [BANKS-1:0] bank_locked;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign bank_request[b][p] = miss_valid[p] & (miss_req[p].va[7:6] == 2'(b));
    end

    assign bank_grant[b] = bank_locked[b] ? bank_held[b] : pick_port(bank_request[b], bank_last[b]);
    assign lk_valid[b] = |bank_request[b];

    always_comb begin
      lk[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (bank_grant[b][p]) begin
          lk[b].port = 2'(p);
        end
        lk[b].req = lk[b].req | ({$bits(req_t){bank_grant[b][p]}} & miss_req[p]);
      end
    end

    // a grant stays put while the bank is not ready, so lk holds its data
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_last[b] <= PORTS'(1);
        bank_locked[b] <= 1'b0;
      end else begin
        bank_locked[b] <= lk_valid[b] & ~lk_ready[b];
        if (lk_valid[b] & lk_ready[b]) begin
          bank_last[b] <= bank_grant[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_held[b] <= bank_grant[b];
    end
  end

  always_comb begin
    miss_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      miss_ready = miss_ready | (bank_grant[b] & {PORTS{lk_ready[b]}});
    end
  end

  // return crossbar, one arbiter a port over the banks, the walk unit and the replay queue
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][1:0] source_port;
  ret_t [SOURCES-1:0] source_ret;
  logic [SOURCES-1:0] source_ready;

  assign source_valid = {replay_ret_valid, walk_ret_valid, bank_ret_valid};
  assign source_port = {replay_ret_port, walk_ret_port, bank_ret_port};
  assign source_ret = {replay_ret, walk_ret, bank_ret};
  assign bank_ret_ready = source_ready[BANKS-1:0];
  assign walk_ret_ready = source_ready[BANKS];
  assign replay_ret_ready = source_ready[BANKS+1];

  logic [PORTS-1:0][SOURCES-1:0] port_request;
  logic [PORTS-1:0][SOURCES-1:0] port_grant;
  logic [PORTS-1:0][SOURCES-1:0] port_last;
  logic [PORTS-1:0][SOURCES-1:0] port_held;
  logic [PORTS-1:0] port_locked;

  for (genvar p = 0; p < PORTS; p++) begin : g_return
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign port_request[p][s] = source_valid[s] & (source_port[s] == 2'(p));
    end

    assign port_grant[p] = port_locked[p] ? port_held[p] : pick_source(port_request[p], port_last[p]);
    assign ret_valid[p] = |port_request[p];

    always_comb begin
      ret[p] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        ret[p] = ret[p] | ({$bits(ret_t){port_grant[p][s]}} & source_ret[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        port_last[p] <= SOURCES'(1);
        port_locked[p] <= 1'b0;
      end else begin
        port_locked[p] <= ret_valid[p] & ~ret_ready[p];
        if (ret_valid[p] & ret_ready[p]) begin
          port_last[p] <= port_grant[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      port_held[p] <= port_grant[p];
    end
  end

  always_comb begin
    source_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      source_ready = source_ready | (port_grant[p] & {SOURCES{ret_ready[p]}});
    end
  end

endmodule
