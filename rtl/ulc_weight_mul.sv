module ulc_weight_mul
  import ulc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load_digits,
  input  logic                       load_rows,
  input  logic                       load_product,
  input  logic signed [8:0]          mantissa,
  input  logic [WEIGHT_W-1:0]        weight,
  output logic signed [WEIGHT_W+8:0] product
);

  localparam int DIGITS = 5;
  localparam int PRODUCT_W = WEIGHT_W + 9;

  logic [DIGITS-1:0]    digit_neg;
  logic [DIGITS-1:0]    digit_one;
  logic [DIGITS-1:0]    digit_two;
  logic [DIGITS-1:0]    neg_q;
  logic [DIGITS-1:0]    one_q;
  logic [DIGITS-1:0]    two_q;
  logic [PRODUCT_W-1:0] row_sum;
  logic [PRODUCT_W-1:0] row_carry;
  logic [PRODUCT_W-1:0] sum_q;
  logic [PRODUCT_W-1:0] carry_q;

  ulc_booth_recode #(
    .MULTIPLIER_W      (9),
    .MULTIPLIER_SIGNED (1'b1),
    .DIGITS            (DIGITS)
  ) u_recode (
    .multiplier (mantissa),
    .digit_neg  (digit_neg),
    .digit_one  (digit_one),
    .digit_two  (digit_two)
  );

  // the weight must be held by the caller in the cycle after load_digits
  ulc_booth_rows #(
    .MULTIPLICAND_W    (WEIGHT_W),
    .DIGITS            (DIGITS),
    .PRODUCT_W         (PRODUCT_W),
    .MULTIPLIER_SIGNED (1'b1)
  ) u_rows (
    .multiplicand (weight),
    .digit_neg    (neg_q),
    .digit_one    (one_q),
    .digit_two    (two_q),
    .row_sum      (row_sum),
    .row_carry    (row_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neg_q <= '0;
      one_q <= '0;
      two_q <= '0;
      sum_q <= '0;
      carry_q <= '0;
      product <= '0;
    end else begin
      if (load_digits) begin
        neg_q <= digit_neg;
        one_q <= digit_one;
        two_q <= digit_two;
      end
      if (load_rows) begin
        sum_q <= row_sum;
        carry_q <= row_carry;
      end
      if (load_product) begin
        product <= sum_q + carry_q;
      end
    end
  end

endmodule
