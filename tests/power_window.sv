// ===========================================================================
// power_window.sv : end of the activity window of a power run
// ===========================================================================

`timescale 1ns/1ps

module power_window;

  real end_ns;

  // The run stops at the end of the window, so that the activity file holds
  // the window alone. Its figures come from a whole run beforehand.
  initial begin
    if ($value$plusargs("power_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("power window end %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
