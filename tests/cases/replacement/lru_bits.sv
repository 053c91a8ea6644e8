module lru_bits (
  input logic clk,
  input logic rst,
  input logic hit_valid,
  input logic [6:0] hit_set,
  input logic hit_way,
  input logic fill_valid,
  input logic [6:0] fill_set,
  input logic sweep_write,
  input logic [6:0] sweep_set,
  input logic [1:0] sweep_clear,
  output logic victim
);

  // one bit a set, the way to fill next
  logic [127:0] lru;

  assign victim = lru[fill_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (sweep_write & (sweep_clear != 2'b00)) lru[sweep_set] <= ~sweep_clear[0];
      if (hit_valid) lru[hit_set] <= ~hit_way;
      if (fill_valid) lru[fill_set] <= ~victim;
    end
  end

endmodule
