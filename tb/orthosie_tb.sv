// ===========================================================================
// orthosie_tb.sv : self-checking top-level testbench of Orthosie-IMC
// ===========================================================================

`timescale 1ns / 1ps

module orthosie_tb;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

  localparam int  LANES        = 2;
  localparam int  LATENCY      = 13;
  localparam int  LATE_LIMIT   = LATENCY + 4;
  localparam int  WORDS        = 133;
  localparam int  BODY_WORDS   = 132;
  localparam int  MAX_STIM     = 16384;
  localparam int  MAX_BEATS    = 8192;
  localparam int  MAX_REPLACED = 32768;
  localparam int  MAX_CHIRPS   = 128;
  localparam int  MAX_CUBE     = 1024;
  localparam int  RING         = 64;
  localparam int  JUDGE_EDGE   = 16;
  localparam int  MAX_REPORTS  = 20;
  localparam real CUBE_RATIO   = 1.25;
  localparam real CUBE_PHASE   = 0.3;

  localparam logic [63:0] STATUS_JUDGED = ~(64'h3 << 36);

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         cube_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cube_rst_n = 1'b0;
  logic         fft_valid = 1'b0;
  logic         fft_cfg = 1'b0;
  logic         fft_sof = 1'b0;
  logic [255:0] fft_data = '0;
  logic         msk_ready = 1'b0;
  logic         cube_in_valid = 1'b0;
  logic [511:0] cube_in_data = '0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  wire          cln_valid;
  wire          cln_sof;
  wire  [255:0] cln_data;
  wire  [7:0]   cln_repl;
  wire          msk_valid;
  wire          msk_last;
  wire  [63:0]  msk_data;
  wire          cube_out_valid;
  wire  [511:0] cube_out_data;
  wire  [19:0]  scan_out;

  orthosie dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cube_clk       (cube_clk),
    .cube_rst_n     (cube_rst_n),
    .fft_valid      (fft_valid),
    .fft_cfg        (fft_cfg),
    .fft_sof        (fft_sof),
    .fft_data       (fft_data),
    .cln_valid      (cln_valid),
    .cln_sof        (cln_sof),
    .cln_data       (cln_data),
    .cln_repl       (cln_repl),
    .msk_valid      (msk_valid),
    .msk_ready      (msk_ready),
    .msk_last       (msk_last),
    .msk_data       (msk_data),
    .cube_in_valid  (cube_in_valid),
    .cube_in_data   (cube_in_data),
    .cube_out_valid (cube_out_valid),
    .cube_out_data  (cube_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  // stim:   {repeat[15:0], ctrl[7:0], fft_data[255:0]}, ctrl = {ready, rst_n, sof, cfg, valid}
  // cube:   {repeat[15:0], ctrl[7:0]}, ctrl = {always, random, rst_n}
  // cln:    {input edge[31:0], sof[7:0], repl[7:0], zero[7:0]}
  // chirps: {end edge[31:0], complete[7:0], epoch[7:0], sequence number[15:0]}
  logic [279:0] stim_mem   [MAX_STIM];
  logic [23:0]  cube_mem   [MAX_CUBE];
  logic [55:0]  cln_mem    [MAX_BEATS];
  logic [31:0]  repl_mem   [MAX_REPLACED];
  logic [63:0]  msk_mem    [MAX_CHIRPS * WORDS];
  logic [63:0]  chirp_mem  [MAX_CHIRPS];
  logic [31:0]  meta_mem   [8];
  bit           chirp_received [MAX_CHIRPS];
  bit           chirp_whole    [MAX_CHIRPS];

  string test_name;
  real   period_ns;
  bit    loaded = 1'b0;
  int    stim_lines;
  int    total_edges;
  int    cln_total;
  int    chirp_total;
  int    cube_lines;
  int    replaced_total;

  initial begin : load_vectors
    string folder;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.3f ns", period_ns);
    end

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", test_name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "cube.hex"}, cube_mem);
    $readmemh({folder, "cln.hex"}, cln_mem);
    $readmemh({folder, "repl.hex"}, repl_mem);
    $readmemh({folder, "msk.hex"}, msk_mem);
    $readmemh({folder, "chirps.hex"}, chirp_mem);

    stim_lines     = meta_mem[0];
    total_edges    = meta_mem[1];
    cln_total      = meta_mem[2];
    chirp_total    = meta_mem[3];
    cube_lines     = meta_mem[4];
    replaced_total = meta_mem[5];
    $display("run %s: %0d edges, %0d beats, %0d chirps", test_name, total_edges, cln_total,
             chirp_total);
    if ($isunknown({meta_mem[0], meta_mem[1], meta_mem[2], meta_mem[3], meta_mem[4],
                    meta_mem[5]}) ||
        stim_lines > MAX_STIM || cln_total > MAX_BEATS || chirp_total > MAX_CHIRPS ||
        cube_lines > MAX_CUBE || replaced_total > MAX_REPLACED || total_edges == 0) begin
      $display("BENCH FAIL");
      $error("vectors of run %s missing or too large", test_name);
      $finish;
    end
    for (int i = 0; i < MAX_CHIRPS; i++) begin
      chirp_received[i] = 1'b0;
      chirp_whole[i]    = 1'b0;
    end
    loaded = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Failures
  // -------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  initial begin : core_clock
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : cube_clock
    wait (loaded);
    #(CUBE_PHASE * period_ns);
    forever begin
      cube_clk = 1'b1;
      #(CUBE_RATIO * period_ns / 2.0);
      cube_clk = 1'b0;
      #(CUBE_RATIO * period_ns / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // Core stimulus
  // -------------------------------------------------------------------------

  logic [255:0] input_ring [RING];
  int           stim_index = 0;
  int           stim_left = 0;
  logic [279:0] stim_word;
  bit           stimulus_done = 1'b0;

  task automatic drive_core(input int edge_index);
    if (stim_left == 0) begin
      stim_word = stim_mem[stim_index];
      stim_left = int'(stim_word[279:264]);
      stim_index++;
    end
    stim_left--;
    fft_valid  = stim_word[256];
    fft_cfg    = stim_word[257];
    fft_sof    = stim_word[258];
    core_rst_n = stim_word[259];
    msk_ready  = stim_word[260];
    fft_data   = stim_word[255:0];
    input_ring[edge_index % RING] = stim_word[255:0];
  endtask

  initial begin : core_driver
    wait (loaded);
    drive_core(0);
    for (int n = 1; n < total_edges; n++) begin
      @(negedge core_clk);
      drive_core(n);
    end
    @(negedge core_clk);
    @(negedge core_clk);
    stimulus_done = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Cube stimulus
  // -------------------------------------------------------------------------

  logic [31:0] cube_seed = 32'h2545_f491;
  int          cube_index = 0;
  int          cube_left = 0;
  logic [23:0] cube_word = 24'h000003;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic drive_cube();
    if (cube_left == 0 && cube_index < cube_lines) begin
      cube_word = cube_mem[cube_index];
      cube_left = int'(cube_word[23:8]);
      cube_index++;
    end
    if (cube_left > 0) begin
      cube_left--;
    end else begin
      cube_word[7:0] = 8'h03;
    end

    for (int w = 0; w < 16; w++) begin
      cube_seed = xorshift(cube_seed);
      cube_in_data[32 * w +: 32] = cube_seed;
    end
    cube_rst_n    = cube_word[0];
    cube_in_valid = cube_word[2] | (cube_word[1] & cube_seed[7]);
  endtask

  initial begin : cube_driver
    wait (loaded);
    drive_cube();
    forever begin
      @(negedge cube_clk);
      drive_cube();
    end
  end

  // -------------------------------------------------------------------------
  // Cleaned output check
  // -------------------------------------------------------------------------

  int    core_edge = 0;
  int    cln_index = 0;
  int    repl_index = 0;
  int    worst_latency = 0;
  int    sof_count = 0;
  int    last_sof_edge = 0;
  int    chirp_cycles = 0;
  real   second_sof_ns = 0.0;
  real   last_beat_ns = 0.0;
  bit    previous_reset_edge = 1'b1;

  function automatic void skip_beat();
    logic [7:0] repl;
    repl = cln_mem[cln_index][15:8];
    for (int j = 0; j < 8; j++) begin
      repl_index += int'(repl[j]);
    end
    cln_index++;
  endfunction

  function automatic void check_beat(input int edge_now);
    logic [55:0]  expect_row;
    int           source_edge;
    int           latency;
    logic [255:0] source;
    logic [255:0] expect_data;

    expect_row  = cln_mem[cln_index];
    source_edge = int'(expect_row[55:24]);
    latency     = edge_now - source_edge;
    source      = input_ring[source_edge % RING];

    for (int j = 0; j < 8; j++) begin
      if (expect_row[8 + j]) begin
        expect_data[32 * j +: 32] = repl_mem[repl_index];
        repl_index++;
      end else if (expect_row[j]) begin
        expect_data[32 * j +: 32] = 32'h0;
      end else begin
        expect_data[32 * j +: 32] = source[32 * j +: 32];
      end
    end

    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("beat %0d of input edge %0d left after %0d cycles", cln_index,
                     source_edge, latency));
    end
    if (cln_sof !== expect_row[16] || cln_repl !== expect_row[15:8] ||
        cln_data !== expect_data) begin
      fail($sformatf("beat %0d of input edge %0d: sof %b repl %h, expected sof %b repl %h%s",
                     cln_index, source_edge, cln_sof, cln_repl, expect_row[16],
                     expect_row[15:8], cln_data !== expect_data ? ", data differs" : ""));
      for (int j = 0; j < 8; j++) begin
        if (cln_data[32 * j +: 32] !== expect_data[32 * j +: 32] && failures <= MAX_REPORTS) begin
          $display("  channel %0d: %h, expected %h", j, cln_data[32 * j +: 32],
                   expect_data[32 * j +: 32]);
        end
      end
    end
    cln_index++;
  endfunction

  function automatic void check_cleaned(input int edge_now);
    if ($isunknown(cln_valid)) begin
      fail("cln_valid unknown");
    end

    while (cln_index < cln_total && int'(cln_mem[cln_index][55:24]) + LATE_LIMIT < edge_now) begin
      fail($sformatf("beat %0d of input edge %0d never left", cln_index,
                     int'(cln_mem[cln_index][55:24])));
      skip_beat();
    end

    if (cln_valid === 1'b1) begin
      if (cln_index >= cln_total) begin
        fail("cleaned beat beyond the expected stream");
      end else begin
        check_beat(edge_now);
      end
      last_beat_ns = $realtime;
      if (cln_sof === 1'b1) begin
        sof_count++;
        if (sof_count >= 2 && edge_now - last_sof_edge > chirp_cycles) begin
          chirp_cycles = edge_now - last_sof_edge;
        end
        if (sof_count == 2) begin
          second_sof_ns = $realtime;
        end
        last_sof_edge = edge_now;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Mask port check
  // -------------------------------------------------------------------------

  logic [63:0] body [BODY_WORDS];
  int          word_count = 0;
  int          epoch = 0;
  int          last_sequence = -1;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          words_checked = 0;
  int          status_count = 0;
  int          overrun_count = 0;
  int          dropped_count = 0;
  real         last_status_ns = 0.0;
  int          last_status_chirp = -1;

  function automatic int find_chirp(input int number);
    for (int i = 0; i < chirp_total; i++) begin
      if (int'(chirp_mem[i][23:16]) == epoch && int'(chirp_mem[i][15:0]) == number) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void check_status();
    int number;
    int chirp;
    bit overrun;
    bit dropped;

    number = int'(msk_data[15:0]);
    chirp    = find_chirp(number);
    overrun  = msk_data[36];
    dropped  = msk_data[37];
    status_count++;
    overrun_count += int'(overrun);
    dropped_count += int'(dropped);

    if (chirp < 0) begin
      fail($sformatf("status word %h names no ended chirp", msk_data));
    end else begin
      if (number <= last_sequence) begin
        fail($sformatf("sequence number %0d after %0d", number, last_sequence));
      end
      if (dropped != (number != last_sequence + 1)) begin
        fail($sformatf("chirp %0d: dropped bit %b after sequence number %0d", number, dropped,
                       last_sequence));
      end
      if (overrun != (word_count < BODY_WORDS)) begin
        fail($sformatf("chirp %0d: overrun bit %b after %0d words", number, overrun,
                       word_count));
      end
      for (int i = 0; i < word_count; i++) begin
        if (body[i] !== msk_mem[chirp * WORDS + i]) begin
          fail($sformatf("chirp %0d word %0d: %h, expected %h", number, i, body[i],
                         msk_mem[chirp * WORDS + i]));
        end
      end
      words_checked += word_count;
      if ((msk_data & STATUS_JUDGED) !== (msk_mem[chirp * WORDS + BODY_WORDS] & STATUS_JUDGED)) begin
        fail($sformatf("chirp %0d status %h, expected %h apart from bits 37:36", number,
                       msk_data, msk_mem[chirp * WORDS + BODY_WORDS]));
      end
      chirp_received[chirp] = 1'b1;
      chirp_whole[chirp]    = word_count == BODY_WORDS;
      last_status_chirp     = chirp;
    end

    last_sequence  = number;
    word_count     = 0;
    last_status_ns = $realtime;
  endfunction

  function automatic void check_mask(input bit reset_edge);
    if ($isunknown(msk_valid) || $isunknown(msk_last)) begin
      fail("msk_valid or msk_last unknown");
    end

    if (previous_reset_edge && msk_valid !== 1'b0) begin
      fail("msk_valid high after a reset edge");
    end

    // Word held while the port stalls
    if (held) begin
      assert (msk_valid === 1'b1 && msk_data === held_data && msk_last === held_last)
      else fail($sformatf("stalled word %h changed to %h (valid %b)", held_data, msk_data,
                          msk_valid));
    end

    if (msk_valid === 1'b1 && msk_ready === 1'b1) begin
      if (msk_last === 1'b1) begin
        check_status();
      end else if (word_count >= BODY_WORDS) begin
        fail("more than 132 words before a status word");
      end else begin
        body[word_count] = msk_data;
        word_count++;
      end
    end

    held      = msk_valid === 1'b1 && msk_ready === 1'b0 && !reset_edge;
    held_data = msk_data;
    held_last = msk_last;
  endfunction

  always @(posedge core_clk) begin : core_check
    bit reset_edge;

    reset_edge = core_rst_n === 1'b0;
    if (core_edge >= JUDGE_EDGE) begin
      check_cleaned(core_edge);
      check_mask(reset_edge);
    end

    // A reset ends every read-out without a status word
    if (reset_edge) begin
      if (!previous_reset_edge) begin
        epoch++;
      end
      last_sequence = -1;
      word_count    = 0;
      held          = 1'b0;
    end
    previous_reset_edge = reset_edge;
    core_edge++;
  end

  // -------------------------------------------------------------------------
  // Pass-through check
  // -------------------------------------------------------------------------

  int           cube_edge = 0;
  logic [1:0]   cube_valid_history = '0;
  logic [511:0] cube_data_history [2];
  logic [2:0]   cube_rst_history = '0;
  logic [1:0]   cube_accept_history = '0;
  int           cube_transfers = 0;

  always @(posedge cube_clk) begin : cube_check
    logic accept_now;
    logic expect_valid;

    cube_rst_history = {cube_rst_history[1:0], cube_rst_n === 1'b1};
    accept_now       = &cube_rst_history;
    expect_valid     = cube_valid_history[1] & cube_accept_history[1] & cube_accept_history[0];

    if (cube_edge >= JUDGE_EDGE) begin
      if ($isunknown(cube_out_valid)) begin
        fail("cube_out_valid unknown");
      end else if (cube_out_valid !== expect_valid) begin
        fail($sformatf("cube edge %0d: cube_out_valid %b, expected %b", cube_edge,
                       cube_out_valid, expect_valid));
      end else if (expect_valid && cube_out_data !== cube_data_history[1]) begin
        fail($sformatf("cube edge %0d: cube_out_data differs", cube_edge));
      end
      cube_transfers += int'(expect_valid);
    end

    cube_valid_history   = {cube_valid_history[0], cube_in_valid === 1'b1};
    cube_data_history[1] = cube_data_history[0];
    cube_data_history[0] = cube_in_data;
    cube_accept_history  = {cube_accept_history[0], accept_now};
    cube_edge++;
  end

  // -------------------------------------------------------------------------
  // Figures and verdict
  // -------------------------------------------------------------------------

  real idle_start_ns = 0.0;

  always @(posedge core_clk) begin : idle_window
    if (last_status_chirp == chirp_total - 1 && idle_start_ns == 0.0 && last_status_ns > 0.0) begin
      idle_start_ns = last_status_ns + 16.0 * period_ns;
    end
  end

  initial begin : watchdog
    wait (loaded);
    #((total_edges + 2000) * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("run %s did not finish", test_name);
    $finish;
  end

  initial begin : verdict
    wait (stimulus_done);

    if (cln_index != cln_total) begin
      fail($sformatf("%0d of %0d cleaned beats received", cln_index, cln_total));
    end
    if (word_count != 0) begin
      fail($sformatf("read-out left open with %0d words", word_count));
    end
    for (int i = 0; i < chirp_total; i++) begin
      if (chirp_mem[i][24] && !(chirp_received[i] && chirp_whole[i])) begin
        fail($sformatf("chirp %0d of epoch %0d was not read out in full",
                       int'(chirp_mem[i][15:0]), int'(chirp_mem[i][23:16])));
      end
    end

    $display("cleaned beats %0d of %0d, worst latency %0d cycles", cln_index, cln_total,
             worst_latency);
    $display("status words %0d (overrun %0d, dropped %0d), %0d mask and counter words compared",
             status_count, overrun_count, dropped_count, words_checked);
    $display("pass-through transfers %0d", cube_transfers);

    if (test_name == "workload") begin
      $display("FIGURE chirp_cycles %0d", chirp_cycles);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE full_load_start_ns %0.1f", second_sof_ns);
      $display("FIGURE full_load_end_ns %0.1f", last_beat_ns);
    end
    if (test_name == "short_range") begin
      $display("FIGURE short_range_start_ns %0.1f", second_sof_ns);
      $display("FIGURE short_range_end_ns %0.1f", last_beat_ns);
    end
    if (test_name == "idle") begin
      $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    end
    $display("FIGURE latency_cycles %0d", worst_latency);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
