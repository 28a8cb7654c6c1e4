module ulc_booth_recode #(
  parameter int MULTIPLIER_W = 9,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter int DIGITS = MULTIPLIER_W / 2 + 1
) (
  input  logic [MULTIPLIER_W-1:0] multiplier,
  output logic [DIGITS-1:0]       digit_neg,
  output logic [DIGITS-1:0]       digit_one,
  output logic [DIGITS-1:0]       digit_two
);

  localparam int PAD_W = 2 * DIGITS - MULTIPLIER_W;

  logic       pad;
  logic [2*DIGITS:0] bits;

  assign pad = MULTIPLIER_SIGNED ? multiplier[MULTIPLIER_W-1] : 1'b0;
  assign bits = {{PAD_W{pad}}, multiplier, 1'b0};

  // radix-4 digit k from bits 2k+1, 2k, 2k-1
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      digit_neg[k] = bits[2*k+2];
      digit_one[k] = bits[2*k+1] ^ bits[2*k];
      digit_two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k])
                   | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  end

endmodule
