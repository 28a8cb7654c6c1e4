module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic settled;

  // the only flops with an asynchronous reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta <= 1'b1;
      settled <= meta;
    end
  end

  // Scan drives the reset straight from the pin. The two terms are named
  // wires, which synthesis keeps apart (the synthesis script holds both
  // instances), so that with test_mode at 0 no path leads from the pin past
  // the synchroniser into the logic that reads the reset.
  logic from_pin;
  logic from_sync;
  assign from_pin  = test_mode & rst_in_n;
  assign from_sync = !test_mode & settled;
  assign rst_out_n = from_pin | from_sync;

endmodule
