module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
