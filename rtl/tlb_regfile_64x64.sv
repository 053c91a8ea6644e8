module tlb_regfile_64x64 (
  input logic clk,
  input logic scan_en,
  input logic re,
  input logic [5:0] raddr,
  output logic [63:0] rdata,
  input logic we,
  input logic [5:0] waddr,
  input logic [63:0] wdata
);

  // enables held off in shift, so scan data never reaches the array
  logic read_enable;
  logic write_enable;

  assign read_enable = re & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
