module ulc_booth_rows #(
  parameter int MULTIPLICAND_W = 16,
  parameter int DIGITS = 5,
  parameter int PRODUCT_W = 25,
  parameter bit MULTIPLIER_SIGNED = 1'b1
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [DIGITS-1:0]         digit_neg,
  input  logic [DIGITS-1:0]         digit_one,
  input  logic [DIGITS-1:0]         digit_two,
  output logic [PRODUCT_W-1:0]      row_sum,
  output logic [PRODUCT_W-1:0]      row_carry
);

  localparam int N = MULTIPLICAND_W;
  localparam int ROWS = MULTIPLIER_SIGNED ? DIGITS + 1 : DIGITS;
  localparam int WIDE_W = PRODUCT_W + N + 2 * DIGITS + 5;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [PRODUCT_W-1:0] partial [ROWS];
  logic [PRODUCT_W-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  // partial products
  // Each row carries its sign as the usual prefix (~s s s on row 0, 1 ~s on
  // the others) so that no row needs sign extension. A negative digit adds its
  // one at the low end of the next row. Only a signed multiplier can end on a
  // negative digit, which then gets a row of its own.
  always_comb begin
    logic [N:0]        magnitude;
    logic [N+1:0]      value;
    logic [WIDE_W-1:0] wide [ROWS];

    for (int row = 0; row < ROWS; row++) begin
      wide[row] = '0;
    end
    for (int k = 0; k < DIGITS; k++) begin
      magnitude = digit_one[k] ? {1'b0, multiplicand} : digit_two[k] ? {multiplicand, 1'b0} : '0;
      value = {1'b0, magnitude} ^ {(N + 2){digit_neg[k]}};
      if (k == 0) begin
        wide[k][N+4:0] = {~digit_neg[k], digit_neg[k], digit_neg[k], value};
      end else begin
        wide[k][2*k +: N + 4] = {1'b1, ~digit_neg[k], value};
      end
      if (k + 1 < ROWS) begin
        wide[k+1][2*k] = digit_neg[k];
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = wide[row][PRODUCT_W-1:0];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_partial
    assign tree[0][row] = partial[row];
  end

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_W-1:0] a;
      logic [PRODUCT_W-1:0] b;
      logic [PRODUCT_W-1:0] c;
      logic [PRODUCT_W-2:0] majority;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign majority = (a[PRODUCT_W-2:0] & b[PRODUCT_W-2:0]) | (a[PRODUCT_W-2:0] & c[PRODUCT_W-2:0])
                      | (b[PRODUCT_W-2:0] & c[PRODUCT_W-2:0]);
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  assign row_sum = tree[LEVELS][0];
  assign row_carry = tree[LEVELS][1];

endmodule
