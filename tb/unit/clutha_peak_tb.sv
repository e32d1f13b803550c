// Unit testbench of the peak finder's order rule on prepared bin maps.
`timescale 1ns / 1ps

module clutha_peak_tb;
  import clutha_pkg::*;
  import clutha_model::ranks_above;

  localparam real CLK_PERIOD   = 8.316;
  localparam int  NUM_PEAKS    = 4;
  localparam int  BANK_LATENCY = 5;     // issue register to bank read register
  localparam int  RANDOM_MAPS  = 40;

  typedef struct {
    int value;
    int angle;
    int offset;
  } entry_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start_scan = 1'b0;
  logic [15:0]           peak_threshold = 16'd1;
  logic [7:0][15:0]      gather;
  op_kind_t              issue_kind;
  logic [8:0]            issue_address;
  line_t [NUM_PEAKS-1:0] lines;
  logic                  done;

  bit [15:0]             bin_map [16][256];
  logic [8:0]            address_delay [BANK_LATENCY];
  logic                  read_delay [BANK_LATENCY];
  int                    errors = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  clutha_peak #(
    .NUM_PEAKS (NUM_PEAKS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .start_scan     (start_scan),
    .start_clear    (1'b0),
    .peak_threshold (peak_threshold),
    .gather         (gather),
    .issue_kind     (issue_kind),
    .issue_address  (issue_address),
    .lines          (lines),
    .done           (done)
  );

  // BANKS
  // Reads return the map at the bank latency, and X between scans.
  always @(posedge clk) begin
    for (int stage = BANK_LATENCY - 1; stage > 0; stage--) begin
      address_delay[stage] <= address_delay[stage - 1];
      read_delay[stage] <= read_delay[stage - 1];
    end
    address_delay[0] <= issue_address;
    read_delay[0] <= (issue_kind == OP_SCAN);
    for (int bank = 0; bank < 8; bank++) begin
      if (read_delay[BANK_LATENCY - 2])
        gather[bank] <= bin_map[2 * bank + address_delay[BANK_LATENCY - 2][8]][address_delay[BANK_LATENCY - 2][7:0]];
      else
        gather[bank] <= 16'hxxxx;
    end
  end

  // SCAN AND COMPARE
  task automatic scan_and_check(string name, int threshold);
    entry_t found [$];
    int     listed;
    for (int offset = 0; offset < 256; offset++) begin
      for (int angle = 0; angle < 16; angle++) begin
        bit candidate;
        candidate = bin_map[angle][offset] >= threshold && bin_map[angle][offset] >= 1;
        for (int step_offset = -1; step_offset <= 1; step_offset++) begin
          for (int step_angle = -1; step_angle <= 1; step_angle++) begin
            int other_offset;
            int other_angle;
            other_offset = offset + step_offset;
            other_angle = angle + step_angle;
            if ((step_offset != 0 || step_angle != 0) && other_offset >= 0 && other_offset < 256 && other_angle >= 0 && other_angle < 16)
              if (!ranks_above(bin_map[angle][offset], 16 * offset + angle,
                               bin_map[other_angle][other_offset], 16 * other_offset + other_angle))
                candidate = 0;
          end
        end
        if (candidate)
          found.push_back('{bin_map[angle][offset], angle, offset});
      end
    end
    found.sort() with (item.value * 4096 + 4095 - (16 * item.offset + item.angle));
    found.reverse();

    peak_threshold = 16'(threshold);
    @(posedge clk);
    #1 start_scan = 1'b1;
    @(posedge clk);
    #1 start_scan = 1'b0;
    wait (done);
    @(posedge clk);
    #1;

    listed = (found.size() < NUM_PEAKS) ? found.size() : NUM_PEAKS;
    for (int j = 0; j < NUM_PEAKS; j++) begin
      bit same;
      if (j < listed)
        same = lines[j].valid && lines[j].value == found[j].value && lines[j].angle == found[j].angle
               && lines[j].offset == found[j].offset;
      else
        same = !lines[j].valid;
      if (!same) begin
        errors++;
        $display("ERROR %s: entry %0d is valid %0d value %0d angle %0d offset %0d, expected %s", name, j,
                 lines[j].valid, lines[j].value, lines[j].angle, lines[j].offset,
                 (j < listed) ? $sformatf("%0d at angle %0d offset %0d", found[j].value, found[j].angle, found[j].offset) : "none");
      end
    end
    $display("%s: %0d candidates", name, found.size());
  endtask

  task automatic clear_map();
    foreach (bin_map[angle, offset])
      bin_map[angle][offset] = 16'd0;
  endtask

  // MAIN
  initial begin
    repeat (2)
      @(posedge clk);
    #1 rst_n = 1'b1;

    clear_map();
    bin_map[1][40] = 500;
    bin_map[2][40] = 500;
    bin_map[3][40] = 500;
    scan_and_check("plateau of three angles", 1);

    clear_map();
    bin_map[7][10] = 900;
    bin_map[7][11] = 900;
    bin_map[7][12] = 900;
    bin_map[15][100] = 700;
    bin_map[0][100] = 700;
    bin_map[0][101] = 700;
    bin_map[0][0] = 50;
    bin_map[15][255] = 60;
    scan_and_check("plateau along the offset and the map's edges", 1);

    clear_map();
    for (int offset = 30; offset < 34; offset++)
      for (int angle = 4; angle < 9; angle++)
        bin_map[angle][offset] = 65535;
    bin_map[12][200] = 65535;
    bin_map[2][220] = 65535;
    bin_map[14][3] = 65535;
    bin_map[10][150] = 3000;
    bin_map[10][151] = 2999;
    scan_and_check("saturated block and equal peaks", 1);

    // Up to eight candidates in one column, ranked inside the column before the merge.
    clear_map();
    for (int slot = 0; slot < 8; slot++) begin
      bin_map[2 * slot + slot % 2][50] = 16'(1000 * (slot + 1));
      bin_map[2 * slot + (slot + 1) % 2][120] = 16'(900 - 100 * slot);
      bin_map[2 * slot][200] = 16'd777;
    end
    scan_and_check("rising values in one column", 1);
    for (int slot = 0; slot < 8; slot++)
      bin_map[2 * slot + slot % 2][50] = 16'd0;
    scan_and_check("falling and equal values in one column", 1);

    foreach (bin_map[angle, offset])
      bin_map[angle][offset] = ((angle + offset) % 2 == 1) ? 16'd5 : 16'd4;
    scan_and_check("checkerboard", 5);

    // Few levels make equal neighbours common.
    for (int map = 0; map < RANDOM_MAPS; map++) begin
      foreach (bin_map[angle, offset])
        bin_map[angle][offset] = 16'($urandom_range(0, 3) * 1000);
      scan_and_check($sformatf("random map %0d", map), (map % 4) * 1000);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
