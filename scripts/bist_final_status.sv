`timescale 1ns / 1ps

// A second top beside the bench: every BIST_STAT scan whose word differs from the one before is printed, so the
// record holds done and the 15 fail flags as read through the test access port.
module bist_final_status;

  logic [15:0] last_status = 16'hxxxx;

  always @(negedge noddy_clu_tb.tap_busy) begin
    if (noddy_clu_tb.tap_width == 16 && noddy_clu_tb.tap_data_out[15:0] !== last_status) begin
      last_status = noddy_clu_tb.tap_data_out[15:0];
      $display("BIST_STAT at %0.1f ns: done %b, fail flags %b (parent, mask, flag2 to flag0, bank9 to bank0)",
               $realtime, last_status[0], last_status[15:1]);
    end
  end

endmodule
