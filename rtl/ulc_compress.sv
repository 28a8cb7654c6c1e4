module ulc_compress
  import ulc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               re_valid,
  input  logic [3:0]         re_index,
  input  logic signed [25:0] re_i,
  input  logic signed [25:0] re_q,
  input  logic [3:0]         re_emax,
  input  logic               re_stream,
  input  logic [TAG_W-1:0]   re_tag,

  output logic               out_valid,
  output logic [RE_W-1:0]    out_data,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int ACC_W = 26;
  localparam int SPAN_W = ACC_W - 1;
  localparam int RING = 16;
  localparam int PTR_W = $clog2(RING);

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [4:0] length;
    length = '0;
    for (int position = 0; position < 17; position++) begin
      if (value[position]) begin
        length = 5'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [8:0] saturate(input logic signed [ACC_W:0] value);
    if (value > 255) begin
      return 9'h0ff;
    end
    if (value < -256) begin
      return 9'h100;
    end
    return value[8:0];
  endfunction

  // accumulator ring
  // Sixteen entries carry one RE a cycle. The readout of an item starts three
  // cycles after its last RE, and the next item reaches the same entries no
  // earlier than four cycles after that.
  logic signed [ACC_W-1:0] ring_i [RING];
  logic signed [ACC_W-1:0] ring_q [RING];
  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        first_ptr;
  logic [SPAN_W-1:0]       folded;
  logic [SPAN_W-1:0]       span;
  logic [SPAN_W-1:0]       span_next;

  assign folded = SPAN_W'((re_i ^ (re_i >>> (ACC_W - 1))) | (re_q ^ (re_q >>> (ACC_W - 1))));
  assign span_next = (re_index == 4'd0 ? '0 : span) | folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      first_ptr <= '0;
      span <= '0;
      for (int entry = 0; entry < RING; entry++) begin
        ring_i[entry] <= '0;
        ring_q[entry] <= '0;
      end
    end else if (re_valid) begin
      ring_i[write_ptr] <= re_i;
      ring_q[write_ptr] <= re_q;
      write_ptr <= write_ptr + 1'b1;
      span <= span_next;
      if (re_index == 4'd0) begin
        first_ptr <= write_ptr;
      end
    end
  end

  // block scale after the last RE
  logic             close_valid;
  logic [16:0]      close_span;
  logic [3:0]       close_emax;
  logic [PTR_W-1:0] close_ptr;
  logic             close_stream;
  logic [TAG_W-1:0] close_tag;
  logic             scale_valid;
  logic [4:0]       scale_shift;
  logic [3:0]       scale_emax;
  logic [PTR_W-1:0] scale_ptr;
  logic             scale_stream;
  logic [TAG_W-1:0] scale_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_span <= '0;
      close_emax <= '0;
      close_ptr <= '0;
      close_stream <= 1'b0;
      close_tag <= '0;
      scale_valid <= 1'b0;
      scale_shift <= '0;
      scale_emax <= '0;
      scale_ptr <= '0;
      scale_stream <= 1'b0;
      scale_tag <= '0;
    end else begin
      close_valid <= re_valid && re_index == 4'd11;
      if (re_valid && re_index == 4'd11) begin
        close_span <= span_next[SPAN_W-1:8];
        close_emax <= re_emax;
        close_ptr <= first_ptr;
        close_stream <= re_stream;
        close_tag <= re_tag;
      end
      scale_valid <= close_valid;
      if (close_valid) begin
        scale_shift <= bit_length(close_span);
        scale_emax <= close_emax;
        scale_ptr <= close_ptr;
        scale_stream <= close_stream;
        scale_tag <= close_tag;
      end
    end
  end

  // exponent and shift, then readout of the twelve REs
  logic [5:0] exponent_sum;
  logic [3:0] exponent;
  logic [4:0] shift;

  always_comb begin
    exponent_sum = {2'b00, scale_emax} + {1'b0, scale_shift};
    if (exponent_sum < 6'd15) begin
      exponent = 4'd0;
      shift = 5'd15 - {1'b0, scale_emax};
    end else if (exponent_sum > 6'd30) begin
      exponent = 4'd15;
      shift = 5'd30 - {1'b0, scale_emax};
    end else begin
      exponent = 4'(exponent_sum - 6'd15);
      shift = scale_shift;
    end
  end

  logic             read_active;
  logic [3:0]       read_count;
  logic [PTR_W-1:0] read_ptr;
  logic [4:0]       read_shift;
  logic [3:0]       read_exponent;
  logic             read_stream;
  logic [TAG_W-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_ptr <= '0;
      read_shift <= '0;
      read_exponent <= '0;
      read_stream <= 1'b0;
      read_tag <= '0;
    end else if (scale_valid) begin
      read_active <= 1'b1;
      read_count <= '0;
      read_ptr <= scale_ptr;
      read_shift <= shift;
      read_exponent <= exponent;
      read_stream <= scale_stream;
      read_tag <= scale_tag;
    end else if (read_active) begin
      read_active <= read_count != 4'd11;
      read_count <= read_count + 4'd1;
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // rounding
  // The entry is doubled before the shift, so that adding one and halving
  // rounds half up for every shift, zero included.
  logic                    round_valid;
  logic signed [ACC_W:0]   round_i;
  logic signed [ACC_W:0]   round_q;
  logic [3:0]              round_exponent;
  logic                    round_stream;
  logic [TAG_W-1:0]        round_tag;
  logic signed [ACC_W:0]   doubled_i;
  logic signed [ACC_W:0]   doubled_q;
  logic signed [ACC_W:0]   half_i;
  logic signed [ACC_W:0]   half_q;

  assign doubled_i = {ring_i[read_ptr], 1'b0};
  assign doubled_q = {ring_q[read_ptr], 1'b0};
  assign half_i = (round_i + 27'sd1) >>> 1;
  assign half_q = (round_q + 27'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_i <= '0;
      round_q <= '0;
      round_exponent <= '0;
      round_stream <= 1'b0;
      round_tag <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else begin
      round_valid <= read_active;
      if (read_active) begin
        round_i <= doubled_i >>> read_shift;
        round_q <= doubled_q >>> read_shift;
        round_exponent <= read_exponent;
        round_stream <= read_stream;
        round_tag <= read_tag;
      end
      out_valid <= round_valid;
      if (round_valid) begin
        out_data <= {9'd0, round_stream, round_exponent, saturate(half_q), saturate(half_i)};
        out_tag <= round_tag;
      end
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
    if (rst_n && reset_seen && scale_valid) begin
      assert (!read_active || read_count == 4'd11)
        else $error("ulc_compress: next item closed during a readout");
    end
  end
`endif

endmodule
