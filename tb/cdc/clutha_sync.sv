// Synchronizer wrapper for the testbench, one receiving edge slower than the RTL's.
module clutha_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  localparam int MOST_STAGES = 16;

  // A longer chain (+sync_stages=N) is for the catch that breaks the 300 ns bounds.
  int stages = 3;
  logic [MOST_STAGES-1:0] stages_q;

  initial
    if ($value$plusargs("sync_stages=%d", stages) && (stages < 2 || stages > MOST_STAGES))
      $fatal(1, "sync_stages is %0d; 2 to %0d are modelled", stages, MOST_STAGES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages_q <= {MOST_STAGES{RESET_VALUE}};
    else
      stages_q <= {stages_q[MOST_STAGES-2:0], async_in};
  end

  assign sync_out = stages_q[stages - 1];

endmodule
