module tlb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_hs,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // rst_hs asserts one edge ahead of rst, so a port's ready and valid are low
  // before the logic behind them is cleared
  assign rst_hs = !second_stage;
  assign rst = !third_stage;

endmodule
