// Hit ingress with the handshake, the frame rules, the energy threshold and the hit store writes.
module clutha_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  input  logic        hit_sof,
  input  logic        hit_eof,
  output logic        hit_ready,
  input  logic        input_enabled,   // the bank clear pass has ended
  input  logic        handover,        // the closed frame's scan has ended
  input  logic [11:0] hit_threshold,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        vote_valid,
  output logic        frame_closed,
  output logic        closed_store,    // hit store of the last closed frame
  output logic [9:0]  hits_stored,
  output logic [15:0] hits_dropped
);

  logic        valid_pin_q;
  logic [31:0] data_pin_q;
  logic        sof_pin_q;
  logic        eof_pin_q;
  logic        hit_ready_q;
  logic        ready_shown_q;           // hit_ready as the source saw it at the last edge

  logic        take;
  logic        opening;
  logic        store;
  logic        drop;
  logic        closing;
  logic [11:0] threshold;
  logic [11:0] energy;

  logic        frame_open_q;
  logic        waiting_q;               // closed, waiting for the scan to end
  logic        store_select_q;
  logic [9:0]  stored_count_q;
  logic [11:0] frame_threshold_q;
  logic [15:0] dropped_count_q;
  logic        write_valid_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        write_store_q;
  logic        frame_closed_q;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin_q <= 1'b0;
      ready_shown_q <= 1'b0;
    end else begin
      valid_pin_q <= hit_valid;
      ready_shown_q <= hit_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_pin_q <= hit_data;
    sof_pin_q <= hit_sof;
    eof_pin_q <= hit_eof;
  end

  // FRAME RULES
  assign take = valid_pin_q & ready_shown_q;
  assign opening = take & ~frame_open_q & sof_pin_q;
  assign store = opening | (take & frame_open_q & ~stored_count_q[9]);
  assign drop = take & ~store;
  assign closing = take & eof_pin_q & (frame_open_q | sof_pin_q);

  // ENERGY THRESHOLD
  // The opening hit already uses the value taken for its frame.
  assign threshold = opening ? hit_threshold : frame_threshold_q;
  assign energy = (data_pin_q[27:16] < threshold) ? 12'h000 : data_pin_q[27:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      waiting_q <= 1'b0;
      store_select_q <= 1'b0;
      stored_count_q <= '0;
      dropped_count_q <= '0;
      write_valid_q <= 1'b0;
      frame_closed_q <= 1'b0;
    end else begin
      frame_open_q <= (frame_open_q | opening) & ~closing;
      if (closing) begin
        waiting_q <= 1'b1;
      end else if (handover) begin
        waiting_q <= 1'b0;
      end
      if (closing) begin
        store_select_q <= ~store_select_q;
      end
      if (opening) begin
        stored_count_q <= 10'd1;
      end else if (store) begin
        stored_count_q <= stored_count_q + 10'd1;
      end
      if (handover) begin
        dropped_count_q <= {15'd0, drop};
      end else if (drop && (dropped_count_q != 16'hffff)) begin
        dropped_count_q <= dropped_count_q + 16'd1;
      end
      write_valid_q <= store;
      frame_closed_q <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      frame_threshold_q <= hit_threshold;
    end
    write_address_q <= opening ? 9'd0 : stored_count_q[8:0];
    write_data_q <= {data_pin_q[31:28], energy, data_pin_q[15:0]};
    write_store_q <= store_select_q;
  end

  // HANDSHAKE
  // hit_ready must fall on the edge that takes a hit, so hit_valid reaches this register through
  // one gate beside its own pin register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready_q <= 1'b0;
    end else begin
      hit_ready_q <= input_enabled & (~waiting_q | handover) & ~closing & ~(hit_valid & hit_ready_q);
    end
  end

  assign hit_ready = hit_ready_q;
  assign write_enable = {write_valid_q & write_store_q, write_valid_q & ~write_store_q};
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign vote_valid = write_valid_q;
  assign frame_closed = frame_closed_q;
  assign closed_store = ~store_select_q;
  assign hits_stored = stored_count_q;
  assign hits_dropped = dropped_count_q;

endmodule
