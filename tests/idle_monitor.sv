`timescale 1ns/1ps

// Bound into every macro. Selects are sampled on both edges of the core
// clock of the bench, so that a select on a gated macro clock is still seen.
module select_monitor (
  input logic select,
  input logic context_macro,
  input logic ucode_macro
);

  bit reported;

  always @(ahe_tb.core_clk) begin
    if (ahe_tb.idle_window && select !== 1'b0) begin
      $display("IDLE SELECT %m at %.3f ns", $realtime);
      $error("macro select in the idle window");
    end
    if (ahe_tb.pair_window && context_macro && select === 1'b1 && !reported) begin
      reported = 1'b1;
      $display("PAIR SELECT %m at %.3f ns", $realtime);
    end
    if (ahe_tb.pair_window && ucode_macro && select === 1'b1 && !reported) begin
      reported = 1'b1;
      $display("BANK SELECT %m at %.3f ns", $realtime);
    end
  end

endmodule

bind fakeram_256x64 select_monitor ucode_select (.select(ce_in), .context_macro(1'b0), .ucode_macro(1'b1));
bind fakeregfile_64x64 select_monitor read_select (.select(ren_in), .context_macro(1'b1), .ucode_macro(1'b0));
bind fakeregfile_64x64 select_monitor write_select (.select(wen_in), .context_macro(1'b1), .ucode_macro(1'b0));
