module tlb_regs (
  input  logic hclk,
  input  logic hrst,
  input  logic hrst_hs,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic cmd_req,
  output logic [2:0] cmd_op,
  output logic cmd_set_base,
  output logic [3:0] cmd_ctx,
  output logic [35:0] cmd_vpn,
  output logic [27:0] cmd_base,
  input  logic cmd_ack,
  input  logic cmd_active,

  input  logic stat_req,
  input  logic [23:0] stat_data,
  output logic stat_ack
);

  localparam logic [9:0] WORD_VPN_LO = 10'h010;
  localparam logic [9:0] WORD_VPN_HI = 10'h011;
  localparam logic [9:0] WORD_CMD = 10'h012;
  localparam logic [9:0] WORD_STATUS = 10'h013;
  localparam logic [9:0] WORD_FAULT_STATUS = 10'h014;

  logic core_rst_hs;
  logic core_rst;
  logic core_down;
  logic fabric_down;
  logic ack_sync;
  logic active_sync;
  logic stat_req_sync;
  logic busy;

  logic address_phase;
  logic fresh;
  logic discard;
  logic held_valid;
  logic [9:0] held_word;
  logic held_write;
  logic waiting;
  logic error_first;
  logic finish;
  logic held_is_tbase;
  logic held_is_cmd;
  logic refuse;
  logic write_commit;
  logic read_commit;

  logic [27:0] tbase [16];
  logic [31:0] vpn_low;
  logic [3:0] vpn_high;
  logic cmd_lost;
  logic [23:0] fault_status;
  logic [31:0] read_data;

  // core reset as seen from hclk
  tlb_reset_sync u_core_reset (
    .clk(hclk),
    .rst_n_in(rst_n),
    .rst_hs(core_rst_hs),
    .rst(core_rst)
  );

  assign core_down = core_rst_hs || core_rst;
  assign fabric_down = hrst_hs || hrst;

  tlb_sync #(.WIDTH(3)) u_core_sync (
    .clk(hclk),
    .d({cmd_ack, cmd_active, stat_req}),
    .q({ack_sync, active_sync, stat_req_sync})
  );

  // the synchronizer flops take no reset, so after a fabric reset the block
  // stays busy until a command already in the core has finished
  assign busy = cmd_req || ack_sync || active_sync;

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // an address phase taken in the last edges of a fabric reset must survive
  // one more reset edge, because hresetn has already risen by then. any other
  // held phase is dropped while rst_hs is high.
  always_ff @(posedge hclk) begin
    fresh <= address_phase;
  end

  assign discard = hrst_hs && !fresh && !address_phase;

  always_ff @(posedge hclk) begin
    if (discard) begin
      held_valid <= 1'b0;
    end else if (ahb_hready) begin
      held_valid <= address_phase;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      held_word <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
  end

  // data phase
  // every transfer takes one wait state, so hreadyout depends on hsel, htrans
  // and hready alone and the decision uses the held address.
  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign error_first = !ahb_hreadyout && ahb_hresp;
  assign finish = waiting && held_valid && !fabric_down;
  assign held_is_tbase = held_word[9:4] == 6'd0;
  assign held_is_cmd = held_word == WORD_CMD;
  assign refuse = held_write && (held_is_tbase || held_is_cmd) && (busy || core_down);
  assign write_commit = finish && held_write && !refuse;
  assign read_commit = finish && !held_write;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (discard) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (finish) begin
      ahb_hreadyout <= !refuse;
      ahb_hresp <= refuse;
    end else if (!waiting) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // table base copies
  for (genvar n = 0; n < 16; n++) begin : g_tbase
    logic base_enable;
    logic base_clk;

    assign base_enable = hrst || (write_commit && held_is_tbase && held_word[3:0] == n);

    tlb_clock_gate u_gate (
      .clk(hclk),
      .enable(base_enable),
      .scan_en(scan_en),
      .gclk(base_clk)
    );

    logic [27:0] base;

    always_ff @(posedge base_clk) begin
      if (hrst) begin
        base <= '0;
      end else begin
        base <= ahb_hwdata[27:0];
      end
    end

    assign tbase[n] = base;
  end

  // command operands
  always_ff @(posedge hclk) begin
    if (hrst) begin
      vpn_low <= '0;
      vpn_high <= '0;
    end else if (write_commit && held_word == WORD_VPN_LO) begin
      vpn_low <= ahb_hwdata;
    end else if (write_commit && held_word == WORD_VPN_HI) begin
      vpn_high <= ahb_hwdata[3:0];
    end
  end

  // command crossing, held data
  logic command_vpn_enable;
  logic command_vpn_clk;
  logic command_base_enable;
  logic command_base_clk;

  assign command_vpn_enable = write_commit && held_is_cmd;
  assign command_base_enable = write_commit && held_is_tbase;

  tlb_clock_gate u_command_vpn_gate (
    .clk(hclk),
    .enable(command_vpn_enable),
    .scan_en(scan_en),
    .gclk(command_vpn_clk)
  );

  tlb_clock_gate u_command_base_gate (
    .clk(hclk),
    .enable(command_base_enable),
    .scan_en(scan_en),
    .gclk(command_base_clk)
  );

  always_ff @(posedge command_vpn_clk) begin
    cmd_vpn <= {vpn_high, vpn_low};
  end

  always_ff @(posedge command_base_clk) begin
    cmd_base <= ahb_hwdata[27:0];
  end

  // a table base write travels with its own flag, so no operation code written to CMD can alias it
  always_ff @(posedge hclk) begin
    if (command_vpn_enable) begin
      cmd_op <= ahb_hwdata[2:0];
      cmd_set_base <= 1'b0;
      cmd_ctx <= ahb_hwdata[11:8];
    end else if (command_base_enable) begin
      cmd_op <= '0;
      cmd_set_base <= 1'b1;
      cmd_ctx <= held_word[3:0];
    end
  end

  // command crossing, request
  always_ff @(posedge hclk) begin
    if (hrst_hs || core_down || ack_sync) begin
      cmd_req <= 1'b0;
    end else if (command_vpn_enable || command_base_enable) begin
      cmd_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      cmd_lost <= 1'b0;
    end else if (core_down && busy) begin
      cmd_lost <= 1'b1;
    end else if (write_commit && held_word == WORD_STATUS && ahb_hwdata[2]) begin
      cmd_lost <= 1'b0;
    end
  end

  // status crossing
  always_ff @(posedge hclk) begin
    if (hrst_hs) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst || core_down) begin
      fault_status <= '0;
    end else if (stat_req_sync && !stat_ack) begin
      fault_status <= stat_data;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (held_is_tbase) begin
      read_data[27:0] = tbase[held_word[3:0]];
    end
    case (held_word)
      WORD_VPN_LO: read_data = vpn_low;
      WORD_VPN_HI: read_data[3:0] = vpn_high;
      WORD_STATUS: read_data[2:0] = {cmd_lost, core_down, busy};
      WORD_FAULT_STATUS: read_data = {fault_status[23:8], 7'd0, fault_status[7], 1'b0, fault_status[6:0]};
      default: ;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (read_commit) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
