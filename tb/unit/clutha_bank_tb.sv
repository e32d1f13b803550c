// Unit testbench of one bank's update loop against a plain array of bins.
`timescale 1ns / 1ps

module clutha_bank_tb;
  import clutha_pkg::*;

  localparam real CLK_PERIOD = 8.316;
  localparam int  ROUNDS     = 6;
  localparam int  OPERATIONS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  bank_op_t    op_in = '0;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [15:0] read_data;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [15:0] write_data;
  logic [15:0] scan_data;
  logic        saturated;

  int          expected [512];
  int          last_vote [512];
  int          distance_count [5];
  int          expected_saturated = 0;
  int          seen_saturated = 0;
  int          errors = 0;
  int          cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  clutha_bank u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .op_in         (op_in),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scan_data     (scan_data),
    .saturated     (saturated)
  );

  clutha_sram_bank u_memory (
    .clk           (clk),
    .scan_mode     (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (saturated)
      seen_saturated <= seen_saturated + 1;
  end

  // DRIVERS
  // Inputs change 1 ns after the edge.
  task automatic issue(op_kind_t kind, int address, int energy);
    op_in.kind = kind;
    op_in.address = 9'(address);
    op_in.energy = 12'(energy);
    @(posedge clk);
    #1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      issue(OP_NONE, 0, 0);
  endtask

  task automatic vote(int address, int energy);
    int sum;
    if (cycle - last_vote[address] <= 4)
      distance_count[cycle - last_vote[address]]++;
    last_vote[address] = cycle;
    sum = expected[address] + energy;
    if (sum > 65535) begin
      expected_saturated++;
      sum = 65535;
    end
    expected[address] = sum;
    issue(OP_VOTE, address, energy);
  endtask

  // SCAN OR CLEAR OF ALL BINS
  // A scan's read data leaves the read register three edges after its operation enters.
  task automatic sweep(op_kind_t kind);
    int values [$];
    fork
      begin
        for (int address = 0; address < 512; address++) begin
          values.push_back(expected[address]);
          issue(kind, address, 0);
          expected[address] = 0;
          last_vote[address] = -100;
        end
        idle(8);
      end
      begin
        if (kind == OP_SCAN) begin
          repeat (3)
            @(posedge clk);
          for (int address = 0; address < 512; address++) begin
            #2;
            if (scan_data !== 16'(values[address])) begin
              if (errors < 10)
                $display("ERROR bin %0d reads %0d, expected %0d", address, scan_data, values[address]);
              errors++;
            end
            @(posedge clk);
          end
        end
      end
    join
  endtask

  // MAIN
  // Even rounds aim at eight bins, so that votes meet at every distance; the last two saturate.
  initial begin
    foreach (last_vote[address])
      last_vote[address] = -100;
    repeat (3)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(2);
    sweep(OP_CLEAR);

    for (int round = 0; round < ROUNDS; round++) begin
      for (int n = 0; n < OPERATIONS; n++) begin
        int choice;
        int address;
        int energy;
        choice = $urandom_range(0, 9);
        address = (round % 2 == 0) ? $urandom_range(0, 7) : $urandom_range(0, 511);
        energy = (round >= ROUNDS - 2) ? $urandom_range(3000, 4095) : $urandom_range(0, 4095);
        if (choice < 7) begin
          vote(address, energy);
        end else if (choice < 9) begin
          idle($urandom_range(1, 3));
        end else begin
          vote(address, energy);
          idle($urandom_range(0, 3));
          vote(address, energy);
        end
      end
      idle(6);
      sweep(OP_SCAN);
    end
    idle(4);

    for (int distance = 1; distance <= 4; distance++) begin
      $display("same-bin votes at distance %0d: %0d", distance, distance_count[distance]);
      if (distance_count[distance] == 0)
        errors++;
    end
    $display("saturating votes %0d, expected %0d", seen_saturated, expected_saturated);
    if (seen_saturated != expected_saturated || expected_saturated == 0)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
