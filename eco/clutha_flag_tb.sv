// Unit testbench of the saturation flag's order rule in the B register file.
`timescale 1ns / 1ps

module clutha_flag_tb;

  localparam real PCLK_PERIOD = 40.0;
  localparam real DRIVE = 2.0;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam int LOAD_EDGE = 8;
  localparam int REACH = 5;

  // SIGNALS
  logic        pclk = 1'b0;
  logic        regs_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [15:0] apb_pwdata = '0;
  logic [15:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] regs_peak_thr;
  logic [11:0] regs_hit_thr;
  logic [15:0] regs_spare;
  logic        regs_ctrl_write;
  logic [15:0] regs_satvotes = 16'h0001;
  logic        regs_snap_load = 1'b0;

  clutha_regs dut (
    .pclk            (pclk),
    .regs_rst_n      (regs_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .regs_peak_thr   (regs_peak_thr),
    .regs_hit_thr    (regs_hit_thr),
    .regs_spare      (regs_spare),
    .regs_ctrl_write (regs_ctrl_write),
    .regs_frames     (16'h0000),
    .regs_hits       (16'h0000),
    .regs_dropped    (16'h0000),
    .regs_clusters   (16'h0000),
    .regs_satvotes   (regs_satvotes),
    .regs_snap_load  (regs_snap_load)
  );

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  int misses = 0;

  function automatic void miss(string text);
    misses++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    $error("%s", text);
  endfunction

  // TRANSFERS
  task automatic transfer(bit write, bit [15:0] wdata, output bit [15:0] rdata);
    @(posedge pclk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDR_STATUS;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  // SCENARIO
  // From a reset, a counter load with a nonzero vote count arrives at edge LOAD_EDGE, and the
  // transfer that reads or clears STATUS starts at edge LOAD_EDGE + offset. Every scenario runs
  // the same cycles, so the outcomes of reads and clears line up edge by edge.
  task automatic scenario(bit clear, int offset, output bit flag);
    bit [15:0] value;
    regs_rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    #(DRIVE);
    regs_rst_n = 1'b1;
    fork
      begin
        repeat (LOAD_EDGE) @(posedge pclk);
        #(DRIVE);
        regs_snap_load = 1'b1;
        @(posedge pclk);
        #(DRIVE);
        regs_snap_load = 1'b0;
      end
      begin
        repeat (LOAD_EDGE + offset - 1) @(posedge pclk);
        transfer(clear, 16'h0001, value);
      end
    join
    if (clear) begin
      repeat (4) @(posedge pclk);
      transfer(1'b0, 16'h0000, value);
    end
    flag = value[0];
  endtask

  // ORDER RULE
  bit seen [2][-REACH:REACH];

  initial begin
    int first = REACH + 1;
    for (int offset = -REACH; offset <= REACH; offset++) begin
      scenario(1'b0, offset, seen[0][offset]);
      scenario(1'b1, offset, seen[1][offset]);
    end
    for (int offset = REACH; offset >= -REACH; offset--)
      if (seen[0][offset])
        first = offset;
    if (first > REACH - 1 || first < 2 - REACH || seen[0][first - 1] || !seen[0][REACH])
      miss($sformatf("reads do not show the flag rise once within the window: %p", seen[0]));
    else begin
      // The first read that sees the flag starts right after the set edge, so a clear one offset
      // earlier decodes its write on that same edge.
      if (!seen[1][first - 2])
        miss("a clear one edge before the set left the flag low");
      if (!seen[1][first - 1])
        miss("a clear on the edge of the set left the flag low; the set must win");
      if (seen[1][first])
        miss("a clear one edge after the set left the flag high");
    end
    $display("reads %p, clears %p, first read that sees the flag at offset %0d", seen[0], seen[1], first);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", misses);
    $finish;
  end

  initial begin
    #(1.0e6);
    miss("watchdog");
    $finish;
  end

endmodule
