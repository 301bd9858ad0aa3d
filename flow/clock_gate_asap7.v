module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // the wrapper's latch and gate become one integrated clock gate cell
  (* keep *)
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
