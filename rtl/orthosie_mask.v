// ===========================================================================
// orthosie_mask.v : mask memory control and mask port read-out
// ===========================================================================

module orthosie_mask (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         mask_write,
  input  wire [7:0]   mask_write_addr,
  input  wire [63:0]  mask_write_data,

  input  wire         chirp_end,
  input  wire [8:0]   end_last_bin,
  input  wire [3:0]   end_enable,
  input  wire [15:0]  end_discards,
  input  wire         end_buffer,
  input  wire [255:0] count_words,

  output reg          ram_ce,
  output reg          ram_we,
  output reg  [7:0]   ram_addr,
  output reg  [63:0]  ram_wdata,
  input  wire [63:0]  ram_rdata,

  input  wire         msk_ready,
  output reg          msk_valid,
  output reg          msk_last,
  output reg  [63:0]  msk_data
);

  localparam [2:0] KIND_ZERO   = 3'b000;
  localparam [2:0] KIND_RAM    = 3'b001;
  localparam [2:0] KIND_STATUS = 3'b010;

  localparam [7:0] STATUS_WORD = 8'd132;

  // =========================================================================
  // State
  // =========================================================================

  // Chirp under read-out
  reg         current_valid;
  reg [15:0]  current_sequence;
  reg [8:0]   current_last_bin;
  reg [3:0]   current_enable;
  reg [15:0]  current_discards;
  reg         current_overrun;
  reg         current_dropped;
  reg         current_buffer;

  // Ended chirp waiting for its read-out
  reg         pending_valid;
  reg [15:0]  pending_sequence;
  reg [8:0]   pending_last_bin;
  reg [3:0]   pending_enable;
  reg [15:0]  pending_discards;
  reg         pending_dropped;
  reg         pending_buffer;

  reg [15:0]  chirp_count;
  reg [7:0]   next_word;
  reg         issue_done;

  // Requests in flight: macro pins, then macro read port
  reg         request1_valid;
  reg [2:0]   request1_kind;
  reg         request2_valid;
  reg [2:0]   request2_kind;

  // Capture slots loaded straight from the macro
  reg [63:0]  slot0_data;
  reg [63:0]  slot1_data;
  reg [63:0]  slot2_data;
  reg [2:0]   slot0_kind;
  reg [2:0]   slot1_kind;
  reg [2:0]   slot2_kind;
  reg [1:0]   slot_write;
  reg [1:0]   slot_read;
  reg [1:0]   slot_count;

  // =========================================================================
  // Chirp records
  // =========================================================================

  wire accepted     = msk_valid & msk_ready;
  wire status_shown = msk_valid & msk_last;
  wire status_taken = status_shown & msk_ready;

  // A chirp end cuts the chirp under read-out unless its status word is
  // already presented. An older chirp still waiting is dropped. A chirp that
  // ends as the status word is taken waits one cycle as pending, which keeps
  // msk_ready off the record selection.
  wire start_new = chirp_end & !current_valid;
  wire queue_new = chirp_end & current_valid;
  wire cut       = queue_new & !status_shown;
  wire promote   = !chirp_end & !current_valid & pending_valid;
  wire restart   = start_new | promote;

  // =========================================================================
  // Read-out requests
  // =========================================================================

  wire       in_mask   = !next_word[7];
  wire       has_bins  = next_word[6:0] <= current_last_bin[8:2];
  wire       want_ram  = in_mask & has_bins;
  wire [2:0] want_kind = in_mask ? (has_bins ? KIND_RAM : KIND_ZERO) :
                         next_word[2] ? KIND_STATUS :
                         {1'b1, next_word[1:0]};

  // Capture slots and the output register hold four words, which covers the
  // loop from request to acceptance at one word a cycle
  wire [2:0] occupancy  = {2'b00, request1_valid} + {2'b00, request2_valid} +
                          {1'b0, slot_count} + {2'b00, msk_valid};
  wire       room_now   = occupancy < 3'd4;
  wire       room_taken = (occupancy == 3'd4) & msk_valid;

  // Mask writes have priority over read-out reads
  wire issue_base = current_valid & !issue_done & !chirp_end & !(want_ram & mask_write);
  wire issue      = issue_base & (room_now | (room_taken & msk_ready));
  wire ram_read = issue & want_ram;

  // =========================================================================
  // Macro pins
  // =========================================================================

  wire pin_clk;
  orthosie_clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (mask_write | ram_read | ram_ce | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always @(posedge pin_clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= mask_write | ram_read;
      ram_we <= mask_write;
    end
  end

  always @(posedge pin_clk) begin
    ram_addr <= mask_write ? mask_write_addr : {current_buffer, next_word[6:0]};
  end

  wire wdata_clk;
  orthosie_clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (mask_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    ram_wdata <= mask_write_data;
  end

  // =========================================================================
  // Read-out control
  // =========================================================================

  // Oldest captured word
  wire [2:0]  head_kind = (slot_read == 2'd0) ? slot0_kind :
                          (slot_read == 2'd1) ? slot1_kind :
                          slot2_kind;
  wire [63:0] head_data = (slot_read == 2'd0) ? slot0_data :
                          (slot_read == 2'd1) ? slot1_data :
                          slot2_data;

  wire slot_push = request2_valid;
  wire slot_pop  = (slot_count != 2'd0) & (!msk_valid | msk_ready) & !cut;

  wire control_clk;
  orthosie_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (current_valid | pending_valid | chirp_end | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      pending_valid   <= 1'b0;
      chirp_count     <= 16'd0;
      next_word       <= 8'd0;
      issue_done      <= 1'b1;
      request1_valid  <= 1'b0;
      request2_valid  <= 1'b0;
      slot_write      <= 2'd0;
      slot_read       <= 2'd0;
      slot_count      <= 2'd0;
      msk_valid       <= 1'b0;
      msk_last        <= 1'b0;
    end else begin
      if (chirp_end) begin
        chirp_count <= chirp_count + 16'd1;
      end

      if (start_new | promote) begin
        current_valid <= 1'b1;
      end else if (status_taken) begin
        current_valid <= 1'b0;
      end

      if (queue_new) begin
        pending_valid <= 1'b1;
      end else if (restart) begin
        pending_valid <= 1'b0;
      end

      if (restart) begin
        next_word  <= 8'd0;
        issue_done <= 1'b0;
      end else if (cut) begin
        next_word  <= STATUS_WORD;
        issue_done <= 1'b0;
      end else if (issue) begin
        next_word  <= next_word + 8'd1;
        issue_done <= (next_word == STATUS_WORD);
      end

      request1_valid <= issue;
      request2_valid <= request1_valid & !cut;

      if (cut) begin
        slot_write <= 2'd0;
        slot_read  <= 2'd0;
        slot_count <= 2'd0;
      end else begin
        if (slot_push) begin
          slot_write <= (slot_write == 2'd2) ? 2'd0 : slot_write + 2'd1;
        end
        if (slot_pop) begin
          slot_read <= (slot_read == 2'd2) ? 2'd0 : slot_read + 2'd1;
        end
        slot_count <= slot_count + {1'b0, slot_push} - {1'b0, slot_pop};
      end

      if (slot_pop) begin
        msk_valid <= 1'b1;
        msk_last  <= (head_kind == KIND_STATUS);
      end else if (accepted) begin
        msk_valid <= 1'b0;
        msk_last  <= 1'b0;
      end
    end
  end

  always @(posedge control_clk) begin
    request1_kind <= want_kind;
    request2_kind <= request1_kind;
  end

  // Records of ending chirps
  wire record_clk;
  orthosie_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (chirp_end | promote | cut | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    if (start_new) begin
      current_sequence <= chirp_count;
      current_last_bin <= end_last_bin;
      current_enable   <= end_enable;
      current_discards <= end_discards;
      current_overrun  <= 1'b0;
      current_dropped  <= pending_valid;
      current_buffer   <= end_buffer;
    end else if (promote) begin
      current_sequence <= pending_sequence;
      current_last_bin <= pending_last_bin;
      current_enable   <= pending_enable;
      current_discards <= pending_discards;
      current_overrun  <= 1'b0;
      current_dropped  <= pending_dropped;
      current_buffer   <= pending_buffer;
    end else if (cut) begin
      current_overrun  <= 1'b1;
    end

    if (queue_new) begin
      pending_sequence <= chirp_count;
      pending_last_bin <= end_last_bin;
      pending_enable   <= end_enable;
      pending_discards <= end_discards;
      pending_dropped  <= pending_valid;
      pending_buffer   <= end_buffer;
    end
  end

  // =========================================================================
  // Capture slots
  // =========================================================================

  wire [2:0] load_slot = {3{slot_push & !cut}} &
                         {slot_write == 2'd2, slot_write == 2'd1, slot_write == 2'd0};
  wire [2:0] load_data = load_slot & {3{request2_kind == KIND_RAM}};

  wire slot0_clk;
  orthosie_clock_gate u_slot0_gate (
    .clk         (core_clk),
    .enable      (load_data[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  always @(posedge slot0_clk) begin
    slot0_data <= ram_rdata;
  end

  wire slot1_clk;
  orthosie_clock_gate u_slot1_gate (
    .clk         (core_clk),
    .enable      (load_data[1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always @(posedge slot1_clk) begin
    slot1_data <= ram_rdata;
  end

  wire slot2_clk;
  orthosie_clock_gate u_slot2_gate (
    .clk         (core_clk),
    .enable      (load_data[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot2_clk)
  );

  always @(posedge slot2_clk) begin
    slot2_data <= ram_rdata;
  end

  always @(posedge control_clk) begin
    if (load_slot[0]) begin
      slot0_kind <= request2_kind;
    end
    if (load_slot[1]) begin
      slot1_kind <= request2_kind;
    end
    if (load_slot[2]) begin
      slot2_kind <= request2_kind;
    end
  end

  // =========================================================================
  // Output register
  // =========================================================================

  wire [9:0]  current_bins = {1'b0, current_last_bin} + 10'd1;
  wire [63:0] status_word  = {current_discards, 10'd0, current_dropped, current_overrun,
                              current_enable, 6'd0, current_bins, current_sequence};
  wire [63:0] count_word   = count_words[64*head_kind[1:0] +: 64];

  wire [63:0] head_word = head_kind[2]              ? count_word :
                          (head_kind == KIND_RAM)    ? head_data :
                          (head_kind == KIND_STATUS) ? status_word :
                          64'd0;

  wire data_clk;
  orthosie_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (slot_pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    msk_data <= head_word;
  end

endmodule
