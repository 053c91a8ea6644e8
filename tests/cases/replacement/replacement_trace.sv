module replacement_trace;

  tb_sandpiper tb ();

  int trace = 0;
  longint cycle = 0;
  bit in_reset = 0;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "replacement_trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "cannot open %0s", trace_name);
  end

  // requests at the ports and the micro-tlb outcome
`define PORT_EVENTS(N) \
    if (tb.dut.tp``N``_req_valid === 1'b1 && tb.dut.tp``N``_req_ready === 1'b1) \
      $fdisplay(trace, "R %0d %0d %0d %012h", cycle, N, tb.dut.tp``N``_req_ctx, tb.dut.tp``N``_req_va); \
    if (tb.dut.u_port_``N``.advance === 1'b1 && tb.dut.u_port_``N``.misaligned === 1'b0) \
      $fdisplay(trace, "U %0d %0d %0d", cycle, N, tb.dut.u_port_``N``.hit); \
    if (tb.dut.u_port_``N``.fill_enable === 1'b1) \
      $fdisplay(trace, "V %0d %0d %0d %09h %0d", cycle, N, tb.dut.u_port_``N``.fill_ctx, \
                {tb.dut.u_port_``N``.fill_vpn_high, tb.dut.u_port_``N``.fill_vpn_mid, tb.dut.u_port_``N``.fill_vpn_low}, \
                tb.dut.u_port_``N``.fill_low_care ? 0 : tb.dut.u_port_``N``.fill_mid_care ? 1 : 2);

  // bank lookups at the sram read, their outcome at the compare, fills with the way written
`define BANK_EVENTS(N) \
    if (tb.dut.u_bank_``N``.issue === 1'b1) \
      $fdisplay(trace, "L %0d %0d %0d %0d %09h", cycle, N, tb.dut.u_bank_``N``.head.port, \
                tb.dut.u_bank_``N``.head.req.ctx, tb.dut.u_bank_``N``.head.req.va[41:6]); \
    if (tb.dut.u_bank_``N``.lookup_advance === 1'b1) \
      $fdisplay(trace, "O %0d %0d %0d %0d", cycle, N, !tb.dut.u_bank_``N``.lookup_miss, tb.dut.u_bank_``N``.hit_item.ret.fill); \
    if (tb.dut.u_bank_``N``.fill_here === 1'b1) \
      $fdisplay(trace, "F %0d %0d %0d %0d %09h %0d", cycle, N, tb.dut.u_bank_``N``.victim, \
                tb.dut.u_bank_``N``.fill.ctx, tb.dut.u_bank_``N``.fill.vpn, tb.dut.u_bank_``N``.fill.size);

  always @(posedge tb.clk) begin
    if (tb.dut.rst === 1'b1) begin
      if (!in_reset) $fdisplay(trace, "Z %0d", cycle);
      in_reset = 1;
    end else begin
      in_reset = 0;
      `PORT_EVENTS(0)
      `PORT_EVENTS(1)
      `PORT_EVENTS(2)
      `PORT_EVENTS(3)
      `BANK_EVENTS(0)
      `BANK_EVENTS(1)
      `BANK_EVENTS(2)
      `BANK_EVENTS(3)
      if (tb.dut.u_cmd.inv_start === 1'b1)
        $fdisplay(trace, "C %0d %0d %0d %09h", cycle, tb.dut.u_cmd.inv.scope, tb.dut.u_cmd.inv.ctx, tb.dut.u_cmd.inv.vpn);
      if (tb.dut.u_cmd.sweep_start === 1'b1)
        $fdisplay(trace, "S %0d %0d %0d %09h", cycle, tb.dut.u_cmd.inv.scope, tb.dut.u_cmd.inv.ctx, tb.dut.u_cmd.inv.vpn);
      if (tb.dut.u_walk_unit.start === 1'b1 || tb.dut.u_walk_unit.resume_start === 1'b1)
        $fdisplay(trace, "W %0d %0d %0d %09h %0d", cycle, tb.dut.u_walk_unit.resume_start, tb.dut.u_walk_unit.add_item.req.ctx,
                  tb.dut.u_walk_unit.add_item.req.va[41:6], tb.dut.u_walk_unit.add_item.port);
      if (tb.dut.u_walk_unit.merge === 1'b1)
        $fdisplay(trace, "J %0d %0d %09h %0d", cycle, tb.dut.u_walk_unit.dispatch.req.ctx, tb.dut.u_walk_unit.dispatch.req.va[41:6],
                  tb.dut.u_walk_unit.dispatch.port);
      if (tb.dut.u_walk_unit.walk_valid === 1'b1 && tb.dut.u_walk_unit.walk_ready === 1'b1)
        $fdisplay(trace, "E %0d %0d %0d %0d", cycle, tb.dut.u_walk_unit.walk_port, tb.dut.u_walk_unit.walk_ret.rsp.status,
                  tb.dut.u_walk_unit.walk_ret.fill);
      if (tb.dut.flt_valid === 1'b1 && tb.dut.flt_ready === 1'b1)
        $fdisplay(trace, "P %0d %016h", cycle, tb.dut.flt_data);
      if (tb.dut.axi_arvalid === 1'b1 && tb.dut.axi_arready === 1'b1)
        $fdisplay(trace, "A %0d %010h", cycle, tb.dut.axi_araddr);
    end
    cycle++;
  end

  final $fclose(trace);

endmodule
