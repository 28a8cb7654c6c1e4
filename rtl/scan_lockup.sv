module scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // kit latch, open while clk is low
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
