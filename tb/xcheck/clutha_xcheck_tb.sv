`timescale 1ns/1ps
module clutha_xcheck_tb;
  localparam real CLK_NS = 8.316;
  localparam real PCLK_NS = 40.0;
  localparam real DRIVE_NS = 1.0;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        hit_valid = 1'b0;
  wire         hit_ready;
  logic [31:0] hit_data = '0;
  logic        hit_sof = 1'b0;
  logic        hit_eof = 1'b0;
  wire         clu_valid;
  logic        clu_ready = 1'b0;
  wire  [63:0] clu_data;
  wire         clu_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [15:0] apb_pwdata = '0;
  wire  [15:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  clutha_htc dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .hit_sof     (hit_sof),
    .hit_eof     (hit_eof),
    .clu_valid   (clu_valid),
    .clu_ready   (clu_ready),
    .clu_data    (clu_data),
    .clu_last    (clu_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  real reset_ns = 200.0;
  real pclk_phase_ns = 13.7;
  int cycles = 4000;
  int seed = 1;
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed);
    fork
      forever #(CLK_NS / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // X CHECKS
  // Outputs are read at the falling edge, half a period after the edge that drives them.
  bit checking = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;
  logic seen_hit_ready = 1'b0;
  logic seen_clu_valid = 1'b0;
  logic seen_pready = 1'b0;

  function automatic void unknown(string port, string value);
    unknowns++;
    if (unknowns <= 10)
      $display("MISS at %0.3f ns: %s is %s", $realtime, port, value);
  endfunction

  always @(negedge clk) begin
    seen_hit_ready = hit_ready;
    seen_clu_valid = clu_valid;
    if (checking) begin
      core_checks++;
      if ($isunknown(hit_ready))
        unknown("hit_ready", $sformatf("%b", hit_ready));
      if ($isunknown(clu_valid))
        unknown("clu_valid", $sformatf("%b", clu_valid));
      if ($isunknown(clu_last))
        unknown("clu_last", $sformatf("%b", clu_last));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    seen_pready = apb_pready;
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // HIT SOURCE AND RECEIVER
  typedef struct {
    logic [31:0] data;
    logic sof;
    logic eof;
  } offer_t;

  offer_t offers [$];
  int taken = 0;
  int beats = 0;

  always @(posedge clk) begin
    if (seen_clu_valid === 1'b1 && clu_ready)
      beats++;
    if (hit_valid && seen_hit_ready === 1'b1) begin
      void'(offers.pop_front());
      taken++;
    end
    #(DRIVE_NS);
    hit_valid = offers.size() > 0;
    if (hit_valid) begin
      hit_data = offers[0].data;
      hit_sof = offers[0].sof;
      hit_eof = offers[0].eof;
    end else begin
      hit_sof = 1'b0;
      hit_eof = 1'b0;
    end
    clu_ready = next_random() % 100 < 70;
  end

  // a frame of hits along a line y = x / 2 + base, with some noise
  task automatic send_frame(int size, int base);
    for (int n = 0; n < size; n++) begin
      offer_t offer;
      int x = 8 * n + 4;
      int y = (n % 4 == 3) ? int'(next_random() % 256) : x / 2 + base;
      offer.data = {4'(n % 16), 12'(600 + next_random() % 400), 8'(y), 8'(x)};
      offer.sof = n == 0;
      offer.eof = n == size - 1;
      offers.push_back(offer);
    end
  endtask

  // APB MASTER
  task automatic apb_transfer(bit write, bit [7:0] address, bit [15:0] wdata);
    int waits = 0;
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (seen_pready !== 1'b1 && waits < 8);
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // RUN
  initial begin
    #(0.5);
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_transfer(1'b1, 8'h00, 16'h0400);
    apb_transfer(1'b1, 8'h02, 16'h0020);
    repeat (3) begin
      send_frame(24 + next_random() % 16, 20 + next_random() % 100);
      for (int n = 0; n < 8; n++)
        apb_transfer(1'b0, 8'(2 * n), 16'h0);
    end
    apb_transfer(1'b1, 8'h05, 16'h1234);

    wait (core_checks >= cycles);
    checking = 1'b0;
    $display("%0d hits taken, %0d cluster beats, %0d clk and %0d pclk cycles checked after a reset of %0.1f ns",
             taken, beats, core_checks, apb_checks, reset_ns);
    if (unknowns == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $fatal(1);
  end

endmodule
