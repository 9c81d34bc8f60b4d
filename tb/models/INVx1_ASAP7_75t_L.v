// ============================================================================
// INVx1_ASAP7_75t_L.v
// Behavioural model of the kit inverter cell
// ============================================================================

// Own model for simulation of the RTL, written from the cell's Liberty
// function.
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
