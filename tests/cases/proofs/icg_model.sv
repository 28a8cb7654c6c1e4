// clock gate cell for the proofs
// The enable is taken on the falling edge instead of by a latch, which is the same for an enable
// that settles while the clock is high, and gives the multiclock model no latch without an
// initial value.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_ff @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
