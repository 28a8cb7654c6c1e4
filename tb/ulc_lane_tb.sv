`timescale 1ns / 1ps

// The strip never reads a lane first at an RE other than 0 or 6, never holds a lane's statistics
// port for long and never releases a symbol that the tail passed more than 32,768 words ago, so
// this bench drives the lane alone.
module ulc_lane_tb;

  localparam int N_PRB = 273;
  localparam int REGION = 4 * N_PRB;
  localparam int FLOOD = 40;

  logic         clk;
  logic         rst_n;
  logic         ru_valid;
  logic         ru_ready;
  logic [31:0]  ru_data;
  logic [7:0]   ru_tag;
  logic         alloc_valid;
  logic [63:0]  alloc_data;
  logic         stats_rd;
  logic [8:0]   stats_prb;
  logic         stats_release;
  logic [24:0]  stats_data;
  logic         stats_ready;
  logic [4:0]   stats_slot;
  logic         buf_rd;
  logic [4:0]   buf_key;
  logic         buf_stream;
  logic [8:0]   buf_prb;
  logic [3:0]   buf_re;
  logic [21:0]  buf_data;
  logic         buf_release;
  logic [4:0]   buf_release_key;
  logic         buf_landed;
  logic [4:0]   buf_landed_key;
  logic [12:0]  buf_free;
  logic         mon_overwrite;
  logic         mon_dropped;
  logic [7:0]   scan_out;

  ulc_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ru_valid        (ru_valid),
    .ru_ready        (ru_ready),
    .ru_data         (ru_data),
    .ru_tag          (ru_tag),
    .alloc_valid     (alloc_valid),
    .alloc_data      (alloc_data),
    .cfg_valid       (1'b1),
    .cfg_enable      (1'b1),
    .cfg_lte         (1'b0),
    .cfg_cell_id     (10'd1),
    .cfg_n_prb       (9'(N_PRB)),
    .cfg_iir_shift   (3'd0),
    .stats_rd        (stats_rd),
    .stats_prb       (stats_prb),
    .stats_release   (stats_release),
    .stats_data      (stats_data),
    .stats_ready     (stats_ready),
    .stats_slot      (stats_slot),
    .buf_rd          (buf_rd),
    .buf_key         (buf_key),
    .buf_stream      (buf_stream),
    .buf_prb         (buf_prb),
    .buf_re          (buf_re),
    .buf_data        (buf_data),
    .buf_release     (buf_release),
    .buf_release_key (buf_release_key),
    .buf_landed      (buf_landed),
    .buf_landed_key  (buf_landed_key),
    .buf_free        (buf_free),
    .mon_overwrite   (mon_overwrite),
    .mon_dropped     (mon_dropped),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    $error("bench failure");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > 200000) fail("watchdog");
  end

  logic [31:0] noise = 32'h2f6b_9d31;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // buf_data may change only three cycles after a read
  logic [2:0]  read_history = '0;
  logic [21:0] data_before = '0;
  logic        watching = 1'b0;

  always @(posedge clk) begin
    if (watching && buf_data != data_before && !read_history[2]) begin
      fail($sformatf("buf_data changed from %h to %h with no read three cycles before", data_before, buf_data));
    end
    data_before <= buf_data;
    read_history <= {read_history[1:0], buf_rd};
  end

  task automatic allocate(input logic [7:0] tag, input logic [4:0] slot, input logic [3:0] symbol);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_data = '0;
    alloc_data[7:0] = tag;
    alloc_data[12:8] = slot;
    alloc_data[16:13] = symbol;
    alloc_data[25:17] = 9'd0;
    alloc_data[34:26] = 9'(N_PRB);
    alloc_data[38:35] = 4'd15;
    @(negedge clk);
    alloc_valid = 1'b0;
    alloc_data = {next_noise(), next_noise()};
    repeat (10) @(negedge clk);
  endtask

  task automatic allocate_dmrs(input logic [7:0] tag, input logic [4:0] slot, input logic [3:0] symbol);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_data = '0;
    alloc_data[7:0] = tag;
    alloc_data[12:8] = slot;
    alloc_data[16:13] = symbol;
    alloc_data[34:26] = 9'(N_PRB);
    alloc_data[38:35] = symbol;
    alloc_data[39] = 1'b1;
    @(negedge clk);
    alloc_valid = 1'b0;
    alloc_data = {next_noise(), next_noise()};
    repeat (10) @(negedge clk);
  endtask

  task automatic send(input logic [7:0] tag, input logic [31:0] word);
    @(negedge clk);
    ru_valid = 1'b1;
    ru_tag = tag;
    ru_data = word;
    @(posedge clk);
    while (!ru_ready) @(posedge clk);
    @(negedge clk);
    ru_valid = 1'b0;
    ru_tag = next_noise()[7:0];
    ru_data = next_noise();
  endtask

  task automatic read(input logic [4:0] key, input logic [3:0] re, input logic [21:0] expected);
    @(negedge clk);
    buf_rd = 1'b1;
    buf_key = key;
    buf_stream = 1'b0;
    buf_prb = 9'd0;
    buf_re = re;
    @(negedge clk);
    buf_rd = 1'b0;
    repeat (3) begin
      buf_key = next_noise()[4:0];
      buf_stream = next_noise()[0];
      buf_prb = next_noise()[8:0];
      buf_re = next_noise()[3:0];
      @(negedge clk);
    end
    if (buf_data != expected) begin
      fail($sformatf("read of RE %0d gave %h, expected %h", re, buf_data, expected));
    end
  endtask

  task automatic read_stats(input logic [8:0] prb);
    @(negedge clk);
    stats_rd = 1'b1;
    stats_prb = prb;
    @(negedge clk);
    stats_rd = 1'b0;
    stats_prb = next_noise()[8:0];
    repeat (3) @(negedge clk);
    if (!stats_data[0]) fail($sformatf("PRB %0d has no valid statistics after the estimation", prb));
  endtask

  // the RE before a release reaches the buffer's table a few cycles after it is accepted
  task automatic release_key(input logic [4:0] key);
    repeat (10) @(negedge clk);
    buf_release = 1'b1;
    buf_release_key = key;
    @(negedge clk);
    buf_release = 1'b0;
    buf_release_key = next_noise()[4:0];
    repeat (40) @(negedge clk);
  endtask

  logic [31:0] sent [12];
  logic [3:0]  order [12] = '{4'd3, 4'd0, 4'd11, 4'd6, 4'd1, 4'd9, 4'd5, 4'd7, 4'd2, 4'd10, 4'd4, 4'd8};
  logic [3:0]  symbols [13] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13};

  initial begin
    logic [31:0] word;
    logic [3:0]  symbol;
    logic [4:0]  slot;
    logic [7:0]  tag;
    ru_valid = 1'b0;
    ru_data = '0;
    ru_tag = '0;
    alloc_valid = 1'b0;
    alloc_data = '0;
    stats_rd = 1'b0;
    stats_prb = '0;
    stats_release = 1'b0;
    buf_rd = 1'b0;
    buf_key = '0;
    buf_stream = 1'b0;
    buf_prb = '0;
    buf_re = '0;
    buf_release = 1'b0;
    buf_release_key = '0;
    rst_n = 1'b1;
    #0.2;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    watching = 1'b1;

    begin : ready_wait
      int waited;
      waited = 0;
      while (!ru_ready) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) fail("ru_ready never rose");
      end
    end

    // twelve REs of PRB 0, stream 0, symbol 0 of slot 0 (key 0)
    allocate(8'h10, 5'd0, 4'd0);
    for (int re = 0; re < 12; re++) begin
      word = next_noise();
      sent[re] = {9'd0, 1'b0, 4'd9, word[17:0]};
      send(8'h10, sent[re]);
    end
    repeat (10) @(negedge clk);

    // the first read after the reset is of RE 3, in the word whose id the reset clears
    foreach (order[k]) begin
      read(5'd0, order[k], sent[order[k]][21:0]);
      repeat (k % 3) begin
        buf_re = next_noise()[3:0];
        @(negedge clk);
      end
    end
    $display("read port: twelve reads in scrambled order matched");

    // one RE of symbol 5 of slot 0 (key 5), then FLOOD symbols of one RE, each released at once
    allocate(8'h21, 5'd0, 4'd5);
    send(8'h21, 32'h0004_0201);
    release_key(5'd0);
    for (int i = 0; i < FLOOD; i++) begin
      symbol = symbols[i % 13];
      slot = 5'((i / 13) % 2);
      tag = {4'(i), 4'(2 + i % 14)};
      allocate(tag, slot, symbol);
      send(tag, 32'h0004_0201);
      release_key({slot[0], symbol});
      if (buf_free != 13'd4096) fail($sformatf("buf_free %0d after the release of symbol %0d", buf_free, i));
    end
    $display("ring: %0d symbols of %0d words taken and released", FLOOD, REGION);

    // the tail is now 43,680 words past the region of key 5, which must be dead
    release_key(5'd5);
    if (buf_free != 13'd4096) fail($sformatf("buf_free %0d after the release of a dead symbol", buf_free));
    $display("ring: the release of a dead symbol left the ring empty");

    // a DMRS symbol of slot 2, estimated while reads of even PRBs hold the statistics port
    allocate_dmrs(8'h40, 5'd2, 4'd2);
    for (int re = 0; re < 24 * N_PRB; re++) begin
      word = next_noise();
      send(8'h40, {9'd0, 1'(re >= 12 * N_PRB), 4'd6, word[17:0]});
    end
    repeat (200) @(negedge clk);
    stats_rd = 1'b1;
    stats_prb = 9'd0;
    repeat (1000) @(negedge clk);
    stats_rd = 1'b0;

    begin : estimate_wait
      int waited;
      waited = 0;
      while (!stats_ready) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) fail("the DMRS symbol was never reported ready");
      end
    end
    for (int prb = 0; prb < N_PRB; prb++) begin
      read_stats(9'(prb));
    end
    $display("statistics: all %0d PRBs valid after the estimation", N_PRB);

    $display("BENCH PASS");
    $finish;
  end

endmodule
