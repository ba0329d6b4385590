// ===========================================================================
// orthosie.v : Orthosie-IMC interference canceller top level
// ===========================================================================

module orthosie (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cube_clk,
  input  wire         cube_rst_n,

  input  wire         fft_valid,
  input  wire         fft_cfg,
  input  wire         fft_sof,
  input  wire [255:0] fft_data,

  output wire         cln_valid,
  output wire         cln_sof,
  output wire [255:0] cln_data,
  output wire [7:0]   cln_repl,

  output wire         msk_valid,
  input  wire         msk_ready,
  output wire         msk_last,
  output wire [63:0]  msk_data,

  input  wire         cube_in_valid,
  input  wire [511:0] cube_in_data,
  output wire         cube_out_valid,
  output wire [511:0] cube_out_data,

  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // =========================================================================
  // Resets
  // =========================================================================

  wire core_rst_sync_n;
  wire cube_rst_sync_n;

  orthosie_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_sync_n)
  );

  orthosie_sync u_cube_sync (
    .clk         (cube_clk),
    .rst_n_async (cube_rst_n),
    .rst_n_sync  (cube_rst_sync_n)
  );

  // =========================================================================
  // Input stage and threshold macro
  // =========================================================================

  wire         thr_ce;
  wire         thr_we;
  wire [7:0]   thr_addr;
  wire [31:0]  thr_wdata;
  wire [31:0]  thr_rdata;

  wire [3:0]   slice_wake;
  wire [3:0]   slice_valid;
  wire [3:0]   slice_sof;
  wire [3:0]   slice_end;
  wire [8:0]   slice_bin;
  wire [127:0] slice_data_low;
  wire [127:0] slice_data_high;
  wire [31:0]  slice_thr;
  wire [3:0]   cfg_clear;
  wire [3:0]   cfg_lms_shift;
  wire [3:0]   cfg_ref_shift;
  wire [15:0]  cfg_ref_floor;

  wire         beat_valid;
  wire         beat_discard;
  wire         beat_sof;
  wire         beat_odd;
  wire [3:0]   beat_enable;
  wire         beat_end_before;
  wire         beat_end_after;
  wire [8:0]   beat_bin;

  orthosie_input u_input (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .fft_valid       (fft_valid),
    .fft_cfg         (fft_cfg),
    .fft_sof         (fft_sof),
    .fft_data        (fft_data),
    .thr_ce          (thr_ce),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_wdata       (thr_wdata),
    .thr_rdata       (thr_rdata),
    .slice_wake      (slice_wake),
    .slice_valid     (slice_valid),
    .slice_sof       (slice_sof),
    .slice_end       (slice_end),
    .slice_bin       (slice_bin),
    .slice_data_low  (slice_data_low),
    .slice_data_high (slice_data_high),
    .slice_thr       (slice_thr),
    .cfg_clear       (cfg_clear),
    .cfg_lms_shift   (cfg_lms_shift),
    .cfg_ref_shift   (cfg_ref_shift),
    .cfg_ref_floor   (cfg_ref_floor),
    .beat_valid      (beat_valid),
    .beat_discard    (beat_discard),
    .beat_sof        (beat_sof),
    .beat_odd        (beat_odd),
    .beat_enable     (beat_enable),
    .beat_end_before (beat_end_before),
    .beat_end_after  (beat_end_after),
    .beat_bin        (beat_bin)
  );

  orthosie_sram_256x32 u_thr_ram (
    .clk   (core_clk),
    .ce    (thr_ce),
    .we    (thr_we),
    .addr  (thr_addr),
    .wdata (thr_wdata),
    .rdata (thr_rdata)
  );

  // =========================================================================
  // Slices
  // =========================================================================

  wire [3:0]   slice_out_valid;
  wire [511:0] slice_out_data;
  wire [15:0]  slice_out_repl;

  orthosie_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_wake       (slice_wake[0]),
    .in_valid      (slice_valid[0]),
    .in_sof        (slice_sof[0]),
    .in_bin        (slice_bin),
    .in_data       (slice_data_low),
    .in_thr        (slice_thr),
    .in_end        (slice_end[0]),
    .cfg_clear     (cfg_clear[0]),
    .cfg_lms_shift (cfg_lms_shift),
    .cfg_ref_shift (cfg_ref_shift),
    .cfg_ref_floor (cfg_ref_floor),
    .out_valid     (slice_out_valid[0]),
    .out_data      (slice_out_data[127:0]),
    .out_repl      (slice_out_repl[3:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  orthosie_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_wake       (slice_wake[1]),
    .in_valid      (slice_valid[1]),
    .in_sof        (slice_sof[1]),
    .in_bin        (slice_bin),
    .in_data       (slice_data_high),
    .in_thr        (slice_thr),
    .in_end        (slice_end[1]),
    .cfg_clear     (cfg_clear[1]),
    .cfg_lms_shift (cfg_lms_shift),
    .cfg_ref_shift (cfg_ref_shift),
    .cfg_ref_floor (cfg_ref_floor),
    .out_valid     (slice_out_valid[1]),
    .out_data      (slice_out_data[255:128]),
    .out_repl      (slice_out_repl[7:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  orthosie_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_wake       (slice_wake[2]),
    .in_valid      (slice_valid[2]),
    .in_sof        (slice_sof[2]),
    .in_bin        (slice_bin),
    .in_data       (slice_data_low),
    .in_thr        (slice_thr),
    .in_end        (slice_end[2]),
    .cfg_clear     (cfg_clear[2]),
    .cfg_lms_shift (cfg_lms_shift),
    .cfg_ref_shift (cfg_ref_shift),
    .cfg_ref_floor (cfg_ref_floor),
    .out_valid     (slice_out_valid[2]),
    .out_data      (slice_out_data[383:256]),
    .out_repl      (slice_out_repl[11:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  orthosie_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_wake       (slice_wake[3]),
    .in_valid      (slice_valid[3]),
    .in_sof        (slice_sof[3]),
    .in_bin        (slice_bin),
    .in_data       (slice_data_high),
    .in_thr        (slice_thr),
    .in_end        (slice_end[3]),
    .cfg_clear     (cfg_clear[3]),
    .cfg_lms_shift (cfg_lms_shift),
    .cfg_ref_shift (cfg_ref_shift),
    .cfg_ref_floor (cfg_ref_floor),
    .out_valid     (slice_out_valid[3]),
    .out_data      (slice_out_data[511:384]),
    .out_repl      (slice_out_repl[15:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top chains are stitched by the flow after placement
  assign scan_out[19:16] = 4'b0000;

  // =========================================================================
  // Merge and output
  // =========================================================================

  wire         mask_write;
  wire [7:0]   mask_write_addr;
  wire [63:0]  mask_write_data;
  wire         chirp_end;
  wire [8:0]   end_last_bin;
  wire [3:0]   end_enable;
  wire [15:0]  end_discards;
  wire         end_buffer;
  wire [255:0] count_words;

  orthosie_merge u_merge (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_discard    (beat_discard),
    .beat_sof        (beat_sof),
    .beat_odd        (beat_odd),
    .beat_enable     (beat_enable),
    .beat_end_before (beat_end_before),
    .beat_end_after  (beat_end_after),
    .beat_bin        (beat_bin),
    .slice_out_valid (slice_out_valid),
    .slice_out_data  (slice_out_data),
    .slice_out_repl  (slice_out_repl),
    .cln_valid       (cln_valid),
    .cln_sof         (cln_sof),
    .cln_data        (cln_data),
    .cln_repl        (cln_repl),
    .mask_write      (mask_write),
    .mask_write_addr (mask_write_addr),
    .mask_write_data (mask_write_data),
    .chirp_end       (chirp_end),
    .end_last_bin    (end_last_bin),
    .end_enable      (end_enable),
    .end_discards    (end_discards),
    .end_buffer      (end_buffer),
    .count_words     (count_words)
  );

  // =========================================================================
  // Mask port and mask macro
  // =========================================================================

  wire         mask_ce;
  wire         mask_we;
  wire [7:0]   mask_addr;
  wire [63:0]  mask_wdata;
  wire [63:0]  mask_rdata;

  orthosie_mask u_mask (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .mask_write      (mask_write),
    .mask_write_addr (mask_write_addr),
    .mask_write_data (mask_write_data),
    .chirp_end       (chirp_end),
    .end_last_bin    (end_last_bin),
    .end_enable      (end_enable),
    .end_discards    (end_discards),
    .end_buffer      (end_buffer),
    .count_words     (count_words),
    .ram_ce          (mask_ce),
    .ram_we          (mask_we),
    .ram_addr        (mask_addr),
    .ram_wdata       (mask_wdata),
    .ram_rdata       (mask_rdata),
    .msk_ready       (msk_ready),
    .msk_valid       (msk_valid),
    .msk_last        (msk_last),
    .msk_data        (msk_data)
  );

  orthosie_sram_256x64 u_mask_ram (
    .clk   (core_clk),
    .ce    (mask_ce),
    .we    (mask_we),
    .addr  (mask_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  // =========================================================================
  // Pass-through
  // =========================================================================

  wire         cube_mid_valid;
  wire [511:0] cube_mid_data;

  orthosie_cube_stage u_cube_stage0 (
    .cube_clk  (cube_clk),
    .rst_n     (cube_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (cube_in_valid),
    .in_data   (cube_in_data),
    .out_valid (cube_mid_valid),
    .out_data  (cube_mid_data)
  );

  orthosie_cube_stage u_cube_stage1 (
    .cube_clk  (cube_clk),
    .rst_n     (cube_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (cube_mid_valid),
    .in_data   (cube_mid_data),
    .out_valid (cube_out_valid),
    .out_data  (cube_out_data)
  );

endmodule
