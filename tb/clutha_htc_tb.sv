`timescale 1ns/1ps
module clutha_htc_tb;
  import clutha_model::*;
  import clutha_tb_pkg::*;

  localparam int NUM_PEAKS = 4;
  localparam bit B_STEPPING = 0;

  // REGISTER MAP
  localparam bit [7:0] ADDR_PEAK_THR = 8'h00;
  localparam bit [7:0] ADDR_HIT_THR = 8'h02;
  localparam bit [7:0] ADDR_SPARE = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h06;
  localparam bit [7:0] ADDR_FRAMES = 8'h08;
  localparam bit [7:0] ADDR_HITS = 8'h0A;
  localparam bit [7:0] ADDR_DROPPED = 8'h0C;
  localparam bit [7:0] ADDR_CLUSTERS = 8'h0E;
  localparam bit [7:0] ADDR_SATVOTES = 8'h10;

  // TIMING RULES
  localparam real PCLK_NS = 40.0;
  localparam real RESET_MIN_NS = 200.0;
  localparam real CROSSING_NS = 300.0;
  localparam real DRIVE_NS = 1.0;
  localparam real APB_DRIVE_NS = 2.0;
  localparam int RESET_TAKES = 3;
  localparam int CLEAR_LOW = 511;
  localparam int CLEAR_HIGH = 522;
  localparam int SCAN_CYCLES = 512;
  localparam int DRAIN_MAX = 16;
  localparam int RISE_MAX = 4;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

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

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.316;
  real pclk_phase_ns = 0.0;
  prng random = new(1);
  prng ready_random = new(2);
  prng source_random = new(3);
  frame_model #(NUM_PEAKS) model = new;
  int misses = 0;
  bit trace = 1'b0;
  bit test_mode = 1'b0;
  longint cycle = 0;

  function automatic void miss(string text);
    misses++;
    $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    $error("%s", text);
  endfunction

  // COUNTER REGISTERS AS APB SEES THEM
  snapshot_t counters_now = '0;
  snapshot_t counters_before = '0;
  real either_until = 0.0;
  frame_expect counters_frame = null;
  frame_expect counters_before_frame = null;

  // SNAPSHOT SENT ON S
  event snapshot_sent;
  frame_expect sent_frame = null;
  frame_expect sent_previous = null;
  snapshot_t sent_before = '0;
  bit sent_settled = 1'b0;

  // RESET HISTORY
  real core_fall_ns = 0.0;
  real core_rise_ns = -1.0e9;
  real apb_fall_ns = 0.0;
  real apb_rise_ns = -1.0e9;
  int core_resets = 0;
  int apb_resets = 0;

  // SHADOW REGISTERS AND CONTROL HISTORY
  bit [15:0] shadow_peak_thr = PEAK_THR_RESET;
  bit [15:0] shadow_hit_thr = HIT_THR_RESET;
  bit [15:0] shadow_spare = SPARE_RESET;
  control_track track_peak_thr = new("PEAK_THR", PEAK_THR_RESET);
  control_track track_hit_thr = new("HIT_THR", HIT_THR_RESET);
  control_track track_spare = new("SPARE", SPARE_RESET);

  function automatic void note_core_fall();
    real now = $realtime;
    core_fall_ns = now;
    core_resets++;
    counters_before = counters_now;
    counters_before_frame = counters_frame;
    counters_now = '0;
    counters_frame = null;
    either_until = now + 4 * PCLK_NS;
    track_peak_thr.add(now, now + 100.0, PEAK_THR_RESET);
    track_hit_thr.add(now, now + 100.0, HIT_THR_RESET);
    track_spare.add(now, now + 100.0, SPARE_RESET);
  endfunction

  function automatic void note_core_rise();
    real now = $realtime;
    core_rise_ns = now;
    track_peak_thr.settle(now + CROSSING_NS);
    track_hit_thr.settle(now + CROSSING_NS);
    track_spare.settle(now + CROSSING_NS);
    track_peak_thr.add(now, now + CROSSING_NS, shadow_peak_thr);
    track_hit_thr.add(now, now + CROSSING_NS, shadow_hit_thr);
    track_spare.add(now, now + CROSSING_NS, shadow_spare);
  endfunction

  function automatic void note_apb_fall();
    real now = $realtime;
    apb_fall_ns = now;
    apb_resets++;
    if (now < either_until) begin
      counters_before = '0;
      counters_before_frame = null;
      either_until = FOREVER_NS;
    end else begin
      counters_before = counters_now;
      counters_before_frame = counters_frame;
      counters_now = '0;
      counters_frame = null;
      either_until = now + 4 * PCLK_NS;
    end
    shadow_peak_thr = PEAK_THR_RESET;
    shadow_hit_thr = HIT_THR_RESET;
    shadow_spare = SPARE_RESET;
    track_peak_thr.add(now, now + 100.0, PEAK_THR_RESET);
    track_hit_thr.add(now, now + 100.0, HIT_THR_RESET);
    track_spare.add(now, now + 100.0, SPARE_RESET);
  endfunction

  function automatic void note_apb_rise();
    real now = $realtime;
    apb_rise_ns = now;
    track_peak_thr.add(now, now + CROSSING_NS, PEAK_THR_RESET);
    track_hit_thr.add(now, now + CROSSING_NS, HIT_THR_RESET);
    track_spare.add(now, now + CROSSING_NS, SPARE_RESET);
  endfunction

  // a reset of either kind asserted since the given time, or still asserted
  function automatic bit reset_since(real since);
    return !rst_n || !presetn || core_fall_ns >= since || apb_fall_ns >= since;
  endfunction

  task automatic pulse_reset(bit core, bit apb, real length_ns);
    if (core) begin
      rst_n = 1'b0;
      note_core_fall();
    end
    if (apb) begin
      presetn = 1'b0;
      note_apb_fall();
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      note_core_rise();
    end
    if (apb) begin
      presetn = 1'b1;
      note_apb_rise();
    end
  endtask

  // CLK SIDE STATE
  typedef enum int {CORE_RESET, CORE_RUN} core_phase_t;
  typedef enum int {IN_RESET, IN_CLEAR, READY, AFTER_TRANSFER, IN_SCAN} ready_phase_t;

  core_phase_t core_phase = CORE_RESET;
  int core_edges = 0;
  bit core_checked = 0;
  ready_phase_t hit_phase = IN_RESET;

  logic seen_hit_ready = 1'b0;
  logic seen_clu_valid = 1'b0;
  logic [63:0] seen_clu_data = '0;
  logic seen_clu_last = 1'b0;
  logic [7:0] seen_scan_out = '0;

  frame_rules rules = new;
  frame_expect open_frame = null;
  frame_expect scan_frame = null;
  bit handed = 1'b0;
  frame_expect expected [$];
  frame_expect snapshot_jobs [$];
  int next_number = 0;
  int frames_handed = 0;
  int frames_closed = 0;
  int records_seen = 0;
  longint last_record_cycle = 0;
  real last_record_ns = 0.0;
  longint last_transfer_cycle = 0;

  bit [255:0] record = '0;
  int beats = 0;
  bit clu_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // FIGURES
  longint last_open_cycle = -1;
  longint frame_cycles = 0;
  longint hit_cycles = 0;
  bit measure_figures = 1'b0;

  // HIT SOURCE AND RECEIVER
  offer_t offers [$];
  offer_t current = '{hit: '0, sof: 1'b0, eof: 1'b0, gap: 0};
  bit have_offer = 1'b0;
  bit offered = 1'b0;
  int gap_left = 0;
  bit source_changes = 1'b0;
  bit hit_taken = 1'b0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;

  always @(negedge clk) begin
    seen_hit_ready = hit_ready;
    seen_clu_valid = clu_valid;
    seen_clu_data = clu_data;
    seen_clu_last = clu_last;
    seen_scan_out = scan_out;
  end

  always @(posedge clk) begin
    cycle++;
    clk_edge();
    #(DRIVE_NS);
    drive_source();
    clu_ready = !ready_hold_low && ready_random.chance(ready_percent);
  end

  function automatic void drive_source();
    if (hit_taken) begin
      have_offer = 1'b0;
      offered = 1'b0;
    end
    if (!have_offer && offers.size() > 0) begin
      current = offers.pop_front();
      have_offer = 1'b1;
      offered = 1'b0;
      gap_left = current.gap;
    end
    if (have_offer && gap_left > 0) begin
      gap_left--;
      hit_valid = 1'b0;
    end else if (have_offer) begin
      // a source may withdraw or change an offer that was not taken
      if (source_changes && offered && source_random.chance(8)) begin
        hit_valid = 1'b0;
        offered = 1'b0;
      end else begin
        if (source_changes && offered && source_random.chance(8))
          current.hit = make_hit(source_random.range(0, 255), source_random.range(0, 255), source_random.range(0, 4095), source_random.range(0, 15));
        hit_valid = 1'b1;
        offered = 1'b1;
      end
    end else begin
      hit_valid = 1'b0;
    end
    if (hit_valid) begin
      hit_data = current.hit;
      hit_sof = current.sof;
      hit_eof = current.eof;
    end else if (source_changes) begin
      hit_data = source_random.next();
      hit_sof = source_random.chance(50);
      hit_eof = source_random.chance(50);
    end else begin
      hit_sof = 1'b0;
      hit_eof = 1'b0;
    end
  endfunction

  function automatic void source_flush();
    offers.delete();
    have_offer = 1'b0;
    offered = 1'b0;
    gap_left = 0;
  endfunction

  function automatic bit source_idle();
    return offers.size() == 0 && !have_offer;
  endfunction

  // EDGE OF CLK
  function automatic void clk_edge();
    bit hit_checked = 1'b0;
    bit in_window = 1'b0;

    // core reset, which acts within three cycles of its falling edge
    if (!rst_n) begin
      if (core_phase != CORE_RESET) begin
        core_phase = CORE_RESET;
        core_edges = 0;
        hit_phase = IN_RESET;
      end
      core_edges++;
      in_window = core_edges <= RESET_TAKES;
      if (core_edges == RESET_TAKES + 1)
        forget_frames();
    end else if (core_phase == CORE_RESET) begin
      if (core_edges <= RESET_TAKES)
        forget_frames();
      core_phase = CORE_RUN;
      core_edges = 0;
      hit_phase = IN_CLEAR;
    end
    if (core_phase == CORE_RUN)
      core_edges++;
    if (core_phase == CORE_RESET && core_edges > RESET_TAKES)
      core_checked = 1'b1;
    hit_checked = core_checked && !in_window && !test_mode;

    // hit_ready against the phase
    hit_taken = hit_valid && seen_hit_ready === 1'b1;
    if (hit_checked)
      case (hit_phase)
        IN_RESET:
          if (seen_hit_ready !== 1'b0)
            miss("hit_ready is not low during rst_n");
        IN_CLEAR:
          if (core_edges <= CLEAR_LOW) begin
            if (seen_hit_ready !== 1'b0)
              miss($sformatf("hit_ready rose %0d cycles after rst_n, before the bank clear can end", core_edges));
          end else if (seen_hit_ready === 1'b1) begin
            hit_phase = READY;
          end else if (core_edges == CLEAR_HIGH + 1) begin
            miss($sformatf("hit_ready still low %0d cycles after rst_n (512 to 520 specified)", core_edges));
          end
        READY:
          if (seen_hit_ready !== 1'b1)
            miss("hit_ready is low with no transfer, reset or scan to hold it");
        AFTER_TRANSFER: begin
          if (seen_hit_ready !== 1'b0)
            miss("hit_ready is high in the cycle after a transfer");
          hit_phase = READY;
        end
        IN_SCAN:
          check_scan_end();
        default: ;
      endcase

    if (hit_taken && core_phase == CORE_RUN && hit_checked)
      take_hit(hit_data, hit_sof, hit_eof);

    // cluster stream
    if (core_checked && !test_mode)
      clu_edge(in_window);

    // scan chains are idle in functional mode
    if (core_checked && !test_mode && seen_scan_out !== 8'h00)
      miss($sformatf("scan_out is %h in functional mode", seen_scan_out));
  endfunction

  // everything that rst_n clears
  function automatic void forget_frames();
    rules.clear();
    open_frame = null;
    scan_frame = null;
    handed = 1'b0;
    expected.delete();
    next_number = 0;
    frames_handed = 0;
    beats = 0;
    clu_held = 1'b0;
    last_open_cycle = -1;
  endfunction

  // HIT TRANSFERS
  function automatic void take_hit(hit_t hit, bit sof, bit eof);
    bit closed = 1'b0;
    hit_fate_t fate;
    bit was_open = rules.open;

    fate = rules.take(sof, eof, hit, closed);
    if (fate == HIT_OPENS) begin
      open_frame = new;
      open_frame.number = next_number;
      open_frame.t_open = $realtime;
      open_frame.open_cycle = cycle;
      next_number = (next_number + 1) % 65536;
      if (measure_figures && last_open_cycle >= 0 && cycle - last_open_cycle > frame_cycles)
        frame_cycles = cycle - last_open_cycle;
      last_open_cycle = cycle;
    end else if (was_open && measure_figures && cycle - last_transfer_cycle > hit_cycles) begin
      hit_cycles = cycle - last_transfer_cycle;
    end
    last_transfer_cycle = cycle;

    if (!closed) begin
      hit_phase = AFTER_TRANSFER;
      return;
    end
    open_frame.hits = rules.hits;
    open_frame.t_close = $realtime;
    open_frame.close_cycle = cycle;
    if (measure_figures && open_frame.hits.size() == FRAME_HITS && cycle - open_frame.open_cycle != 2 * (FRAME_HITS - 1))
      miss($sformatf("frame %0d of 512 hits took %0d cycles from its first transfer to its last; 1,023 are specified",
                     open_frame.number, cycle - open_frame.open_cycle + 1));
    scan_frame = open_frame;
    open_frame = null;
    handed = 1'b0;
    frames_closed++;
    hit_phase = IN_SCAN;
  endfunction

  // clusters that can still come from frames already handed over
  function automatic bit records_possible();
    foreach (expected[n])
      if (expected[n].most_lines() > expected[n].received)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_scan_end();
    longint start_low = (scan_frame.close_cycle > last_record_cycle) ? scan_frame.close_cycle : last_record_cycle;
    longint lower = start_low + SCAN_CYCLES;
    longint start_high = ((scan_frame.close_cycle > last_record_cycle) ? scan_frame.close_cycle : last_record_cycle) + DRAIN_MAX;
    longint upper = records_possible() ? NEVER : start_high + SCAN_CYCLES + RISE_MAX + 1;

    if (seen_hit_ready === 1'b1) begin
      if (cycle < lower)
        miss($sformatf("hit_ready rose %0d cycles after frame %0d closed, before its 512-cycle scan can have ended",
                       cycle - scan_frame.close_cycle, scan_frame.number));
      if (!handed)
        hand_over();
      hit_phase = READY;

      // hit_ready rose on the last edge (H), so this one is S
      sent_frame = scan_frame;
      -> snapshot_sent;
    end else if (seen_hit_ready !== 1'b0) begin
      miss("hit_ready is unknown during a scan");
    end else if (cycle == upper + 1) begin
      miss($sformatf("hit_ready still low %0d cycles after frame %0d closed; the scan takes 512 cycles after a drain of at most 16",
                     cycle - scan_frame.close_cycle, scan_frame.number));
    end
  endfunction

  // HAND-OVER OF A FRAME TO THE REFIT
  function automatic void hand_over();
    frame_expect frame = scan_frame;
    real now = $realtime;
    real scan_start_low = (frame.t_close > last_record_ns) ? frame.t_close : last_record_ns;

    handed = 1'b1;
    frame.t_handover = now;
    if (trace)
      $display("cycle %0d: frame %0d of %0d hits handed over, %0d cycles after it closed and %0d after the last cluster beat",
               cycle, frame.number, frame.hits.size(), cycle - frame.close_cycle, cycle - last_record_cycle);

    // the scan waits for every beat of the frames before
    while (expected.size() > 0) begin
      if (!expected[0].can_be_complete())
        miss($sformatf("frame %0d was handed over while frame %0d still had clusters to send", frame.number, expected[0].number));
      expected[0].keep_complete();
      void'(expected.pop_front());
    end

    track_hit_thr.values(frame.t_open - period_ns, frame.t_open + 3 * period_ns, frame.hit_thr);
    track_peak_thr.values(scan_start_low - period_ns, now - (SCAN_CYCLES - 2) * period_ns, frame.peak_thr);
    track_spare.values(now - 8 * period_ns, now + 2 * period_ns, frame.spare);
    frame.results.delete();
    foreach (frame.hit_thr[h])
      foreach (frame.peak_thr[p])
        foreach (frame.spare[s]) begin
          int cut = B_STEPPING ? frame.spare[s] % 256 : 0;
          frame_result result = model.run(frame.hits, frame.hit_thr[h] % 4096, frame.peak_thr[p], cut, frame.number);
          bit known = 1'b0;
          foreach (frame.results[r])
            if (frame.results[r].same_as(result))
              known = 1'b1;
          if (!known)
            frame.results.push_back(result);
        end

    frames_handed = (frames_handed + 1) % 65536;
    frame.snapshot = rules.snapshot(frames_handed, frame.hits.size(), frame.results[0]);

    sent_previous = counters_frame;
    sent_settled = presetn && rst_n && now >= either_until;

    // A snapshot sent while presetn holds the crossing may be lost, so the registers keep their old value until the next one.
    counters_before = counters_now;
    counters_before_frame = counters_frame;
    sent_before = counters_before;
    counters_now = frame.snapshot;
    counters_frame = frame;
    either_until = (!presetn || apb_rise_ns > now - 200.0) ? FOREVER_NS : now + CROSSING_NS + 2 * PCLK_NS;
    expected.push_back(frame);
    snapshot_jobs.push_back(frame);
  endfunction

  // CLUSTER STREAM
  function automatic void clu_edge(bit in_window);
    bit taken = seen_clu_valid === 1'b1 && clu_ready;

    if (core_phase == CORE_RESET && !in_window) begin
      if (seen_clu_valid !== 1'b0)
        miss("clu_valid is not low during rst_n");
      clu_held = 1'b0;
      return;
    end

    // a beat on offer stays, unchanged, until it is taken
    if (!in_window && clu_held) begin
      if (seen_clu_valid !== 1'b1)
        miss("clu_valid fell before its beat was taken");
      else if (seen_clu_data !== held_data || seen_clu_last !== held_last)
        miss($sformatf("clu_data or clu_last changed while the beat waited: %h/%b then %h/%b", held_data, held_last, seen_clu_data, seen_clu_last));
    end
    if (!in_window && seen_clu_valid === 1'b1 && !records_possible()) begin
      if (hit_phase == IN_SCAN && !handed && cycle >= scan_frame.close_cycle + SCAN_CYCLES)
        hand_over();
      if (!records_possible())
        miss("clu_valid is high with no cluster due");
    end
    if (!in_window && seen_clu_valid !== 1'b0 && seen_clu_valid !== 1'b1)
      miss("clu_valid is unknown");

    if (taken) begin
      if (seen_clu_last !== (beats == 3))
        miss($sformatf("clu_last is %b on beat %0d of a cluster", seen_clu_last, beats));
      record[64 * beats +: 64] = seen_clu_data;
      beats++;
      if (beats == 4) begin
        beats = 0;
        take_record(record);
      end
    end
    clu_held = seen_clu_valid === 1'b1 && !clu_ready;
    held_data = seen_clu_data;
    held_last = seen_clu_last;
  endfunction

  function automatic void take_record(bit [255:0] observed);
    records_seen++;
    last_record_cycle = cycle;
    last_record_ns = $realtime;
    while (1) begin
      frame_expect frame;
      if (expected.size() == 0) begin
        miss($sformatf("a cluster came with no frame due: %s", record_text(observed)));
        return;
      end
      frame = expected[0];
      if (frame.take_record(observed))
        return;
      if (frame.can_be_complete() && expected.size() > 1) begin
        frame.keep_complete();
        void'(expected.pop_front());
        continue;
      end
      if (frame.most_lines() > frame.received)
        miss($sformatf("cluster differs from the model\n  expected %s\n  observed %s",
                       record_text(frame.results[0].record[frame.received]), record_text(observed)));
      else
        miss($sformatf("frame %0d sent more than its %0d clusters: %s", frame.number, frame.received, record_text(observed)));
      return;
    end
  endfunction

  // APB SIDE
  semaphore apb_lock = new(1);
  logic seen_pready = 1'b0;
  logic [15:0] seen_prdata = '0;
  logic seen_pslverr = 1'b0;
  int apb_edges = 0;
  bit apb_in_reset = 1'b1;
  bit apb_checked = 1'b0;
  longint pclk_cycle = 0;
  bit counter_checks = 1'b1;
  int counters_read = 0;
  real pclk_edge_ns = -1.0e9;
  real apb_setup_ns = 0.0;
  bit stray_counter = 1'b0;

  always @(negedge pclk) begin
    seen_pready = apb_pready;
    seen_prdata = apb_prdata;
    seen_pslverr = apb_pslverr;
    if (stray_counter && apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
      seen_prdata = stray_value(apb_paddr, apb_prdata);
  end

  always @(posedge pclk) begin
    bit completing;
    bit in_window;
    pclk_cycle++;
    pclk_edge_ns = $realtime;
    if (!presetn) begin
      if (!apb_in_reset) begin
        apb_in_reset = 1'b1;
        apb_edges = 0;
      end
      apb_edges++;
    end else if (apb_in_reset) begin
      apb_in_reset = 1'b0;
      apb_edges = 0;
    end
    if (!apb_in_reset)
      apb_edges++;
    if (apb_in_reset && apb_edges > 2)
      apb_checked = 1'b1;
    in_window = apb_in_reset && apb_edges <= 2;

    completing = apb_psel && apb_penable && seen_pready === 1'b1;
    if (apb_checked && !in_window && !test_mode) begin
      if (apb_in_reset && seen_pready !== 1'b0)
        miss("apb_pready is not low during presetn");
      if (seen_pready !== 1'b0 && seen_pready !== 1'b1)
        miss("apb_pready is unknown");
      if (!(completing && !apb_pwrite) && seen_prdata !== 16'h0)
        miss($sformatf("apb_prdata is %h outside the completing cycle of a read", seen_prdata));
      if (!completing && seen_pslverr !== 1'b0)
        miss("apb_pslverr is high outside a completing cycle");
    end
  end

  // A counter read returns one whole snapshot: the last, or the one before while the last is crossing.
  // A frame that took a control in flight keeps each result that its clusters and counters still allow.
  function automatic bit counter_allowed(bit [7:0] address, bit [15:0] value);
    int index = (address - ADDR_FRAMES) / 2;
    int now_values [$];
    int before_values [$];
    snapshot_values(counters_frame, counters_now, index, now_values);
    snapshot_values(counters_before_frame, counters_before, index, before_values);
    return value_in(value, now_values) || ($realtime < either_until && value_in(value, before_values));
  endfunction

  // With +stray_counter, the first read that only a later result of the older frame explains is given a
  // value above every result of both frames, the older frame's first included, so that the bench must fail.
  function automatic bit [15:0] stray_value(bit [7:0] address, bit [15:0] value);
    int index = (address - ADDR_FRAMES) / 2;
    int now_values [$];
    int before_values [$];
    int first_values [$];
    int stray = 0;
    if (address < ADDR_FRAMES || address_fails(address) || counters_before_frame == null || $realtime >= either_until)
      return value;
    snapshot_values(counters_frame, counters_now, index, now_values);
    snapshot_values(counters_before_frame, counters_before, index, before_values);
    snapshot_values(null, counters_before, index, first_values);
    if (value_in(value, now_values) || !value_in(value, before_values) || value_in(value, first_values))
      return value;
    foreach (now_values[n])
      stray = (now_values[n] >= stray) ? now_values[n] + 1 : stray;
    foreach (before_values[n])
      stray = (before_values[n] >= stray) ? before_values[n] + 1 : stray;
    stray = (first_values[0] >= stray) ? first_values[0] + 1 : stray;
    stray_counter = 1'b0;
    $display("stray counter value: read of %h gives %0d in place of %0d; the older frame allows %s, the last %s",
             address, stray, value, values_text(before_values), values_text(now_values));
    return 16'(stray);
  endfunction

  function automatic bit address_fails(bit [7:0] address);
    return address[0] || address > ADDR_SATVOTES;
  endfunction

  // One APB transfer; the caller holds apb_lock. A chained transfer drives its setup at once, either
  // straight after a kept transfer (back to back) or at a time that the caller chose.
  task automatic apb_transfer(bit write, bit [7:0] address, bit [15:0] wdata, output bit [15:0] rdata, output bit failed,
                              input bit chained = 1'b0, input bit keep_selected = 1'b0);
    int waits = 0;
    real started;
    bit reset_met;
    bit [15:0] wanted;

    if (!chained) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    started = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 16'h0;
    @(posedge pclk);
    apb_setup_ns = $realtime;
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      // presetn during the transfer, or less than four cycles before it, may hold apb_pready low
      reset_met = !presetn || apb_fall_ns >= started - 3 * PCLK_NS || apb_rise_ns + 4 * PCLK_NS > started;
      if (seen_pready === 1'b1 && !(!presetn && $realtime - apb_fall_ns > 3 * PCLK_NS))
        break;
      waits++;
      if (!reset_met && waits > 1) begin
        miss($sformatf("APB transfer to %h has no apb_pready in its second access cycle", address));
        break;
      end
      if (reset_met && presetn && $realtime > ((apb_rise_ns + 4 * PCLK_NS > started) ? apb_rise_ns + 4 * PCLK_NS : started) + 4 * PCLK_NS) begin
        miss($sformatf("APB transfer to %h held over presetn did not complete within four cycles of its end", address));
        break;
      end
    end
    if (!reset_met && waits != 1)
      miss($sformatf("APB transfer to %h completed after %0d wait states; one is specified", address, waits));
    rdata = seen_prdata;
    failed = seen_pslverr;

    // outcome
    if (failed !== address_fails(address))
      miss($sformatf("apb_pslverr is %b for address %h", failed, address));
    if (!write) begin
      wanted = 16'h0;
      case (address)
        ADDR_PEAK_THR: wanted = shadow_peak_thr;
        ADDR_HIT_THR:  wanted = shadow_hit_thr;
        ADDR_SPARE:    wanted = shadow_spare;
        default:       wanted = 16'h0;
      endcase
      if ((address <= ADDR_STATUS || address_fails(address)) && rdata !== wanted)
        miss($sformatf("APB read of %h gives %h, expected %h", address, rdata, wanted));
      if (address >= ADDR_FRAMES && !address_fails(address) && !counter_allowed(address, rdata))
        miss($sformatf("APB read of counter %h gives %h; the last snapshot is %s", address, rdata, counters_text(counters_now)));
    end else if (!address_fails(address) && address <= ADDR_SPARE && presetn) begin
      real now = $realtime;
      real settles = rst_n ? now + CROSSING_NS : FOREVER_NS;
      case (address)
        ADDR_PEAK_THR: begin
          shadow_peak_thr = wdata;
          track_peak_thr.add(now, settles, wdata);
        end
        ADDR_HIT_THR: begin
          shadow_hit_thr = wdata & 16'h0FFF;
          track_hit_thr.add(now, settles, wdata & 16'h0FFF);
        end
        default: begin
          shadow_spare = wdata;
          track_spare.add(now, settles, wdata);
        end
      endcase
    end
    #(APB_DRIVE_NS);
    if (keep_selected)
      return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(bit [7:0] address, bit [15:0] wdata);
    bit [15:0] rdata;
    bit failed;
    apb_lock.get(1);
    apb_transfer(1'b1, address, wdata, rdata, failed);
    apb_lock.put(1);
  endtask

  task automatic apb_read(bit [7:0] address, output bit [15:0] rdata);
    bit failed;
    apb_lock.get(1);
    apb_transfer(1'b0, address, 16'h0, rdata, failed);
    apb_lock.put(1);
  endtask

  task automatic read_counters(output snapshot_t counters);
    bit [15:0] value;
    bit failed;
    apb_lock.get(1);
    apb_transfer(1'b0, ADDR_FRAMES, 16'h0, value, failed);
    counters.frames = value;
    apb_transfer(1'b0, ADDR_HITS, 16'h0, value, failed);
    counters.hits = value;
    apb_transfer(1'b0, ADDR_DROPPED, 16'h0, value, failed);
    counters.dropped = value;
    apb_transfer(1'b0, ADDR_CLUSTERS, 16'h0, value, failed);
    counters.clusters = value;
    apb_transfer(1'b0, ADDR_SATVOTES, 16'h0, value, failed);
    counters.satvotes = value;
    apb_lock.put(1);
  endtask

  function automatic string counters_text(snapshot_t counters);
    return $sformatf("FRAMES %0d HITS %0d DROPPED %0d CLUSTERS %0d SATVOTES %0d",
                     counters.frames, counters.hits, counters.dropped, counters.clusters, counters.satvotes);
  endfunction

  // COUNTER SNAPSHOTS
  // Each hand-over is followed by a read of the counters once the snapshot has crossed.
  bit snapshot_busy = 1'b0;

  initial begin
    forever begin
      frame_expect frame;
      snapshot_t counters;
      real due;
      while (snapshot_jobs.size() == 0)
        @(posedge clk);
      snapshot_busy = 1'b1;
      frame = snapshot_jobs.pop_front();
      due = frame.t_handover + CROSSING_NS + 20.0;
      if ($realtime < due)
        #(due - $realtime);
      if (counter_checks && !reset_since(frame.t_handover - 2 * CROSSING_NS)) begin
        read_counters(counters);
        if (!reset_since(frame.t_handover - 2 * CROSSING_NS))
          check_counters(frame, counters);
      end
      snapshot_busy = 1'b0;
    end
  end

  function automatic void check_counters(frame_expect frame, snapshot_t counters);
    snapshot_t wanted = frame.snapshot;
    frame.counters_checked = 1'b1;
    counters_read++;
    if (counters.frames != wanted.frames || counters.hits != wanted.hits || counters.dropped != wanted.dropped
        || !frame.take_counters(counters.clusters, counters.satvotes)) begin
      wanted.clusters = 16'(frame.results[0].lines);
      wanted.satvotes = 16'(frame.results[0].satvotes);
      miss($sformatf("counters after frame %0d\n  expected %s\n  observed %s", frame.number, counters_text(wanted), counters_text(counters)));
    end
  endfunction

  // every counter read is judged against the registers' expected content
  task automatic read_all_counters();
    snapshot_t counters;
    read_counters(counters);
  endtask

  // EDGE OF THE COUNTER CHANGE
  // After a hand-over the counters are read back to back, the first read with its setup phase ending on
  // P1, P2 or P3, the pclk edges after S. Those reads must return the old snapshot, and the reads from
  // P4 on the new one. A register is judged only where its old and new values differ.
  localparam int COUNTERS = 5;
  localparam int EDGE_NEW = 4;
  localparam int EDGE_READS = 6;
  localparam real SAME_INSTANT_NS = 0.0005;

  // With +sync_late the synchronizers may take one edge more than simulation gives, so the counters may
  // still change on P5, reads on P4 may return either snapshot, and only reads from P5 on must be new.
  int edge_latest = EDGE_NEW;  // last edge on which the counters may change
  int edge_either_old = 0;
  int edge_either_new = 0;

  initial
    if ($test$plusargs("sync_late"))
      edge_latest = EDGE_NEW + 1;

  bit edge_checks = 1'b0;
  bit [COUNTERS-1:0] edge_required = '0;  // registers that the run must judge on each of P1 to P3
  int edge_judged = 0;
  int edge_on_s = 0;
  int edge_busy = 0;
  int edge_unsettled = 0;
  int edge_alike = 0;
  int edge_turn = 0;
  int edge_old_reads [COUNTERS][3] = '{default: '{default: 0}};
  int edge_new_reads [COUNTERS] = '{default: 0};
  string counter_names [COUNTERS] = '{"FRAMES", "HITS", "DROPPED", "CLUSTERS", "SATVOTES"};

  // the values that one counter can hold for a snapshot, several where the controls leave the result open
  function automatic void snapshot_values(frame_expect frame, snapshot_t counters, int index, ref int values[$]);
    values.delete();
    if (frame != null && index >= 3) begin
      foreach (frame.results[n])
        if (index == 3)
          values.push_back(frame.results[n].lines);
        else
          values.push_back((frame.results[n].satvotes > BIN_MAX) ? BIN_MAX : frame.results[n].satvotes);
      return;
    end
    case (index)
      0: values.push_back(counters.frames);
      1: values.push_back(counters.hits);
      2: values.push_back(counters.dropped);
      3: values.push_back(counters.clusters);
      default: values.push_back(counters.satvotes);
    endcase
  endfunction

  function automatic bit value_in(int value, int values[$]);
    foreach (values[n])
      if (values[n] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string values_text(int values[$]);
    string text = "";
    foreach (values[n])
      text = {text, (n == 0) ? "" : " or ", $sformatf("%0d", values[n])};
    return text;
  endfunction

  function automatic bit values_apart(int first[$], int second[$]);
    foreach (first[n])
      if (value_in(first[n], second))
        return 1'b0;
    return 1'b1;
  endfunction

  // the pclk edge after S, counted from P1, that samples a setup driven now
  function automatic int next_edge(real first_edge_ns);
    if ($realtime < first_edge_ns)
      return 1;
    return 2 + int'($floor(($realtime - first_edge_ns) / PCLK_NS));
  endfunction

  function automatic int edge_of(real edge_ns, real first_edge_ns);
    return 1 + int'((edge_ns - first_edge_ns) / PCLK_NS);
  endfunction

  // Called at S. Returns P1's time, or a negative time where a pclk edge falls at the instant of S.
  function automatic real first_edge_after_sent();
    real now = $realtime;
    real last = pclk_edge_ns;
    if (now - last < SAME_INSTANT_NS || (last + PCLK_NS) - now < SAME_INSTANT_NS)
      return -1.0;
    return last + PCLK_NS;
  endfunction

  // waits until a setup driven now ends on edge P(wanted)
  task automatic drive_for_edge(real first_edge_ns, int wanted);
    while (next_edge(first_edge_ns) < wanted) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
  endtask

  // the register least judged on a phase, among those that tell the snapshots apart
  function automatic int least_judged(bit [COUNTERS-1:0] apart, int phase);
    int chosen = -1;
    for (int step = 0; step < COUNTERS; step++) begin
      int index = (step + edge_turn) % COUNTERS;
      if (apart[index] && (chosen < 0 || edge_old_reads[index][phase - 1] < edge_old_reads[chosen][phase - 1]))
        chosen = index;
    end
    return chosen;
  endfunction

  task automatic snapshot_edge();
    frame_expect frame = sent_frame;
    real sent_ns = $realtime;
    real first_edge_ns = first_edge_after_sent();
    int old_values [COUNTERS][$];
    int new_values [COUNTERS][$];
    bit [COUNTERS-1:0] apart = '0;
    int phase = 1;
    int first = -1;
    int order [EDGE_READS];
    bit [15:0] values [EDGE_READS];
    int edges [EDGE_READS];

    if (first_edge_ns < 0.0) begin
      edge_on_s++;
      return;
    end
    if (!sent_settled || reset_since(sent_ns)) begin
      edge_unsettled++;
      return;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      snapshot_values(sent_previous, sent_before, index, old_values[index]);
      snapshot_values(frame, frame.snapshot, index, new_values[index]);
      apart[index] = values_apart(old_values[index], new_values[index]);
    end
    if (apart == '0) begin
      edge_alike++;
      return;
    end

    // phase and register least judged so far
    for (int step = 0; step < 3; step++) begin
      int candidate_phase = 1 + (step + edge_turn) % 3;
      int candidate = least_judged(apart, candidate_phase);
      if (first < 0 || edge_old_reads[candidate][candidate_phase - 1] < edge_old_reads[first][phase - 1]) begin
        first = candidate;
        phase = candidate_phase;
      end
    end
    edge_turn++;

    // A transfer already on the bus may push the first read to a later phase, or past P3.
    if (!apb_lock.try_get(1)) begin
      apb_lock.get(1);
      if (next_edge(first_edge_ns) > 3 || reset_since(sent_ns)) begin
        apb_lock.put(1);
        edge_busy++;
        return;
      end
      if (next_edge(first_edge_ns) > phase) begin
        phase = next_edge(first_edge_ns);
        first = least_judged(apart, phase);
      end
    end

    // the first register twice, across the edge, then the others
    order[0] = first;
    for (int n = 1; n < EDGE_READS; n++)
      order[n] = (first + n - 1) % COUNTERS;
    drive_for_edge(first_edge_ns, phase);
    for (int n = 0; n < EDGE_READS; n++) begin
      bit failed;
      apb_transfer(1'b0, 8'(ADDR_FRAMES + 2 * order[n]), 16'h0, values[n], failed, 1'b1, n < EDGE_READS - 1);
      edges[n] = edge_of(apb_setup_ns, first_edge_ns);
    end
    apb_lock.put(1);
    if (reset_since(sent_ns)) begin
      edge_unsettled++;
      return;
    end

    edge_judged++;
    if (trace)
      $display("snapshot edge after frame %0d: registers apart %b, reads %p on edges %p, values %p", frame.number, apart, order, edges, values);
    foreach (order[n]) begin
      int index = order[n];
      if (!apart[index])
        continue;
      if (edges[n] < EDGE_NEW) begin
        edge_old_reads[index][edges[n] - 1]++;
        if (!value_in(values[n], old_values[index]))
          miss($sformatf("%s read with its setup phase ending on P%0d after frame %0d was handed over gives %0d; the old snapshot holds %s, the new one %s",
                         counter_names[index], edges[n], frame.number, values[n], values_text(old_values[index]), values_text(new_values[index])));
      end else if (edges[n] < edge_latest) begin
        if (value_in(values[n], old_values[index]))
          edge_either_old++;
        else if (value_in(values[n], new_values[index]))
          edge_either_new++;
        else
          miss($sformatf("%s read with its setup phase ending on P%0d after frame %0d was handed over gives %0d; the old snapshot holds %s, the new one %s",
                         counter_names[index], edges[n], frame.number, values[n], values_text(old_values[index]), values_text(new_values[index])));
      end else begin
        edge_new_reads[index]++;
        if (!value_in(values[n], new_values[index]))
          miss($sformatf("%s read with its setup phase ending on P%0d after frame %0d was handed over gives %0d; the new snapshot holds %s, the old one %s",
                         counter_names[index], edges[n], frame.number, values[n], values_text(new_values[index]), values_text(old_values[index])));
      end
    end
  endtask

  function automatic void edge_summary();
    string counts = "";
    int new_reads = 0;
    foreach (counter_names[index]) begin
      counts = {counts, $sformatf(" %s %0d %0d %0d,", counter_names[index],
                                  edge_old_reads[index][0], edge_old_reads[index][1], edge_old_reads[index][2])};
      new_reads += edge_new_reads[index];
    end
    $display("snapshot edge: %0d hand-overs judged; skipped %0d for a pclk edge at S, %0d for a busy bus, %0d unsettled, %0d alike; %0d reads on P4 or later; old reads on P1 P2 P3:%s",
             edge_judged, edge_on_s, edge_busy, edge_unsettled, edge_alike, new_reads, counts.substr(0, counts.len() - 2));
    if (edge_latest > EDGE_NEW)
      $display("snapshot edge, late synchronizer: %0d reads on P%0d gave the old snapshot and %0d the new one; %0d reads on P%0d or later",
               edge_either_old, EDGE_NEW, edge_either_new, new_reads, edge_latest);
    foreach (counter_names[index])
      for (int phase = 1; phase <= 3; phase++)
        if (edge_required[index] && edge_old_reads[index][phase - 1] == 0)
          miss($sformatf("the run judged no %s read on P%0d after a hand-over", counter_names[index], phase));
  endfunction

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send_frame(hit_t hits[$], int gap_percent = 0, int gap_most = 0);
    foreach (hits[n]) begin
      offer_t offer;
      offer.hit = hits[n];
      offer.sof = n == 0;
      offer.eof = n == hits.size() - 1;
      offer.gap = random.chance(gap_percent) ? random.range(1, gap_most) : 0;
      offers.push_back(offer);
    end
  endfunction

  function automatic void send_hit(hit_t hit, bit sof, bit eof, int gap = 0);
    offers.push_back('{hit: hit, sof: sof, eof: eof, gap: gap});
  endfunction

  task automatic wait_source(int limit = 200000);
    int waited = 0;
    while (!source_idle()) begin
      @(posedge clk);
      if (++waited > limit) begin
        miss("the hit source could not place its hits");
        return;
      end
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (hit_phase != READY) begin
      @(posedge clk);
      if (++waited > 20000) begin
        miss("hit_ready never returned");
        return;
      end
    end
  endtask

  // waits until every frame is handed over, every cluster received and every snapshot read
  task automatic wait_quiet(int limit = 60000);
    int waited = 0;
    while (!source_idle() || hit_phase == IN_SCAN || hit_phase == IN_CLEAR || records_possible() || snapshot_jobs.size() > 0 || snapshot_busy) begin
      @(posedge clk);
      if (++waited > limit) begin
        miss("the design did not finish its frames in time");
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_handover(int closed_before, int limit = 40000);
    int waited = 0;
    while (frames_closed <= closed_before || !handed) begin
      @(posedge clk);
      if (++waited > limit) begin
        miss("no hand-over came");
        return;
      end
    end
  endtask

  task automatic set_controls(bit [15:0] peak_thr, bit [15:0] hit_thr, bit [15:0] spare);
    apb_write(ADDR_PEAK_THR, peak_thr);
    apb_write(ADDR_HIT_THR, hit_thr);
    apb_write(ADDR_SPARE, spare);
  endtask

  task automatic start_up(real core_ns, real apb_ns);
    fork
      pulse_reset(1'b1, 1'b0, core_ns);
      pulse_reset(1'b0, 1'b1, apb_ns);
    join
  endtask

  // a frame of tracks and noise
  function automatic void track_frame(ref hit_t hits[$], input int size, input int tracks, input int energy_low, input int energy_high,
                                      input int noise_high);
    int per_track = (tracks > 0) ? (size * 2 / 3) / tracks : 0;
    hits.delete();
    for (int t = 0; t < tracks; t++)
      add_track(random, hits, per_track, energy_low, energy_high, random.range(0, 2));
    add_noise(random, hits, size - hits.size(), 0, noise_high);
    shuffle_hits(random, hits);
  endfunction

  // a frame whose weaker lines sit near the thresholds, so that the controls decide its clusters
  function automatic void threshold_frame(ref hit_t hits[$], input int size);
    hits.delete();
    add_track(random, hits, random.range(30, 60), 100, 400, 1);
    for (int t = 0; t < 4; t++)
      add_track(random, hits, random.range(8, 30), 20, 300, random.range(0, 1));
    add_noise(random, hits, size - hits.size(), 0, 80);
    shuffle_hits(random, hits);
  endfunction

  function automatic bit differs(hit_t hits[$], int hit_a, int peak_a, int hit_b, int peak_b);
    frame_result first = model.run(hits, hit_a, peak_a, 0, 0);
    frame_result second = model.run(hits, hit_b, peak_b, 0, 0);
    return !first.same_as(second);
  endfunction

  // a test frame is only worth sending when the control values that it tells apart give other clusters
  function automatic void expect_difference(string what, hit_t hits[$], int hit_a, int peak_a, int hit_b, int peak_b);
    if (!differs(hits, hit_a, peak_a, hit_b, peak_b))
      miss($sformatf("test frame for %s gives the same clusters with both control sets", what));
  endfunction

  function automatic void expect_controls(frame_expect frame, int hit_thr, int peak_thr);
    if (frame.hit_thr.size() != 1 || frame.hit_thr[0] != hit_thr || frame.peak_thr.size() != 1 || frame.peak_thr[0] != peak_thr)
      miss($sformatf("frame %0d took other controls than the test intended (HIT_THR %p, PEAK_THR %p)", frame.number, frame.hit_thr, frame.peak_thr));
  endfunction

  task automatic end_run();
    int left = 0;
    wait_quiet();
    wait_cycles(600);
    foreach (expected[n])
      if (!expected[n].can_be_complete()) begin
        miss($sformatf("frame %0d sent %0d clusters, expected %0d", expected[n].number, expected[n].received, expected[n].results[0].lines));
        left++;
      end
    if (measure_figures) begin
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE hit_cycles %0d", hit_cycles);
    end
    $display("%0d frames closed, %0d clusters and %0d counter snapshots checked, %0d core and %0d APB resets",
             frames_closed, records_seen, counters_read, core_resets, apb_resets);
    if (edge_checks)
      edge_summary();
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", misses);
    $finish;
  endtask

  // TESTS

  // sustained workload: back-to-back 512-hit frames, source always offering, receiver always ready
  task automatic test_workload();
    hit_t hits [$];
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(PEAK_THR_RESET, 16'h0020, 16'h0000);
    wait_ready();
    measure_figures = 1'b1;
    for (int f = 0; f < 10; f++) begin
      track_frame(hits, FRAME_HITS, random.range(3, 5), 150, 700, 120);
      send_frame(hits);
    end
    wait_quiet();
    if (frame_cycles > 1600)
      miss($sformatf("512-hit frames start every %0d cycles; at most 1,600 are specified", frame_cycles));
    if (hit_cycles > 2)
      miss($sformatf("hits inside a frame came %0d cycles apart; at most 2 are specified", hit_cycles));
  endtask

  // random frames, gaps, strays, offers changed or withdrawn, random clu_ready and control writes
  task automatic test_random();
    hit_t hits [$];
    prng reader_random = new(longint'(seed) * 7 + 5);
    bit reading = 1'b1;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    source_changes = 1'b1;
    edge_checks = 1'b1;
    edge_required[0] = 1'b1;
    edge_required[3] = 1'b1;
    set_controls(16'(random.range(16'h0200, 16'h1800)), 16'(random.range(0, 200)), 16'(random.next()));
    wait_ready();

    // counter reads at random times, against snapshots crossing
    fork
      while (reading) begin
        bit [15:0] value;
        wait_cycles(reader_random.range(20, 400));
        if (reading)
          apb_read(8'(ADDR_FRAMES + 2 * reader_random.range(0, 4)), value);
      end
    join_none
    for (int f = 0; f < 24; f++) begin
      int pick = random.range(0, 99);
      int size = (pick < 15) ? random.range(1, 8) : (pick < 50) ? random.range(9, 150) : random.range(151, FRAME_HITS);
      int high = random.chance(15) ? 4095 : random.range(200, 2000);
      int rates [4] = '{100, 80, 40, 10};

      if (random.chance(40))
        repeat (random.range(1, 3))
          send_hit(make_hit(random.range(0, 255), random.range(0, 255), random.range(0, 4095)), 1'b0, random.chance(40), random.range(0, 3));
      track_frame(hits, size, random.range(0, 5), high / 4, high, random.range(0, 300));
      send_frame(hits, random.range(0, 50), random.range(1, 5));
      ready_percent = rates[random.range(0, 3)];

      if (random.chance(30)) begin
        wait_cycles(random.range(10, 1500));
        if (random.chance(50))
          apb_write(ADDR_PEAK_THR, 16'(random.range(16'h0200, 16'h1800)));
        else
          apb_write(ADDR_HIT_THR, 16'(random.range(0, 300)));
      end
      if (random.chance(20)) begin
        ready_hold_low = 1'b1;
        wait_cycles(random.range(50, 2500));
        ready_hold_low = 1'b0;
      end
      if (random.chance(50))
        wait_source();
    end
    wait_source();
    reading = 1'b0;
  endtask

  // clu_ready low across two frames, then frames back to back
  task automatic test_stall();
    hit_t first [$];
    hit_t second [$];
    hit_t hits [$];
    frame_result check;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0400, 16'h0010, 16'h0000);
    wait_ready();
    ready_hold_low = 1'b1;

    track_frame(first, 300, 4, 300, 900, 200);
    check = model.run(first, 16'h0010, 16'h0400, 0, 0);
    if (check.lines < 2)
      miss("test frame for the stall has fewer than two clusters");
    track_frame(second, 400, 4, 300, 900, 200);
    send_frame(first);
    send_frame(second);
    track_frame(hits, 200, 3, 300, 900, 200);
    send_frame(hits);

    while (frames_closed < 2)
      wait_cycles(1);
    wait_cycles(3000);
    if (hit_phase != IN_SCAN || records_seen != 0)
      miss("the second frame's scan did not wait for the stalled clusters of the first");
    ready_hold_low = 1'b0;
    ready_percent = 100;
    for (int f = 0; f < 4; f++) begin
      track_frame(hits, FRAME_HITS, 4, 200, 900, 200);
      send_frame(hits);
    end
    wait_source();
    ready_hold_low = 1'b1;
    wait_cycles(1800);
    ready_hold_low = 1'b0;
    ready_percent = 50;
  endtask

  // rst_n alone in mid-traffic, with accesses at once after it
  task automatic test_reset_core();
    hit_t hits [$];
    hit_t after [$];
    real written = 0.0;
    int closed_before;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0200, 16'h0030, 16'h0014);
    wait_ready();

    track_frame(hits, 300, 4, 20, 600, 200);
    send_frame(hits);
    track_frame(hits, 400, 4, 20, 600, 200);
    send_frame(hits);
    ready_percent = 30;
    while (!(rules.open && rules.hits.size() >= 150 && frames_closed >= 1))
      wait_cycles(1);

    // reset during an input, with a control write taken while it lasts
    for (int tries = 0; tries < 200; tries++) begin
      threshold_frame(after, 300);
      if (differs(after, 16'h0050, 16'h0200, HIT_THR_RESET, PEAK_THR_RESET))
        break;
    end
    expect_difference("rst_n", after, 16'h0050, 16'h0200, HIT_THR_RESET, PEAK_THR_RESET);
    counter_checks = 1'b0;
    while (snapshot_busy)
      wait_cycles(1);
    #(random.range(0, 8000) / 1000.0);
    fork
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      begin
        apb_write(ADDR_HIT_THR, 16'h0050);
        written = $realtime;
      end
      begin
        wait_cycles(1);
        source_flush();
      end
    join
    if (written > core_rise_ns)
      miss("the test's APB write did not complete during rst_n");

    // accesses in the first cycle after the reset
    send_frame(after);
    begin
      bit [15:0] value;
      apb_read(ADDR_PEAK_THR, value);
      apb_read(ADDR_HIT_THR, value);
    end
    read_all_counters();
    counter_checks = 1'b1;
    closed_before = frames_closed;
    wait_handover(closed_before);
    expect_controls(expected[$], 16'h0050, 16'h0200);
    wait_quiet();

    // reset while a cluster is half sent
    track_frame(hits, 300, 4, 100, 700, 100);
    send_frame(hits);
    ready_percent = 25;
    closed_before = frames_closed;
    wait_handover(closed_before);
    while (!(beats == 2 && records_seen > 0))
      wait_cycles(1);
    counter_checks = 1'b0;
    while (snapshot_busy)
      wait_cycles(1);
    #(random.range(0, 8000) / 1000.0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    source_flush();
    read_all_counters();
    counter_checks = 1'b1;
    ready_percent = 100;
    track_frame(hits, 300, 4, 20, 700, 160);
    send_frame(hits);
    wait_quiet();

    // reset during the refit, anywhere from the hand-over to the last hit, then a checked frame
    for (int trial = 0; trial < 6; trial++) begin
      int size = random.range(16, 200);
      track_frame(hits, size, 3, 100, 900, 150);
      send_frame(hits);
      ready_percent = random.chance(50) ? 100 : 30;
      closed_before = frames_closed;
      wait_handover(closed_before);
      counter_checks = 1'b0;
      wait_cycles(random.range(0, size + 16));
      #(random.range(0, 8000) / 1000.0);
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      source_flush();
      read_all_counters();
      counter_checks = 1'b1;
      ready_percent = 100;
      track_frame(hits, random.range(16, 200), 3, 100, 900, 150);
      send_frame(hits);
      wait_quiet();
    end
  endtask

  // presetn alone in mid-traffic, with accesses at once after it and one held over it
  task automatic test_reset_apb();
    hit_t hits [$];
    hit_t after [$];
    frame_expect running;
    int closed_before;
    bit [15:0] value;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0200, 16'h0030, 16'h0014);
    wait_ready();

    track_frame(hits, 300, 4, 20, 600, 200);
    send_frame(hits);
    wait_quiet();

    // reset during an input; the open frame keeps its hit threshold and scans with the reset peak threshold
    for (int tries = 0; tries < 200; tries++) begin
      threshold_frame(hits, 450);
      if (differs(hits, 16'h0030, 16'h0200, 16'h0030, PEAK_THR_RESET) && differs(hits, 16'h0030, PEAK_THR_RESET, HIT_THR_RESET, PEAK_THR_RESET))
        break;
    end
    expect_difference("presetn, running frame", hits, 16'h0030, 16'h0200, 16'h0030, PEAK_THR_RESET);
    expect_difference("presetn, running frame", hits, 16'h0030, PEAK_THR_RESET, HIT_THR_RESET, PEAK_THR_RESET);
    send_frame(hits);
    for (int tries = 0; tries < 200; tries++) begin
      threshold_frame(after, 300);
      if (differs(after, HIT_THR_RESET, PEAK_THR_RESET, 16'h0030, 16'h0200))
        break;
    end
    expect_difference("presetn", after, HIT_THR_RESET, PEAK_THR_RESET, 16'h0030, 16'h0200);
    send_frame(after);
    while (!(rules.open && rules.hits.size() >= 60))
      wait_cycles(1);
    counter_checks = 1'b0;
    while (snapshot_busy)
      wait_cycles(1);
    #(random.range(0, 8000) / 1000.0);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    apb_read(ADDR_PEAK_THR, value);
    apb_read(ADDR_HIT_THR, value);
    apb_read(ADDR_SPARE, value);
    read_all_counters();
    counter_checks = 1'b1;
    closed_before = frames_closed;
    wait_handover(closed_before);
    expect_controls(expected[$], 16'h0030, PEAK_THR_RESET);
    closed_before = frames_closed;
    wait_handover(closed_before);
    expect_controls(expected[$], HIT_THR_RESET, PEAK_THR_RESET);
    wait_quiet();

    // a read held over the reset completes afterwards with the reset values
    set_controls(16'h0200, 16'h0030, 16'h0014);
    counter_checks = 1'b0;
    while (snapshot_busy)
      wait_cycles(1);
    fork
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      begin
        #(30.0 + random.range(0, 20000) / 1000.0);
        apb_read(ADDR_HIT_THR, value);
      end
    join
    apb_write(ADDR_SPARE, 16'h5A5A);
    apb_read(ADDR_SPARE, value);
    apb_read(ADDR_PEAK_THR, value);
    counter_checks = 1'b1;
    track_frame(hits, 300, 4, 20, 700, 160);
    send_frame(hits);
    closed_before = frames_closed;
    wait_handover(closed_before);
    expect_controls(expected[$], HIT_THR_RESET, PEAK_THR_RESET);
  endtask

  // checks after a reset at minimum length: every register, then the next frame
  task automatic after_reset(bit core);
    bit [15:0] value;
    apb_read(ADDR_PEAK_THR, value);
    apb_read(ADDR_HIT_THR, value);
    apb_read(ADDR_SPARE, value);
    apb_read(ADDR_STATUS, value);
    read_all_counters();
    counter_checks = 1'b1;
    if (core)
      wait_ready();
  endtask

  task automatic short_frame();
    hit_t hits [$];
    track_frame(hits, random.range(40, 90), 3, 300, 1500, 200);
    send_frame(hits, 10, 2);
  endtask

  task automatic reset_kind(int kind);
    bit core = kind != 1;
    bit apb = kind != 0;
    if (core)
      source_flush();
    pulse_reset(core, apb, RESET_MIN_NS);
    if (core)
      source_flush();
    after_reset(core);
  endtask

  // resets at minimum length, alone and together, in each pclk cycle of a control transfer and of a snapshot
  task automatic test_reset_min();
    start_up(RESET_MIN_NS, RESET_MIN_NS);
    set_controls(16'h0300, 16'h0010, 16'h0000);
    wait_ready();
    short_frame();
    wait_quiet();

    for (int step = 0; step < 8; step++) begin
      counter_checks = 1'b0;
      while (snapshot_busy)
        wait_cycles(1);
      apb_write(step % 2 ? ADDR_PEAK_THR : ADDR_HIT_THR, step % 2 ? 16'(16'h0300 + 16'h0100 * step) : 16'(16'h0010 * step));
      #(step * PCLK_NS + random.range(2000, 38000) / 1000.0);
      reset_kind(step % 3);
      short_frame();
      wait_quiet();
    end

    for (int step = 0; step < 8; step++) begin
      int closed_before = frames_closed;
      short_frame();
      wait_handover(closed_before);
      counter_checks = 1'b0;
      @(posedge pclk);
      #(step * PCLK_NS + random.range(2000, 38000) / 1000.0);
      reset_kind((step + 1) % 3);
      short_frame();
      wait_quiet();
    end

    ready_percent = 60;
    for (int step = 0; step < 4; step++) begin
      hit_t hits [$];
      track_frame(hits, random.range(100, 400), 3, 200, 1500, 200);
      send_frame(hits, 20, 3);
      wait_cycles(random.range(0, 1500));
      counter_checks = 1'b0;
      while (snapshot_busy)
        wait_cycles(1);
      #(random.range(0, 8000) / 1000.0);
      reset_kind(random.range(0, 2));
      short_frame();
      wait_quiet();
    end
  endtask

  // control writes during input, scan and refit: each frame takes one value at each stage
  task automatic test_controls();
    hit_t frames [5][$];
    bit [15:0] burst [4] = '{16'h0A00, 16'h0300, 16'h0800, 16'h0400};
    frame_expect seen [$];
    int closed_before;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0600, 16'h0040, 16'h0000);
    wait_ready();
    for (int f = 0; f < 5; f++)
      for (int tries = 0; tries < 200; tries++) begin
        threshold_frame(frames[f], 300);
        if (f == 0 && differs(frames[0], 16'h0040, 16'h0400, 16'h0120, 16'h0400) && differs(frames[0], 16'h0040, 16'h0400, 16'h0040, 16'h0600)
            && differs(frames[0], 16'h0040, 16'h0400, 16'h0040, 16'h0A00))
          break;
        if (f == 1 && differs(frames[1], 16'h0120, 16'h0A00, 16'h0020, 16'h0A00))
          break;
        if (f == 2 && differs(frames[2], 16'h0020, 16'h0300, 16'h0020, 16'h0A00))
          break;
        if (f == 3 && differs(frames[3], 16'h0020, 16'h0500, 16'h0020, 16'h0300) && differs(frames[3], 16'h0020, 16'h0500, 16'h0000, 16'h0500))
          break;
        if (f == 4 && differs(frames[4], 16'h0000, 16'h0400, 16'h0000, 16'h0500) && differs(frames[4], 16'h0000, 16'h0400, 16'h0000, 16'h0800))
          break;
      end
    expect_difference("HIT_THR during input", frames[0], 16'h0040, 16'h0400, 16'h0120, 16'h0400);
    expect_difference("PEAK_THR before the scan", frames[0], 16'h0040, 16'h0400, 16'h0040, 16'h0600);
    expect_difference("PEAK_THR during the scan", frames[0], 16'h0040, 16'h0400, 16'h0040, 16'h0A00);
    expect_difference("HIT_THR during the refit", frames[1], 16'h0120, 16'h0A00, 16'h0020, 16'h0A00);
    expect_difference("PEAK_THR during input", frames[2], 16'h0020, 16'h0300, 16'h0020, 16'h0A00);
    expect_difference("PEAK_THR during the refit", frames[3], 16'h0020, 16'h0500, 16'h0020, 16'h0300);
    expect_difference("HIT_THR during the refit", frames[3], 16'h0020, 16'h0500, 16'h0000, 16'h0500);

    // frame 0: hit threshold and peak threshold written during its input
    closed_before = frames_closed;
    send_frame(frames[0]);
    while (!(rules.open && rules.hits.size() >= 100))
      wait_cycles(1);
    apb_write(ADDR_HIT_THR, 16'h0120);
    apb_write(ADDR_PEAK_THR, 16'h0400);
    apb_write(ADDR_SPARE, 16'h0005);

    // peak threshold written during its scan
    while (frames_closed == closed_before)
      wait_cycles(1);
    send_frame(frames[1]);
    wait_cycles(150);
    apb_write(ADDR_PEAK_THR, 16'h0A00);
    wait_handover(closed_before);
    seen.push_back(expected[$]);

    // frame 1: hit threshold and spare written during the refit of frame 0
    closed_before = frames_closed;
    while (!(rules.open && rules.hits.size() >= 50))
      wait_cycles(1);
    apb_write(ADDR_SPARE, 16'h0014);
    apb_write(ADDR_HIT_THR, 16'h0020);
    wait_handover(closed_before);
    seen.push_back(expected[$]);

    // frame 2: peak threshold written during its input
    closed_before = frames_closed;
    send_frame(frames[2]);
    while (!(rules.open && rules.hits.size() >= 50))
      wait_cycles(1);
    apb_write(ADDR_PEAK_THR, 16'h0300);
    wait_handover(closed_before);
    seen.push_back(expected[$]);

    // frame 3: everything written during the refit of frame 2
    closed_before = frames_closed;
    send_frame(frames[3]);
    while (!(rules.open && rules.hits.size() >= 50))
      wait_cycles(1);
    apb_write(ADDR_HIT_THR, 16'h0000);
    apb_write(ADDR_PEAK_THR, 16'h0500);
    apb_write(ADDR_SPARE, 16'h00FF);
    wait_handover(closed_before);
    seen.push_back(expected[$]);

    // frame 4: a burst of writes faster than the crossing, of which the last must win
    closed_before = frames_closed;
    send_frame(frames[4]);
    while (!(rules.open && rules.hits.size() >= 50))
      wait_cycles(1);
    apb_lock.get(1);
    foreach (burst[n]) begin
      bit [15:0] value;
      bit failed;
      apb_transfer(1'b1, ADDR_PEAK_THR, burst[n], value, failed);
    end
    apb_lock.put(1);
    wait_handover(closed_before);
    seen.push_back(expected[$]);

    expect_controls(seen[0], 16'h0040, 16'h0400);
    expect_controls(seen[1], 16'h0120, 16'h0A00);
    expect_controls(seen[2], 16'h0020, 16'h0300);
    expect_controls(seen[3], 16'h0020, 16'h0500);
    expect_controls(seen[4], 16'h0000, 16'h0400);
  endtask

  // frame errors, checked by the clusters and by HITS and DROPPED
  task automatic test_frames();
    hit_t hits [$];
    edge_checks = 1'b1;
    edge_required = '1;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0300, 16'h0000, 16'h0000);
    wait_ready();

    // hits without hit_sof, and hit_eof outside a frame
    repeat (4)
      send_hit(make_hit(random.range(0, 255), random.range(0, 255), 3000), 1'b0, 1'b0, random.range(0, 2));
    send_hit(make_hit(10, 10, 3000), 1'b0, 1'b1);

    // a second hit_sof inside a frame is ignored
    track_frame(hits, 40, 2, 200, 1500, 200);
    foreach (hits[n])
      send_hit(hits[n], n == 0 || n == 10, n == hits.size() - 1);
    wait_quiet();

    // 515 transfers: the last three are dropped, the last one still closes the frame
    track_frame(hits, 515, 4, 100, 900, 200);
    send_frame(hits);
    wait_quiet();

    // a one-hit frame with both marks
    send_hit(make_hit(77, 140, 2500), 1'b1, 1'b1);
    wait_quiet();

    // stray marks, then two frames merged by a lost hit_eof
    send_hit(make_hit(1, 2, 100), 1'b0, 1'b1);
    send_hit(make_hit(3, 4, 100), 1'b0, 1'b0, 3);
    track_frame(hits, 150, 3, 200, 1200, 200);
    foreach (hits[n])
      send_hit(hits[n], n == 0 || n == 100, n == hits.size() - 1);
    wait_quiet();

    // a frame that passes 512 hits without hit_eof, closed much later
    track_frame(hits, 601, 4, 100, 900, 200);
    send_frame(hits, 5, 2);
    wait_quiet();

    // drops right after a hand-over belong to the next snapshot
    track_frame(hits, 60, 2, 200, 1200, 200);
    send_frame(hits);
    repeat (3)
      send_hit(make_hit(random.range(0, 255), random.range(0, 255), 1000), 1'b0, random.chance(50));
    track_frame(hits, 100, 3, 200, 1200, 200);
    send_frame(hits);
    repeat (2)
      send_hit(make_hit(random.range(0, 255), random.range(0, 255), 1000), 1'b0, 1'b0);
    track_frame(hits, 30, 2, 200, 1200, 200);
    send_frame(hits);
    wait_quiet();

    // Quiet and loud frames in turn change every counter at each hand-over, so that the edge of the
    // change is judged for every register on P1, P2 and P3.
    for (int f = 0; f < 16; f++) begin
      bit loud = f % 2 == 1;
      bit found = 1'b0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        frame_result check;
        if (loud) begin
          track_frame(hits, 100, 3, 200, 900, 100);
          add_point(hits, random.range(30, 220), random.range(30, 220), 4095, 17);
          shuffle_hits(random, hits);
        end else begin
          track_frame(hits, 40, 1, 80, 120, 20);
        end
        check = model.run(hits, 0, 16'h0300, 0, 0);
        found = loud ? check.lines == NUM_PEAKS && check.satvotes > 0 : check.lines <= 2 && check.satvotes == 0;
      end
      if (!found)
        miss($sformatf("no %s test frame for the counter edge", loud ? "loud" : "quiet"));
      if (loud)
        repeat (2)
          send_hit(make_hit(random.range(0, 255), random.range(0, 255), 500), 1'b0, 1'b0);
      send_frame(hits);
    end
  endtask

  // two points that share bins (angle, offset) and (angle + 1, offset) and no other bin
  function automatic bit find_tie_pair(int angle, output int first_x, output int first_y, output int second_x, output int second_y);
    for (int tries = 0; tries < 70000; tries++) begin
      int x = (tries < 5000) ? random.range(0, 255) : (tries - 5000) % 256;
      int y = (tries < 5000) ? random.range(0, 255) : (tries - 5000) / 256;
      int offset = offset_of(angle, x, y);
      if (offset_of(angle + 1, x, y) == offset)
        for (int dy = -6; dy <= 6; dy++)
          for (int dx = -6; dx <= 6; dx++) begin
            int other_x = x + dx;
            int other_y = y + dy;
            bit apart = 1'b1;
            if ((dx == 0 && dy == 0) || other_x < 0 || other_x > 255 || other_y < 0 || other_y > 255)
              continue;
            if (offset_of(angle, other_x, other_y) != offset || offset_of(angle + 1, other_x, other_y) != offset)
              continue;
            for (int k = 0; k < ANGLES; k++)
              if (k != angle && k != angle + 1 && offset_of(k, other_x, other_y) == offset_of(k, x, y))
                apart = 1'b0;
            if (apart) begin
              {first_x, first_y, second_x, second_y} = {x, y, other_x, other_y};
              return 1'b1;
            end
          end
    end
    return 1'b0;
  endfunction

  // saturation, plateaus, ridges, thresholds and candidate counts
  task automatic test_peaks();
    hit_t hits [$];
    frame_result check;
    edge_checks = 1'b1;
    edge_required[1:0] = 2'b11;
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    wait_ready();

    // saturation: 20 and 17 full-energy hits on two points, only saturated bins pass
    set_controls(16'hFFFF, 16'h0000, 16'h0000);
    hits.delete();
    add_point(hits, 60, 100, 4095, 20);
    add_point(hits, 180, 40, 4095, 17);
    add_noise(random, hits, 30, 0, 500);
    shuffle_hits(random, hits);
    check = model.run(hits, 0, 16'hFFFF, 0, 0);
    if (check.satvotes < 80 || check.lines == 0)
      miss("test frame for saturation does not saturate");
    send_frame(hits);
    wait_quiet();

    // plateaus of three equal angles at one offset give one candidate each
    set_controls(16'h0800, 16'h0000, 16'h0000);
    hits.delete();
    add_point(hits, 6, 14, 700, 3);
    add_point(hits, 9, 12, 700, 3);
    add_point(hits, 234, 11, 650, 3);
    add_point(hits, 235, 13, 650, 3);
    add_noise(random, hits, 20, 0, 100);
    shuffle_hits(random, hits);
    check = model.run(hits, 0, 16'h0800, 0, 0);
    if (!check.has_line(4, 10) || check.has_line(5, 10) || check.has_line(6, 10)
        || model.bin_value[4][10] != model.bin_value[5][10] || model.bin_value[4][10] != model.bin_value[6][10])
      miss("test frame for the plateau at angles 4 to 6 does not give the plateau");
    if (!check.has_line(12, 16) || check.has_line(13, 16) || check.has_line(14, 16)
        || model.bin_value[12][16] != model.bin_value[13][16] || model.bin_value[12][16] != model.bin_value[14][16])
      miss("test frame for the plateau at angles 12 to 14 does not give the plateau");
    send_frame(hits);
    wait_quiet();

    // a saturated ridge along the offsets of angle 0
    set_controls(16'hFFFF, 16'h0000, 16'h0000);
    hits.delete();
    add_point(hits, 100, 50, 4095, 17);
    add_point(hits, 101, 50, 4095, 18);
    add_point(hits, 102, 50, 4095, 17);
    shuffle_hits(random, hits);
    check = model.run(hits, 0, 16'hFFFF, 0, 0);
    if (model.bin_value[0][70] != 16'hFFFF || model.bin_value[0][71] != 16'hFFFF || model.bin_value[0][72] != 16'hFFFF || check.lines == 0)
      miss("test frame for the saturated ridge does not give the ridge");
    send_frame(hits);
    wait_quiet();

    // peak threshold 0: every nonzero local maximum is a candidate, more than K
    set_controls(16'h0000, 16'h0000, 16'h0000);
    hits.delete();
    add_noise(random, hits, 40, 1, 60);
    check = model.run(hits, 0, 0, 0, 0);
    if (check.candidates <= NUM_PEAKS)
      miss("test frame for threshold 0 has too few candidates");
    send_frame(hits);
    wait_quiet();

    // no candidate: every energy is below the hit threshold, so every bin stays 0 even at threshold 0
    set_controls(16'h0000, 16'h0FFF, 16'h0000);
    hits.delete();
    add_noise(random, hits, 50, 0, 4094);
    check = model.run(hits, 16'h0FFF, 0, 0, 0);
    if (check.lines != 0)
      miss("test frame without candidates has some");
    send_frame(hits);
    wait_quiet();

    // more than K candidates of distinct values
    set_controls(16'h0100, 16'h0000, 16'h0000);
    hits.delete();
    for (int p = 0; p < 7; p++)
      add_point(hits, 20 + 33 * p, 30 + 29 * ((p * 3) % 7), 500 + 450 * p, 1);
    shuffle_hits(random, hits);
    check = model.run(hits, 0, 16'h0100, 0, 0);
    if (check.candidates <= NUM_PEAKS)
      miss("test frame for more than K candidates has too few");
    send_frame(hits);
    wait_quiet();

    // exact and near ties between neighbouring bins, with bit 4 of the value clear and set
    for (int variant = 0; variant < 3; variant++) begin
      hits.delete();
      for (int p = 0; p < 8; p++)
        add_point(hits, random.range(0, 255), random.range(0, 255), (variant == 0) ? 960 : (variant == 1) ? 964 : 900 + 3 * p, 4);
      shuffle_hits(random, hits);
      send_frame(hits);
      wait_quiet();
    end

    // an exact tie of angle k and k + 1 at one offset as the highest bin, for every k, at values with most bits clear
    set_controls(16'h0100, 16'h0000, 16'h0000);
    for (int angle = 0; angle < ANGLES - 1; angle++)
      for (int count = 4; count <= 8; count += 4) begin
        int first_x;
        int first_y;
        int second_x;
        int second_y;
        if (!find_tie_pair(angle, first_x, first_y, second_x, second_y)) begin
          miss($sformatf("no pair of points ties angles %0d and %0d", angle, angle + 1));
          continue;
        end
        hits.delete();
        add_point(hits, first_x, first_y, 2048, count);
        add_point(hits, second_x, second_y, 2048, count);
        shuffle_hits(random, hits);
        check = model.run(hits, 0, 16'h0100, 0, 0);
        if (check.lines == 0 || check.line[0].angle != angle || check.line[0].value != 16'(4096 * count))
          miss($sformatf("test frame for the tie of angles %0d and %0d does not lead with it", angle, angle + 1));
        send_frame(hits);
      end
    wait_quiet();

    // ties: two separate points of equal energy
    hits.delete();
    add_point(hits, 40, 200, 1000, 3);
    add_point(hits, 200, 60, 1000, 3);
    shuffle_hits(random, hits);
    send_frame(hits);
    wait_quiet();

    // a frame at the default thresholds after the others
    set_controls(PEAK_THR_RESET, 16'h0000, 16'h0000);
    track_frame(hits, 300, 4, 200, 900, 200);
    send_frame(hits);
  endtask

  // every register: reset values, read and write, reserved bits, errors and the wait state
  task automatic test_apb();
    bit [15:0] value;
    bit failed;
    hit_t hits [$];
    bit [7:0] failing [$] = '{8'h01, 8'h03, 8'h05, 8'h07, 8'h09, 8'h0B, 8'h0F, 8'h11, 8'h12, 8'h14, 8'h1E, 8'h20, 8'h40, 8'h80, 8'hFE, 8'hFF};
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));

    // reset values, read during rst_n
    for (int address = 0; address <= ADDR_SATVOTES; address += 2) begin
      apb_read(8'(address), value);
      if (address >= ADDR_FRAMES && value != 16'h0)
        miss($sformatf("counter %h reads %h after reset", address, value));
    end
    wait_ready();

    // read and write
    apb_write(ADDR_PEAK_THR, 16'hA5A5);
    apb_read(ADDR_PEAK_THR, value);
    apb_write(ADDR_PEAK_THR, 16'h5A5A);
    apb_read(ADDR_PEAK_THR, value);
    apb_write(ADDR_HIT_THR, 16'hFFFF);
    apb_read(ADDR_HIT_THR, value);
    apb_write(ADDR_HIT_THR, 16'h5A5A);
    apb_read(ADDR_HIT_THR, value);
    apb_write(ADDR_SPARE, 16'hFFFF);
    apb_read(ADDR_SPARE, value);
    apb_write(ADDR_SPARE, 16'h1234);
    apb_read(ADDR_SPARE, value);

    // read-only registers ignore writes without error
    for (int address = ADDR_STATUS; address <= ADDR_SATVOTES; address += 2) begin
      apb_write(8'(address), 16'hFFFF);
      apb_read(8'(address), value);
      if (value != 16'h0)
        miss($sformatf("read-only register %h reads %h after a write", address, value));
    end

    // odd and unmapped addresses fail, and change nothing
    foreach (failing[n]) begin
      apb_write(failing[n], 16'hC3C3);
      apb_read(failing[n], value);
    end
    apb_read(ADDR_PEAK_THR, value);
    apb_read(ADDR_HIT_THR, value);
    apb_read(ADDR_SPARE, value);

    // back-to-back transfers with no idle cycle
    apb_lock.get(1);
    for (int n = 0; n < 6; n++) begin
      apb_transfer(1'b1, ADDR_PEAK_THR, 16'(16'h0300 + n), value, failed);
      apb_transfer(1'b0, ADDR_PEAK_THR, 16'h0, value, failed);
      apb_transfer(1'b0, 8'h13, 16'h0, value, failed);
    end
    apb_lock.put(1);

    // counters after frames, reads during traffic
    set_controls(16'h0300, 16'h0010, 16'h0000);
    for (int f = 0; f < 3; f++) begin
      track_frame(hits, 200, 3, 200, 1200, 200);
      send_frame(hits, 10, 2);
    end
    repeat (40) begin
      apb_read(8'(2 * random.range(0, 9)), value);
      wait_cycles(random.range(0, 30));
    end
  endtask


  // test mode: the reset synchronizers are bypassed only with scan_mode high
  task automatic test_scan_mode();
    hit_t hits [$];
    start_up(250.0 + random.range(0, 40), 230.0 + random.range(0, 40));
    set_controls(16'h0300, 16'h0000, 16'h0000);
    wait_ready();
    track_frame(hits, 100, 3, 200, 1200, 200);
    send_frame(hits);
    wait_quiet();

    // functional mode: the assertion of rst_n waits for clk
    @(posedge clk);
    #(2.0);
    if (hit_ready !== 1'b1)
      miss("hit_ready is not high before the test's reset");
    rst_n = 1'b0;
    note_core_fall();
    #(1.0);
    if (hit_ready !== 1'b1)
      miss("rst_n acted on hit_ready before a clk edge; its assertion is synchronized in functional mode");
    #(RESET_MIN_NS - 1.0);
    rst_n = 1'b1;
    note_core_rise();
    wait_ready();

    // test mode: both resets act at once
    @(posedge clk);
    #(DRIVE_NS);
    scan_mode = 1'b1;
    srams_disabled = 1'b1;
    test_mode = 1'b1;
    wait_cycles(4);
    @(posedge clk);
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    note_core_fall();
    note_apb_fall();
    #(1.0);
    if (hit_ready !== 1'b0 || clu_valid !== 1'b0)
      miss("with scan_mode high, rst_n did not act at once on hit_ready and clu_valid");
    #(RESET_MIN_NS - 1.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    note_core_rise();
    note_apb_rise();

    // Hits are offered in test mode too. The frames' results are not specified there, but the
    // SRAM models fail the run if either hit store or any bank is enabled while scan_mode is high.
    for (int f = 0; f < 2; f++) begin
      track_frame(hits, random.range(20, 40), 2, 200, 1200, 200);
      send_frame(hits);
    end
    for (int waited = 0; waited < 2500 && !source_idle(); waited++)
      wait_cycles(1);
    source_flush();
    wait_cycles(40);
    @(posedge clk);
    #(DRIVE_NS);
    scan_mode = 1'b0;
    srams_disabled = 1'b0;
    wait_cycles(4);

    // back to functional mode through both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    note_core_fall();
    note_apb_fall();
    test_mode = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    note_core_rise();
    note_apb_rise();
    after_reset(1'b1);
    track_frame(hits, 200, 3, 200, 1200, 200);
    send_frame(hits);
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stray_counter = $test$plusargs("stray_counter");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.316;
    random = new(longint'(seed) * 1000003 + 17);
    ready_random = new(longint'(seed) * 1000003 + 29);
    source_random = new(longint'(seed) * 1000003 + 43);
    pclk_phase_ns = random.range(0, 39999) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
    join_none

    fork
      forever begin
        @(snapshot_sent);
        if (edge_checks)
          snapshot_edge();
      end
    join_none

    watchdog_ns = 1.0e6;
    fork
      begin
        #(watchdog_ns);
        miss($sformatf("watchdog: the run %s did not end within %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "stall":      test_stall();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_min":  test_reset_min();
      "controls":   test_controls();
      "frames":     test_frames();
      "peaks":      test_peaks();
      "apb":        test_apb();
      "scan_mode":  test_scan_mode();
      default:      miss($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
