`timescale 1ns/1ps

module xcheck_tb;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [7:0]    ru_valid = '0;
  logic [7:0]    ru_ready;
  logic [255:0]  ru_data = '0;
  logic [63:0]   ru_tag = '0;
  logic          alloc_valid = 1'b0;
  logic          alloc_ready;
  logic [63:0]   alloc_data = '0;
  logic          strobe_slot = 1'b0;
  logic          strobe_symbol = 1'b0;
  logic          du_valid;
  logic          du_ready = 1'b1;
  logic [31:0]   du_data;
  logic [7:0]    du_tag;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  ulc dut (.*);

  // outputs judged on every edge of their own clock once armed
  bit armed = 1'b0;
  string phase = "reset";
  int x_events = 0;
  int failures = 0;

  task automatic judge(input string name, input logic [255:0] value, input int width);
    logic [255:0] mask = (256'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      x_events++;
      if (x_events <= 20) begin
        $display("X %s = %0h at %0.1f ns, %s", name, value & mask, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      judge("ru_ready", ru_ready, 8);
      judge("alloc_ready", alloc_ready, 1);
      judge("du_valid", du_valid, 1);
      judge("du_data", du_data, 32);
      judge("du_tag", du_tag, 8);
      judge("scan_out", scan_out, 8);
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      judge("apb_prdata", apb_prdata, 32);
      judge("apb_pready", apb_pready, 1);
      judge("apb_pslverr", apb_pslverr, 1);
    end
  end

  int du_words = 0;
  always @(posedge clk) begin
    if (du_valid === 1'b1 && du_ready) du_words++;
  end

  task automatic fail(input string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h not complete after 64 cycles", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write of %03h ended with pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  // allocation word: tag 0, slot 0, symbol 0, PRB 0, 4 PRBs, DMRS in symbol 2
  localparam logic [63:0] ALLOCATION = (64'd4 << 26) | (64'd2 << 35);

  initial begin
    logic [31:0] data;
    logic error;
    int waited;

    // A start without X would make the check vacuous.
    #0.2;
    if (!$isunknown({ru_ready, alloc_ready, du_valid, du_data, du_tag, apb_prdata, apb_pready, apb_pslverr})) begin
      fail("no output is X before the first edge, so the simulation did not start from X");
    end

    // both resets for their minimum lengths, then a few cycles more
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
      end
    join
    repeat (3) @(posedge pclk);
    phase = "after reset";
    armed = 1'b1;
    repeat (20) @(posedge clk);

    phase = "APB traffic";
    apb_read(12'h000, data, error);
    if (data !== 32'h554C_4302 || error !== 1'b0) fail($sformatf("ID reads %h, pslverr %b", data, error));
    apb_read(12'h100, data, error);
    if (error !== 1'b1) fail($sformatf("unmapped read ends with pslverr %b", error));
    apb_write(12'h008, 32'h0000_00FF);
    apb_write(12'h004, 32'h0000_0001);

    phase = "waiting for alloc_ready";
    waited = 0;
    while (alloc_ready !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (alloc_ready !== 1'b1) fail("alloc_ready not raised within 4000 cycles of CONTROL.run");
    $display("alloc_ready after %0d cycles", waited);

    phase = "allocation and REs";
    @(posedge clk);
    alloc_valid <= 1'b1;
    alloc_data <= ALLOCATION;
    @(posedge clk);
    alloc_valid <= 1'b0;
    strobe_slot <= 1'b1;
    strobe_symbol <= 1'b1;
    @(posedge clk);
    strobe_slot <= 1'b0;
    strobe_symbol <= 1'b0;
    repeat (10) @(posedge clk);
    for (int re = 0; re < 48; re++) begin
      ru_valid <= ru_ready;
      ru_data <= {8{32'(re) & 32'h0003_FFFF}};
      ru_tag <= '0;
      @(posedge clk);
    end
    ru_valid <= '0;
    repeat (200) @(posedge clk);
    $display("ru_ready %b, %0d du words", ru_ready, du_words);

    phase = "status read";
    apb_read(12'h040, data, error);
    if (error !== 1'b0) fail($sformatf("LANE_STATUS0 read ends with pslverr %b", error));
    repeat (20) @(posedge clk);

    if (x_events) fail($sformatf("%0d output samples were X", x_events));
    if (failures) begin
      $error("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
