// ============================================================================
// ICGx4_ASAP7_75t_L.v
// Behavioural model of the kit's x4 clock gate cell
// ============================================================================

// Own model for simulation of the RTL, written from the cell's Liberty
// function. The enable latch is transparent while CLK is low.
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
