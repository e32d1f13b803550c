// Second pass that gives every hit of a frame to its nearest line and sums its energy moments.
module clutha_refit
  import clutha_pkg::*;
#(
  parameter int NUM_PEAKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          handover,        // the list and controls are taken at the end of this cycle
  input  line_t [NUM_PEAKS-1:0]         lines,
  input  logic [15:0]                   frame_number,
  input  logic [9:0]                    hit_total,
  input  logic                          store_select,
  input  logic [7:0]                    spare,
  output logic [1:0]                    read_enable,
  output logic [8:0]                    read_address,
  input  logic [31:0]                   hits0_data,
  input  logic [31:0]                   hits1_data,
  output logic [NUM_PEAKS-1:0]          line_valid,
  output logic [NUM_PEAKS-1:0][255:0]   records,
  output logic                          done
);

  typedef struct packed {
    logic [20:0] s0;
    logic [28:0] sx;
    logic [28:0] sy;
    logic [36:0] sxx;
    logic [36:0] sxy;
    logic [36:0] syy;
  } sums_t;

  logic                          gated_clk;
  logic                          busy;

  line_t [NUM_PEAKS-1:0]         line_q;
  logic [15:0]                   frame_q;
  logic [9:0]                    total_q;
  logic                          store_q;
  logic [7:0]                    cut_q;           // distance cut of the B stepping

  logic                          reading_q;
  logic [9:0]                    read_count_q;
  logic                          read_valid_q;
  logic                          read_last_q;
  logic                          fetch_valid_q;
  logic                          fetch_last_q;

  logic                          hit_valid_q;
  logic                          hit_last_q;
  logic [7:0]                    hit_x_q;
  logic [7:0]                    hit_y_q;
  logic [11:0]                   hit_energy_q;

  logic [15:0][7:0]              angle_offset;
  logic                          offset_valid_q;
  logic                          offset_last_q;
  logic [NUM_PEAKS-1:0][7:0]     line_offset_q;
  logic [7:0]                    offset_x_q;
  logic [7:0]                    offset_y_q;
  logic [11:0]                   offset_energy_q;

  logic                          distance_valid_q;
  logic                          distance_last_q;
  logic [NUM_PEAKS-1:0][7:0]     distance_q;
  logic [7:0]                    distance_x_q;
  logic [7:0]                    distance_y_q;
  logic [11:0]                   distance_energy_q;

  logic [NUM_PEAKS-1:0]          winner;
  logic [2:0]                    nearest;
  logic [7:0]                    nearest_distance;
  logic                          nearest_valid_q;
  logic                          nearest_last_q;
  logic [2:0]                    nearest_q;
  logic [7:0]                    d_min_q;
  logic [7:0]                    nearest_x_q;
  logic [7:0]                    nearest_y_q;
  logic [11:0]                   nearest_energy_q;
  logic [19:0]                   energy_x;
  logic [19:0]                   energy_y;
  logic [19:0]                   nearest_ex_q;
  logic [19:0]                   nearest_ey_q;

  logic                          accumulate_q;
  logic                          accumulate_last_q;
  logic [2:0]                    accumulate_index_q;
  logic [27:0]                   energy_xx;
  logic [27:0]                   energy_xy;
  logic [27:0]                   energy_yy;
  logic [11:0]                   term_e_q;
  logic [19:0]                   term_ex_q;
  logic [19:0]                   term_ey_q;
  logic [27:0]                   term_exx_q;
  logic [27:0]                   term_exy_q;
  logic [27:0]                   term_eyy_q;

  sums_t [NUM_PEAKS-1:0]         sums_q;
  sums_t                         selected;
  sums_t                         updated;
  logic                          done_q;

  // CLOCK GATE
  assign busy = handover
              | reading_q
              | read_valid_q
              | fetch_valid_q
              | hit_valid_q
              | offset_valid_q
              | distance_valid_q
              | nearest_valid_q
              | accumulate_q
              | done_q;

  clutha_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // HAND-OVER
  // The refit keeps its own copy of every control it uses, so a later frame cannot change it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (handover) begin
      line_q <= lines;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handover) begin
      frame_q <= frame_number;
      total_q <= hit_total;
      store_q <= store_select;
      cut_q <= spare;
    end
  end

  // HIT READ
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_count_q <= '0;
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      if (handover) begin
        reading_q <= lines[0].valid;
        read_count_q <= '0;
      end else if (reading_q) begin
        read_count_q <= read_count_q + 10'd1;
        if (read_count_q == total_q - 10'd1) begin
          reading_q <= 1'b0;
        end
      end
      read_valid_q <= reading_q;
      read_last_q <= reading_q & (read_count_q == total_q - 10'd1);
      fetch_valid_q <= read_valid_q;
      fetch_last_q <= read_last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= read_count_q[8:0];
  end

  assign read_enable = {read_valid_q & store_q, read_valid_q & ~store_q};

  // HIT REGISTER
  // The store select is static during the pass, so the mux costs the SRAM read path one gate.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      hit_last_q <= 1'b0;
    end else begin
      hit_valid_q <= fetch_valid_q;
      hit_last_q <= fetch_last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_q) begin
      hit_x_q <= hits1_data[7:0];
      hit_y_q <= hits1_data[15:8];
      hit_energy_q <= hits1_data[27:16];
    end else begin
      hit_x_q <= hits0_data[7:0];
      hit_y_q <= hits0_data[15:8];
      hit_energy_q <= hits0_data[27:16];
    end
  end

  // OFFSETS AT THE LINE ANGLES
  always_comb begin
    for (int angle = 0; angle < 16; angle++) begin
      angle_offset[angle] = offset(4'(angle), hit_x_q, hit_y_q);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid_q <= 1'b0;
      offset_last_q <= 1'b0;
    end else begin
      offset_valid_q <= hit_valid_q;
      offset_last_q <= hit_last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < NUM_PEAKS; j++) begin
      line_offset_q[j] <= angle_offset[line_q[j].angle];
    end
    offset_x_q <= hit_x_q;
    offset_y_q <= hit_y_q;
    offset_energy_q <= hit_energy_q;
  end

  // DISTANCES
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid_q <= 1'b0;
      distance_last_q <= 1'b0;
    end else begin
      distance_valid_q <= offset_valid_q;
      distance_last_q <= offset_last_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < NUM_PEAKS; j++) begin
      if (line_offset_q[j] >= line_q[j].offset) begin
        distance_q[j] <= line_offset_q[j] - line_q[j].offset;
      end else begin
        distance_q[j] <= line_q[j].offset - line_offset_q[j];
      end
    end
    distance_x_q <= offset_x_q;
    distance_y_q <= offset_y_q;
    distance_energy_q <= offset_energy_q;
  end

  // NEAREST LINE
  // All pairs are compared at once. Line j wins when it is at least as near as every lower
  // line and nearer than every higher one.
  always_comb begin
    for (int j = 0; j < NUM_PEAKS; j++) begin
      winner[j] = line_q[j].valid;
      for (int other = 0; other < NUM_PEAKS; other++) begin
        if (other < j) begin
          winner[j] = winner[j] & ~(line_q[other].valid & (distance_q[other] <= distance_q[j]));
        end else if (other > j) begin
          winner[j] = winner[j] & ~(line_q[other].valid & (distance_q[other] < distance_q[j]));
        end
      end
    end
    nearest = '0;
    nearest_distance = '0;
    for (int j = 0; j < NUM_PEAKS; j++) begin
      nearest = nearest | ({3{winner[j]}} & 3'(j));
      nearest_distance = nearest_distance | ({8{winner[j]}} & distance_q[j]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      nearest_valid_q <= 1'b0;
      nearest_last_q <= 1'b0;
    end else begin
      nearest_valid_q <= distance_valid_q;
      nearest_last_q <= distance_last_q;
    end
  end

  assign energy_x = distance_energy_q * distance_x_q;
  assign energy_y = distance_energy_q * distance_y_q;

  always_ff @(posedge gated_clk) begin
    nearest_q <= nearest;
    d_min_q <= nearest_distance;
    nearest_x_q <= distance_x_q;
    nearest_y_q <= distance_y_q;
    nearest_energy_q <= distance_energy_q;
    nearest_ex_q <= energy_x;
    nearest_ey_q <= energy_y;
  end

  // ACCUMULATE ENABLE
  // Kept one stage behind d_min_q with nothing but the stage valid at its input, so the
  // distance cut of the B stepping has the whole cycle for its compare.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      accumulate_last_q <= 1'b0;
    end else begin
      accumulate_q <= nearest_valid_q;
      accumulate_last_q <= nearest_valid_q & nearest_last_q;
    end
  end

  assign energy_xx = nearest_ex_q * nearest_x_q;
  assign energy_xy = nearest_ex_q * nearest_y_q;
  assign energy_yy = nearest_ey_q * nearest_y_q;

  always_ff @(posedge gated_clk) begin
    accumulate_index_q <= nearest_q;
    term_e_q <= nearest_energy_q;
    term_ex_q <= nearest_ex_q;
    term_ey_q <= nearest_ey_q;
    term_exx_q <= energy_xx;
    term_exy_q <= energy_xy;
    term_eyy_q <= energy_yy;
  end

  // SUMS
  // One adder set serves all clusters, since a hit adds to exactly one of them.
  always_comb begin
    selected = '0;
    for (int j = 0; j < NUM_PEAKS; j++) begin
      if (accumulate_index_q == 3'(j)) begin
        selected = sums_q[j];
      end
    end
    updated.s0 = selected.s0 + 21'(term_e_q);
    updated.sx = selected.sx + 29'(term_ex_q);
    updated.sy = selected.sy + 29'(term_ey_q);
    updated.sxx = selected.sxx + 37'(term_exx_q);
    updated.sxy = selected.sxy + 37'(term_exy_q);
    updated.syy = selected.syy + 37'(term_eyy_q);
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < NUM_PEAKS; j++) begin
      if (handover) begin
        sums_q[j] <= '0;
      end else if (accumulate_q && (accumulate_index_q == 3'(j))) begin
        sums_q[j] <= updated;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= accumulate_last_q;
    end
  end

  // CLUSTER RECORDS
  always_comb begin
    for (int j = 0; j < NUM_PEAKS; j++) begin
      line_valid[j] = line_q[j].valid;
      records[j] = {16'h0000,
                    frame_q,
                    line_q[j].value,
                    3'b000,
                    3'(j),
                    line_q[j].angle,
                    line_q[j].offset,
                    sums_q[j].syy,
                    sums_q[j].sxy,
                    sums_q[j].sxx,
                    sums_q[j].sy,
                    sums_q[j].sx,
                    sums_q[j].s0};
    end
  end

  assign done = done_q;

endmodule
