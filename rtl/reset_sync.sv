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

  // scan drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : settled;

endmodule
