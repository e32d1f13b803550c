// Frame sequencer for the bank clear, the scan start, the hand-over to the refit and the counter snapshot.
module clutha_seq
  import clutha_pkg::*;
#(
  parameter int NUM_PEAKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      frame_closed,
  input  logic [9:0]                hits_stored,
  input  logic [15:0]               hits_dropped,
  output logic                      input_enabled,
  output logic                      start_scan,
  output logic                      start_clear,
  input  logic                      peak_done,
  input  line_t [NUM_PEAKS-1:0]     lines,
  output logic                      handover,
  output logic [15:0]               frame_number,
  input  logic                      frame_sent,
  input  logic [7:0]                saturated,
  output logic                      snap_valid,
  output logic [15:0]               snap_frames,
  output logic [15:0]               snap_hits,
  output logic [15:0]               snap_dropped,
  output logic [15:0]               snap_clusters,
  output logic [15:0]               snap_satvotes
);

  // Cycles from the closing hit's frame_closed pulse to the scan start. The first scan read then
  // reaches each bank one edge after the closing hit's last vote is written there.
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [1:0] {
    CLEAR_START,
    CLEARING,
    RUNNING
  } phase_t;

  phase_t      phase_q;
  logic        start_clear_q;
  logic        input_enabled_q;
  logic        closed_q;
  logic [2:0]  drain_q;
  logic        start_scan_q;
  logic        scanning_q;
  logic        sending_q;               // clusters of the handed-over frame still going out
  logic [15:0] frame_count_q;
  logic [7:0]  saturated_q;
  logic [3:0]  saturated_votes;
  logic [16:0] saturated_sum;
  logic [15:0] saturated_count_q;
  logic [2:0]  line_count;

  logic        snap_valid_q;
  logic [15:0] snapshot_frames_q;
  logic [15:0] snapshot_hits_q;
  logic [15:0] snapshot_dropped_q;
  logic [15:0] snapshot_clusters_q;
  logic [15:0] snapshot_satvotes_q;

  // CLEAR PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= CLEAR_START;
      start_clear_q <= 1'b0;
      input_enabled_q <= 1'b0;
    end else begin
      start_clear_q <= (phase_q == CLEAR_START);
      case (phase_q)
        CLEAR_START: begin
          phase_q <= CLEARING;
        end
        CLEARING: begin
          if (peak_done) begin
            phase_q <= RUNNING;
            input_enabled_q <= 1'b1;
          end
        end
        default: begin
          phase_q <= RUNNING;
        end
      endcase
    end
  end

  // SCAN START AND HAND-OVER
  // Frame N+1 waits for the last beat of frame N, so the refit copy and the hit store that it
  // reads stay untouched while the clusters go out. The hand-over follows the done register of
  // the peak finder without a stage of its own, to keep the scan within its 512-cycle budget.
  assign handover = scanning_q & peak_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
      drain_q <= '0;
      start_scan_q <= 1'b0;
      scanning_q <= 1'b0;
      sending_q <= 1'b0;
    end else begin
      start_scan_q <= 1'b0;
      if (frame_closed) begin
        closed_q <= 1'b1;
        drain_q <= 3'(DRAIN_CYCLES - 1);
      end else if (closed_q && (drain_q != 3'd0)) begin
        drain_q <= drain_q - 3'd1;
      end else if (closed_q && !sending_q) begin
        closed_q <= 1'b0;
        start_scan_q <= 1'b1;
        scanning_q <= 1'b1;
      end
      if (handover) begin
        scanning_q <= 1'b0;
        sending_q <= lines[0].valid;
      end else if (frame_sent) begin
        sending_q <= 1'b0;
      end
    end
  end

  // SATURATING VOTES
  always_comb begin
    saturated_votes = '0;
    for (int bank = 0; bank < 8; bank++) begin
      saturated_votes = saturated_votes + 4'(saturated_q[bank]);
    end
  end

  assign saturated_sum = {1'b0, saturated_count_q} + {13'd0, saturated_votes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= '0;
      saturated_count_q <= '0;
    end else begin
      saturated_q <= saturated;
      if (handover) begin
        saturated_count_q <= {12'd0, saturated_votes};
      end else if (saturated_sum[16]) begin
        saturated_count_q <= 16'hffff;
      end else begin
        saturated_count_q <= saturated_sum[15:0];
      end
    end
  end

  // SNAPSHOT
  always_comb begin
    line_count = '0;
    for (int j = 0; j < NUM_PEAKS; j++) begin
      line_count = line_count + 3'(lines[j].valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      snap_valid_q <= 1'b0;
      snapshot_frames_q <= '0;
      snapshot_hits_q <= '0;
      snapshot_dropped_q <= '0;
      snapshot_clusters_q <= '0;
      snapshot_satvotes_q <= '0;
    end else begin
      snap_valid_q <= handover;
      if (handover) begin
        frame_count_q <= frame_count_q + 16'd1;
        snapshot_frames_q <= frame_count_q + 16'd1;
        snapshot_hits_q <= {6'd0, hits_stored};
        snapshot_dropped_q <= hits_dropped;
        snapshot_clusters_q <= {13'd0, line_count};
        snapshot_satvotes_q <= saturated_count_q;
      end
    end
  end

  assign input_enabled = input_enabled_q;
  assign start_clear = start_clear_q;
  assign start_scan = start_scan_q;
  assign frame_number = frame_count_q;
  assign snap_valid = snap_valid_q;
  assign snap_frames = snapshot_frames_q;
  assign snap_hits = snapshot_hits_q;
  assign snap_dropped = snapshot_dropped_q;
  assign snap_clusters = snapshot_clusters_q;
  assign snap_satvotes = snapshot_satvotes_q;

endmodule
