// ===========================================================================
// orthosie_lane.v : canceller lane, channels processed one per cycle
// ===========================================================================

module orthosie_lane #(
  parameter CHANNELS = 2
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  input  wire                   beat_valid,
  input  wire                   front_valid,
  input  wire [32*CHANNELS-1:0] beat_data,

  input  wire                   even_arrival,
  input  wire                   read_request,
  input  wire [7:0]             read_addr,
  input  wire                   read_return,

  input  wire [CHANNELS-1:0]    slot_select,
  input  wire [7:0]             slot_addr,
  input  wire                   slot_odd,
  input  wire                   slot_priming,
  input  wire                   slot_sof,
  input  wire [15:0]            slot_threshold,
  input  wire [3:0]             slot_lms_shift,
  input  wire [3:0]             slot_ref_shift,
  input  wire [15:0]            slot_ref_floor,

  input  wire                   keep_load,
  input  wire [CHANNELS-1:0]    end_flush,

  output wire                   result_valid,
  output wire [32*CHANNELS-1:0] result_data,
  output wire [CHANNELS-1:0]    result_repl,
  output wire                   busy
);

  // Two channels leave room for a select stage and a saturation stage.
  // Four channels fold both away to meet the same port-to-port latency.
  localparam STAGED = (CHANNELS == 2);

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function [15:0] saturate19;
    input [18:0] value;
    begin
      if (value[18:15] == {4{value[18]}})
        saturate19 = value[15:0];
      else if (value[18])
        saturate19 = 16'h8000;
      else
        saturate19 = 16'h7fff;
    end
  endfunction

  function [15:0] magnitude_abs;
    input [15:0] value;
    begin
      if (value[15])
        magnitude_abs = ~value + 16'd1;
      else
        magnitude_abs = value;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Bank clock gates
  // -------------------------------------------------------------------------

  wire clk_magnitude;
  wire clk_front;
  wire clk_word;
  wire clk_keep;

  orthosie_clock_gate u_gate_magnitude (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_magnitude)
  );

  orthosie_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  orthosie_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_return | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  orthosie_clock_gate u_gate_keep (
    .clk         (clk),
    .enable      (keep_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_keep)
  );

  // -------------------------------------------------------------------------
  // Per-channel front, macros and write-back
  // -------------------------------------------------------------------------

  wire [32*CHANNELS-1:0]  front_x;
  wire [16*CHANNELS-1:0]  front_m;
  wire [128*CHANNELS-1:0] word_state;
  wire [32*CHANNELS-1:0]  word_ref;
  wire [CHANNELS-1:0]     channel_busy;
  wire [3*CHANNELS-1:0]   small_triple_low;

  reg                     u3_valid;
  reg  [CHANNELS-1:0]     u3_select;
  reg  [7:0]              u3_addr;
  reg                     u3_odd;
  reg                     u3_sof;
  reg  [63:0]             u3_state;
  reg  [15:0]             u3_ref;

  genvar c;
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel

      // Magnitude, max and min of |I| and |Q|
      wire [15:0] abs_i = magnitude_abs(beat_data[32*c +: 16]);
      wire [15:0] abs_q = magnitude_abs(beat_data[32*c+16 +: 16]);

      reg  [15:0] mag_large;
      reg  [15:0] mag_small;

      always @(posedge clk_magnitude) begin
        if (abs_i >= abs_q) begin
          mag_large <= abs_i;
          mag_small <= abs_q;
        end else begin
          mag_large <= abs_q;
          mag_small <= abs_i;
        end
      end

      // Magnitude sum and sample hold
      wire [17:0] small_triple = {2'b00, mag_small} + {1'b0, mag_small, 1'b0};

      assign small_triple_low[3*c +: 3] = small_triple[2:0];

      reg  [31:0] x_hold;
      reg  [15:0] m_hold;

      always @(posedge clk_front) begin
        x_hold <= beat_data[32*c +: 32];
        m_hold <= mag_large + {1'b0, small_triple[17:3]};
      end

      assign front_x[32*c +: 32] = x_hold;
      assign front_m[16*c +: 16] = m_hold;

      // State macros
      reg          req_ce;
      reg          req_we;
      reg  [7:0]   req_addr;
      reg  [127:0] req_state_wdata;
      reg  [31:0]  req_ref_wdata;
      wire [127:0] state_rdata;
      wire [31:0]  ref_rdata;

      orthosie_sram_256x128 u_state_ram (
        .clk   (clk),
        .ce    (req_ce),
        .we    (req_we),
        .addr  (req_addr),
        .wdata (req_state_wdata),
        .rdata (state_rdata)
      );

      orthosie_sram_256x32 u_ref_ram (
        .clk   (clk),
        .ce    (req_ce),
        .we    (req_we),
        .addr  (req_addr),
        .wdata (req_ref_wdata),
        .rdata (ref_rdata)
      );

      // Read data capture
      reg  [127:0] state_word;
      reg  [31:0]  ref_word;

      always @(posedge clk_word) begin
        state_word <= state_rdata;
        ref_word   <= ref_rdata;
      end

      assign word_state[128*c +: 128] = state_word;
      assign word_ref[32*c +: 32]     = ref_word;

      // Odd half kept for a chirp that ends on bin 2k
      reg  [63:0]  keep_state;
      reg  [15:0]  keep_ref;

      always @(posedge clk_keep) begin
        keep_state <= state_word[127:64];
        keep_ref   <= ref_word[31:16];
      end

      // Write-back decision
      wire slot_here   = u3_valid & u3_select[c];
      wire flush_first = end_flush[c] & (~slot_here | u3_sof);
      wire write_pair  = slot_here & u3_odd;
      wire write_tail  = slot_here & ~u3_odd & end_flush[c] & ~u3_sof;
      wire hold_new    = slot_here & ~u3_odd & ~write_tail;

      reg          held_valid;
      reg  [7:0]   held_addr;
      reg  [63:0]  held_state;
      reg  [15:0]  held_ref;

      wire write_held  = flush_first & held_valid;
      wire write_word  = write_pair | write_tail | write_held;

      wire         clk_held;
      wire         clk_buffer;
      wire         clk_request;

      orthosie_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (hold_new | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_held)
      );

      always @(posedge clk_held) begin
        held_addr  <= u3_addr;
        held_state <= u3_state;
        held_ref   <= u3_ref;
      end

      always @(posedge clk) begin
        if (reset)
          held_valid <= 1'b0;
        else if (hold_new)
          held_valid <= 1'b1;
        else if (write_pair | write_held)
          held_valid <= 1'b0;
      end

      // Write buffer
      reg          buffer_valid;
      reg  [7:0]   buffer_addr;
      reg  [127:0] buffer_state;
      reg  [31:0]  buffer_ref;

      // A write also yields to an even bin that is not read, so the address
      // select needs only in_valid and in_bin[0] from the ports.
      wire buffer_issue = buffer_valid & ~even_arrival;

      orthosie_clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (write_word | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_buffer)
      );

      always @(posedge clk_buffer) begin
        buffer_addr          <= write_held ? held_addr : u3_addr;
        buffer_state[63:0]   <= write_tail ? u3_state : held_state;
        buffer_state[127:64] <= write_pair ? u3_state : keep_state;
        buffer_ref[15:0]     <= write_tail ? u3_ref : held_ref;
        buffer_ref[31:16]    <= write_pair ? u3_ref : keep_ref;
      end

      wire buffer_valid_next = ~reset & (write_word | (buffer_valid & ~buffer_issue));

      always @(posedge clk) begin
        buffer_valid <= buffer_valid_next;
      end

      // Macro request, read first
      wire request_next = ~reset & (read_request | buffer_issue);

      orthosie_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (even_arrival | buffer_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_request)
      );

      always @(posedge clk) begin
        req_ce <= request_next;
      end

      always @(posedge clk_request) begin
        req_we          <= ~even_arrival;
        req_addr        <= even_arrival ? read_addr : buffer_addr;
        req_state_wdata <= buffer_state;
        req_ref_wdata   <= buffer_ref;
      end

      assign channel_busy[c] = buffer_valid_next | request_next;

    end
  endgenerate

  // -------------------------------------------------------------------------
  // Channel select
  // -------------------------------------------------------------------------

  reg  [31:0] select_x;
  reg  [15:0] select_m;
  reg  [31:0] select_p;
  reg  [31:0] select_w;
  reg  [15:0] select_ref;
  reg  [63:0] select_half;

  integer j;

  always @* begin
    select_x   = 32'd0;
    select_m   = 16'd0;
    select_p   = 32'd0;
    select_w   = 32'd0;
    select_ref = 16'd0;
    for (j = 0; j < CHANNELS; j = j + 1) begin
      select_half = slot_odd ? word_state[128*j+64 +: 64] : word_state[128*j +: 64];
      select_x    = select_x | (front_x[32*j +: 32] & {32{slot_select[j]}});
      select_m    = select_m | (front_m[16*j +: 16] & {16{slot_select[j]}});
      select_p    = select_p | (select_half[31:0] & {32{slot_select[j]}});
      select_w    = select_w | (select_half[63:32] & {32{slot_select[j]}});
      select_ref  = select_ref | ((slot_odd ? word_ref[32*j+16 +: 16] : word_ref[32*j +: 16]) & {16{slot_select[j]}});
    end
  end

  wire slot_valid = |slot_select;

  // -------------------------------------------------------------------------
  // Stage A, selected channel
  // -------------------------------------------------------------------------

  reg                a_valid;
  reg [CHANNELS-1:0] a_select;
  reg [7:0]          a_addr;
  reg                a_odd;
  reg                a_priming;
  reg                a_sof;
  reg [31:0]         a_x;
  reg [15:0]         a_m;
  reg [31:0]         a_p;
  reg [31:0]         a_w;
  reg [15:0]         a_ref;
  reg [15:0]         a_thr;
  reg [3:0]          a_lms_shift;
  reg [3:0]          a_ref_shift;
  reg [15:0]         a_ref_floor;

  generate
    if (STAGED) begin : g_stage_a
      wire clk_a;

      orthosie_clock_gate u_gate_a (
        .clk         (clk),
        .enable      (slot_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_a)
      );

      always @(posedge clk) begin
        a_valid <= ~reset & slot_valid;
      end

      always @(posedge clk_a) begin
        a_select    <= slot_select;
        a_addr      <= slot_addr;
        a_odd       <= slot_odd;
        a_priming   <= slot_priming;
        a_sof       <= slot_sof;
        a_x         <= select_x;
        a_m         <= select_m;
        a_p         <= select_p;
        a_w         <= select_w;
        a_ref       <= select_ref;
        a_thr       <= slot_threshold;
        a_lms_shift <= slot_lms_shift;
        a_ref_shift <= slot_ref_shift;
        a_ref_floor <= slot_ref_floor;
      end
    end else begin : g_bypass_a
      always @* begin
        a_valid     = slot_valid;
        a_select    = slot_select;
        a_addr      = slot_addr;
        a_odd       = slot_odd;
        a_priming   = slot_priming;
        a_sof       = slot_sof;
        a_x         = select_x;
        a_m         = select_m;
        a_p         = select_p;
        a_w         = select_w;
        a_ref       = select_ref;
        a_thr       = slot_threshold;
        a_lms_shift = slot_lms_shift;
        a_ref_shift = slot_ref_shift;
        a_ref_floor = slot_ref_floor;
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Stage B, half products and reference step
  // -------------------------------------------------------------------------

  // Each 16 by 16 product is split on the second operand, the low byte
  // unsigned and the high byte signed, and the halves are summed in stage C.
  wire signed [15:0] a_wi = a_w[15:0];
  wire signed [15:0] a_wq = a_w[31:16];

  wire signed [8:0]  a_pi_low  = {1'b0, a_p[7:0]};
  wire signed [7:0]  a_pi_high = a_p[15:8];
  wire signed [8:0]  a_pq_low  = {1'b0, a_p[23:16]};
  wire signed [7:0]  a_pq_high = a_p[31:24];

  wire signed [16:0] ref_diff = $signed({1'b0, a_m}) - $signed({1'b0, a_ref});
  wire signed [16:0] ref_step = ref_diff >>> a_ref_shift;

  reg                b_valid;
  reg [CHANNELS-1:0] b_select;
  reg [7:0]          b_addr;
  reg                b_odd;
  reg                b_priming;
  reg                b_sof;
  reg [31:0]         b_x;
  reg [15:0]         b_m;
  reg [31:0]         b_p;
  reg [31:0]         b_w;
  reg [15:0]         b_ref;
  reg [3:0]          b_lms_shift;
  reg [15:0]         b_ref_floor;

  reg signed [23:0]  b_wipi_low;
  reg signed [23:0]  b_wipi_high;
  reg signed [23:0]  b_wqpq_low;
  reg signed [23:0]  b_wqpq_high;
  reg signed [23:0]  b_wipq_low;
  reg signed [23:0]  b_wipq_high;
  reg signed [23:0]  b_wqpi_low;
  reg signed [23:0]  b_wqpi_high;
  reg [23:0]         b_tr_low;
  reg [23:0]         b_tr_high;

  reg signed [16:0]  b_ref_step;
  reg                b_ref_rise;
  reg [15:0]         b_ref_prime;

  wire clk_b;

  orthosie_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always @(posedge clk) begin
    b_valid <= ~reset & a_valid;
  end

  always @(posedge clk_b) begin
    b_select    <= a_select;
    b_addr      <= a_addr;
    b_odd       <= a_odd;
    b_priming   <= a_priming;
    b_sof       <= a_sof;
    b_x         <= a_x;
    b_m         <= a_m;
    b_p         <= a_p;
    b_w         <= a_w;
    b_ref       <= a_ref;
    b_lms_shift <= a_lms_shift;
    b_ref_floor <= a_ref_floor;

    b_wipi_low  <= a_wi * a_pi_low;
    b_wipi_high <= a_wi * a_pi_high;
    b_wqpq_low  <= a_wq * a_pq_low;
    b_wqpq_high <= a_wq * a_pq_high;
    b_wipq_low  <= a_wi * a_pq_low;
    b_wipq_high <= a_wi * a_pq_high;
    b_wqpi_low  <= a_wq * a_pi_low;
    b_wqpi_high <= a_wq * a_pi_high;
    b_tr_low    <= a_thr * a_ref[7:0];
    b_tr_high   <= a_thr * a_ref[15:8];

    b_ref_step  <= ref_step;
    b_ref_rise  <= ~ref_diff[16] & (|ref_diff);
    b_ref_prime <= (a_m > a_ref_floor) ? a_m : a_ref_floor;
  end

  // -------------------------------------------------------------------------
  // Stage C, complex sums, T times R and reference update
  // -------------------------------------------------------------------------

  wire signed [32:0] wipi = {b_wipi_high[23], b_wipi_high, 8'd0} + {{9{b_wipi_low[23]}}, b_wipi_low};
  wire signed [32:0] wqpq = {b_wqpq_high[23], b_wqpq_high, 8'd0} + {{9{b_wqpq_low[23]}}, b_wqpq_low};
  wire signed [32:0] wipq = {b_wipq_high[23], b_wipq_high, 8'd0} + {{9{b_wipq_low[23]}}, b_wipq_low};
  wire signed [32:0] wqpi = {b_wqpi_high[23], b_wqpi_high, 8'd0} + {{9{b_wqpi_low[23]}}, b_wqpi_low};

  wire signed [32:0] pi_sum = wipi - wqpq + 33'sd8192;
  wire signed [32:0] pq_sum = wipq + wqpi + 33'sd8192;
  wire [31:0]        tr_product = {b_tr_high, 8'd0} + {8'd0, b_tr_low};

  wire signed [16:0] ref_move = (b_ref_rise & ~(|b_ref_step)) ? 17'sd1 : b_ref_step;
  // The moved reference always lies between R and m, so 16 bits hold it.
  wire [15:0]        ref_sum   = b_ref + ref_move[15:0];
  wire [15:0]        ref_clean = (ref_sum > b_ref_floor) ? ref_sum : b_ref_floor;

  reg                c_valid;
  reg [CHANNELS-1:0] c_select;
  reg [7:0]          c_addr;
  reg                c_odd;
  reg                c_priming;
  reg                c_sof;
  reg [31:0]         c_x;
  reg [15:0]         c_m;
  reg [31:0]         c_p;
  reg [31:0]         c_w;
  reg [15:0]         c_ref;
  reg [15:0]         c_ref_update;
  reg [3:0]          c_lms_shift;
  reg [18:0]         c_pi_round;
  reg [18:0]         c_pq_round;
  reg [31:0]         c_tr;

  wire clk_c;

  orthosie_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (b_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  always @(posedge clk) begin
    c_valid <= ~reset & b_valid;
  end

  always @(posedge clk_c) begin
    c_select     <= b_select;
    c_addr       <= b_addr;
    c_odd        <= b_odd;
    c_priming    <= b_priming;
    c_sof        <= b_sof;
    c_x          <= b_x;
    c_m          <= b_m;
    c_p          <= b_p;
    c_w          <= b_w;
    c_ref        <= b_ref;
    c_ref_update <= b_priming ? b_ref_prime : ref_clean;
    c_lms_shift  <= b_lms_shift;
    c_pi_round   <= pi_sum[32:14];
    c_pq_round   <= pq_sum[32:14];
    c_tr         <= tr_product;
  end

  // -------------------------------------------------------------------------
  // Stage D, prediction saturation and corruption test
  // -------------------------------------------------------------------------

  wire [31:0] prediction = {saturate19(c_pq_round), saturate19(c_pi_round)};
  wire        corrupt    = {4'd0, c_m, 12'd0} > c_tr;

  reg                d_valid;
  reg [CHANNELS-1:0] d_select;
  reg [7:0]          d_addr;
  reg                d_odd;
  reg                d_priming;
  reg                d_sof;
  reg [31:0]         d_x;
  reg [31:0]         d_p;
  reg [31:0]         d_w;
  reg [15:0]         d_ref;
  reg [15:0]         d_ref_update;
  reg [3:0]          d_lms_shift;
  reg [31:0]         d_pred;
  reg                d_corrupt;

  generate
    if (STAGED) begin : g_stage_d
      wire clk_d;

      orthosie_clock_gate u_gate_d (
        .clk         (clk),
        .enable      (c_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_d)
      );

      always @(posedge clk) begin
        d_valid <= ~reset & c_valid;
      end

      always @(posedge clk_d) begin
        d_select     <= c_select;
        d_addr       <= c_addr;
        d_odd        <= c_odd;
        d_priming    <= c_priming;
        d_sof        <= c_sof;
        d_x          <= c_x;
        d_p          <= c_p;
        d_w          <= c_w;
        d_ref        <= c_ref;
        d_ref_update <= c_ref_update;
        d_lms_shift  <= c_lms_shift;
        d_pred       <= prediction;
        d_corrupt    <= corrupt;
      end
    end else begin : g_bypass_d
      always @* begin
        d_valid      = c_valid;
        d_select     = c_select;
        d_addr       = c_addr;
        d_odd        = c_odd;
        d_priming    = c_priming;
        d_sof        = c_sof;
        d_x          = c_x;
        d_p          = c_p;
        d_w          = c_w;
        d_ref        = c_ref;
        d_ref_update = c_ref_update;
        d_lms_shift  = c_lms_shift;
        d_pred       = prediction;
        d_corrupt    = corrupt;
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Result and output hold
  // -------------------------------------------------------------------------

  wire        replace = d_corrupt & ~d_priming;
  wire [31:0] cleaned = replace ? d_pred : d_x;

  genvar h;
  generate
    for (h = 0; h < CHANNELS - 1; h = h + 1) begin : g_hold
      wire        clk_hold;
      reg  [31:0] hold_data;
      reg         hold_repl;

      orthosie_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      ((d_valid & d_select[h]) | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_hold)
      );

      always @(posedge clk_hold) begin
        hold_data <= cleaned;
        hold_repl <= replace;
      end

      assign result_data[32*h +: 32] = hold_data;
      assign result_repl[h]          = hold_repl;
    end
  endgenerate

  assign result_data[32*(CHANNELS-1) +: 32] = cleaned;
  assign result_repl[CHANNELS-1]            = replace;
  assign result_valid                       = d_valid & d_select[CHANNELS-1];

  // -------------------------------------------------------------------------
  // Stage U1, error signs
  // -------------------------------------------------------------------------

  wire signed [16:0] error_i = $signed({d_x[15], d_x[15:0]}) - $signed({d_pred[15], d_pred[15:0]});
  wire signed [16:0] error_q = $signed({d_x[31], d_x[31:16]}) - $signed({d_pred[31], d_pred[31:16]});

  reg                u1_valid;
  reg [CHANNELS-1:0] u1_select;
  reg [7:0]          u1_addr;
  reg                u1_odd;
  reg                u1_sof;
  reg                u1_priming;
  reg                u1_keep_w;
  reg [31:0]         u1_p;
  reg [31:0]         u1_w;
  reg [31:0]         u1_out;
  reg [15:0]         u1_ref;
  reg [3:0]          u1_lms_shift;
  reg                u1_sign_i_neg;
  reg                u1_sign_i_zero;
  reg                u1_sign_q_neg;
  reg                u1_sign_q_zero;

  wire clk_u1;

  orthosie_clock_gate u_gate_u1 (
    .clk         (clk),
    .enable      (d_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_u1)
  );

  always @(posedge clk) begin
    u1_valid <= ~reset & d_valid;
  end

  always @(posedge clk_u1) begin
    u1_select      <= d_select;
    u1_addr        <= d_addr;
    u1_odd         <= d_odd;
    u1_sof         <= d_sof;
    u1_priming     <= d_priming;
    u1_keep_w      <= replace;
    u1_p           <= d_p;
    u1_w           <= d_w;
    u1_out         <= cleaned;
    u1_ref         <= replace ? d_ref : d_ref_update;
    u1_lms_shift   <= d_lms_shift;
    u1_sign_i_neg  <= error_i[16];
    u1_sign_i_zero <= ~(|error_i);
    u1_sign_q_neg  <= error_q[16];
    u1_sign_q_zero <= ~(|error_q);
  end

  // -------------------------------------------------------------------------
  // Stage U2, sign-error update terms with rounding
  // -------------------------------------------------------------------------

  wire signed [17:0] u1_pi = {{2{u1_p[15]}}, u1_p[15:0]};
  wire signed [17:0] u1_pq = {{2{u1_p[31]}}, u1_p[31:16]};

  wire signed [17:0] si_pi = u1_sign_i_zero ? 18'sd0 : (u1_sign_i_neg ? -u1_pi : u1_pi);
  wire signed [17:0] si_pq = u1_sign_i_zero ? 18'sd0 : (u1_sign_i_neg ? -u1_pq : u1_pq);
  wire signed [17:0] sq_pi = u1_sign_q_zero ? 18'sd0 : (u1_sign_q_neg ? -u1_pi : u1_pi);
  wire signed [17:0] sq_pq = u1_sign_q_zero ? 18'sd0 : (u1_sign_q_neg ? -u1_pq : u1_pq);

  wire [17:0] lms_round = (u1_lms_shift == 4'd0) ? 18'd0 : (18'd1 << (u1_lms_shift - 4'd1));

  wire signed [17:0] update_i = si_pi + sq_pq + $signed(lms_round);
  wire signed [17:0] update_q = sq_pi - si_pq + $signed(lms_round);

  reg                u2_valid;
  reg [CHANNELS-1:0] u2_select;
  reg [7:0]          u2_addr;
  reg                u2_odd;
  reg                u2_sof;
  reg                u2_priming;
  reg                u2_keep_w;
  reg [31:0]         u2_w;
  reg [31:0]         u2_out;
  reg [15:0]         u2_ref;
  reg [3:0]          u2_lms_shift;
  reg signed [17:0]  u2_update_i;
  reg signed [17:0]  u2_update_q;

  wire clk_u2;

  orthosie_clock_gate u_gate_u2 (
    .clk         (clk),
    .enable      (u1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_u2)
  );

  always @(posedge clk) begin
    u2_valid <= ~reset & u1_valid;
  end

  always @(posedge clk_u2) begin
    u2_select    <= u1_select;
    u2_addr      <= u1_addr;
    u2_odd       <= u1_odd;
    u2_sof       <= u1_sof;
    u2_priming   <= u1_priming;
    u2_keep_w    <= u1_keep_w;
    u2_w         <= u1_w;
    u2_out       <= u1_out;
    u2_ref       <= u1_ref;
    u2_lms_shift <= u1_lms_shift;
    u2_update_i  <= update_i;
    u2_update_q  <= update_q;
  end

  // -------------------------------------------------------------------------
  // Stage U3, weight update and new state
  // -------------------------------------------------------------------------

  wire signed [17:0] step_i = u2_update_i >>> u2_lms_shift;
  wire signed [17:0] step_q = u2_update_q >>> u2_lms_shift;

  wire signed [18:0] weight_i = $signed({{3{u2_w[15]}}, u2_w[15:0]}) + step_i;
  wire signed [18:0] weight_q = $signed({{3{u2_w[31]}}, u2_w[31:16]}) + step_q;

  reg [31:0] weight_next;

  always @* begin
    if (u2_priming)
      weight_next = {16'd0, 16'd16384};
    else if (u2_keep_w)
      weight_next = u2_w;
    else
      weight_next = {saturate19(weight_q), saturate19(weight_i)};
  end

  wire clk_u3;

  orthosie_clock_gate u_gate_u3 (
    .clk         (clk),
    .enable      (u2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_u3)
  );

  always @(posedge clk) begin
    u3_valid <= ~reset & u2_valid;
  end

  always @(posedge clk_u3) begin
    u3_select <= u2_select;
    u3_addr   <= u2_addr;
    u3_odd    <= u2_odd;
    u3_sof    <= u2_sof;
    u3_state  <= {weight_next, u2_out};
    u3_ref    <= u2_ref;
  end

  // -------------------------------------------------------------------------
  // Activity for the slice root gate
  // -------------------------------------------------------------------------

  wire unused_low_bits = ^{pi_sum[13:0], pq_sum[13:0], ref_move[16], small_triple_low};

  assign busy = slot_valid | a_valid | b_valid | c_valid | d_valid
              | u1_valid | u2_valid | (|channel_busy);

endmodule
