module tlb_passthru (
  input logic clk,
  input logic [543:0] nd_in,
  output logic [543:0] nd_out
);

  logic [543:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= nd_in;
    nd_out <= west_stage;
  end

endmodule
