module tlb_delay_line (
  input logic clk_in,
  input logic [1:0] trim,
  output logic clk_out
);

  // cells 1 to 3 give one step at the slow corner and cells 1 to 6 one step at the fast corner,
  // both about 255 ps on the rising edge with the two mux levels and their wires. Trim 1 and 2 cover
  // corners between.
  logic [6:0] tap;
  logic trim_low_n;
  logic trim_high_n;
  logic short_tap;
  logic long_tap;

  assign tap[0] = clk_in;

  HB3xp67_ASAP7_75t_R u_delay_1 (
    .A(tap[0]),
    .Y(tap[1])
  );

  HB3xp67_ASAP7_75t_R u_delay_2 (
    .A(tap[1]),
    .Y(tap[2])
  );

  HB1xp67_ASAP7_75t_R u_delay_3 (
    .A(tap[2]),
    .Y(tap[3])
  );

  HB4xp67_ASAP7_75t_R u_delay_4 (
    .A(tap[3]),
    .Y(tap[4])
  );

  HB4xp67_ASAP7_75t_R u_delay_5 (
    .A(tap[4]),
    .Y(tap[5])
  );

  HB4xp67_ASAP7_75t_R u_delay_6 (
    .A(tap[5]),
    .Y(tap[6])
  );

  // tap select
  INVx2_ASAP7_75t_R u_trim_low_inv (
    .A(trim[0]),
    .Y(trim_low_n)
  );

  INVx2_ASAP7_75t_R u_trim_high_inv (
    .A(trim[1]),
    .Y(trim_high_n)
  );

  AO22x2_ASAP7_75t_R u_select_short (
    .A1(tap[3]),
    .A2(trim_low_n),
    .B1(tap[4]),
    .B2(trim[0]),
    .Y(short_tap)
  );

  AO22x2_ASAP7_75t_R u_select_long (
    .A1(tap[5]),
    .A2(trim_low_n),
    .B1(tap[6]),
    .B2(trim[0]),
    .Y(long_tap)
  );

  AO22x2_ASAP7_75t_R u_select_out (
    .A1(short_tap),
    .A2(trim_high_n),
    .B1(long_tap),
    .B2(trim[1]),
    .Y(clk_out)
  );

endmodule
