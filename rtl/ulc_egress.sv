module ulc_egress
  import ulc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // combined REs from the compressor
  input  logic               out_valid,
  // reserved bits of the RE word are sent as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RE_W-1:0]    out_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]   out_tag,

  // du port
  output logic               du_valid,
  input  logic               du_ready,
  output logic [RE_W-1:0]    du_data,
  output logic [TAG_W-1:0]   du_tag,

  output logic               credit_return
);

  localparam int RE_USED_W = 23;
  localparam int WORD_W = RE_USED_W + TAG_W;
  localparam int PTR_W = $clog2(EGRESS_DEPTH);

  // fifo
  logic [EGRESS_DEPTH-1:0][WORD_W-1:0]  entry;
  logic [PTR_W-1:0]                     write_ptr;
  logic [EGRESS_DEPTH-1:0]              read_sel;
  logic [PTR_W:0]                       count;
  logic                                 pull;
  logic [WORD_W-1:0]                    head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (out_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // one clock gate per entry, opened by its write
  for (genvar index = 0; index < EGRESS_DEPTH; index++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (out_valid && write_ptr == PTR_W'(index)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {out_tag, out_data[RE_USED_W-1:0]};
    end

    assign entry[index] = word;
  end

  // one-hot read pointer, so the head is a flat and-or tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel <= EGRESS_DEPTH'(1);
    end else if (pull) begin
      read_sel <= {read_sel[EGRESS_DEPTH-2:0], read_sel[EGRESS_DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < EGRESS_DEPTH; index++) begin
      head = head | (entry[index] & {WORD_W{read_sel[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + (PTR_W + 1)'(out_valid) - (PTR_W + 1)'(pull);
    end
  end

  // port register and skid register
  // du_ready goes straight into the enables of these two registers and
  // nowhere else. A registered copy would arrive one cycle after the edge
  // that moved the word, which allows only every other cycle.
  logic               port_valid;
  logic [WORD_W-1:0]  port_word;
  logic               skid_valid;
  logic [WORD_W-1:0]  skid_word;
  logic               port_free;

  assign pull = !skid_valid && count != '0;
  assign port_free = !port_valid || du_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_word <= '0;
      skid_word <= '0;
    end else if (port_free) begin
      if (skid_valid) begin
        port_word <= skid_word;
        skid_valid <= 1'b0;
      end else if (pull) begin
        port_word <= head;
      end
      port_valid <= skid_valid || pull;
    end else if (pull) begin
      skid_word <= head;
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= port_valid && du_ready;
    end
  end

  assign du_valid = port_valid;
  assign du_data = {{(RE_W - RE_USED_W){1'b0}}, port_word[RE_USED_W-1:0]};
  assign du_tag = port_word[WORD_W-1:RE_USED_W];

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
    if (rst_n && reset_seen) begin
      assert (!(out_valid && count == (PTR_W + 1)'(EGRESS_DEPTH)))
        else $error("ulc_egress: write to a full queue");
    end
  end
`endif

endmodule
