// ===========================================================================
// orthosie_input.v : input register, packet decode and chirp tracking
// ===========================================================================

module orthosie_input (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         fft_valid,
  input  wire         fft_cfg,
  input  wire         fft_sof,
  input  wire [255:0] fft_data,

  output reg          thr_ce,
  output reg          thr_we,
  output reg  [7:0]   thr_addr,
  output wire [31:0]  thr_wdata,
  input  wire [31:0]  thr_rdata,

  output reg  [3:0]   slice_wake,
  output reg  [3:0]   slice_valid,
  output reg  [3:0]   slice_sof,
  output reg  [3:0]   slice_end,
  output reg  [8:0]   slice_bin,
  output reg  [127:0] slice_data_low,
  output reg  [127:0] slice_data_high,
  output reg  [31:0]  slice_thr,
  output reg  [3:0]   cfg_clear,
  output reg  [3:0]   cfg_lms_shift,
  output reg  [3:0]   cfg_ref_shift,
  output reg  [15:0]  cfg_ref_floor,

  output reg          beat_valid,
  output reg          beat_discard,
  output reg          beat_sof,
  output reg          beat_odd,
  output reg  [3:0]   beat_enable,
  output reg          beat_end_before,
  output reg          beat_end_after,
  output reg  [8:0]   beat_bin
);

  // =========================================================================
  // State
  // =========================================================================

  // Input register (e1)
  reg         in_valid;
  reg         in_cfg;
  reg         in_sof;
  reg [127:0] in_low;
  reg [127:0] in_high;
  reg         thr_read;

  // Staged configuration
  reg [3:0]   staged_enable;
  reg [3:0]   staged_lms_shift;
  reg [3:0]   staged_ref_shift;
  reg [15:0]  staged_ref_floor;
  reg [8:0]   staged_last_bin;
  reg         staged_clear;

  // Chirp tracking
  reg         chirp_open;
  reg         next_odd;
  reg [8:0]   next_bin;
  reg [3:0]   active_enable;
  reg [8:0]   active_last_bin;
  reg [3:0]   clear_due;

  // Chirp state from before a start of chirp that turned out lone
  reg         lone_start;
  reg         saved_open;
  reg [3:0]   saved_enable;
  reg [8:0]   saved_last_bin;
  reg         saved_clear;
  reg [3:0]   saved_clear_due;

  // =========================================================================
  // Packet decode
  // =========================================================================

  wire [7:0]  packet_opcode  = in_low[7:0];
  wire [7:0]  packet_address = in_low[15:8];
  wire [31:0] packet_value   = in_low[63:32];

  wire packet         = in_valid & in_cfg;
  wire register_write = packet & (packet_opcode == 8'h01);
  wire clear_packet   = packet & (packet_opcode == 8'h03);

  wire write_slice_en   = register_write & (packet_address == 8'h00);
  wire write_lms_shift  = register_write & (packet_address == 8'h01);
  wire write_ref_shift  = register_write & (packet_address == 8'h02);
  wire write_ref_floor  = register_write & (packet_address == 8'h03);
  wire write_chirp_bins = register_write & (packet_address == 8'h04);

  // Register value limits
  wire [9:0]  bins_value  = packet_value[9:0];
  wire [8:0]  bins_last   = (bins_value < 10'd16)  ? 9'd15 :
                            (bins_value > 10'd512) ? 9'd511 :
                            bins_value[8:0] - 9'd1;
  wire [15:0] floor_value = (packet_value[15:0] == 16'd0) ? 16'd1 : packet_value[15:0];

  // A start of chirp in the very next cycle must already see this packet
  wire [3:0] staged_enable_next = write_slice_en ? packet_value[3:0] : staged_enable;

  // =========================================================================
  // Beat in the input register
  // =========================================================================

  // The tracking registers take every beat, lone or not, which keeps the
  // port term off them. A lone start of chirp is undone here, one cycle
  // later, from the saved copy.
  wire       open_now     = lone_start ? saved_open : chirp_open;
  wire [3:0] enable_now   = lone_start ? saved_enable : active_enable;
  wire [8:0] last_bin_now = lone_start ? saved_last_bin : active_last_bin;
  wire       clear_staged = lone_start ? saved_clear : staged_clear;
  wire [3:0] due_now      = lone_start ? saved_clear_due : clear_due;

  wire       in_data_beat = in_valid & !in_cfg;
  wire       in_odd       = !in_sof & next_odd;
  wire [8:0] in_bin       = in_sof ? 9'd0 : next_bin;
  wire       in_open      = in_data_beat & (in_sof | open_now);
  wire       in_last      = in_odd & (in_bin == last_bin_now);

  // Outcomes unless the beat is lone
  wire keep_start      = in_open & in_sof;
  wire keep_end_before = keep_start & open_now;
  wire end_after       = in_open & in_last;

  // Lone even beat: the next beat, now on the ports, starts a chirp. The
  // port term is applied last because the input budget leaves little time.
  wire port_data = fft_valid & !fft_cfg;
  wire port_sof  = port_data & fft_sof;
  wire lone      = in_open & !in_odd & port_sof;

  wire accept     = in_open & !lone;
  wire discard    = (in_data_beat & !in_open) | lone;
  wire start      = keep_start & !lone;
  wire end_before = keep_end_before & !lone;

  wire [3:0] beat_enables = in_sof ? staged_enable : enable_now;

  // =========================================================================
  // Tracking after this beat
  // =========================================================================

  wire       open_ahead   = (in_open & in_sof) ? 1'b1 :
                            (in_open & in_last) ? 1'b0 :
                            open_now;
  wire       odd_ahead    = in_open ? !in_odd : next_odd;
  wire [8:0] bin_ahead    = (in_open & in_odd) ? in_bin + 9'd1 :
                            in_open ? in_bin :
                            next_bin;
  wire [3:0] enable_ahead = (in_open & in_sof) ? staged_enable : enable_now;
  wire [8:0] last_ahead   = (in_open & in_sof) ? staged_last_bin : last_bin_now;

  // =========================================================================
  // Look-ahead for the beat on the ports
  // =========================================================================

  // Next beat when it is not a start of chirp
  wire       ahead_pair  = open_ahead & !odd_ahead & !bin_ahead[0] & (|enable_ahead);
  wire       ahead_last  = open_ahead & odd_ahead & (bin_ahead == last_ahead);
  wire [3:0] ahead_halves = odd_ahead ? {enable_ahead[3:2], 2'b00} : {2'b00, enable_ahead[1:0]};
  wire [3:0] ahead_wake  = ({4{open_ahead}} & ahead_halves) | ({4{ahead_last}} & enable_ahead);

  // Next beat when it starts a chirp. Every slice of the current chirp is
  // woken for its end, whether or not a chirp is open.
  wire [3:0] start_wake  = {2'b00, staged_enable_next[1:0]} | enable_now;

  wire [3:0] wake_next       = !port_data ? 4'b0000 : fft_sof ? start_wake : ahead_wake;
  wire       thr_write_next  = fft_valid & fft_cfg & (fft_data[7:0] == 8'h02);
  wire       thr_read_next   = port_data & (fft_sof ? (|staged_enable_next) : ahead_pair);
  wire [7:0] thr_read_addr   = bin_ahead[8:1] & {8{!fft_sof}};

  // Halves of disabled slices are not captured
  wire low_wanted  = fft_sof ? staged_enable_next[0] :
                     (open_ahead & (odd_ahead ? enable_ahead[2] : enable_ahead[0]));
  wire high_wanted = fft_sof ? staged_enable_next[1] :
                     (open_ahead & (odd_ahead ? enable_ahead[3] : enable_ahead[1]));
  wire capture_low  = fft_valid & (fft_cfg | low_wanted);
  wire capture_high = port_data & high_wanted;

  // =========================================================================
  // Input register (e1)
  // =========================================================================

  // Valid tracking of the input stage, ungated
  always @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      slice_wake <= 4'b0000;
      thr_ce     <= 1'b0;
      thr_we     <= 1'b0;
      thr_read   <= 1'b0;
    end else begin
      in_valid   <= fft_valid;
      slice_wake <= wake_next;
      thr_ce     <= thr_write_next | thr_read_next;
      thr_we     <= thr_write_next;
      thr_read   <= thr_ce & !thr_we;
    end
  end

  wire beat_clk;
  orthosie_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (fft_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    in_cfg   <= fft_cfg;
    in_sof   <= fft_sof;
    thr_addr <= fft_cfg ? fft_data[15:8] : thr_read_addr;
  end

  wire low_clk;
  orthosie_clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (capture_low | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always @(posedge low_clk) begin
    in_low <= fft_data[127:0];
  end

  wire high_clk;
  orthosie_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (capture_high | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge high_clk) begin
    in_high <= fft_data[255:128];
  end

  // Threshold write data comes straight from the input register
  assign thr_wdata = packet_value;

  // Threshold word of the pair (e3)
  wire thr_clk;
  orthosie_clock_gate u_thr_gate (
    .clk         (core_clk),
    .enable      (thr_read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (thr_clk)
  );

  always @(posedge thr_clk) begin
    slice_thr <= thr_rdata;
  end

  // =========================================================================
  // Configuration and chirp tracking (e2)
  // =========================================================================

  wire [3:0] newly_enabled = staged_enable & ~enable_now;
  wire [3:0] clear_now     = due_now | ({4{keep_start}} & ({4{clear_staged}} | newly_enabled));

  wire [3:0] keep_valid;
  assign keep_valid[0] = in_open & !in_odd & beat_enables[0];
  assign keep_valid[1] = in_open & !in_odd & beat_enables[1];
  assign keep_valid[2] = in_open & in_odd & beat_enables[2];
  assign keep_valid[3] = in_open & in_odd & beat_enables[3];

  wire [3:0] keep_sof   = keep_valid & {4{in_bin == 9'd0}};
  wire [3:0] lone_mask  = {2'b11, {2{!lone}}};
  wire [3:0] valid_next = keep_valid & lone_mask;
  wire [3:0] sof_next   = keep_sof & lone_mask;
  wire [3:0] end_next   = {4{end_before | end_after}} & enable_now;

  wire track_clk;
  orthosie_clock_gate u_track_gate (
    .clk         (core_clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always @(posedge track_clk) begin
    if (!rst_n) begin
      staged_enable    <= 4'hf;
      staged_lms_shift <= 4'd8;
      staged_ref_shift <= 4'd6;
      staged_ref_floor <= 16'd1;
      staged_last_bin  <= 9'd511;
      staged_clear     <= 1'b0;
      chirp_open       <= 1'b0;
      next_odd         <= 1'b0;
      next_bin         <= 9'd0;
      active_enable    <= 4'hf;
      active_last_bin  <= 9'd511;
      clear_due        <= 4'b0000;
      lone_start       <= 1'b0;
    end else begin
      if (write_slice_en) begin
        staged_enable <= packet_value[3:0];
      end
      if (write_lms_shift) begin
        staged_lms_shift <= packet_value[3:0];
      end
      if (write_ref_shift) begin
        staged_ref_shift <= packet_value[3:0];
      end
      if (write_ref_floor) begin
        staged_ref_floor <= floor_value;
      end
      if (write_chirp_bins) begin
        staged_last_bin <= bins_last;
      end

      if (clear_packet) begin
        staged_clear <= 1'b1;
      end else if (keep_start) begin
        staged_clear <= 1'b0;
      end else begin
        staged_clear <= clear_staged;
      end

      chirp_open      <= open_ahead;
      next_odd        <= odd_ahead;
      next_bin        <= bin_ahead;
      active_enable   <= enable_ahead;
      active_last_bin <= last_ahead;
      clear_due       <= clear_now & ~keep_sof;
      lone_start      <= keep_start & lone;
    end
  end

  always @(posedge track_clk) begin
    if (keep_start) begin
      saved_open      <= open_now;
      saved_enable    <= enable_now;
      saved_last_bin  <= last_bin_now;
      saved_clear     <= clear_staged;
      saved_clear_due <= due_now;
    end
  end

  // =========================================================================
  // Distribution register (e2)
  // =========================================================================

  wire distribution_busy = (|slice_valid) | (|slice_end) | beat_valid | beat_discard;

  wire control_clk;
  orthosie_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (in_valid | distribution_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      slice_valid     <= 4'b0000;
      slice_sof       <= 4'b0000;
      slice_end       <= 4'b0000;
      beat_valid      <= 1'b0;
      beat_discard    <= 1'b0;
      beat_sof        <= 1'b0;
      beat_end_before <= 1'b0;
      beat_end_after  <= 1'b0;
    end else begin
      slice_valid     <= valid_next;
      slice_sof       <= sof_next;
      slice_end       <= end_next;
      beat_valid      <= accept;
      beat_discard    <= discard;
      beat_sof        <= start;
      beat_end_before <= end_before;
      beat_end_after  <= end_after;
    end
  end

  always @(posedge control_clk) begin
    slice_bin   <= in_bin;
    beat_odd    <= in_odd;
    beat_enable <= beat_enables;
    beat_bin    <= in_bin;
  end

  wire send_low_clk;
  orthosie_clock_gate u_send_low_gate (
    .clk         (core_clk),
    .enable      (valid_next[0] | valid_next[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_low_clk)
  );

  always @(posedge send_low_clk) begin
    slice_data_low <= in_low;
  end

  wire send_high_clk;
  orthosie_clock_gate u_send_high_gate (
    .clk         (core_clk),
    .enable      (valid_next[1] | valid_next[3] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_high_clk)
  );

  always @(posedge send_high_clk) begin
    slice_data_high <= in_high;
  end

  // Chirp parameters, taken by each slice with its first beat half
  wire parameter_clk;
  orthosie_clock_gate u_parameter_gate (
    .clk         (core_clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always @(posedge parameter_clk) begin
    cfg_lms_shift <= staged_lms_shift;
    cfg_ref_shift <= staged_ref_shift;
    cfg_ref_floor <= staged_ref_floor;
  end

  // A slice that misses bin 0 of a chirp keeps its clear for the next one
  wire clear_clk;
  orthosie_clock_gate u_clear_gate (
    .clk         (core_clk),
    .enable      ((|sof_next) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always @(posedge clear_clk) begin
    cfg_clear <= clear_now;
  end

endmodule
