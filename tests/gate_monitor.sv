// ===========================================================================
// gate_monitor.sv : last opening of every clock gate
// ===========================================================================

`timescale 1ns / 1ps

module gate_probe (
  input wire gated_clk
);

  int  edges = 0;
  real last_edge_ns = -1.0;

  always @(posedge gated_clk) begin
    edges++;
    last_edge_ns = $realtime;
  end

  final begin
    $display("GATE %m edges %0d last_edge_ns %0.1f", edges, last_edge_ns);
  end

endmodule

// Every instance of the gate wrapper, slice root gates included
bind orthosie_clock_gate gate_probe u_gate_probe (
  .gated_clk (gated_clk)
);
