// ===========================================================================
// xstate_monitor.sv : unknown values on the control outputs
// ===========================================================================

`timescale 1ns / 1ps

module xstate_monitor;

  // Edges of each clock from the first one that samples its reset low. The
  // slices see the reset one edge late through their boundary register,
  // and their out_valid clears one edge after that.
  localparam int SETTLE_EDGES = 3;

  int core_edges = 0;
  int cube_edges = 0;
  int core_checked = 0;
  int cube_checked = 0;
  int unknowns = 0;

  task automatic report(input string name, input logic value, input string clock);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("XSTATE %s unknown at %0.3f ns (%s)", name, $realtime, clock);
      end
    end
  endtask

  always @(posedge orthosie_tb.core_clk) begin
    if (core_edges > 0 || orthosie_tb.core_rst_n === 1'b0) begin
      core_edges++;
    end
    if (core_edges > SETTLE_EDGES) begin
      core_checked++;
      report("cln_valid", orthosie_tb.cln_valid, "core");
      report("cln_sof", orthosie_tb.cln_sof, "core");
      report("msk_valid", orthosie_tb.msk_valid, "core");
      report("msk_last", orthosie_tb.msk_last, "core");
      report("u_slice0.out_valid", orthosie_tb.dut.u_slice0.out_valid, "core");
      report("u_slice1.out_valid", orthosie_tb.dut.u_slice1.out_valid, "core");
      report("u_slice2.out_valid", orthosie_tb.dut.u_slice2.out_valid, "core");
      report("u_slice3.out_valid", orthosie_tb.dut.u_slice3.out_valid, "core");
    end
  end

  always @(posedge orthosie_tb.cube_clk) begin
    if (cube_edges > 0 || orthosie_tb.cube_rst_n === 1'b0) begin
      cube_edges++;
    end
    if (cube_edges > SETTLE_EDGES) begin
      cube_checked++;
      report("cube_out_valid", orthosie_tb.cube_out_valid, "cube");
    end
  end

  final begin
    $display("XSTATE checked %0d core edges and %0d cube edges, %0d unknown values",
             core_checked, cube_checked, unknowns);
  end

endmodule
