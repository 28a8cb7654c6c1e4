module lane_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [25:0] numerator,
  input  logic [12:0] divisor,
  output logic        busy,
  output logic [19:0] quotient,
  output logic [12:0] remainder
);

  logic [4:0]  steps;
  logic [12:0] divisor_held;
  logic [13:0] shifted;
  logic [14:0] difference;

  // restoring division, one quotient bit a cycle
  assign shifted = {remainder, quotient[19]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};
  assign busy = steps != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 5'd0;
    end else if (start) begin
      steps <= 5'd20;
    end else if (busy) begin
      steps <= steps - 5'd1;
    end
  end

  // the six leading numerator bits start as the partial remainder, so they must be below the divisor
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= {7'd0, numerator[25:20]};
      quotient <= numerator[19:0];
    end else if (busy) begin
      if (!difference[14]) begin
        remainder <= difference[12:0];
      end else begin
        remainder <= shifted[12:0];
      end
      quotient <= {quotient[18:0], !difference[14]};
    end
  end

`ifndef SYNTHESIS
  // checks
  // The flag is set only by a reset. Its declared start of 0 holds under random and all-ones starts,
  // so no check acts before the first reset.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && start) begin
      assert ({7'd0, numerator[25:20]} < divisor)
      else $error("divider started with a numerator too large for the quotient");
    end
    if (rst_n && reset_seen && busy && !difference[14]) begin
      assert (!difference[13])
      else $error("divider remainder above the divisor");
    end
  end
`endif

endmodule
