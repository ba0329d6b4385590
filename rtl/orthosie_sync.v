// ===========================================================================
// orthosie_sync.v : two-flop reset synchronizer
// ===========================================================================

module orthosie_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst_n_sync
);

  reg stage1;
  reg stage2;

  // These are the only flops with an asynchronous reset. Assertion reaches
  // every other flop at the next edge through its synchronous reset.
  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2;

endmodule
