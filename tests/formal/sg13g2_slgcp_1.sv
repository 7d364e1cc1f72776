// ============================================================================
// sg13g2_slgcp_1.sv
// Formal model of the kit's scan clock gate
// ============================================================================

// The enable latch is open while the clock is low, as in the kit's cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
