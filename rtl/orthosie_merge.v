// ===========================================================================
// orthosie_merge.v : slice merge, counters and mask packing
// ===========================================================================

module orthosie_merge (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire         beat_discard,
  input  wire         beat_sof,
  input  wire         beat_odd,
  input  wire [3:0]   beat_enable,
  input  wire         beat_end_before,
  input  wire         beat_end_after,
  input  wire [8:0]   beat_bin,

  input  wire [3:0]   slice_out_valid,
  input  wire [511:0] slice_out_data,
  input  wire [15:0]  slice_out_repl,

  output reg          cln_valid,
  output reg          cln_sof,
  output reg  [255:0] cln_data,
  output reg  [7:0]   cln_repl,

  output wire         mask_write,
  output wire [7:0]   mask_write_addr,
  output wire [63:0]  mask_write_data,

  output wire         chirp_end,
  output wire [8:0]   end_last_bin,
  output wire [3:0]   end_enable,
  output wire [15:0]  end_discards,
  output wire         end_buffer,
  output wire [255:0] count_words
);

  // =========================================================================
  // Beat delay line, e3 to e11
  // =========================================================================

  localparam WIDTH = 19;
  localparam DEPTH = 9;

  // Only the valid and discard bits of each stage are reset
  localparam [WIDTH*DEPTH-1:0] LIVE_BITS = {DEPTH{{(WIDTH-2){1'b0}}, 2'b11}};

  reg  [WIDTH*DEPTH-1:0] line;

  wire [WIDTH-1:0] line_entry = {beat_bin, beat_enable, beat_odd, beat_sof,
                                 beat_end_after, beat_end_before,
                                 beat_discard, beat_valid};

  wire [WIDTH*DEPTH-1:0] line_next = {line[WIDTH*(DEPTH-1)-1:0], line_entry};

  wire line_busy = |(line & LIVE_BITS);

  wire line_clk;
  orthosie_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (beat_valid | beat_discard | line_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    if (!rst_n) begin
      line <= line_next & ~LIVE_BITS;
    end else begin
      line <= line_next;
    end
  end

  wire [WIDTH-1:0] tail = line[WIDTH*DEPTH-1 -: WIDTH];

  wire       tail_valid      = tail[0];
  wire       tail_discard    = tail[1];
  wire       tail_end_before = tail[2] & tail_valid;
  wire       tail_end_after  = tail[3] & tail_valid;
  wire       tail_sof        = tail[4] & tail_valid;
  wire       tail_odd        = tail[5];
  wire [3:0] tail_enable     = tail[9:6];
  wire [8:0] tail_bin        = tail[18:10];

  // =========================================================================
  // Merge by beat parity
  // =========================================================================

  wire [3:0] take;
  assign take[0] = tail_valid & !tail_odd & tail_enable[0] & slice_out_valid[0];
  assign take[1] = tail_valid & !tail_odd & tail_enable[1] & slice_out_valid[1];
  assign take[2] = tail_valid & tail_odd & tail_enable[2] & slice_out_valid[2];
  assign take[3] = tail_valid & tail_odd & tail_enable[3] & slice_out_valid[3];

  wire [127:0] low_data  = ({128{take[0]}} & slice_out_data[127:0]) |
                           ({128{take[2]}} & slice_out_data[383:256]);
  wire [127:0] high_data = ({128{take[1]}} & slice_out_data[255:128]) |
                           ({128{take[3]}} & slice_out_data[511:384]);
  wire [3:0]   low_repl  = ({4{take[0]}} & slice_out_repl[3:0]) |
                           ({4{take[2]}} & slice_out_repl[11:8]);
  wire [3:0]   high_repl = ({4{take[1]}} & slice_out_repl[7:4]) |
                           ({4{take[3]}} & slice_out_repl[15:12]);
  wire [7:0]   beat_repl = {high_repl, low_repl};

  // Merge register (e12)
  reg         merge_valid;
  reg         merge_sof;
  reg [255:0] merge_data;
  reg [7:0]   merge_repl;

  wire merge_clk;
  orthosie_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (tail_valid | merge_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_sof   <= 1'b0;
      merge_repl  <= 8'd0;
    end else begin
      merge_valid <= tail_valid;
      merge_sof   <= tail_sof;
      merge_repl  <= beat_repl;
    end
  end

  always @(posedge merge_clk) begin
    merge_data <= {high_data, low_data};
  end

  // Output register (e13)
  wire output_clk;
  orthosie_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (merge_valid | cln_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n) begin
      cln_valid <= 1'b0;
      cln_sof   <= 1'b0;
      cln_repl  <= 8'd0;
    end else begin
      cln_valid <= merge_valid;
      cln_sof   <= merge_sof;
      cln_repl  <= merge_repl;
    end
  end

  always @(posedge output_clk) begin
    cln_data <= merge_data;
  end

  // =========================================================================
  // Per-channel counters
  // =========================================================================

  wire [15:0] channel_flag = tail_odd ? {beat_repl, 8'd0} : {8'd0, beat_repl};

  // The counters run one cycle behind the merge, from registered flags,
  // because the slice outputs arrive late over the long wires to the strip.
  reg  [15:0] count_flag;
  reg         count_valid;
  reg         count_sof;
  reg         count_end_after;
  reg         count_end;

  wire count_stage_clk;
  orthosie_clock_gate u_count_stage_gate (
    .clk         (core_clk),
    .enable      (tail_valid | count_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_stage_clk)
  );

  always @(posedge count_stage_clk) begin
    if (!rst_n) begin
      count_valid     <= 1'b0;
      count_end       <= 1'b0;
    end else begin
      count_valid     <= tail_valid;
      count_end       <= chirp_end;
    end
  end

  always @(posedge count_stage_clk) begin
    count_flag      <= channel_flag;
    count_sof       <= tail_sof;
    count_end_after <= tail_end_after;
  end

  reg  [9:0] count          [0:15];
  reg  [9:0] count_readout  [0:15];
  wire [9:0] count_next     [0:15];

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_count
      assign count_next[channel] = (count_sof ? 10'd0 : count[channel]) + {9'd0, count_flag[channel]};
      assign count_words[16*channel +: 16] = {6'd0, count_readout[channel]};
    end
  endgenerate

  // =========================================================================
  // Mask word packing
  // =========================================================================

  reg  [63:0] word;
  reg         word_dirty;
  reg  [6:0]  word_index;
  reg         word_buffer;
  reg         buffer_select;
  reg  [8:0]  chirp_last_bin;
  reg  [3:0]  chirp_enable;

  wire        beat_buffer = tail_sof ? !buffer_select : buffer_select;
  wire [63:0] placed      = {48'd0, channel_flag} << {tail_bin[1:0], 4'b0000};
  wire        word_first  = !tail_odd & (tail_bin[1:0] == 2'b00);
  wire        word_full   = tail_odd & (tail_bin[1:0] == 2'b11);
  wire [63:0] word_bits   = (word_first ? 64'd0 : word) | placed;

  // A chirp that ends by start of chirp still holds its last, partial word
  wire flush_word = tail_end_before & word_dirty;
  wire close_word = tail_valid & (word_full | tail_end_after);

  assign mask_write      = flush_word | close_word;
  assign mask_write_addr = flush_word ? {word_buffer, word_index} : {beat_buffer, tail_bin[8:2]};
  assign mask_write_data = flush_word ? word : word_bits;

  wire chirp_clk;
  orthosie_clock_gate u_chirp_gate (
    .clk         (core_clk),
    .enable      (tail_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chirp_clk)
  );

  integer index;

  always @(posedge chirp_clk) begin
    if (!rst_n) begin
      word_dirty    <= 1'b0;
      buffer_select <= 1'b0;
    end else begin
      word_dirty    <= !(word_full | tail_end_after);
      buffer_select <= beat_buffer;
    end
  end

  always @(posedge chirp_clk) begin
    word           <= word_bits;
    word_index     <= tail_bin[8:2];
    word_buffer    <= beat_buffer;
    chirp_last_bin <= tail_bin;
    if (tail_sof) begin
      chirp_enable <= tail_enable;
    end
  end

  wire count_clk;
  orthosie_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      count[index] <= count_next[index];
    end
  end

  // =========================================================================
  // Chirp end
  // =========================================================================

  assign chirp_end = tail_end_before | tail_end_after;

  wire readout_clk;
  orthosie_clock_gate u_readout_gate (
    .clk         (core_clk),
    .enable      (count_end | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always @(posedge readout_clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      count_readout[index] <= count_end_after ? count_next[index] : count[index];
    end
  end

  // Discards are counted in the order in which they reach the merge
  reg [15:0] discards;

  wire discard_clk;
  orthosie_clock_gate u_discard_gate (
    .clk         (core_clk),
    .enable      (tail_discard | chirp_end | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always @(posedge discard_clk) begin
    if (!rst_n) begin
      discards <= 16'd0;
    end else if (chirp_end) begin
      discards <= 16'd0;
    end else if (discards != 16'hffff) begin
      discards <= discards + 16'd1;
    end
  end

  assign end_last_bin = tail_end_after ? tail_bin : chirp_last_bin;
  assign end_enable   = chirp_enable;
  assign end_discards = discards;
  assign end_buffer   = buffer_select;

endmodule
