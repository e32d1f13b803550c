`timescale 1ns/1ps
module clutha_scan_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         hit_ready;
  wire         clu_valid;
  wire  [63:0] clu_data;
  wire         clu_last;
  wire  [15:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  clutha_htc dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .hit_valid   (1'b0),
    .hit_ready   (hit_ready),
    .hit_data    (32'h0),
    .hit_sof     (1'b0),
    .hit_eof     (1'b0),
    .clu_valid   (clu_valid),
    .clu_ready   (1'b0),
    .clu_data    (clu_data),
    .clu_last    (clu_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'h0),
    .apb_pwdata  (16'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks run in phase in shift, as the tester drives them.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always @(clk) pclk = clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int misses = 0;

  // PATTERNS
  // Every chain gets its own xorshift sequence, so a chain that reaches the wrong output is caught too.
  bit pattern [CHAINS][$];

  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  initial begin
    int unsigned state [CHAINS];
    int seed;
    int shifts;
    int source;
    logic expected;
    int errors [CHAINS];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the SRAM models fail the run if a macro is enabled during the shift
    clutha_tb_pkg::srams_disabled = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", c);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", c), invert[c]))
        invert[c] = 0;
      if (length[c] > longest)
        longest = length[c];
      state[c] = 32'h9E37_79B9 * (c + 1) + 32'(seed);
      errors[c] = 0;
    end

    // two chain lengths of shifts, so every bit that filled a chain also leaves it
    shifts = 2 * longest + 16;
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < shifts; n++)
        pattern[c].push_back(next_bit(state[c]));

    // SHIFT
    // scan_in changes on the falling edge; scan_out is read before the next falling edge.
    for (int n = 0; n < shifts; n++) begin
      @(negedge clk);
      if (n > 0)
        for (int c = 0; c < CHAINS; c++) begin
          source = n - length[c];
          if (source < 0)
            continue;
          expected = pattern[c][source] ^ invert[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("chain %0d: scan_out is %b after %0d shifts, expected bit %0d of the pattern (%b)",
                       c, scan_out[c], n, source, expected);
            errors[c]++;
          end
        end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][n];
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] > 0) begin
        $display("MISS chain %0d: %0d of %0d bits wrong at scan_out[%0d] for a length of %0d", c, errors[c],
                 shifts - length[c], c, length[c]);
        misses++;
      end else begin
        $display("ok chain %0d: %0d bits through %0d flops", c, shifts - length[c], length[c]);
      end
    end
    if (misses == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d shifts at %0.0f ns", CHAINS, longest, shifts, PERIOD_NS);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", misses, CHAINS);
    $fatal(1);
  end

endmodule
