// Unit testbench of the register file, the crossings and the reset synchronizers.
`timescale 1ns / 1ps

// Random delays in the bench can be zero.
/* verilator lint_off ZERODLY */

module clutha_ctrl_tb;

  localparam real CLK_PERIOD      = 8.316;
  localparam real PCLK_PERIOD     = 40.0;
  localparam real RESET_LENGTH    = 200.0;
  localparam real TRANSFER_LIMIT  = 300.0;
  localparam int  SNAPSHOT_CYCLES = 64;

  localparam logic [15:0] PEAK_THR_RESET = 16'h0800;

  localparam logic [7:0] ADDR_PEAK_THR = 8'h00;
  localparam logic [7:0] ADDR_HIT_THR  = 8'h02;
  localparam logic [7:0] ADDR_SPARE    = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h06;
  localparam logic [7:0] ADDR_FRAMES   = 8'h08;
  localparam logic [7:0] ADDR_HITS     = 8'h0A;
  localparam logic [7:0] ADDR_DROPPED  = 8'h0C;
  localparam logic [7:0] ADDR_CLUSTERS = 8'h0E;
  localparam logic [7:0] ADDR_SATVOTES = 8'h10;

  // SIGNALS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_mode = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [15:0] apb_pwdata = '0;
  logic [15:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_snap_valid = 1'b0;
  logic [15:0] core_frames = '0;
  logic [15:0] core_hits = '0;
  logic [15:0] core_dropped = '0;
  logic [15:0] core_clusters = '0;
  logic [15:0] core_satvotes = '0;

  logic        core_rst_n;
  logic        regs_rst_n;
  logic [15:0] regs_peak_thr;
  logic [11:0] regs_hit_thr;
  logic [15:0] regs_spare;
  logic        regs_ctrl_write;
  logic [15:0] regs_frames;
  logic [15:0] regs_hits;
  logic [15:0] regs_dropped;
  logic [15:0] regs_clusters;
  logic [15:0] regs_satvotes;
  logic [15:0] core_peak_thr;
  logic [11:0] core_hit_thr;
  logic [15:0] core_spare;

  // DESIGN
  clutha_regs u_regs (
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
    .regs_frames     (regs_frames),
    .regs_hits       (regs_hits),
    .regs_dropped    (regs_dropped),
    .regs_clusters   (regs_clusters),
    .regs_satvotes   (regs_satvotes)
  );

  clutha_cdc u_cdc (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .regs_rst_n      (regs_rst_n),
    .regs_peak_thr   (regs_peak_thr),
    .regs_hit_thr    (regs_hit_thr),
    .regs_spare      (regs_spare),
    .regs_ctrl_write (regs_ctrl_write),
    .regs_frames     (regs_frames),
    .regs_hits       (regs_hits),
    .regs_dropped    (regs_dropped),
    .regs_clusters   (regs_clusters),
    .regs_satvotes   (regs_satvotes),
    .core_peak_thr   (core_peak_thr),
    .core_hit_thr    (core_hit_thr),
    .core_spare      (core_spare),
    .core_snap_valid (core_snap_valid),
    .core_frames     (core_frames),
    .core_hits       (core_hits),
    .core_dropped    (core_dropped),
    .core_clusters   (core_clusters),
    .core_satvotes   (core_satvotes)
  );

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] random16();
    return 16'(random32());
  endfunction

  // ERRORS
  int errors = 0;
  int test_errors_at_start = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "start";

  function automatic void fail(input string message);
    errors++;
    $display("%0.3f ns  ERROR [%s] %s", $realtime, test_name, message);
  endfunction

  task automatic test_begin(input string name);
    test_name = name;
    test_errors_at_start = errors;
  endtask

  task automatic test_end();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("%0.3f ns  pass  %s", $realtime, test_name);
    end else begin
      tests_failed++;
      $display("%0.3f ns  FAIL  %s (%0d errors)", $realtime, test_name, errors - test_errors_at_start);
    end
  endtask

  // CLOCKS
  real clk_phase;
  real pclk_phase;

  // Reset edges are kept a few picoseconds off every clock edge, so that the
  // design and the monitors never race on them.
  function automatic bit near_edge(input real time_now, input real phase, input real half);
    real offset;
    offset = time_now - phase;
    offset = offset - $floor(offset / half) * half;
    return offset < 0.005 || offset > half - 0.005;
  endfunction

  task automatic step_off_edges();
    while (near_edge($realtime, clk_phase, CLK_PERIOD / 2.0) ||
           near_edge($realtime, pclk_phase, PCLK_PERIOD / 2.0)) begin
      #0.007;
    end
  endtask

  task automatic wait_random(input real maximum);
    real delay;
    int unsigned range;
    range = $rtoi(maximum * 1000.0);
    delay = (random32() % range) / 1000.0;
    #(delay);
    step_off_edges();
  endtask

  // MODEL
  logic [15:0] model_peak_thr = PEAK_THR_RESET;
  logic [11:0] model_hit_thr = '0;
  logic [15:0] model_spare = '0;

  bit peak_allowed [logic [15:0]];
  bit hit_allowed [logic [11:0]];
  bit spare_allowed [logic [15:0]];
  bit snapshot_sent [logic [79:0]];
  logic [79:0] snapshot_last = '0;
  logic [79:0] snapshot_before = '0;

  function automatic void model_reset_regs();
    model_peak_thr = PEAK_THR_RESET;
    model_hit_thr  = '0;
    model_spare    = '0;
  endfunction

  function automatic logic [79:0] counters_now();
    return {regs_frames, regs_hits, regs_dropped, regs_clusters, regs_satvotes};
  endfunction

  // MONITORS
  bit checking = 1'b0;
  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
  end

  // APB responses, sampled in the middle of the pclk cycle
  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr, regs_rst_n,
                      regs_frames, regs_hits, regs_dropped, regs_clusters, regs_satvotes})) begin
        fail("X on a pclk output");
      end
      if (apb_pready !== 1'b1) begin
        if (apb_prdata !== '0) fail($sformatf("prdata %h without pready", apb_prdata));
        if (apb_pslverr !== 1'b0) fail("pslverr without pready");
      end else begin
        if (!(apb_psel && apb_penable)) fail("pready outside an access phase");
        if (apb_pwrite && apb_prdata !== '0) fail("prdata not zero in a write");
      end
      if (!presetn && presetn_low_edges >= 2 && apb_pready !== 1'b0) begin
        fail("pready high while presetn is asserted");
      end
    end
  end

  // Counters change together and only to a snapshot that was sent
  logic [79:0] counters_seen = '0;

  always @(negedge pclk) begin
    if (checking && counters_now() != counters_seen && counters_now() != '0 &&
        !snapshot_sent.exists(counters_now())) begin
      fail($sformatf("counters %h match no snapshot", counters_now()));
    end
    counters_seen <= counters_now();
  end

  // Core controls change only to a value that was written, or to a reset value
  logic [15:0] core_peak_seen = PEAK_THR_RESET;
  logic [11:0] core_hit_seen = '0;
  logic [15:0] core_spare_seen = '0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({core_peak_thr, core_hit_thr, core_spare, core_rst_n})) begin
        fail("X on a clk output");
      end
      if (core_peak_thr != core_peak_seen && !peak_allowed.exists(core_peak_thr)) begin
        fail($sformatf("core peak threshold %h was never written", core_peak_thr));
      end
      if (core_hit_thr != core_hit_seen && !hit_allowed.exists(core_hit_thr)) begin
        fail($sformatf("core hit threshold %h was never written", core_hit_thr));
      end
      if (core_spare != core_spare_seen && !spare_allowed.exists(core_spare)) begin
        fail($sformatf("core spare %h was never written", core_spare));
      end
    end
    core_peak_seen  <= core_peak_thr;
    core_hit_seen   <= core_hit_thr;
    core_spare_seen <= core_spare;
  end

  // The held control bus stays still while a send is in flight
  logic [43:0] held_seen = '0;
  logic        busy_seen = 1'b0;
  logic [43:0] held_now;

  assign held_now = {u_cdc.held_peak_thr_q, u_cdc.held_hit_thr_q, u_cdc.held_spare_q};

  always @(negedge pclk) begin
    if (checking && busy_seen && u_cdc.pclk_cross_rst_n && held_now != held_seen) begin
      fail("held control bus changed during a send");
    end
    held_seen <= held_now;
    busy_seen <= u_cdc.ctrl_busy;
  end

  // APB MASTER
  // Called just after a rising pclk edge; returns just after the edge that
  // completes the transfer, so calls in a row make back-to-back transfers.
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output bit error, output int waits,
                            output real done_time);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    done_time = $realtime;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  // Plain transfer with one wait state and no error expected
  task automatic apb_write(input logic [7:0] address, input logic [15:0] data, output real done_time);
    logic [15:0] read_data;
    bit error;
    int waits;
    if (address == ADDR_PEAK_THR) peak_allowed[data] = 1'b1;
    if (address == ADDR_HIT_THR) hit_allowed[data[11:0]] = 1'b1;
    if (address == ADDR_SPARE) spare_allowed[data] = 1'b1;
    pclk_align();
    apb_access(1'b1, address, data, read_data, error, waits, done_time);
    if (waits != 1) fail($sformatf("write to %h took %0d wait states", address, waits));
    if (error) fail($sformatf("pslverr on a write to %h", address));
    if (address == ADDR_PEAK_THR) model_peak_thr = data;
    if (address == ADDR_HIT_THR) model_hit_thr = data[11:0];
    if (address == ADDR_SPARE) model_spare = data;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [15:0] read_data);
    bit error;
    int waits;
    real done_time;
    pclk_align();
    apb_access(1'b0, address, 16'hdead, read_data, error, waits, done_time);
    if (waits != 1) fail($sformatf("read of %h took %0d wait states", address, waits));
    if (error) fail($sformatf("pslverr on a read of %h", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] read_data;
    apb_read(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic expect_registers();
    expect_read(ADDR_PEAK_THR, model_peak_thr);
    expect_read(ADDR_HIT_THR, {4'h0, model_hit_thr});
    expect_read(ADDR_SPARE, model_spare);
    expect_read(ADDR_STATUS, 16'h0000);
  endtask

  // CORE SIDE
  function automatic bit core_matches(input logic [15:0] peak, input logic [11:0] hit,
                                      input logic [15:0] spare);
    return core_peak_thr === peak && core_hit_thr === hit && core_spare === spare;
  endfunction

  // Waits until the core copy equals the model, at most TRANSFER_LIMIT after since
  real worst_control_latency = 0.0;
  real worst_snapshot_latency = 0.0;

  task automatic expect_core(input real since, input string what);
    bit waited;
    waited = 1'b0;
    while (!core_matches(model_peak_thr, model_hit_thr, model_spare)) begin
      waited = 1'b1;
      if ($realtime - since > TRANSFER_LIMIT) begin
        fail($sformatf("%s: core has %h %h %h, expected %h %h %h after %0.1f ns", what,
                       core_peak_thr, core_hit_thr, core_spare,
                       model_peak_thr, model_hit_thr, model_spare, $realtime - since));
        return;
      end
      @(negedge clk);
    end
    if (waited && $realtime - since > worst_control_latency) worst_control_latency = $realtime - since;
  endtask

  task automatic expect_core_holds(input real length, input string what);
    real start_time;
    start_time = $realtime;
    while ($realtime - start_time < length) begin
      @(negedge clk);
      if (!core_matches(model_peak_thr, model_hit_thr, model_spare)) begin
        fail($sformatf("%s: core changed to %h %h %h", what, core_peak_thr, core_hit_thr, core_spare));
        return;
      end
    end
  endtask

  real snapshot_time = -1.0e9;

  task automatic send_snapshot(input logic [79:0] values, output real sent_time);
    while ($realtime - snapshot_time < SNAPSHOT_CYCLES * CLK_PERIOD + 1.0) @(posedge clk);
    @(posedge clk);
    #0.5;
    {core_frames, core_hits, core_dropped, core_clusters, core_satvotes} = values;
    snapshot_sent[values] = 1'b1;
    snapshot_before = snapshot_last;
    snapshot_last = values;
    core_snap_valid = 1'b1;
    @(posedge clk);
    sent_time = $realtime;
    snapshot_time = sent_time;
    #0.5;
    core_snap_valid = 1'b0;
  endtask

  function automatic logic [79:0] random_snapshot();
    return {random16(), random16(), random16(), random16(), random16() | 16'h0001};
  endfunction

  task automatic expect_counters(input logic [79:0] values, input real since, input string what);
    bit waited;
    waited = 1'b0;
    while (counters_now() !== values) begin
      waited = 1'b1;
      if ($realtime - since > TRANSFER_LIMIT) begin
        fail($sformatf("%s: counters %h, expected %h", what, counters_now(), values));
        return;
      end
      @(negedge pclk);
    end
    if (waited && $realtime - since > worst_snapshot_latency) worst_snapshot_latency = $realtime - since;
  endtask

  task automatic expect_counter_reads(input logic [79:0] values);
    expect_read(ADDR_FRAMES, values[79:64]);
    expect_read(ADDR_HITS, values[63:48]);
    expect_read(ADDR_DROPPED, values[47:32]);
    expect_read(ADDR_CLUSTERS, values[31:16]);
    expect_read(ADDR_SATVOTES, values[15:0]);
  endtask

  // RESETS
  real reset_fall_time;
  real reset_rise_time;

  task automatic reset_pulse(input bit core, input bit regs);
    step_off_edges();
    reset_fall_time = $realtime;
    if (core) rst_n = 1'b0;
    if (regs) presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_rise_time = $realtime;
  endtask

  function automatic string reset_label(input bit core, input bit regs);
    if (core && regs) return "rst_n and presetn together";
    if (core) return "rst_n alone";
    return "presetn alone";
  endfunction

  // TESTS
  task automatic test_reset_values();
    test_begin("reset values");
    expect_registers();
    expect_counter_reads('0);
    expect_core($realtime, "after the first reset");
    test_end();
  endtask

  task automatic test_read_write();
    real done_time;
    test_begin("read and write");
    for (int round = 0; round < 8; round++) begin
      apb_write(ADDR_PEAK_THR, random16(), done_time);
      expect_core(done_time, "peak threshold");
      apb_write(ADDR_HIT_THR, random16(), done_time);
      expect_core(done_time, "hit threshold");
      apb_write(ADDR_SPARE, random16(), done_time);
      expect_core(done_time, "spare");
      expect_registers();
    end
    test_end();
  endtask

  task automatic test_read_only();
    logic [7:0] read_only [6] = '{ADDR_STATUS, ADDR_FRAMES, ADDR_HITS, ADDR_DROPPED,
                                  ADDR_CLUSTERS, ADDR_SATVOTES};
    real done_time;
    test_begin("read-only registers");
    foreach (read_only[index]) begin
      apb_write(read_only[index], random16(), done_time);
      expect_read(read_only[index], 16'h0000);
    end
    expect_registers();
    expect_core_holds(100.0, "read-only writes");
    test_end();
  endtask

  task automatic test_errors();
    logic [15:0] read_data;
    bit error;
    int waits;
    real done_time;
    test_begin("odd and unmapped addresses");
    for (int address = 0; address < 256; address++) begin
      bit expected;
      expected = address[0] || address > 8'h10;
      for (int write = 0; write < 2; write++) begin
        logic [15:0] value;
        value = random16();
        if (write == 1 && 8'(address) == ADDR_PEAK_THR) begin
          peak_allowed[value] = 1'b1;
          model_peak_thr = value;
        end
        if (write == 1 && 8'(address) == ADDR_HIT_THR) begin
          hit_allowed[value[11:0]] = 1'b1;
          model_hit_thr = value[11:0];
        end
        if (write == 1 && 8'(address) == ADDR_SPARE) begin
          spare_allowed[value] = 1'b1;
          model_spare = value;
        end
        pclk_align();
        apb_access(write[0], 8'(address), value, read_data, error, waits, done_time);
        if (waits != 1) fail($sformatf("address %h took %0d wait states", address, waits));
        if (error != expected) fail($sformatf("address %h write %0d gave pslverr %b", address, write, error));
        if (write == 0 && expected && read_data !== '0) fail($sformatf("address %h read %h", address, read_data));
      end
    end
    expect_core(done_time, "after the address sweep");
    expect_registers();
    test_end();
  endtask

  task automatic test_back_to_back();
    logic [15:0] read_data;
    logic [15:0] value;
    bit error;
    int waits;
    real done_time;
    test_begin("back-to-back transfers");
    pclk_align();
    for (int index = 0; index < 12; index++) begin
      value = random16();
      peak_allowed[value] = 1'b1;
      apb_access(1'b1, ADDR_PEAK_THR, value, read_data, error, waits, done_time);
      if (waits != 1 || error) fail($sformatf("write %0d: %0d waits, error %b", index, waits, error));
      model_peak_thr = value;
      apb_access(1'b0, ADDR_PEAK_THR, 16'h0, read_data, error, waits, done_time);
      if (waits != 1 || error) fail($sformatf("read %0d: %0d waits, error %b", index, waits, error));
      if (read_data !== value) fail($sformatf("read %0d gave %h, expected %h", index, read_data, value));
    end
    expect_core(done_time, "after back-to-back writes");
    test_end();
  endtask

  task automatic test_quick_writes();
    logic [15:0] read_data;
    logic [15:0] value;
    bit error;
    int waits;
    real done_time;
    test_begin("quick writes, last one wins");
    for (int round = 0; round < 20; round++) begin
      int count;
      count = 2 + int'(random32() % 5);
      pclk_align();
      for (int index = 0; index < count; index++) begin
        logic [7:0] address;
        value = random16();
        case (random32() % 3)
          0: begin address = ADDR_PEAK_THR; peak_allowed[value] = 1'b1; model_peak_thr = value; end
          1: begin address = ADDR_HIT_THR; hit_allowed[value[11:0]] = 1'b1; model_hit_thr = value[11:0]; end
          default: begin address = ADDR_SPARE; spare_allowed[value] = 1'b1; model_spare = value; end
        endcase
        apb_access(1'b1, address, value, read_data, error, waits, done_time);
        if (waits != 1 || error) fail($sformatf("write %0d: %0d waits, error %b", index, waits, error));
        repeat (random32() % 3) @(posedge pclk);
        #1;
      end
      expect_core(done_time, $sformatf("round %0d", round));
      expect_core_holds(200.0, $sformatf("round %0d", round));
    end
    test_end();
  endtask

  task automatic test_snapshots();
    logic [79:0] values;
    real sent_time;
    test_begin("counter snapshots");
    for (int round = 0; round < 6; round++) begin
      values = random_snapshot();
      send_snapshot(values, sent_time);
      expect_counters(values, sent_time, $sformatf("snapshot %0d", round));
      expect_counter_reads(values);
    end
    test_end();
  endtask

  // Reads race with snapshots and must return a whole old or new value
  task automatic test_snapshot_reads();
    logic [79:0] values;
    logic [15:0] read_data;
    logic [15:0] old_value;
    logic [15:0] new_value;
    real sent_time;
    bit done;
    test_begin("reads against snapshots");
    done = 1'b0;
    fork
      begin
        for (int round = 0; round < 12; round++) begin
          values = random_snapshot();
          send_snapshot(values, sent_time);
        end
        #400;
        done = 1'b1;
      end
      begin
        while (!done) begin
          int field;
          logic [7:0] address;
          field = int'(random32() % 5);
          address = 8'(ADDR_FRAMES + 2 * field);
          apb_read(address, read_data);
          old_value = 16'(snapshot_before >> (16 * (4 - field)));
          new_value = 16'(snapshot_last >> (16 * (4 - field)));
          if (read_data !== old_value && read_data !== new_value) begin
            fail($sformatf("read of %h gave %h, neither %h nor %h", address, read_data, old_value, new_value));
          end
        end
      end
    join
    expect_counter_reads(snapshot_last);
    test_end();
  endtask

  // One reset alone or both, with traffic, an access during the reset and
  // an access in the first pclk cycle after it ends
  task automatic test_reset(input bit core, input bit regs, input bit held_access);
    logic [79:0] values;
    logic [15:0] spare_during;
    logic [15:0] read_data;
    bit error;
    int waits;
    real sent_time;
    real done_time;
    string access_label;
    access_label = held_access ? "with an access held over" : "with an access in the first cycle after";
    test_begin($sformatf("%s, %s", reset_label(core, regs), access_label));

    apb_write(ADDR_PEAK_THR, random16(), done_time);
    apb_write(ADDR_HIT_THR, random16(), done_time);
    apb_write(ADDR_SPARE, random16(), done_time);
    expect_core(done_time, "programmed");
    values = random_snapshot();
    send_snapshot(values, sent_time);
    expect_counters(values, sent_time, "before reset");

    wait_random(PCLK_PERIOD * 3);
    spare_during = random16();
    spare_allowed[spare_during] = 1'b1;
    fork
      reset_pulse(core, regs);
      begin
        #(RESET_LENGTH / 2);
        // Both halves of the control crossing are reset by now
        if (!core_matches(PEAK_THR_RESET, '0, '0)) begin
          fail($sformatf("core copy %h %h %h during reset", core_peak_thr, core_hit_thr, core_spare));
        end
        if (counters_now() !== '0) fail("counters not cleared during reset");
        if (held_access) begin
          pclk_align();
          apb_access(1'b1, ADDR_SPARE, spare_during, read_data, error, waits, done_time);
          if (error) fail("pslverr on the write during reset");
          if (!regs && waits != 1) fail($sformatf("write during rst_n took %0d wait states", waits));
          if (regs && done_time < reset_rise_time) fail("write completed while presetn was asserted");
          if (regs && done_time > reset_rise_time + 6 * PCLK_PERIOD) fail("held write completed late");
        end
      end
    join

    if (regs) model_reset_regs();
    if (held_access) begin
      model_spare = spare_during;
    end else begin
      // First pclk cycle after the release
      @(posedge pclk);
      #1;
      apb_access(1'b1, ADDR_SPARE, spare_during, read_data, error, waits, done_time);
      if (error) fail("pslverr on the first write after reset");
      if (!regs && waits != 1) fail($sformatf("first write after rst_n took %0d wait states", waits));
      if (regs && done_time > reset_rise_time + 6 * PCLK_PERIOD) fail("first write after presetn completed late");
      model_spare = spare_during;
    end

    expect_core(done_time > reset_rise_time ? done_time : reset_rise_time, "resend after reset");
    expect_core_holds(500.0, "after the resend");
    expect_registers();
    expect_counter_reads('0);

    values = random_snapshot();
    send_snapshot(values, sent_time);
    expect_counters(values, sent_time, "first snapshot after reset");
    test_end();
  endtask

  // Reset at each clk cycle of an APB write and its control transfer
  task automatic test_reset_sweep_control(input bit core, input bit regs);
    logic [15:0] value;
    logic [15:0] read_data;
    bit error;
    int waits;
    real done_time;
    real start_time;
    real reset_delay;
    test_begin($sformatf("%s in each cycle of a control transfer", reset_label(core, regs)));
    for (int cycle = 0; cycle < 48; cycle++) begin
      apb_write(ADDR_PEAK_THR, random16(), done_time);
      expect_core(done_time, "before the sweep step");
      value = random16();
      peak_allowed[value] = 1'b1;
      reset_delay = cycle * CLK_PERIOD + (random32() % 8000) / 1000.0;
      pclk_align();
      start_time = $realtime;
      fork
        apb_access(1'b1, ADDR_PEAK_THR, value, read_data, error, waits, done_time);
        begin
          #(reset_delay);
          reset_pulse(core, regs);
        end
      join
      if (error) fail("pslverr in the sweep");
      if (regs) model_reset_regs();
      if (!regs || done_time > reset_rise_time) model_peak_thr = value;
      #(TRANSFER_LIMIT + 100.0);
      if (!core_matches(model_peak_thr, model_hit_thr, model_spare)) begin
        fail($sformatf("step %0d (%0.1f ns after the write started): core %h %h %h, expected %h %h %h",
                       cycle, reset_fall_time - start_time, core_peak_thr, core_hit_thr, core_spare,
                       model_peak_thr, model_hit_thr, model_spare));
      end
      expect_registers();
      if (counters_now() !== '0) fail("counters not cleared");
    end
    test_end();
  endtask

  // Reset at each clk cycle of a snapshot transfer
  task automatic test_reset_sweep_snapshot(input bit core, input bit regs);
    logic [79:0] values;
    real sent_time;
    real reset_delay;
    test_begin($sformatf("%s in each cycle of a snapshot transfer", reset_label(core, regs)));
    for (int cycle = 0; cycle < 32; cycle++) begin
      values = random_snapshot();
      send_snapshot(values, sent_time);
      reset_delay = cycle * CLK_PERIOD + (random32() % 8000) / 1000.0;
      #(reset_delay);
      reset_pulse(core, regs);
      if (regs) model_reset_regs();
      #(TRANSFER_LIMIT + 100.0);
      if (counters_now() !== '0) begin
        fail($sformatf("step %0d: counters %h after reset", cycle, counters_now()));
      end
      expect_core(reset_rise_time, "after a snapshot reset");
      values = random_snapshot();
      send_snapshot(values, sent_time);
      expect_counters(values, sent_time, $sformatf("step %0d, next snapshot", cycle));
    end
    test_end();
  endtask

  task automatic test_scan_bypass();
    test_begin("scan mode bypass of the reset synchronizers");
    checking = 1'b0;
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0 || regs_rst_n !== 1'b1) fail("rst_n not bypassed");
    rst_n = 1'b1;
    presetn = 1'b0;
    #1;
    if (core_rst_n !== 1'b1 || regs_rst_n !== 1'b0) fail("presetn not bypassed");
    presetn = 1'b1;
    #1;
    scan_mode = 1'b0;
    test_end();
  endtask

  // MAIN
  int unsigned seed;

  initial begin
    real done_time;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    clk_phase  = (random32() % 8316) / 1000.0 + 0.001;
    pclk_phase = (random32() % 40000) / 1000.0 + 0.001;
    $display("seed %0d, clk phase %0.3f ns, pclk phase %0.3f ns", seed, clk_phase, pclk_phase);

    peak_allowed[PEAK_THR_RESET] = 1'b1;
    hit_allowed['0] = 1'b1;
    spare_allowed['0] = 1'b1;

    fork
      begin
        #(clk_phase);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
      begin
        #2000000;
        fail("time-out");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The design starts from whatever state it powers up in, and one
    // reset pulse of the minimum length must clear it.
    wait_random(300.0);
    reset_pulse(1'b1, 1'b1);
    repeat (2) @(posedge pclk);
    #1;
    checking = 1'b1;

    test_reset_values();
    test_read_write();
    test_read_only();
    test_errors();
    test_back_to_back();
    test_quick_writes();
    test_snapshots();
    test_snapshot_reads();
    for (int held = 0; held < 2; held++) begin
      test_reset(1'b1, 1'b0, held[0]);
      test_reset(1'b0, 1'b1, held[0]);
      test_reset(1'b1, 1'b1, held[0]);
    end
    test_reset_sweep_control(1'b1, 1'b0);
    test_reset_sweep_control(1'b0, 1'b1);
    test_reset_sweep_control(1'b1, 1'b1);
    test_reset_sweep_snapshot(1'b1, 1'b0);
    test_reset_sweep_snapshot(1'b0, 1'b1);
    test_reset_sweep_snapshot(1'b1, 1'b1);
    test_scan_bypass();

    $display("longest wait for the core controls %0.1f ns, for the counters %0.1f ns",
             worst_control_latency, worst_snapshot_latency);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors == 0 && tests_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
