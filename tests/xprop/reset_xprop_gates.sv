// ============================================================================
// reset_xprop_gates.sv
// Clock gate enables of a netlist after reset
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Enable of one clock gate cell
// ----------------------------------------------------------------------------
// Bound into every clock gate cell of the netlist. Each cell is reported
// once, at the first core clock edge at which its enable is unknown.
module reset_xprop_gate_enable (
  input logic ENA
);

  bit reported = 1'b0;

  initial begin
    reset_xprop_tb.u_gate_enables.cells++;
  end

  always @(posedge reset_xprop_tb.core_clk or negedge reset_xprop_tb.core_clk) begin
    if (reset_xprop_tb.u_gate_enables.armed && !reported && $isunknown(ENA)) begin
      reported = 1'b1;
      reset_xprop_tb.u_gate_enables.offender($sformatf("%m"), ENA);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Count and verdict
// ----------------------------------------------------------------------------
// The checks start at the first core clock edge after both resets are
// released and run to the end of the simulation. Offenders count as errors
// of the testbench, so they fail its verdict.
module reset_xprop_gate_enables;

  int cells     = 0;
  int expected  = -1;
  int edges     = 0;
  int offenders = 0;
  bit armed     = 1'b0;

  function automatic string instance_of(string path);
    string name = path;
    string prefix = "reset_xprop_tb.dut.";
    string suffix = ".u_gate_enable";
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) begin
      name = name.substr(prefix.len(), name.len() - 1);
    end
    if (name.len() > suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix) begin
      name = name.substr(0, name.len() - suffix.len() - 1);
    end
    return name;
  endfunction

  function automatic void offender(string path, logic value);
    offenders++;
    reset_xprop_tb.errors++;
    $display("XPROP gate %s enable %b at %0.3f ns", instance_of(path), value, $realtime);
  endfunction

  initial begin
    void'($value$plusargs("xprop_gate_cells=%d", expected));
    wait (reset_xprop_tb.core_rst_n === 1'b1 && reset_xprop_tb.cfg_rst_n === 1'b1);
    @(posedge reset_xprop_tb.core_clk or negedge reset_xprop_tb.core_clk);
    armed = 1'b1;
    $display("XPROP gate enables of %0d clock gate cells checked from %0.3f ns", cells, $realtime);
    if (cells != expected) begin
      reset_xprop_tb.errors++;
      $display("XPROP gate check bound to %0d cells, the netlist has %0d", cells, expected);
    end
  end

  always @(posedge reset_xprop_tb.core_clk or negedge reset_xprop_tb.core_clk) begin
    if (armed) edges++;
  end

  final begin
    $display("XPROP gate enables checked at %0d core clock edges: %0d of %0d cells unknown",
             edges, offenders, cells);
  end

endmodule

bind reset_xprop_tb reset_xprop_gate_enables u_gate_enables ();
