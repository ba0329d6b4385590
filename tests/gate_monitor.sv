// ===========================================================================
// gate_monitor.sv : clock gate openings and enable rules
// ===========================================================================

`timescale 1ns / 1ps

module gate_probe (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);

  localparam int RESET_EDGES = 3;

  int  edges = 0;
  real last_edge_ns = -1.0;
  int  test_checks = 0;
  int  reset_checks = 0;
  int  rule_failures = 0;
  int  reset_held = 0;
  bit  cube_domain;

  // The gates of the pass-through run on cube_clk under cube_rst_n
  function automatic bit names_cube_stage(string path);
    string word = "u_cube_stage";
    for (int i = 0; i + word.len() <= path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    cube_domain = names_cube_stage($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    edges++;
    last_edge_ns = $realtime;
  end

  // Test enable tied to scan_en
  // The test enable must equal scan_en (Orthosie-IMC specification, section
  // 9). It is taken at the pin of the kit cell, because the wrapper port
  // would not show a fault between the two.
  always @(posedge clk) begin
    test_checks++;
    if (test_enable !== orthosie_tb.scan_en) begin
      rule_failures++;
      $error("GATE RULE %m: test enable %b with scan_en %b", test_enable, orthosie_tb.scan_en);
    end
  end

  // Gates open in reset
  // The rule of the specification, section 8.2, is judged on the reset port.
  // It applies from the third edge that finds the port low, by which the
  // synchronizer and the slice reset registers have taken the reset.
  wire domain_clk   = cube_domain ? orthosie_tb.cube_clk : orthosie_tb.core_clk;
  wire domain_rst_n = cube_domain ? orthosie_tb.cube_rst_n : orthosie_tb.core_rst_n;

  always @(posedge domain_clk) begin
    if (domain_rst_n === 1'b0) begin
      reset_held++;
    end else begin
      reset_held = 0;
    end
    if (reset_held >= RESET_EDGES) begin
      reset_checks++;
      if (enable !== 1'b1) begin
        rule_failures++;
        $error("GATE RULE %m: enable %b in reset", enable);
      end
    end
  end

  final begin
    $display("GATE %m edges %0d last_edge_ns %0.1f test_checks %0d reset_checks %0d rule_failures %0d",
             edges, last_edge_ns, test_checks, reset_checks, rule_failures);
  end

endmodule

// Every instance of the gate wrapper, slice root gates included
bind orthosie_clock_gate gate_probe u_gate_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (u_icg.SE),
  .gated_clk   (gated_clk)
);
