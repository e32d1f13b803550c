// Cluster stream of four 64-bit beats for every line of a frame.
module clutha_out #(
  parameter int NUM_PEAKS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,           // the sums are final
  input  logic [NUM_PEAKS-1:0]         line_valid,
  input  logic [NUM_PEAKS-1:0][255:0]  records,
  input  logic                         clu_ready,
  output logic                         clu_valid,
  output logic [63:0]                  clu_data,
  output logic                         clu_last,
  output logic                         frame_sent
);

  logic        sending_q;
  logic [2:0]  cluster_q;
  logic [1:0]  beat_q;
  logic [63:0] next_data;
  logic        next_last;
  logic        next_final;
  logic        load;
  logic        clu_valid_q;
  logic [63:0] clu_data_q;
  logic        clu_last_q;
  logic        final_q;                 // the output register holds the frame's last beat
  logic        frame_sent_q;

  // NEXT BEAT
  always_comb begin
    next_data = '0;
    for (int j = 0; j < NUM_PEAKS; j++) begin
      if (cluster_q == 3'(j)) begin
        next_data = records[j][64 * beat_q +: 64];
      end
    end
    next_last = (beat_q == 2'd3);
    next_final = next_last;
    for (int j = 0; j < NUM_PEAKS - 1; j++) begin
      if ((cluster_q == 3'(j)) && line_valid[j + 1]) begin
        next_final = 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // clu_ready drives the load enable of the output register and the beat counters directly,
  // so a beat is neither repeated nor withdrawn.
  assign load = ~clu_valid_q | clu_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      cluster_q <= '0;
      beat_q <= '0;
      clu_valid_q <= 1'b0;
      clu_last_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      if (start) begin
        sending_q <= 1'b1;
        cluster_q <= '0;
        beat_q <= '0;
      end else if (load && sending_q) begin
        beat_q <= beat_q + 2'd1;
        if (next_last) begin
          cluster_q <= cluster_q + 3'd1;
        end
        if (next_final) begin
          sending_q <= 1'b0;
        end
      end
      if (load) begin
        clu_valid_q <= sending_q;
        clu_last_q <= sending_q & next_last;
        final_q <= sending_q & next_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && sending_q) begin
      clu_data_q <= next_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent_q <= 1'b0;
    end else begin
      frame_sent_q <= clu_valid_q & clu_ready & final_q;
    end
  end

  assign clu_valid = clu_valid_q;
  assign clu_data = clu_data_q;
  assign clu_last = clu_last_q;
  assign frame_sent = frame_sent_q;

endmodule
