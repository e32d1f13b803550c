// Vote generator with two votes a bank for every hit, and the transport of bank operations to the wings.
module clutha_vote
  import clutha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hit_valid,
  input  logic [7:0]          hit_x,
  input  logic [7:0]          hit_y,
  input  logic [11:0]         hit_energy,
  input  op_kind_t            scan_kind,
  input  logic [8:0]          scan_address,
  output bank_op_t [7:0]      bank_op
);

  logic [7:0]     x_q;
  logic [7:0]     y_q;
  logic [11:0]    energy_q;
  logic           odd_q;                  // angles 2b+1 go out next
  bank_op_t [7:0] source_d;
  op_kind_t [7:0] source_kind_q;
  logic [7:0][8:0] source_address_q;
  logic [7:0][11:0] source_energy_q;
  op_kind_t [7:0] transport_kind_q;       // near the middle of each wing
  logic [7:0][8:0] transport_address_q;
  logic [7:0][11:0] transport_energy_q;

  // HIT REGISTER
  // The even angles leave straight from the ingress register, the odd ones a cycle later from here.
  always_ff @(posedge clk) begin
    if (hit_valid) begin
      x_q <= hit_x;
      y_q <= hit_y;
      energy_q <= hit_energy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
    end else begin
      odd_q <= hit_valid;
    end
  end

  // BANK OPERATIONS
  // A scan or clear owns every bank. The sequencer keeps it apart from votes in flight.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (scan_kind != OP_NONE) begin
        source_d[bank].kind = scan_kind;
        source_d[bank].address = scan_address;
        source_d[bank].energy = 12'h000;
      end else if (hit_valid) begin
        source_d[bank].kind = OP_VOTE;
        source_d[bank].address = {1'b0, offset(4'(2 * bank), hit_x, hit_y)};
        source_d[bank].energy = hit_energy;
      end else if (odd_q) begin
        source_d[bank].kind = OP_VOTE;
        source_d[bank].address = {1'b1, offset(4'(2 * bank + 1), x_q, y_q)};
        source_d[bank].energy = energy_q;
      end else begin
        source_d[bank].kind = OP_NONE;
        source_d[bank].address = scan_address;
        source_d[bank].energy = energy_q;
      end
    end
  end

  // TRANSPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_kind_q <= {8{OP_NONE}};
      transport_kind_q <= {8{OP_NONE}};
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        source_kind_q[bank] <= source_d[bank].kind;
      end
      transport_kind_q <= source_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      source_address_q[bank] <= source_d[bank].address;
      source_energy_q[bank] <= source_d[bank].energy;
    end
    transport_address_q <= source_address_q;
    transport_energy_q <= source_energy_q;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_op[bank].kind = transport_kind_q[bank];
      bank_op[bank].address = transport_address_q[bank];
      bank_op[bank].energy = transport_energy_q[bank];
    end
  end

  // HIT SPACING
  always_ff @(posedge clk) begin
    if (hit_valid) begin
      one_hit_in_two: assert (!odd_q);
    end
  end

endmodule
