// ===========================================================================
// sram_monitor.sv : macro enable counts beside the testbench
// ===========================================================================

`timescale 1ns / 1ps

// ---------------------------------------------------------------------------
// One macro
// ---------------------------------------------------------------------------

module sram_probe #(
  parameter string NAME = "macro"
) (
  input wire core_clk,
  input wire clk,
  input wire ce,
  input wire we
);

  int  reads = 0;
  int  writes = 0;
  real last_enable_ns = -1.0;

  // Accesses are counted on the macro's own clock, which is gated in a slice
  always @(posedge clk) begin
    if (ce === 1'b1 && we === 1'b1) begin
      writes++;
    end else if (ce === 1'b1) begin
      reads++;
    end
  end

  // The enable pin itself is sampled on the free-running clock for the
  // idle window, because a high ce behind a stopped clock still counts.
  always @(posedge core_clk) begin
    if (ce !== 1'b0) begin
      last_enable_ns = $realtime;
    end
  end

  final begin
    $display("SRAM %s reads %0d writes %0d last_enable_ns %0.1f", NAME, reads, writes,
             last_enable_ns);
  end

endmodule

// ---------------------------------------------------------------------------
// All 34 macros and the mask read-outs
// ---------------------------------------------------------------------------

module sram_monitor;

  // Lane macros of slice S, lane L, lane channel C (two lanes as built)
  `define SRAM_LANE(S, L, C) \
    sram_probe #(.NAME(`"slice``S``.lane``L``.channel``C``.state`")) u_state_s``S``_l``L``_c``C ( \
      .core_clk (orthosie_tb.core_clk), \
      .clk      (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_state_ram.clk), \
      .ce       (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_state_ram.ce), \
      .we       (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_state_ram.we)); \
    sram_probe #(.NAME(`"slice``S``.lane``L``.channel``C``.ref`")) u_ref_s``S``_l``L``_c``C ( \
      .core_clk (orthosie_tb.core_clk), \
      .clk      (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_ref_ram.clk), \
      .ce       (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_ref_ram.ce), \
      .we       (orthosie_tb.dut.u_slice``S``.g_lane[L].u_lane.g_channel[C].u_ref_ram.we));

  `define SRAM_SLICE(S) \
    `SRAM_LANE(S, 0, 0) \
    `SRAM_LANE(S, 0, 1) \
    `SRAM_LANE(S, 1, 0) \
    `SRAM_LANE(S, 1, 1)

  `SRAM_SLICE(0)
  `SRAM_SLICE(1)
  `SRAM_SLICE(2)
  `SRAM_SLICE(3)

  sram_probe #(.NAME("top.threshold")) u_threshold (
    .core_clk (orthosie_tb.core_clk),
    .clk      (orthosie_tb.dut.u_thr_ram.clk),
    .ce       (orthosie_tb.dut.u_thr_ram.ce),
    .we       (orthosie_tb.dut.u_thr_ram.we)
  );

  sram_probe #(.NAME("top.mask")) u_mask (
    .core_clk (orthosie_tb.core_clk),
    .clk      (orthosie_tb.dut.u_mask_ram.clk),
    .ce       (orthosie_tb.dut.u_mask_ram.ce),
    .we       (orthosie_tb.dut.u_mask_ram.we)
  );

  // -------------------------------------------------------------------------
  // Mask reads of each read-out
  // -------------------------------------------------------------------------

  // A read-out runs from the status word of the previous chirp to its own.
  // Reads come first in each edge, because a word is read before it is sent,
  // and the reset comes last, because a word presented before the reset
  // edge is still taken at it.
  int epoch = 0;
  int sent = 0;
  int mask_reads = 0;
  bit previous_reset = 1'b1;

  always @(posedge orthosie_tb.core_clk) begin
    if (orthosie_tb.dut.u_mask_ram.ce === 1'b1 && orthosie_tb.dut.u_mask_ram.we !== 1'b1) begin
      mask_reads++;
    end

    if (orthosie_tb.msk_valid === 1'b1 && orthosie_tb.msk_ready === 1'b1) begin
      if (orthosie_tb.msk_last === 1'b1) begin
        $display("READOUT epoch %0d sequence %0d sent %0d reads %0d overrun %0d", epoch,
                 int'(orthosie_tb.msk_data[15:0]), sent, mask_reads,
                 int'(orthosie_tb.msk_data[36]));
        sent       = 0;
        mask_reads = 0;
      end else begin
        sent++;
      end
    end

    if (orthosie_tb.core_rst_n === 1'b0) begin
      if (!previous_reset) begin
        if (sent != 0 || mask_reads != 0) begin
          $display("READOUT epoch %0d sequence none sent %0d reads %0d stopped", epoch, sent,
                   mask_reads);
        end
        epoch++;
      end
      sent       = 0;
      mask_reads = 0;
    end
    previous_reset = orthosie_tb.core_rst_n === 1'b0;
  end

  final begin
    if (sent != 0 || mask_reads != 0) begin
      $display("READOUT epoch %0d sequence none sent %0d reads %0d open", epoch, sent,
               mask_reads);
    end
  end

endmodule
