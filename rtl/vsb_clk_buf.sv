// Clock buffer for the root of a generated clock.
module vsb_clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
