// ===========================================================================
// orthosie_slice.v : four-channel canceller slice with its state macros
// ===========================================================================

module orthosie_slice #(
  parameter LANES = 2
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         in_wake,
  input  wire         in_valid,
  input  wire         in_sof,
  input  wire [8:0]   in_bin,
  input  wire [127:0] in_data,
  input  wire [31:0]  in_thr,
  input  wire         in_end,
  input  wire         cfg_clear,
  input  wire [3:0]   cfg_lms_shift,
  input  wire [3:0]   cfg_ref_shift,
  input  wire [15:0]  cfg_ref_floor,
  output reg          out_valid,
  output reg  [127:0] out_data,
  output reg  [3:0]   out_repl,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam CHANNELS = 4 / LANES;

  // Edges from the boundary register to a channel's write-back decision
  localparam FLUSH_DELAY = 12 - CHANNELS;
  localparam END_TAPS    = FLUSH_DELAY + CHANNELS - 1;

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

  // -------------------------------------------------------------------------
  // Reset, wake and root clock gate
  // -------------------------------------------------------------------------

  reg  rst_n_q;
  reg  wake_q;
  reg  busy_q;
  wire busy_next;
  wire reset = ~rst_n_q;
  wire clk;

  always @(posedge core_clk) begin
    rst_n_q <= rst_n;
    wake_q  <= in_wake;
    busy_q  <= busy_next;
  end

  orthosie_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (wake_q | busy_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // -------------------------------------------------------------------------
  // Primed length and state read request
  // -------------------------------------------------------------------------

  reg  [8:0] primed_pairs;
  reg  [8:0] pairs_written;

  // Terms from registers only, so the ports pass few gates to the flops
  wire [8:0] pairs_next    = pairs_written + 9'd1;
  wire [8:0] raised_plain  = (pairs_written > primed_pairs) ? pairs_written : primed_pairs;
  wire [8:0] raised_closed = (pairs_next > primed_pairs) ? pairs_next : primed_pairs;
  wire       primed_empty  = (primed_pairs == 9'd0);
  wire       written_empty = (pairs_written == 9'd0);

  wire       chirp_start   = in_valid & in_sof;
  wire       even_arrival  = in_valid & ~in_bin[0];
  wire       pair_closed   = in_valid & ~in_sof & in_bin[0];
  wire [8:0] primed_raised = pair_closed ? raised_closed : raised_plain;
  wire [8:0] primed_ended  = in_end ? primed_raised : primed_pairs;
  wire       start_priming = cfg_clear | (primed_empty & (written_empty | ~in_end));
  wire       bin_priming   = in_sof ? start_priming : ({1'b0, in_bin[8:1]} >= primed_pairs);
  wire       read_request  = even_arrival & ~bin_priming;

  wire clk_primed;

  orthosie_clock_gate u_gate_primed (
    .clk         (clk),
    .enable      (in_valid | in_end | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_primed)
  );

  always @(posedge clk_primed) begin
    if (reset) begin
      primed_pairs  <= 9'd0;
      pairs_written <= 9'd0;
    end else begin
      if (chirp_start & cfg_clear)
        primed_pairs <= 9'd0;
      else
        primed_pairs <= primed_ended;

      if (chirp_start)
        pairs_written <= 9'd0;
      else if (pair_closed)
        pairs_written <= pairs_next;
    end
  end

  // -------------------------------------------------------------------------
  // Input boundary register
  // -------------------------------------------------------------------------

  reg          valid_3;
  reg          read_3;
  reg  [127:0] data_3;
  reg  [8:0]   bin_3;
  reg          sof_3;
  reg          priming_3;
  reg  [3:0]   lms_shift_3;
  reg  [3:0]   ref_shift_3;
  reg  [15:0]  ref_floor_3;

  wire clk_beat;
  wire clk_params;

  always @(posedge clk) begin
    valid_3 <= ~reset & in_valid;
    read_3  <= ~reset & read_request;
  end

  orthosie_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always @(posedge clk_beat) begin
    data_3    <= in_data;
    bin_3     <= in_bin;
    sof_3     <= in_sof;
    priming_3 <= bin_priming;
  end

  orthosie_clock_gate u_gate_params (
    .clk         (clk),
    .enable      (chirp_start | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_params)
  );

  always @(posedge clk_params) begin
    if (reset) begin
      lms_shift_3 <= 4'd8;
      ref_shift_3 <= 4'd6;
      ref_floor_3 <= 16'd1;
    end else begin
      lms_shift_3 <= cfg_lms_shift;
      ref_shift_3 <= cfg_ref_shift;
      ref_floor_3 <= cfg_ref_floor;
    end
  end

  // -------------------------------------------------------------------------
  // Threshold register and read return
  // -------------------------------------------------------------------------

  // in_thr carries pair k one cycle after bin 2k, so it is taken one edge
  // after the beat half and held for bin 2k+1.
  reg         valid_4;
  reg         read_4;
  reg  [31:0] thr_4;

  wire clk_thr;

  always @(posedge clk) begin
    valid_4 <= ~reset & valid_3;
    read_4  <= ~reset & read_3;
  end

  orthosie_clock_gate u_gate_thr (
    .clk         (clk),
    .enable      ((valid_3 & ~bin_3[0]) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_thr)
  );

  always @(posedge clk_thr) begin
    thr_4 <= in_thr;
  end

  // -------------------------------------------------------------------------
  // Slot control for the lanes
  // -------------------------------------------------------------------------

  reg                valid_5;
  reg  [7:0]         addr_5;
  reg                odd_5;
  reg                priming_5;
  reg                sof_5;
  reg  [15:0]        thr_5;
  reg  [3:0]         lms_shift_5;
  reg  [3:0]         ref_shift_5;
  reg  [15:0]        ref_floor_5;
  reg  [CHANNELS-1:0] slot_select;

  wire clk_slot;

  always @(posedge clk) begin
    valid_5 <= ~reset & valid_4;
  end

  orthosie_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (valid_4 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always @(posedge clk_slot) begin
    addr_5      <= bin_3[8:1];
    odd_5       <= bin_3[0];
    priming_5   <= priming_3;
    sof_5       <= sof_3;
    thr_5       <= bin_3[0] ? thr_4[31:16] : thr_4[15:0];
    lms_shift_5 <= lms_shift_3;
    ref_shift_5 <= ref_shift_3;
    ref_floor_5 <= ref_floor_3;
  end

  // Channel c of a beat half enters the lane c cycles after the first.
  reg  [CHANNELS-1:1] slot_trail;
  integer s;

  always @(posedge clk) begin
    for (s = 1; s < CHANNELS; s = s + 1) begin
      slot_trail[s] <= ~reset & slot_select[s-1];
    end
  end

  always @* begin
    slot_select = {slot_trail, valid_5};
  end

  // -------------------------------------------------------------------------
  // Chirp end timing
  // -------------------------------------------------------------------------

  // Tap 0 is the boundary register of in_end, tap n lags it by n edges.
  reg  [END_TAPS-1:0] end_taps;
  reg  [2:0]          end_sof_taps;
  integer e;

  always @(posedge clk) begin
    end_taps[0]     <= ~reset & in_end;
    end_sof_taps[0] <= ~reset & in_end & chirp_start;
    for (e = 1; e < END_TAPS; e = e + 1) begin
      end_taps[e] <= ~reset & end_taps[e-1];
    end
    end_sof_taps[1] <= ~reset & end_sof_taps[0];
    end_sof_taps[2] <= ~reset & end_sof_taps[1];
  end

  // Keep the odd half of the last word read before the next chirp's first
  // read replaces it. With a start of chirp in the same cycle that read
  // lands one edge earlier, so the copy is taken one edge earlier too.
  wire                keep_load = end_sof_taps[1] | (end_taps[2] & ~end_sof_taps[2]);
  wire [CHANNELS-1:0] end_flush = end_taps[END_TAPS-1 -: CHANNELS];

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  wire [LANES-1:0]   lane_busy;
  wire [LANES-1:0]   lane_result_valid;
  wire [127:0]       lane_result_data;
  wire [3:0]         lane_result_repl;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      orthosie_lane #(
        .CHANNELS (CHANNELS)
      ) u_lane (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .beat_valid     (valid_3),
        .front_valid    (valid_4),
        .beat_data      (data_3[32*CHANNELS*l +: 32*CHANNELS]),
        .even_arrival   (even_arrival),
        .read_request   (read_request),
        .read_addr      (in_bin[8:1]),
        .read_return    (read_4),
        .slot_select    (slot_select),
        .slot_addr      (addr_5),
        .slot_odd       (odd_5),
        .slot_priming   (priming_5),
        .slot_sof       (sof_5),
        .slot_threshold (thr_5),
        .slot_lms_shift (lms_shift_5),
        .slot_ref_shift (ref_shift_5),
        .slot_ref_floor (ref_floor_5),
        .keep_load      (keep_load),
        .end_flush      (end_flush),
        .result_valid   (lane_result_valid[l]),
        .result_data    (lane_result_data[32*CHANNELS*l +: 32*CHANNELS]),
        .result_repl    (lane_result_repl[CHANNELS*l +: CHANNELS]),
        .busy           (lane_busy[l])
      );
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Output boundary register
  // -------------------------------------------------------------------------

  wire clk_out;

  always @(posedge clk) begin
    out_valid <= ~reset & lane_result_valid[0];
  end

  orthosie_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (lane_result_valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always @(posedge clk_out) begin
    out_data <= lane_result_data;
    out_repl <= lane_result_repl;
  end

  // -------------------------------------------------------------------------
  // Busy flag
  // -------------------------------------------------------------------------

  // Only next-state terms, so the root gate passes exactly the edges that
  // move work. Neither enable flop appears here.
  assign busy_next = ~reset & (in_valid | in_end | valid_3 | valid_4 | read_3
                   | (|slot_select) | (|end_taps) | (|lane_busy));

  wire unused_inputs = ^{scan_in, lane_result_valid};

endmodule
