// ===========================================================================
// scan_shift_tb.sv : scan shift of a slice or top netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic cube_clk = 1'b0;
  logic scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) cube_clk = ~cube_clk;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  orthosie dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cube_clk      (cube_clk),
    .cube_rst_n    (1'b1),
    .fft_valid     (1'b0),
    .fft_cfg       (1'b0),
    .fft_sof       (1'b0),
    .fft_data      (256'd0),
    .msk_ready     (1'b0),
    .cube_in_valid (1'b0),
    .cube_in_data  (512'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  orthosie_slice dut (
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .in_wake       (1'b0),
    .in_valid      (1'b0),
    .in_sof        (1'b0),
    .in_bin        (9'd0),
    .in_data       (128'd0),
    .in_thr        (32'd0),
    .in_end        (1'b0),
    .cfg_clear     (1'b0),
    .cfg_lms_shift (4'd0),
    .cfg_ref_shift (4'd0),
    .cfg_ref_floor (16'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Pattern and samples
  // ---------------------------------------------------------------------------
  // Each chain gets its own 32-bit maximal-length LFSR. At every falling
  // edge scan_out is sampled and the next input bit is set, and the line
  // printed there holds both, so a chain of n flops shows the input of a
  // line on the scan_out of the line n lines later.
  int unsigned cycles = 4096;
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] sampled;
      @(negedge core_clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
    end

    $display("SHIFT DONE %0d chains %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
