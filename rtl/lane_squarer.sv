module lane_squarer (
  input  logic signed [12:0] value,
  output logic [26:0]        sum,
  output logic [26:0]        carry
);

  localparam int WIDTH = 27;
  localparam int DIGITS = 7;

  // radix-4 booth digits, with value[-1] = 0 and one sign bit above
  logic [14:0]      extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign extended = {value[12], value, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign one[k] = extended[2*k+1] ^ extended[2*k];
    assign two[k] = (extended[2*k+2] & !extended[2*k+1] & !extended[2*k])
                  | (!extended[2*k+2] & extended[2*k+1] & extended[2*k]);
    assign negative[k] = extended[2*k+2];
  end

  // x*x is the sum over k of d*d*16**k plus d*low*2**(2k+1), where low is the
  // signed value of the bits below digit k, so each row only spans those bits
  logic [WIDTH-1:0] low [1:DIGITS-1];
  logic [WIDTH-1:0] row [1:DIGITS-1];
  logic [WIDTH-1:0] corner;

  for (genvar k = 1; k < DIGITS; k++) begin : g_row
    logic [WIDTH-1:0] chosen;
    assign low[k] = {{(WIDTH-2*k){value[2*k-1]}}, value[2*k-1:0]};
    assign chosen = one[k] ? low[k] : (two[k] ? {low[k][WIDTH-2:0], 1'b0} : '0);
    assign row[k] = (negative[k] ? ~chosen : chosen) << (2*k + 1);
  end

  // squared digits and the +1 of every inverted row never share a column
  always_comb begin
    corner = '0;
    for (int k = 0; k < DIGITS; k++) begin
      corner[4*k] = one[k];
      if (4*k + 2 < WIDTH) begin
        corner[4*k+2] = two[k];
      end
      if (k > 0) begin
        corner[2*k+1] = negative[k];
      end
    end
  end

  // carry-save tree, 7 rows to 2
  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [WIDTH-1:0] sum1a;
  logic [WIDTH-1:0] carry1a;
  logic [WIDTH-1:0] sum1b;
  logic [WIDTH-1:0] carry1b;
  logic [WIDTH-1:0] sum2;
  logic [WIDTH-1:0] carry2;
  logic [WIDTH-1:0] sum3;
  logic [WIDTH-1:0] carry3;

  assign sum1a = row[1] ^ row[2] ^ row[3];
  assign carry1a = majority(row[1], row[2], row[3]);
  assign sum1b = row[4] ^ row[5] ^ row[6];
  assign carry1b = majority(row[4], row[5], row[6]);

  assign sum2 = sum1a ^ carry1a ^ sum1b;
  assign carry2 = majority(sum1a, carry1a, sum1b);

  assign sum3 = sum2 ^ carry2 ^ carry1b;
  assign carry3 = majority(sum2, carry2, carry1b);

  assign sum = sum3 ^ carry3 ^ corner;
  assign carry = majority(sum3, carry3, corner);

endmodule
