module ulc_alloc
  import ulc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // west ports
  input  logic                     alloc_valid,
  output logic                     alloc_ready,
  // reserved bits of the allocation word are dropped at the port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALLOC_W-1:0]       alloc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     strobe_slot,
  input  logic                     strobe_symbol,

  input  logic                     cfg_valid,

  // toward the spine and the timing unit
  output logic                     lane_alloc_valid,
  output logic [ALLOC_USED_W-1:0]  lane_alloc_data,
  output logic                     first_alloc_valid,
  output logic [SLOT_W-1:0]        first_alloc_slot,
  output logic                     slot_strobe,
  output logic                     symbol_strobe
);

  // Three stages carry the port registers across the spine toward the
  // hub. The strobes take the same stages, so that they keep their order
  // with the first allocation.
  localparam int STAGES = 3;

  // wait for the lanes' statistics sweep after reset
  logic [9:0] sweep_count;
  logic       swept;

  assign swept = sweep_count == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!swept) begin
      sweep_count <= sweep_count + 10'd1;
    end
  end

  // port registers
  logic                     port_valid;
  logic [ALLOC_USED_W-1:0]  port_data;
  logic                     port_first;
  logic                     port_slot_strobe;
  logic                     port_symbol_strobe;
  logic                     first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      port_valid <= 1'b0;
      port_data <= '0;
      port_first <= 1'b0;
      port_slot_strobe <= 1'b0;
      port_symbol_strobe <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      alloc_ready <= cfg_valid && swept;
      port_valid <= alloc_valid && alloc_ready;
      port_data <= alloc_data[ALLOC_USED_W-1:0];
      port_first <= alloc_valid && alloc_ready && first_pending;
      port_slot_strobe <= strobe_slot;
      port_symbol_strobe <= strobe_symbol;
      if (!alloc_ready) begin
        first_pending <= 1'b1;
      end else if (alloc_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  // pipeline along the spine
  logic [STAGES-1:0]                     stage_valid;
  logic [STAGES-1:0][ALLOC_USED_W-1:0]   stage_data;
  logic [STAGES-1:0]                     stage_first;
  logic [STAGES-1:0]                     stage_slot_strobe;
  logic [STAGES-1:0]                     stage_symbol_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_data <= '0;
      stage_first <= '0;
      stage_slot_strobe <= '0;
      stage_symbol_strobe <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], port_valid};
      stage_data <= {stage_data[STAGES-2:0], port_data};
      stage_first <= {stage_first[STAGES-2:0], port_first};
      stage_slot_strobe <= {stage_slot_strobe[STAGES-2:0], port_slot_strobe};
      stage_symbol_strobe <= {stage_symbol_strobe[STAGES-2:0], port_symbol_strobe};
    end
  end

  assign lane_alloc_valid = stage_valid[STAGES-1];
  assign lane_alloc_data = stage_data[STAGES-1];
  assign first_alloc_valid = stage_first[STAGES-1];
  assign first_alloc_slot = stage_data[STAGES-1][12:8];
  assign slot_strobe = stage_slot_strobe[STAGES-1];
  assign symbol_strobe = stage_symbol_strobe[STAGES-1];

endmodule
