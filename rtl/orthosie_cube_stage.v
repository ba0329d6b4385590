// ===========================================================================
// orthosie_cube_stage.v : one register stage of the pass-through
// ===========================================================================

module orthosie_cube_stage (
  input  wire         cube_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  output reg          out_valid,
  output reg  [511:0] out_data
);

  wire stage_clk;

  // The gate stays open for one cycle after the last transfer so that
  // out_valid can fall. The data register then takes whatever is on the bus.
  orthosie_clock_gate u_stage_gate (
    .clk         (cube_clk),
    .enable      (in_valid | out_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always @(posedge stage_clk) begin
    out_data <= in_data;
  end

endmodule
