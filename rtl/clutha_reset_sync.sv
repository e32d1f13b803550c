// Synchronizer of an active-low reset, bypassed in scan mode.
module clutha_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic xdom_meta_q;
  logic sync_q;

  // The raw reset enters at D and the flops have no reset of their own, so
  // assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    xdom_meta_q <= raw_rst_n;
    sync_q      <= xdom_meta_q;
  end

  assign sync_rst_n = scan_mode ? raw_rst_n : sync_q;

endmodule
