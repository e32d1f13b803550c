`timescale 1ns/1ps
module clutha_gating_tb #(
  parameter int NUM_PEAKS = 4          // must equal the stepping's own, which the block keeps
);
  import clutha_model::*;
  import clutha_tb_pkg::*;

  localparam real CLK_NS = 8.316;
  localparam real PCLK_NS = 40.0;
  localparam real PCLK_PHASE_NS = 3.0;
  localparam real DRIVE_NS = 1.0;
  localparam real RESET_NS = 250.0;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam int IDLE_LIMIT = 40000;
  localparam int PRINTED_MISSES = 4;

  // RULES OF THE GATES
  localparam int QUIET_AFTER = 16;
  localparam int PEAK_STOP_AFTER = 4;
  localparam int SCAN_CYCLES = 512;
  localparam int RESET_ACTS = 4;        // rst_n acts within three clk cycles, and the gate closes on the next edge

  // CONTROLS
  localparam bit [7:0] ADDR_PEAK_THR = 8'h00;
  localparam bit [7:0] ADDR_HIT_THR = 8'h02;
  localparam bit [7:0] ADDR_SPARE = 8'h04;
  localparam bit [15:0] PEAK_THRESHOLD = 16'h0600;
  localparam bit [15:0] HIT_THRESHOLD = 16'h0008;
  localparam bit [15:0] PEAK_THRESHOLD_RESET = 16'h0800;
  localparam bit [15:0] HIT_THRESHOLD_RESET = 16'h0000;
  localparam bit [15:0] DISTANCE_CUT = 16'h0006;

  // TEST MODE AND RESETS IN TRAFFIC
  localparam int SCAN_STRETCH = 64;
  localparam int RESET_WAIT_LIMIT = 4000;

  // GATES AND RULES
  localparam int GATES = 10;
  localparam int PEAK = 8;
  localparam int REFIT = 9;

  typedef enum int {QUIET, PEAK_STOP, REFIT_STOP, SCAN_RUN, REFIT_RUN, SCAN_OPEN, RESET_HELD, UNKNOWN, RULES} rule_t;

  function automatic string gate_name(int gate);
    if (gate < PEAK)
      return $sformatf("bank%0d", gate);
    return (gate == PEAK) ? "peak" : "refit";
  endfunction

  function automatic string rule_text(rule_t rule);
    case (rule)
      QUIET:      return "edge in a quiet period";
      PEAK_STOP:  return "edge between the fourth edge after a hand-over and the next closing transfer";
      REFIT_STOP: return "edge between the last cluster beat and the next hand-over";
      SCAN_RUN:   return "too few edges during the scan";
      REFIT_RUN:  return "too few edges after the hand-over of a frame with a line";
      SCAN_OPEN:  return "gated clock not following clk while scan_en is high";
      RESET_HELD: return "edge while rst_n is held, from the fourth clk edge after its fall";
      default:    return "gated clock not low while clk is low";
    endcase
  endfunction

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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // No parameter is given, so the block runs with the line count of its stepping, which the bench must share.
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // GATED CLOCKS
  wire [GATES-1:0] gated_clk;
  wire [GATES-1:0] gate_enable;
  bit  [GATES-1:0] rose = '0;
  int              edges [GATES];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_clock
    assign gated_clk[bank] = dut.g_bank[bank].u_update.u_clock_gate.gated_clk;
    assign gate_enable[bank] = dut.g_bank[bank].u_update.u_clock_gate.enable;
  end
  assign gated_clk[PEAK] = dut.u_peak.u_clock_gate.gated_clk;
  assign gated_clk[REFIT] = dut.u_refit.u_clock_gate.gated_clk;
  assign gate_enable[PEAK] = dut.u_peak.u_clock_gate.enable;
  assign gate_enable[REFIT] = dut.u_refit.u_clock_gate.enable;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_watch
    always @(posedge gated_clk[gate])
      rose[gate] = 1'b1;
  end

  // HELD-OPEN GATES
  string open_gate = "";

  initial begin
    if ($value$plusargs("open=%s", open_gate))
      case (open_gate)
        "bank7":      force dut.g_bank[7].u_update.u_clock_gate.enable = 1'b1;
        "bank6_busy": force dut.g_bank[6].u_update.busy = 1'b1;
        "peak":       force dut.u_peak.busy = 1'b1;
        default:      bench_miss($sformatf("no gate is known as %s", open_gate));
      endcase
  end

  // MISSES
  int misses [GATES][RULES];
  int bench_misses = 0;
  longint edge_number = 0;

  function automatic void miss(int gate, rule_t rule, string detail = "");
    misses[gate][rule]++;
    if (misses[gate][rule] <= PRINTED_MISSES)
      $display("MISS %s %s at clk edge %0d (%0.3f ns)%s", gate_name(gate), rule_text(rule), edge_number, $realtime, detail);
  endfunction

  function automatic void bench_miss(string text);
    bench_misses++;
    $display("MISS bench %s at clk edge %0d (%0.3f ns)", text, edge_number, $realtime);
  endfunction

  // SCAN ENABLE
  // Each gate is judged a quarter period after the rising clk edge and again in the low phase, with
  // scan_en and the enable as they stood in the low phase before the edge, when the gate's latch took them.
  bit scan_open = 1'b0;
  logic [GATES-1:0] enables_before = '0;
  int scan_edges = 0;
  int scan_enable_low [GATES];
  int scan_enable_high [GATES];

  always @(posedge clk) begin
    bit open_edge;
    logic [GATES-1:0] enables;
    open_edge = scan_open;
    enables = enables_before;
    #(CLK_NS / 4.0);
    if (open_edge) begin
      scan_edges++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gated_clk[gate] !== 1'b1)
          miss(gate, SCAN_OPEN, $sformatf(", high phase %b, enable %b", gated_clk[gate], enables[gate]));
        if (enables[gate] === 1'b1)
          scan_enable_high[gate]++;
        else
          scan_enable_low[gate]++;
      end
    end
    #(CLK_NS / 2.0);
    if (open_edge)
      for (int gate = 0; gate < GATES; gate++)
        if (gated_clk[gate] !== 1'b0)
          miss(gate, SCAN_OPEN, $sformatf(", low phase %b", gated_clk[gate]));
    if (scan_en !== 1'b0 && scan_en !== 1'b1)
      bench_miss("scan_en is unknown");
    scan_open = scan_en === 1'b1;
    enables_before = gate_enable;
  end

  // FRAMES AS THE PORTS SHOW THEM
  class frame_info;
    int number;
    int hits;
    int lines;
    int clusters_left;
    longint closed_edge;
    int scan_edges [GATES];
    int refit_edges;
  endclass

  frame_rules rules = new;
  frame_model #(NUM_PEAKS) model = new;
  frame_info waiting [$];              // closed, not yet handed over
  frame_info sending [$];              // handed over, clusters still to come

  bit     cleared = 1'b0;              // the bank clear after rst_n has ended
  longint reference_edge = 0;
  bit     peak_stop_armed = 1'b0;
  longint peak_stop_from = 0;
  bit     refit_stop_armed = 1'b0;
  int     beats_of_cluster = 0;
  int     held_edges = 0;
  int     hit_threshold = HIT_THRESHOLD;
  int     peak_threshold = PEAK_THRESHOLD;

  // COVERAGE OF THE RULES
  int quiet_edges = 0;
  int peak_stop_edges = 0;
  int refit_stop_edges = 0;
  int frames_with_line = 0;
  int frames_without_line = 0;
  int frames_saturated = 0;
  int most_lines = 0;
  int reset_edges = 0;

  // PORTS BEFORE EACH CLK EDGE
  logic        seen_hit_valid = 1'b0;
  logic        seen_hit_ready = 1'b0;
  logic [31:0] seen_hit_data = '0;
  logic        seen_hit_sof = 1'b0;
  logic        seen_hit_eof = 1'b0;
  logic        seen_clu_valid = 1'b0;
  logic        seen_clu_ready = 1'b0;
  logic [63:0] seen_clu_data = '0;
  logic        seen_clu_last = 1'b0;

  // The gated clocks rise with clk, so each edge is judged at the falling edge that follows it,
  // when every gate has given its edge and the ports hold their values for the next one.
  always @(negedge clk) begin
    edge_number++;
    if (rst_n === 1'b1 && scan_mode === 1'b0)
      observe_edge();
    observe_reset();
    rose = '0;
    seen_hit_valid = hit_valid;
    seen_hit_ready = hit_ready;
    seen_hit_data = hit_data;
    seen_hit_sof = hit_sof;
    seen_hit_eof = hit_eof;
    seen_clu_valid = clu_valid;
    seen_clu_ready = clu_ready;
    seen_clu_data = clu_data;
    seen_clu_last = clu_last;
  end

  function automatic void observe_edge();
    bit hit_transfer = seen_hit_valid === 1'b1 && seen_hit_ready === 1'b1;
    bit beat_transfer = seen_clu_valid === 1'b1 && seen_clu_ready === 1'b1;
    bit ready_rose = seen_hit_ready === 1'b0 && hit_ready === 1'b1;
    bit frame_open = rules.open;
    bit closing = 1'b0;
    bit handover;
    bit final_beat;
    bit quiet;
    bit peak_stopped;
    bit refit_stopped;

    // events of this edge
    if (hit_transfer)
      void'(rules.take(seen_hit_sof, seen_hit_eof, hit_t'(seen_hit_data), closing));
    handover = ready_rose && waiting.size() > 0;
    final_beat = beat_transfer && seen_clu_last === 1'b1 && sending.size() > 0 && sending[0].clusters_left == 1;

    // windows in which a gate must be stopped
    quiet = cleared && !frame_open && waiting.size() == 0 && sending.size() == 0 && !hit_transfer
            && edge_number >= reference_edge + QUIET_AFTER;
    peak_stopped = peak_stop_armed && edge_number >= peak_stop_from && !closing;
    refit_stopped = (refit_stop_armed || final_beat) && !handover;
    quiet_edges += quiet;
    peak_stop_edges += peak_stopped;
    refit_stop_edges += refit_stopped;

    for (int gate = 0; gate < GATES; gate++) begin
      if (cleared && gated_clk[gate] !== 1'b0)
        miss(gate, UNKNOWN, $sformatf(", value %b", gated_clk[gate]));
      if (!rose[gate])
        continue;
      edges[gate]++;
      if (quiet)
        miss(gate, QUIET);
      if (gate == PEAK && peak_stopped)
        miss(gate, PEAK_STOP);
      if (gate == REFIT && refit_stopped)
        miss(gate, REFIT_STOP);
    end

    // banks and peak finder between the closing transfer and the hand-over
    if (waiting.size() > 0)
      for (int gate = 0; gate <= PEAK; gate++)
        waiting[0].scan_edges[gate] += rose[gate];

    if (handover)
      hand_over();

    // refit from the hand-over to the last beat
    if (sending.size() > 0)
      sending[0].refit_edges += rose[REFIT];

    if (beat_transfer)
      take_beat();

    // A transfer ends a quiet period. One that opens no frame starts the 16 cycles again, which is
    // the cautious reading of the rule.
    if (hit_transfer)
      reference_edge = edge_number;
    if (closing)
      close_frame();

    // end of the bank clear, taken as the hand-over of an empty frame
    if (ready_rose && !cleared) begin
      cleared = 1'b1;
      reference_edge = edge_number;
    end
  endfunction

  // No unit has work while rst_n is held, so every gate stops once the reset has acted, unless scan_en
  // opens it.
  function automatic void observe_reset();
    if (rst_n !== 1'b0) begin
      held_edges = 0;
      return;
    end
    held_edges++;
    if (held_edges < RESET_ACTS || scan_open)
      return;
    reset_edges++;
    for (int gate = 0; gate < GATES; gate++)
      if (rose[gate])
        miss(gate, RESET_HELD, $sformatf(", edge %0d of the reset", held_edges));
  endfunction

  function automatic void close_frame();
    frame_info frame = new;
    frame_result result = model.run(rules.hits, hit_threshold, peak_threshold, 0, rules.opened - 1);
    frame.number = rules.opened - 1;
    frame.hits = rules.hits.size();
    frame.lines = result.lines;
    frame.clusters_left = result.lines;
    frame.closed_edge = edge_number;
    frames_saturated += result.satvotes > 0;
    if (result.lines > most_lines)
      most_lines = result.lines;
    frame.refit_edges = 0;
    foreach (frame.scan_edges[gate])
      frame.scan_edges[gate] = 0;
    waiting.push_back(frame);
    peak_stop_armed = 1'b0;
  endfunction

  function automatic void hand_over();
    frame_info frame = waiting.pop_front();
    for (int gate = 0; gate <= PEAK; gate++)
      if (frame.scan_edges[gate] < SCAN_CYCLES)
        miss(gate, SCAN_RUN, $sformatf(", %0d edges from the closing transfer of frame %0d to its hand-over", frame.scan_edges[gate], frame.number));
    reference_edge = edge_number;
    peak_stop_armed = 1'b1;
    peak_stop_from = edge_number + PEAK_STOP_AFTER;
    refit_stop_armed = 1'b0;
    if (frame.lines > 0) begin
      sending.push_back(frame);
      frames_with_line++;
    end else begin
      frames_without_line++;
    end
  endfunction

  // The frame number and line index of each cluster's last beat keep the model's line count honest,
  // because the windows of the refit depend on it.
  function automatic void take_beat();
    frame_info frame;
    int number = seen_clu_data[47:32];
    int index = seen_clu_data[12:10];
    int least;
    if (sending.size() == 0) begin
      bench_miss("cluster beat while no frame with a line is handed over");
      return;
    end
    if (seen_clu_last !== 1'b1) begin
      beats_of_cluster++;
      return;
    end
    beats_of_cluster = 0;
    frame = sending[0];
    if (number != frame.number || index != frame.lines - frame.clusters_left)
      bench_miss($sformatf("cluster %0d of frame %0d where cluster %0d of frame %0d was expected", index, number,
                           frame.lines - frame.clusters_left, frame.number));
    frame.clusters_left--;
    if (frame.clusters_left > 0)
      return;
    least = (frame.hits > 0) ? frame.hits : 1;
    if (frame.refit_edges < least)
      miss(REFIT, REFIT_RUN, $sformatf(", %0d edges for the %0d hits of frame %0d", frame.refit_edges, frame.hits, frame.number));
    void'(sending.pop_front());
    reference_edge = edge_number;
    refit_stop_armed = 1'b1;
  endfunction

  // A core reset loses every frame in progress and restarts the frame numbers, and the bank clear that
  // follows it counts as a hand-over again.
  function automatic void forget_frames();
    rules.clear();
    waiting.delete();
    sending.delete();
    cleared = 1'b0;
    peak_stop_armed = 1'b0;
    refit_stop_armed = 1'b0;
    beats_of_cluster = 0;
  endfunction

  // HIT SOURCE AND RECEIVER
  prng random = new(1);
  prng ready_random = new(2);
  offer_t offers [$];
  offer_t current;
  bit have_offer = 1'b0;
  bit offer_taken = 1'b0;
  int gap_left = 0;
  int ready_percent = 100;

  always @(posedge clk) begin
    offer_taken = hit_valid && seen_hit_ready === 1'b1;
    #(DRIVE_NS);
    drive_source();
    clu_ready = ready_random.chance(ready_percent);
  end

  function automatic void drive_source();
    if (offer_taken)
      have_offer = 1'b0;
    if (!have_offer && offers.size() > 0) begin
      current = offers.pop_front();
      have_offer = 1'b1;
      gap_left = current.gap;
    end
    if (have_offer && gap_left > 0) begin
      gap_left--;
      hit_valid = 1'b0;
    end else begin
      hit_valid = have_offer;
    end
    hit_data = hit_valid ? current.hit : '0;
    hit_sof = hit_valid && current.sof;
    hit_eof = hit_valid && current.eof;
  endfunction

  function automatic void stop_source();
    offers.delete();
    have_offer = 1'b0;
    gap_left = 0;
    hit_valid = 1'b0;
    hit_data = '0;
    hit_sof = 1'b0;
    hit_eof = 1'b0;
  endfunction

  function automatic void send_hit(hit_t hit, bit sof, bit eof, int gap = 0);
    offers.push_back('{hit: hit, sof: sof, eof: eof, gap: gap});
  endfunction

  function automatic void send_frame(hit_t hits[$], int gap_percent = 0);
    foreach (hits[n])
      send_hit(hits[n], n == 0, n == hits.size() - 1, random.chance(gap_percent) ? random.range(1, 6) : 0);
  endfunction

  // tracks over noise
  function automatic void line_frame(ref hit_t hits[$], input int size, input int tracks);
    hits.delete();
    for (int t = 0; t < tracks; t++)
      add_track(random, hits, size / (2 * tracks), 300, 1500, 1);
    add_noise(random, hits, size - hits.size(), 0, 200);
    shuffle_hits(random, hits);
  endfunction

  // tracks over noise with every line that the stepping keeps
  function automatic void full_frame(ref hit_t hits[$]);
    for (int tries = 0; tries < 100; tries++) begin
      frame_result check;
      line_frame(hits, FRAME_HITS, NUM_PEAKS + 1);
      check = model.run(hits, hit_threshold, peak_threshold, 0, 0);
      if (check.lines == NUM_PEAKS)
        return;
    end
    bench_miss($sformatf("no frame of %0d tracks gave %0d lines", NUM_PEAKS + 1, NUM_PEAKS));
  endfunction

  // every energy under the hit threshold, so no bin is above zero
  function automatic void faint_frame(ref hit_t hits[$], input int size);
    hits.delete();
    add_noise(random, hits, size, 0, HIT_THRESHOLD - 1);
  endfunction

  // APB
  task automatic apb_write(bit [7:0] address, bit [15:0] data);
    int waits = 0;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      if (++waits > 16) begin
        bench_miss($sformatf("APB write to %h has no apb_pready", address));
        break;
      end
    end while (apb_pready !== 1'b1);
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // WAITS
  task automatic wait_cleared();
    int waited = 0;
    while (!cleared) begin
      @(posedge clk);
      if (++waited > 2000) begin
        bench_miss("hit_ready did not rise after the bank clear");
        finish_run();
      end
    end
  endtask

  // all hits sent, every frame handed over and its clusters taken, then some idle cycles
  task automatic wait_idle(int cycles);
    int waited = 0;
    while (offers.size() > 0 || have_offer || rules.open || waiting.size() > 0 || sending.size() > 0) begin
      @(posedge clk);
      if (++waited > IDLE_LIMIT) begin
        bench_miss($sformatf("frames still in flight after %0d cycles", IDLE_LIMIT));
        finish_run();
      end
    end
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    #(WATCHDOG_NS);
    bench_miss("watchdog: the run did not end in time");
    finish_run();
  end

  // STALE REGISTER
  // +stale=peak_scan keeps the peak finder's scan flag at its value through each rst_n in traffic, as a
  // register left out of the reset does.
  bit   stale_scan = 1'b0;
  bit   stale_armed = 1'b0;
  logic stale_value;

  initial begin
    string name;
    if ($value$plusargs("stale=%s", name)) begin
      if (name == "peak_scan")
        stale_scan = 1'b1;
      else
        bench_miss($sformatf("no register is known as %s", name));
    end
  end

  always @(negedge dut.core_rst_n)
    if (stale_scan && stale_armed) begin
      stale_value = dut.u_peak.scanning_q;
      force dut.u_peak.scanning_q = stale_value;
    end

  always @(posedge dut.core_rst_n)
    if (stale_scan && stale_armed) begin
      release dut.u_peak.scanning_q;
      stale_armed = 1'b0;
    end

  // RESETS
  // Resets change after the source's own drive, so that no hit is offered once rst_n is low.
  task automatic assert_resets(bit core, bit registers);
    @(posedge clk);
    #(2.0 * DRIVE_NS);
    if (core) begin
      rst_n = 1'b0;
      stop_source();
      forget_frames();
    end
    if (registers)
      presetn = 1'b0;
  endtask

  task automatic release_resets();
    @(posedge clk);
    #(2.0 * DRIVE_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // TEST MODE
  // scan_mode changes only under both resets, which act directly while it is high. The clear pass that
  // starts at their release keeps the enables of the banks and the peak finder high in the first stretch,
  // and every enable is low in the second.
  task automatic scan_stretch();
    repeat (SCAN_STRETCH) begin
      @(posedge clk);
      #(DRIVE_NS);
      scan_en = 1'b1;
      scan_in = 8'(random.range(0, 255));
    end
    @(posedge clk);
    #(DRIVE_NS);
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic test_mode();
    wait_idle(20);
    assert_resets(1'b1, 1'b1);
    #(RESET_NS);
    scan_mode = 1'b1;
    #(RESET_NS);
    release_resets();
    repeat (8) @(posedge clk);
    scan_stretch();
    repeat (640) @(posedge clk);
    scan_stretch();
    repeat (8) @(posedge clk);
    assert_resets(1'b1, 1'b1);
    #(RESET_NS);
    scan_mode = 1'b0;
    #(RESET_NS);
    release_resets();
    wait_cleared();

    // presetn has put the controls back to their reset values
    peak_threshold = PEAK_THRESHOLD_RESET;
    hit_threshold = HIT_THRESHOLD_RESET;
  endtask

  // RESETS IN TRAFFIC
  typedef enum int {FRAME_OPEN, SCAN_RUNNING, CLUSTER_OUT} moment_t;

  int resets_checked = 0;

  function automatic string moment_text(moment_t moment);
    case (moment)
      FRAME_OPEN:   return "with a frame open";
      SCAN_RUNNING: return "with a peak scan running";
      default:      return "with a cluster going out";
    endcase
  endfunction

  function automatic bit reached(moment_t moment);
    case (moment)
      FRAME_OPEN:   return rules.open && rules.hits.size() >= FRAME_HITS / 2;
      SCAN_RUNNING: return waiting.size() > 0 && dut.u_peak.scanning_q === 1'b1 && dut.u_peak.issue_count_q >= 10'd128;
      default:      return sending.size() > 0 && beats_of_cluster > 0;
    endcase
  endfunction

  // Each reset is followed by a frame with lines and a quiet period, whose edges are counted apart.
  task automatic reset_in_traffic(bit core, moment_t moment);
    hit_t hits [$];
    int waited = 0;
    int quiet_before;
    int peak_stop_before;
    int refit_stop_before;
    int lines_before;
    longint reset_edge;
    string name = core ? "rst_n" : "presetn";

    ready_percent = (moment == CLUSTER_OUT) ? 25 : 100;
    line_frame(hits, FRAME_HITS, 3);
    send_frame(hits);
    while (!reached(moment)) begin
      @(posedge clk);
      if (++waited > RESET_WAIT_LIMIT) begin
        bench_miss($sformatf("no moment %s came for the reset of %s", moment_text(moment), name));
        finish_run();
      end
    end

    stale_armed = core;
    assert_resets(core, !core);
    reset_edge = edge_number;
    #(RESET_NS);
    release_resets();
    if (core)
      wait_cleared();
    quiet_before = quiet_edges;
    peak_stop_before = peak_stop_edges;
    refit_stop_before = refit_stop_edges;
    lines_before = frames_with_line;

    line_frame(hits, FRAME_HITS, 2);
    send_frame(hits);
    wait_idle(100);
    ready_percent = 100;
    $display("reset of %s %s at clk edge %0d, after it: %0d edges in quiet periods, %0d of the peak finder, %0d of the refit, frames with a line %0d",
             name, moment_text(moment), reset_edge, quiet_edges - quiet_before, peak_stop_edges - peak_stop_before,
             refit_stop_edges - refit_stop_before, frames_with_line - lines_before);
    if (quiet_edges == quiet_before || peak_stop_edges == peak_stop_before || refit_stop_edges == refit_stop_before
        || frames_with_line == lines_before)
      bench_miss($sformatf("a rule was left unchecked after the reset of %s %s", name, moment_text(moment)));
    resets_checked++;
  endtask

  // RESULT
  function automatic void finish_run();
    int failed = bench_misses;
    int least_open = scan_enable_low[0];
    $display("edges checked: %0d in quiet periods, %0d of the peak finder after a hand-over, %0d of the refit after a last beat",
             quiet_edges, peak_stop_edges, refit_stop_edges);
    $display("frames handed over: %0d with a line, %0d without, %0d with a saturating vote", frames_with_line, frames_without_line,
             frames_saturated);
    foreach (scan_enable_low[gate])
      if (scan_enable_low[gate] < least_open)
        least_open = scan_enable_low[gate];
    $display("scan_en: %0d edges checked, with the enable low at %0d gates' edges and high at %0d", scan_edges,
             scan_enable_low.sum(), scan_enable_high.sum());
    $display("rst_n held: %0d edges checked", reset_edges);
    $display("resets in traffic: %0d checked, most lines in a frame: %0d of %0d", resets_checked, most_lines, NUM_PEAKS);
    for (int gate = 0; gate < GATES; gate++)
      $display("%s: %0d edges, %0d with scan_en high and the enable low", gate_name(gate), edges[gate], scan_enable_low[gate]);
    foreach (sending[n])
      if (sending[n].refit_edges < sending[n].hits)
        miss(REFIT, REFIT_RUN, $sformatf(", %0d edges for the %0d hits of frame %0d, whose clusters never all came",
                                         sending[n].refit_edges, sending[n].hits, sending[n].number));
    if (quiet_edges == 0 || peak_stop_edges == 0 || refit_stop_edges == 0 || frames_with_line == 0 || frames_without_line == 0
        || frames_saturated == 0 || scan_enable_high.sum() == 0 || least_open == 0
        || resets_checked < 6 || reset_edges == 0 || most_lines < NUM_PEAKS) begin
      bench_miss("the run left a rule unchecked");
      failed++;
    end
    for (int gate = 0; gate < GATES; gate++)
      for (int rule = 0; rule < RULES; rule++)
        if (misses[gate][rule] > 0) begin
          $display("%s: %0d misses of the rule: %s", gate_name(gate), misses[gate][rule], rule_text(rule_t'(rule)));
          failed++;
        end
    if (failed == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL");
    $finish;
  endfunction

  // STIMULUS
  int seed = 1;

  initial begin
    hit_t hits [$];

    if ($value$plusargs("seed=%d", seed)) begin
      random = new(seed);
      ready_random = new(seed + 1);
    end
    if (dut.NUM_PEAKS != NUM_PEAKS) begin
      bench_miss($sformatf("the block keeps %0d lines a frame and the bench %0d", dut.NUM_PEAKS, NUM_PEAKS));
      finish_run();
    end

    // resets and controls
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_write(ADDR_PEAK_THR, PEAK_THRESHOLD);
    apb_write(ADDR_HIT_THR, HIT_THRESHOLD);
    wait_cleared();

    // full, short and lineless frames back to back
    line_frame(hits, FRAME_HITS, 3);
    send_frame(hits);
    line_frame(hits, 48, 1);
    send_frame(hits);
    faint_frame(hits, FRAME_HITS);
    send_frame(hits);
    wait_idle(200);

    // single-hit frames, with and without a line
    send_hit(make_hit(120, 80, 4095), 1'b1, 1'b1);
    wait_idle(100);
    send_hit(make_hit(30, 200, 3), 1'b1, 1'b1);
    wait_idle(100);

    // a saturated bank before a quiet period
    hits.delete();
    add_point(hits, 60, 60, 4095, 24);
    send_frame(hits);
    wait_idle(100);

    // hits outside a frame are dropped
    for (int n = 0; n < 3; n++)
      send_hit(make_hit(random.range(0, 255), random.range(0, 255), 2000), 1'b0, n == 1, 40);
    wait_idle(60);

    // a slow receiver holds the input back; the last frame has eight hits over 512
    ready_percent = 25;
    line_frame(hits, FRAME_HITS, 4);
    send_frame(hits);
    line_frame(hits, 200, 2);
    send_frame(hits, 20);
    line_frame(hits, FRAME_HITS + 8, 2);
    send_frame(hits);
    wait_idle(300);

    ready_percent = 60;
    faint_frame(hits, 20);
    send_frame(hits);
    line_frame(hits, FRAME_HITS, 2);
    send_frame(hits, 5);
    wait_idle(200);

    // every line of the stepping, with a distance cut that A ignores
    apb_write(ADDR_SPARE, DISTANCE_CUT);
    full_frame(hits);
    send_frame(hits);
    full_frame(hits);
    send_frame(hits, 10);
    wait_idle(200);

    // scan shift between two resets, which leave the controls at their reset values
    test_mode();

    // each domain reset alone in traffic
    for (int moment = FRAME_OPEN; moment <= CLUSTER_OUT; moment++) begin
      reset_in_traffic(1'b1, moment_t'(moment));
      reset_in_traffic(1'b0, moment_t'(moment));
    end

    finish_run();
  end

endmodule
