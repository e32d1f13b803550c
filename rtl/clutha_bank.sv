// Read, forward, saturating add and write-back loop of one accumulator bank.
module clutha_bank
  import clutha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  bank_op_t    op_in,          // last transport stage, one cycle ahead
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [15:0] read_data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [15:0] write_data,
  output logic [15:0] scan_data,
  output logic        saturated
);

  logic        gated_clk;
  logic        busy;

  op_kind_t    op_kind_q;              // drives port A
  logic [8:0]  op_address_q;
  logic [11:0] op_energy_q;
  op_kind_t    stage1_kind_q;          // read in flight
  logic [8:0]  stage1_address_q;
  logic [11:0] stage1_energy_q;
  op_kind_t    stage2_kind_q;          // read data registered
  logic [8:0]  stage2_address_q;
  logic [11:0] stage2_energy_q;

  logic        collision;
  logic        match_write;
  logic        match_history1;
  logic        match_history2;
  logic        match_write_q;
  logic        match_history1_q;
  logic        match_history2_q;

  logic [15:0] read_q;
  logic [15:0] base;
  logic [16:0] sum;
  logic        overflow;
  logic [15:0] updated;
  logic        clearing;

  logic        write_valid_d;
  logic [8:0]  write_address_d;
  logic [15:0] write_data_d;
  logic        write_valid_q;          // vote t-1, drives port B
  logic        write_vote_q;
  logic [8:0]  write_address_q;
  logic [15:0] write_data_q;
  logic        history1_valid_q;       // vote t-2
  logic [8:0]  history1_address_q;
  logic [15:0] history1_data_q;
  logic [15:0] history2_data_q;        // vote t-3, written on the edge of this read
  logic        saturated_q;

  // CLOCK GATE
  // The history stays out of the enable, because the edges that bring the next vote in also flush it.
  assign busy = (op_in.kind != OP_NONE)
              | (op_kind_q != OP_NONE)
              | (stage1_kind_q != OP_NONE)
              | (stage2_kind_q != OP_NONE)
              | write_valid_q
              | saturated_q;

  clutha_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PORT A
  // A vote does not read the bin that port B writes on the same edge. Its value comes from the
  // oldest history entry instead, and dropping the read avoids the undefined read data.
  assign collision = write_valid_q & (write_address_q == op_address_q);
  assign read_enable = (op_kind_q == OP_SCAN) | ((op_kind_q == OP_VOTE) & ~collision);
  assign read_address = op_address_q;

  // OPERATION PIPELINE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind_q <= OP_NONE;
      stage1_kind_q <= OP_NONE;
      stage2_kind_q <= OP_NONE;
    end else begin
      op_kind_q <= op_in.kind;
      stage1_kind_q <= op_kind_q;
      stage2_kind_q <= stage1_kind_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_address_q <= op_in.address;
    op_energy_q <= op_in.energy;
    stage1_address_q <= op_address_q;
    stage1_energy_q <= op_energy_q;
    stage2_address_q <= stage1_address_q;
    stage2_energy_q <= stage1_energy_q;
  end

  // SAME-BIN COMPARE
  // Matched one cycle early, against the three writes that the read misses.
  assign match_write = (stage2_kind_q == OP_VOTE) & (stage2_address_q == stage1_address_q);
  assign match_history1 = write_valid_q & (write_address_q == stage1_address_q);
  assign match_history2 = history1_valid_q & (history1_address_q == stage1_address_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_write_q <= 1'b0;
      match_history1_q <= 1'b0;
      match_history2_q <= 1'b0;
    end else begin
      match_write_q <= match_write;
      match_history1_q <= match_history1;
      match_history2_q <= match_history2;
    end
  end

  // READ REGISTER
  always_ff @(posedge gated_clk) begin
    read_q <= read_data;
  end

  assign scan_data = read_q;

  // FORWARD AND ADD
  always_comb begin
    if (match_write_q) begin
      base = write_data_q;
    end else if (match_history1_q) begin
      base = history1_data_q;
    end else if (match_history2_q) begin
      base = history2_data_q;
    end else begin
      base = read_q;
    end
  end

  assign sum = {1'b0, base} + {5'b00000, stage2_energy_q};
  assign overflow = sum[16];
  assign updated = overflow ? 16'hffff : sum[15:0];

  // WRITE REGISTER
  // Scan and clear write zero one cycle behind their read, straight from the port A register.
  assign clearing = (op_kind_q == OP_SCAN) | (op_kind_q == OP_CLEAR);

  always_comb begin
    if (clearing) begin
      write_valid_d = 1'b1;
      write_address_d = op_address_q;
      write_data_d = 16'h0000;
    end else begin
      write_valid_d = (stage2_kind_q == OP_VOTE);
      write_address_d = stage2_address_q;
      write_data_d = updated;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_vote_q <= 1'b0;
      history1_valid_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid_d;
      write_vote_q <= ~clearing & (stage2_kind_q == OP_VOTE);
      history1_valid_q <= write_valid_q;
      saturated_q <= (stage2_kind_q == OP_VOTE) & overflow;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address_q <= write_address_d;
    write_data_q <= write_data_d;
    history1_address_q <= write_address_q;
    history1_data_q <= write_data_q;
    history2_data_q <= history1_data_q;
  end

  // PORT B
  assign write_enable = write_valid_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign saturated = saturated_q;

  // HAZARD CHECK
  // The sequencer drains every vote before a scan or clear enters, so port B is never claimed
  // twice and a scan reads a bin only after its last vote is written.
  always_ff @(posedge gated_clk) begin
    if (clearing) begin
      votes_drained: assert ((stage1_kind_q != OP_VOTE) && (stage2_kind_q != OP_VOTE) && !write_vote_q);
    end
  end

endmodule
