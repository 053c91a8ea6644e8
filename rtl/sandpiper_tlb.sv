module sandpiper_tlb
  import tlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 14
) (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hresetn,

  input logic tp0_req_valid,
  output logic tp0_req_ready,
  input logic [47:0] tp0_req_va,
  input logic [15:0] tp0_req_ray,
  input logic [3:0] tp0_req_ctx,
  output logic tp0_rsp_valid,
  input logic tp0_rsp_ready,
  output logic [15:0] tp0_rsp_ray,
  output logic [33:0] tp0_rsp_pa,
  output logic [1:0] tp0_rsp_status,

  input logic tp1_req_valid,
  output logic tp1_req_ready,
  input logic [47:0] tp1_req_va,
  input logic [15:0] tp1_req_ray,
  input logic [3:0] tp1_req_ctx,
  output logic tp1_rsp_valid,
  input logic tp1_rsp_ready,
  output logic [15:0] tp1_rsp_ray,
  output logic [33:0] tp1_rsp_pa,
  output logic [1:0] tp1_rsp_status,

  input logic tp2_req_valid,
  output logic tp2_req_ready,
  input logic [47:0] tp2_req_va,
  input logic [15:0] tp2_req_ray,
  input logic [3:0] tp2_req_ctx,
  output logic tp2_rsp_valid,
  input logic tp2_rsp_ready,
  output logic [15:0] tp2_rsp_ray,
  output logic [33:0] tp2_rsp_pa,
  output logic [1:0] tp2_rsp_status,

  input logic tp3_req_valid,
  output logic tp3_req_ready,
  input logic [47:0] tp3_req_va,
  input logic [15:0] tp3_req_ray,
  input logic [3:0] tp3_req_ctx,
  output logic tp3_rsp_valid,
  input logic tp3_rsp_ready,
  output logic [15:0] tp3_rsp_ray,
  output logic [33:0] tp3_rsp_pa,
  output logic [1:0] tp3_rsp_status,

  input logic [543:0] nd_in,
  output logic [543:0] nd_out,

  output logic axi_arvalid,
  input logic axi_arready,
  output logic [2:0] axi_arid,
  output logic [39:0] axi_araddr,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [2:0] axi_rid,
  input logic [63:0] axi_rdata,
  input logic [1:0] axi_rresp,

  output logic flt_valid,
  input logic flt_ready,
  output logic [63:0] flt_data,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input logic scan_clk,
  input logic scan_en,
  input logic [1:0] scan_trim,
  input logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // clock roots
  // every register is on group 0's root here. the layout moves registers onto the other three,
  // so they are kept although nothing loads them yet.
  logic clk_core;
  logic hclk_fabric;
  logic scan_clk_1;
  logic scan_clk_2;
  logic scan_clk_3;
  (* keep *) logic clk_group_1;
  (* keep *) logic clk_group_2;
  (* keep *) logic clk_group_3;

  tlb_delay_line u_stagger_1 (
    .clk_in(scan_clk),
    .trim(scan_trim),
    .clk_out(scan_clk_1)
  );

  tlb_delay_line u_stagger_2 (
    .clk_in(scan_clk_1),
    .trim(scan_trim),
    .clk_out(scan_clk_2)
  );

  tlb_delay_line u_stagger_3 (
    .clk_in(scan_clk_2),
    .trim(scan_trim),
    .clk_out(scan_clk_3)
  );

  tlb_clock_mux u_root_0 (
    .clk0(clk),
    .clk1(scan_clk),
    .select(scan_en),
    .clk_out(clk_core)
  );

  (* keep *) tlb_clock_mux u_root_1 (
    .clk0(clk),
    .clk1(scan_clk_1),
    .select(scan_en),
    .clk_out(clk_group_1)
  );

  (* keep *) tlb_clock_mux u_root_2 (
    .clk0(clk),
    .clk1(scan_clk_2),
    .select(scan_en),
    .clk_out(clk_group_2)
  );

  (* keep *) tlb_clock_mux u_root_3 (
    .clk0(clk),
    .clk1(scan_clk_3),
    .select(scan_en),
    .clk_out(clk_group_3)
  );

  tlb_clock_mux u_fabric_root (
    .clk0(hclk),
    .clk1(scan_clk),
    .select(scan_en),
    .clk_out(hclk_fabric)
  );

  // resets
  logic rst;
  logic rst_hs;
  logic hrst;
  logic hrst_hs;

  tlb_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .rst_hs(rst_hs),
    .rst(rst)
  );

  tlb_reset_sync u_fabric_reset (
    .clk(hclk_fabric),
    .rst_n_in(hresetn),
    .rst_hs(hrst_hs),
    .rst(hrst)
  );

  // unit wiring
  logic [PORTS-1:0] miss_valid;
  logic [PORTS-1:0] miss_ready;
  req_t [PORTS-1:0] miss_req;
  logic [PORTS-1:0] ret_valid;
  logic [PORTS-1:0] ret_ready;
  ret_t [PORTS-1:0] ret;

  logic [BANKS-1:0] lk_valid;
  logic [BANKS-1:0] lk_ready;
  preq_t [BANKS-1:0] lk;
  logic [BANKS-1:0] bank_ret_valid;
  logic [BANKS-1:0] bank_ret_ready;
  logic [BANKS-1:0][1:0] bank_ret_port;
  ret_t [BANKS-1:0] bank_ret;
  logic [BANKS-1:0] wmiss_valid;
  logic [BANKS-1:0] wmiss_ready;
  preq_t [BANKS-1:0] wmiss;
  logic [BANKS-1:0] fill_valid;
  xlate_t fill;

  logic walk_valid;
  logic walk_ready;
  logic [1:0] walk_port;
  ret_t walk_ret;
  logic abort_valid;
  logic abort_ready;
  logic [1:0] abort_port;
  ret_t abort_ret;

  logic park_valid;
  logic park_ready;
  preq_t park;
  logic frec_valid;
  logic frec_ready;
  logic [63:0] frec;
  logic resume_valid;
  logic resume_ready;
  preq_t resume;

  logic inv_start;
  inval_t inv;
  logic hold;
  logic sweep_start;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] sweep_done;
  logic [BANKS-1:0] bank_init_done;
  logic walk_busy;
  logic wc_sweep_done;
  logic wc_init_done;
  logic ready_init;

  logic replay_scan_start;
  logic [2:0] replay_scan_op;
  logic [3:0] replay_scan_ctx;
  logic [35:0] replay_scan_vpn;
  logic replay_scan_done;
  logic base_we;
  logic [3:0] base_ctx;
  logic [27:0] base_ppn;
  logic [15:0] fault_count;
  logic queue_full;
  logic [6:0] parked;

  logic cmd_req;
  logic [2:0] cmd_op;
  logic cmd_set_base;
  logic [3:0] cmd_ctx;
  logic [35:0] cmd_vpn;
  logic [27:0] cmd_base;
  logic cmd_ack;
  logic cmd_active;
  logic stat_req;
  logic [23:0] stat_data;
  logic stat_ack;

  // banks and walk cache out of their reset sweep
  assign ready_init = &{bank_init_done, wc_init_done};

  // traversal ports
  tlb_port #(
    .UTLB_ENTRIES(UTLB_ENTRIES)
  ) u_port_0 (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .ready_init(ready_init),
    .scan_en(scan_en),
    .req_valid(tp0_req_valid),
    .req_ready(tp0_req_ready),
    .req_va(tp0_req_va),
    .req_ray(tp0_req_ray),
    .req_ctx(tp0_req_ctx),
    .rsp_valid(tp0_rsp_valid),
    .rsp_ready(tp0_rsp_ready),
    .rsp_ray(tp0_rsp_ray),
    .rsp_pa(tp0_rsp_pa),
    .rsp_status(tp0_rsp_status),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_req(miss_req[0]),
    .ret_valid(ret_valid[0]),
    .ret_ready(ret_ready[0]),
    .ret(ret[0]),
    .inv_start(inv_start),
    .inv(inv)
  );

  tlb_port #(
    .UTLB_ENTRIES(UTLB_ENTRIES)
  ) u_port_1 (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .ready_init(ready_init),
    .scan_en(scan_en),
    .req_valid(tp1_req_valid),
    .req_ready(tp1_req_ready),
    .req_va(tp1_req_va),
    .req_ray(tp1_req_ray),
    .req_ctx(tp1_req_ctx),
    .rsp_valid(tp1_rsp_valid),
    .rsp_ready(tp1_rsp_ready),
    .rsp_ray(tp1_rsp_ray),
    .rsp_pa(tp1_rsp_pa),
    .rsp_status(tp1_rsp_status),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_req(miss_req[1]),
    .ret_valid(ret_valid[1]),
    .ret_ready(ret_ready[1]),
    .ret(ret[1]),
    .inv_start(inv_start),
    .inv(inv)
  );

  tlb_port #(
    .UTLB_ENTRIES(UTLB_ENTRIES)
  ) u_port_2 (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .ready_init(ready_init),
    .scan_en(scan_en),
    .req_valid(tp2_req_valid),
    .req_ready(tp2_req_ready),
    .req_va(tp2_req_va),
    .req_ray(tp2_req_ray),
    .req_ctx(tp2_req_ctx),
    .rsp_valid(tp2_rsp_valid),
    .rsp_ready(tp2_rsp_ready),
    .rsp_ray(tp2_rsp_ray),
    .rsp_pa(tp2_rsp_pa),
    .rsp_status(tp2_rsp_status),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_req(miss_req[2]),
    .ret_valid(ret_valid[2]),
    .ret_ready(ret_ready[2]),
    .ret(ret[2]),
    .inv_start(inv_start),
    .inv(inv)
  );

  tlb_port #(
    .UTLB_ENTRIES(UTLB_ENTRIES)
  ) u_port_3 (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .ready_init(ready_init),
    .scan_en(scan_en),
    .req_valid(tp3_req_valid),
    .req_ready(tp3_req_ready),
    .req_va(tp3_req_va),
    .req_ray(tp3_req_ray),
    .req_ctx(tp3_req_ctx),
    .rsp_valid(tp3_rsp_valid),
    .rsp_ready(tp3_rsp_ready),
    .rsp_ray(tp3_rsp_ray),
    .rsp_pa(tp3_rsp_pa),
    .rsp_status(tp3_rsp_status),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_req(miss_req[3]),
    .ret_valid(ret_valid[3]),
    .ret_ready(ret_ready[3]),
    .ret(ret[3]),
    .inv_start(inv_start),
    .inv(inv)
  );

  // crossbar
  tlb_xbar u_xbar (
    .clk(clk_core),
    .rst(rst),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_req(miss_req),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk(lk),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret_ready(bank_ret_ready),
    .bank_ret_port(bank_ret_port),
    .bank_ret(bank_ret),
    .walk_ret_valid(walk_valid),
    .walk_ret_ready(walk_ready),
    .walk_ret_port(walk_port),
    .walk_ret(walk_ret),
    .replay_ret_valid(abort_valid),
    .replay_ret_ready(abort_ready),
    .replay_ret_port(abort_port),
    .replay_ret(abort_ret),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret(ret)
  );

  // main-tlb banks
  tlb_bank #(
    .BANK(0)
  ) u_bank_0 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .lk_valid(lk_valid[0]),
    .lk_ready(lk_ready[0]),
    .lk(lk[0]),
    .ret_valid(bank_ret_valid[0]),
    .ret_ready(bank_ret_ready[0]),
    .ret_port(bank_ret_port[0]),
    .ret(bank_ret[0]),
    .wmiss_valid(wmiss_valid[0]),
    .wmiss_ready(wmiss_ready[0]),
    .wmiss(wmiss[0]),
    .fill_valid(fill_valid[0]),
    .fill(fill),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .sweep_start(sweep_start),
    .busy(bank_busy[0]),
    .sweep_done(sweep_done[0]),
    .init_done(bank_init_done[0])
  );

  tlb_bank #(
    .BANK(1)
  ) u_bank_1 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .lk_valid(lk_valid[1]),
    .lk_ready(lk_ready[1]),
    .lk(lk[1]),
    .ret_valid(bank_ret_valid[1]),
    .ret_ready(bank_ret_ready[1]),
    .ret_port(bank_ret_port[1]),
    .ret(bank_ret[1]),
    .wmiss_valid(wmiss_valid[1]),
    .wmiss_ready(wmiss_ready[1]),
    .wmiss(wmiss[1]),
    .fill_valid(fill_valid[1]),
    .fill(fill),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .sweep_start(sweep_start),
    .busy(bank_busy[1]),
    .sweep_done(sweep_done[1]),
    .init_done(bank_init_done[1])
  );

  tlb_bank #(
    .BANK(2)
  ) u_bank_2 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .lk_valid(lk_valid[2]),
    .lk_ready(lk_ready[2]),
    .lk(lk[2]),
    .ret_valid(bank_ret_valid[2]),
    .ret_ready(bank_ret_ready[2]),
    .ret_port(bank_ret_port[2]),
    .ret(bank_ret[2]),
    .wmiss_valid(wmiss_valid[2]),
    .wmiss_ready(wmiss_ready[2]),
    .wmiss(wmiss[2]),
    .fill_valid(fill_valid[2]),
    .fill(fill),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .sweep_start(sweep_start),
    .busy(bank_busy[2]),
    .sweep_done(sweep_done[2]),
    .init_done(bank_init_done[2])
  );

  tlb_bank #(
    .BANK(3)
  ) u_bank_3 (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .lk_valid(lk_valid[3]),
    .lk_ready(lk_ready[3]),
    .lk(lk[3]),
    .ret_valid(bank_ret_valid[3]),
    .ret_ready(bank_ret_ready[3]),
    .ret_port(bank_ret_port[3]),
    .ret(bank_ret[3]),
    .wmiss_valid(wmiss_valid[3]),
    .wmiss_ready(wmiss_ready[3]),
    .wmiss(wmiss[3]),
    .fill_valid(fill_valid[3]),
    .fill(fill),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .sweep_start(sweep_start),
    .busy(bank_busy[3]),
    .sweep_done(sweep_done[3]),
    .init_done(bank_init_done[3])
  );

  // walkers and walk cache
  tlb_walk_unit u_walk_unit (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .scan_en(scan_en),
    .wmiss_valid(wmiss_valid),
    .wmiss_ready(wmiss_ready),
    .wmiss(wmiss),
    .resume_valid(resume_valid),
    .resume_ready(resume_ready),
    .resume(resume),
    .replay_parked(parked),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .sweep_start(sweep_start),
    .wc_sweep_done(wc_sweep_done),
    .init_done(wc_init_done),
    .ready_init(ready_init),
    .walk_busy(walk_busy),
    .base_we(base_we),
    .base_ctx(base_ctx),
    .base_ppn(base_ppn),
    .fill_valid(fill_valid),
    .fill(fill),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_port(walk_port),
    .walk_ret(walk_ret),
    .park_valid(park_valid),
    .park_ready(park_ready),
    .park(park),
    .frec_valid(frec_valid),
    .frec_ready(frec_ready),
    .frec(frec),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // fault records and replay queue
  tlb_replay u_replay (
    .clk(clk_core),
    .rst(rst),
    .rst_hs(rst_hs),
    .scan_en(scan_en),
    .park_valid(park_valid),
    .park_ready(park_ready),
    .park(park),
    .frec_valid(frec_valid),
    .frec_ready(frec_ready),
    .frec(frec),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data),
    .resume_valid(resume_valid),
    .resume_ready(resume_ready),
    .resume(resume),
    .abort_valid(abort_valid),
    .abort_ready(abort_ready),
    .abort_port(abort_port),
    .abort_ret(abort_ret),
    .scan_start(replay_scan_start),
    .scan_op(replay_scan_op),
    .scan_ctx(replay_scan_ctx),
    .scan_vpn(replay_scan_vpn),
    .scan_done(replay_scan_done),
    .fault_count(fault_count),
    .queue_full(queue_full),
    .parked(parked)
  );

  // command sequencer
  tlb_cmd u_cmd (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_set_base(cmd_set_base),
    .cmd_ctx(cmd_ctx),
    .cmd_vpn(cmd_vpn),
    .cmd_base(cmd_base),
    .cmd_ack(cmd_ack),
    .cmd_active(cmd_active),
    .stat_req(stat_req),
    .stat_data(stat_data),
    .stat_ack(stat_ack),
    .inv_start(inv_start),
    .inv(inv),
    .hold(hold),
    .bank_busy(bank_busy),
    .walk_busy(walk_busy),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .wc_sweep_done(wc_sweep_done),
    .scan_start(replay_scan_start),
    .scan_op(replay_scan_op),
    .scan_ctx(replay_scan_ctx),
    .scan_vpn(replay_scan_vpn),
    .scan_done(replay_scan_done),
    .base_we(base_we),
    .base_ctx(base_ctx),
    .base_ppn(base_ppn),
    .fault_count(fault_count),
    .queue_full(queue_full),
    .parked(parked)
  );

  // ahb-lite registers
  tlb_regs u_regs (
    .hclk(hclk_fabric),
    .hrst(hrst),
    .hrst_hs(hrst_hs),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_set_base(cmd_set_base),
    .cmd_ctx(cmd_ctx),
    .cmd_vpn(cmd_vpn),
    .cmd_base(cmd_base),
    .cmd_ack(cmd_ack),
    .cmd_active(cmd_active),
    .stat_req(stat_req),
    .stat_data(stat_data),
    .stat_ack(stat_ack)
  );

  // node-data pass-through
  tlb_passthru u_passthru (
    .clk(clk_core),
    .nd_in(nd_in),
    .nd_out(nd_out)
  );

endmodule
