// Two-stage synchronizer for one bit.
module clutha_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,       // crossing reset of this clock's domain
  input  logic async_in,
  output logic sync_out
);

  logic xdom_meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xdom_meta_q <= RESET_VALUE;
      sync_q      <= RESET_VALUE;
    end else begin
      xdom_meta_q <= async_in;
      sync_q      <= xdom_meta_q;
    end
  end

  assign sync_out = sync_q;

endmodule
