// ===========================================================================
// fakeram_256x128.v : behavioural model of the kit macro, with true writes
// ===========================================================================

module fakeram_256x128 (
  output reg [128-1:0] rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [128-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [128-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // -------------------------------------------------------------------------
  // Write-back rule of the lane state macros
  // -------------------------------------------------------------------------

  // Word k is written back once for its pair, and the write buffer is empty
  // before the next write (Orthosie-IMC specification, section 7). A write
  // therefore never repeats the address and word of the write at the edge
  // before. The rule holds only after the reset has acted, which gives at
  // least eight edges without an enable. The word is compared as well as the
  // address, so that the random values of scan shift never match.
  localparam QUIET_EDGES = 8;

  integer         quiet = 0;
  reg             armed = 1'b0;
  reg             wrote = 1'b0;
  reg [7:0]       written_addr;
  reg [128-1:0]   written_word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      if (quiet < QUIET_EDGES) begin
        quiet = quiet + 1;
      end
    end else begin
      quiet = 0;
    end
    if (quiet == QUIET_EDGES) begin
      armed = 1'b1;
    end

    if (armed && wrote && ce_in === 1'b1 && we_in === 1'b1
        && addr_in == written_addr && wd_in == written_word) begin
      $error("%m: word %0d written again at the next edge", addr_in);
    end

    wrote        = ce_in === 1'b1 && we_in === 1'b1;
    written_addr = addr_in;
    written_word = wd_in;
  end

endmodule
