// Peak finder with the bank scan, 3x3 non-maximum suppression and the sorted list of the K best lines.
module clutha_peak
  import clutha_pkg::*;
#(
  parameter int NUM_PEAKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      start_scan,
  input  logic                      start_clear,
  input  logic [15:0]               peak_threshold,
  input  logic [7:0][15:0]          gather,          // read registers of banks 0 to 7
  output op_kind_t                  issue_kind,
  output logic [8:0]                issue_address,
  output line_t [NUM_PEAKS-1:0]     lines,
  output logic                      done
);

  localparam int BANK_LATENCY = 5;    // vote source, two transport stages, SRAM read, read register
  localparam int SCAN_SLOTS = 513;    // 512 reads and an empty slot that flushes the last column

  logic                        gated_clk;
  logic                        busy;

  logic                        scanning_q;
  logic                        clearing_q;
  logic [9:0]                  issue_count_q;
  logic [9:0]                  issue_slot;
  op_kind_t                    issue_kind_q;
  logic [8:0]                  issue_address_q;
  logic                        issue_stream_q;
  logic [BANK_LATENCY-1:0]     stream_delay_q;
  logic [15:0]                 threshold_q;

  logic [7:0][15:0]            half_q;          // angles 2m or 2m+1 of one offset
  logic                        half_valid_q;
  logic [9:0]                  half_index_q;

  logic                        odd;
  logic [8:0]                  column;
  logic                        first_column;
  logic                        flush_column;

  logic [7:0][15:0]            even_half_q;
  logic [15:0][15:0]           previous_q;      // column r-1, all sixteen angles
  logic [15:0]                 allowed_q;       // column r-1 passes threshold, own column and column r-2
  logic [15:0]                 partial_q;       // and the even angles of column r
  logic [7:0]                  even_threshold_q;
  logic [7:0]                  even_earlier_q;

  logic [17:0][15:0]           padded;          // column r-1 with an empty angle at each end
  logic [7:0][15:0]            left_value;
  logic [7:0][15:0]            same_value;
  logic [7:0][15:0]            right_value;
  logic [7:0]                  left_ge;         // previous[k-1] >= half[m]
  logic [7:0]                  same_ge;         // previous[k]   >= half[m]
  logic [7:0]                  right_ge;        // previous[k+1] >= half[m]
  logic [7:0]                  above_threshold;
  logic [7:0]                  beats_earlier;
  logic [14:0]                 inside_ge;       // v(k) >= v(k+1) within column r
  logic [15:0]                 column_threshold;
  logic [15:0]                 column_earlier;
  logic [15:0]                 allowed_d;
  logic [15:0]                 partial_d;
  logic [15:0]                 candidate;
  logic                        judging;
  logic [15:0]                 judged;

  logic [7:0]                  slot_valid_q;
  logic [7:0]                  slot_upper_q;
  logic [7:0][15:0]            slot_value_q;
  logic [7:0]                  slot_offset_q;
  logic                        slot_tag_q;
  logic                        slot_last_q;

  logic [7:0][7:0]             slot_ge;         // value i >= value j, for i < j

  line_t [NUM_PEAKS-1:0]       ranked_d;
  line_t [NUM_PEAKS-1:0]       ranked_q;        // the column's best, in order
  logic                        ranked_tag_q;
  logic                        ranked_last_q;

  line_t [NUM_PEAKS-1:0]       merged;
  line_t [NUM_PEAKS-1:0]       list_q;
  logic                        done_q;

  // CLOCK GATE
  assign busy = start_scan
              | start_clear
              | scanning_q
              | clearing_q
              | (issue_kind_q != OP_NONE)
              | issue_stream_q
              | (|stream_delay_q)
              | half_valid_q
              | slot_tag_q
              | ranked_tag_q
              | done_q;

  clutha_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // SCAN AND CLEAR ISSUE
  // Slot c reads address {c[0], c[8:1]}, so two slots bring the sixteen angles of one offset.
  // The count holds the next slot, and slot 0 goes out on the start edge itself.
  assign issue_slot = (start_scan || start_clear) ? 10'd0 : issue_count_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      clearing_q <= 1'b0;
      issue_count_q <= '0;
      issue_kind_q <= OP_NONE;
      issue_stream_q <= 1'b0;
      stream_delay_q <= '0;
    end else begin
      if (start_scan) begin
        scanning_q <= 1'b1;
      end else if (scanning_q && (issue_count_q == 10'(SCAN_SLOTS - 1))) begin
        scanning_q <= 1'b0;
      end
      if (start_clear) begin
        clearing_q <= 1'b1;
      end else if (clearing_q && (issue_count_q == 10'd511)) begin
        clearing_q <= 1'b0;
      end
      if (start_scan || start_clear || scanning_q || clearing_q) begin
        issue_count_q <= issue_slot + 10'd1;
      end

      if ((start_scan || scanning_q) && !issue_slot[9]) begin
        issue_kind_q <= OP_SCAN;
      end else if (start_clear || clearing_q) begin
        issue_kind_q <= OP_CLEAR;
      end else begin
        issue_kind_q <= OP_NONE;
      end
      issue_stream_q <= start_scan | scanning_q;
      stream_delay_q <= {stream_delay_q[BANK_LATENCY-2:0], issue_stream_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_address_q <= {issue_slot[0], issue_slot[8:1]};
    if (start_scan) begin
      threshold_q <= peak_threshold;
    end
  end

  assign issue_kind = issue_kind_q;
  assign issue_address = issue_address_q;

  // GATHER
  // The half column is registered once, in the middle of each wing, and feeds the comparators.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      half_index_q <= '0;
    end else begin
      half_valid_q <= stream_delay_q[BANK_LATENCY-1];
      if (start_scan) begin
        half_index_q <= '0;
      end else if (half_valid_q) begin
        half_index_q <= half_index_q + 10'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    half_q <= gather;
  end

  assign odd = half_index_q[0];
  assign column = half_index_q[9:1];
  assign first_column = (column == 9'd0);
  assign flush_column = column[8];

  // NEIGHBOUR COMPARE
  // Each bin of the arriving half is compared once with its three neighbours in column r-1.
  // One result serves both bins. The bin of column r-1 needs >= because the other bin has the
  // higher index, and the bin of column r needs the inverse (>). Angles outside 0 to 15 take no part.
  assign padded = {16'h0000, previous_q, 16'h0000};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      left_value[m] = padded[2 * m + int'(odd)];
      same_value[m] = padded[2 * m + int'(odd) + 1];
      right_value[m] = padded[2 * m + int'(odd) + 2];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      automatic int angle = 2 * m + int'(odd);
      left_ge[m] = (angle > 0) && (left_value[m] >= half_q[m]);
      same_ge[m] = same_value[m] >= half_q[m];
      right_ge[m] = (angle < 15) && (right_value[m] >= half_q[m]);
      above_threshold[m] = (half_q[m] >= threshold_q) && (half_q[m] != 16'h0000);
      beats_earlier[m] = first_column | (((angle == 0) || !left_ge[m]) && !same_ge[m] && ((angle == 15) || !right_ge[m]));
    end
  end

  // Pairs inside the column
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      inside_ge[2 * m] = even_half_q[m] >= half_q[m];
      if (m < 7) begin
        inside_ge[2 * m + 1] = half_q[m] >= even_half_q[m + 1];
      end
    end
  end

  // CANDIDATE FLAGS
  // Column r-1 is judged while column r streams in, against its even half in the first cycle
  // and its odd half in the second.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      column_threshold[k] = (k % 2 == 0) ? even_threshold_q[k / 2] : above_threshold[k / 2];
      column_earlier[k] = (k % 2 == 0) ? even_earlier_q[k / 2] : beats_earlier[k / 2];
      allowed_d[k] = column_threshold[k] & column_earlier[k];
      if (k > 0) begin
        allowed_d[k] = allowed_d[k] & ~inside_ge[k - 1];
      end
      if (k < 15) begin
        allowed_d[k] = allowed_d[k] & inside_ge[k];
      end
    end
  end

  // Against bins k-1, k and k+1 of column r
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (k % 2 == 0) begin
        partial_d[k] = allowed_q[k] & same_ge[k / 2];
        candidate[k] = partial_q[k];
        if (k > 0) begin
          candidate[k] = candidate[k] & right_ge[(k - 1) / 2];
        end
        candidate[k] = candidate[k] & left_ge[k / 2];
      end else begin
        partial_d[k] = allowed_q[k] & right_ge[(k - 1) / 2];
        if (k < 15) begin
          partial_d[k] = partial_d[k] & left_ge[(k + 1) / 2];
        end
        candidate[k] = partial_q[k] & same_ge[k / 2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (half_valid_q && !odd) begin
      even_half_q <= half_q;
      even_threshold_q <= above_threshold;
      even_earlier_q <= beats_earlier;
      partial_q <= partial_d;
    end
    if (half_valid_q && odd) begin
      for (int m = 0; m < 8; m++) begin
        previous_q[2 * m] <= even_half_q[m];
        previous_q[2 * m + 1] <= half_q[m];
      end
      allowed_q <= allowed_d;
    end
  end

  // The flush slot after offset 255 judges it with no later column, straight from its own flags.
  assign judging = half_valid_q & ((odd & ~first_column) | flush_column);
  assign judged = flush_column ? allowed_q : candidate;

  // SLOTS
  // Neighbouring angles cannot both win, so angles 2m and 2m+1 share slot m.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag_q <= 1'b0;
      slot_last_q <= 1'b0;
      slot_valid_q <= '0;
    end else begin
      slot_tag_q <= judging;
      slot_last_q <= flush_column;
      for (int m = 0; m < 8; m++) begin
        slot_valid_q[m] <= judging & (judged[2 * m] | judged[2 * m + 1]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    slot_offset_q <= 8'(column - 9'd1);
    for (int m = 0; m < 8; m++) begin
      slot_upper_q[m] <= judged[2 * m + 1];
      slot_value_q[m] <= judged[2 * m + 1] ? previous_q[2 * m + 1] : previous_q[2 * m];
    end
  end

  // COLUMN RANKING
  // On equal values the lower slot has the lower angle, and so the higher rank.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        slot_ge[i][j] = (i < j) && (slot_value_q[i] >= slot_value_q[j]);
      end
    end
  end

  always_comb begin
    ranked_d = '0;
    for (int j = 0; j < 8; j++) begin
      automatic int rank = 0;
      for (int i = 0; i < 8; i++) begin
        if (i < j) begin
          rank += int'(slot_valid_q[i] && slot_ge[i][j]);
        end else if (i > j) begin
          rank += int'(slot_valid_q[i] && !slot_ge[j][i]);
        end
      end
      for (int q = 0; q < NUM_PEAKS; q++) begin
        if (slot_valid_q[j] && (rank == q)) begin
          ranked_d[q].valid = 1'b1;
          ranked_d[q].value = slot_value_q[j];
          ranked_d[q].angle = {3'(j), slot_upper_q[j]};
          ranked_d[q].offset = slot_offset_q;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked_tag_q <= 1'b0;
      ranked_last_q <= 1'b0;
      ranked_q <= '0;
    end else begin
      ranked_tag_q <= slot_tag_q;
      ranked_last_q <= slot_tag_q & slot_last_q;
      ranked_q <= ranked_d;
    end
  end

  // LIST MERGE
  // Every list entry comes from an earlier column, so it keeps its place on equal values.
  always_comb begin
    merged = '0;
    for (int i = 0; i < NUM_PEAKS; i++) begin
      automatic int place = i;
      for (int j = 0; j < NUM_PEAKS; j++) begin
        place += int'(ranked_q[j].valid && (ranked_q[j].value > list_q[i].value));
      end
      for (int q = 0; q < NUM_PEAKS; q++) begin
        if (list_q[i].valid && (place == q)) begin
          merged[q] = list_q[i];
        end
      end
    end
    for (int j = 0; j < NUM_PEAKS; j++) begin
      automatic int place = j;
      for (int i = 0; i < NUM_PEAKS; i++) begin
        place += int'(list_q[i].valid && (list_q[i].value >= ranked_q[j].value));
      end
      for (int q = 0; q < NUM_PEAKS; q++) begin
        if (ranked_q[j].valid && (place == q)) begin
          merged[q] = ranked_q[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_q <= '0;
      done_q <= 1'b0;
    end else begin
      if (start_scan) begin
        list_q <= '0;
      end else if (ranked_tag_q) begin
        list_q <= merged;
      end
      done_q <= (ranked_tag_q & ranked_last_q) | (clearing_q & (issue_count_q == 10'd511));
    end
  end

  assign lines = list_q;
  assign done = done_q;

endmodule
