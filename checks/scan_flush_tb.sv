`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // both clocks come from the tester in shift
`ifdef STRIP
  ulc dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ulc_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int longest;
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "no +length%0d", k);
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // pattern: zeros to learn each chain's polarity, then random bits
  int zeros;
  int cycles;
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  initial begin
    #1;
    zeros = longest + MARGIN;
    cycles = zeros + longest + MARGIN;
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < cycles; i++) begin
        pattern[k].push_back(i < zeros ? 1'b0 : 1'($urandom_range(0, 1)));
      end
    end

    // drive after each edge, observe just before the next
    // A chain that ends on a pclk flop passes a latch that opens on the falling edge, so scan_out
    // is strobed late in the cycle, as a tester does.
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #2;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][i];
      end
      #7;
      for (int k = 0; k < CHAINS; k++) begin
        observed[k].push_back(scan_out[k]);
      end
    end
    judge();
    $finish;
  end

  // observed[j] holds the chain's output after edge j, which is pattern[j - length] through the chain
  task automatic judge();
    int broken = 0;
    for (int k = 0; k < CHAINS; k++) begin
      logic polarity = observed[k][zeros];
      int wrong = 0;
      int first = -1;
      if ($isunknown(polarity)) begin
        $display("FAIL chain %0d: scan_out is %b after %0d zeros", k, polarity, zeros);
        broken++;
        continue;
      end
      for (int j = length[k]; j < cycles; j++) begin
        if (observed[k][j] !== (pattern[k][j - length[k]] ^ polarity)) begin
          wrong++;
          if (first < 0) first = j;
        end
      end
      if (wrong) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, first at cycle %0d (saw %b, expected %b)",
                 k, wrong, cycles - length[k], first, observed[k][first],
                 pattern[k][first - length[k]] ^ polarity);
        broken++;
      end else begin
        $display("PASS chain %0d: %0d stages, %0d bits through, output %s", k, length[k],
                 cycles - length[k], polarity ? "inverted" : "true");
      end
    end
    if (broken) begin
      $error("%0d of %0d chains broken", broken, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
  endtask

endmodule
