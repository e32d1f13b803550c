`timescale 1ns/1ps
package clutha_crossing_figures;
  localparam real BOUND_NS = 300.0;
  int counters_edge = 0;   // P number of the last counters' edge
  int misses = 0;
endpackage

// CROSSING PROBE
module clutha_crossing_probe (
  input logic        clk,
  input logic        pclk,
  input logic        clk_cross_rst_n,
  input logic        pclk_cross_rst_n,
  input logic [15:0] regs_peak_thr,
  input logic [11:0] regs_hit_thr,
  input logic [15:0] regs_spare,
  input logic [15:0] core_peak_thr,
  input logic [11:0] core_hit_thr,
  input logic [15:0] core_spare,
  input logic        snap_req_q,
  input logic        snap_load
);
  import clutha_crossing_figures::*;

  localparam int EDGES = 16;
  localparam real SAME_INSTANT_NS = 0.0005;

  function automatic void miss(string text);
    misses++;
    $display("MISS crossing at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit crossing_reset();
    return clk_cross_rst_n !== 1'b1 || pclk_cross_rst_n !== 1'b1;
  endfunction

  // CLK EDGES
  real clk_now_ns = -1.0e9;
  real clk_before_ns = -1.0e9;

  always @(posedge clk) begin
    clk_before_ns = clk_now_ns;
    clk_now_ns = $realtime;
  end

  // SNAPSHOTS
  // S is the clk edge on which the toggle moves and H the edge before it. P1 is the first pclk edge
  // after S; a pclk edge at the instant of S leaves the snapshot uncounted.
  bit crossing = 1'b0;
  real sent_ns = 0.0;
  real handover_ns = 0.0;
  int edges_after = 0;
  int landed = 0;
  int landed_on [EDGES] = '{default: 0};
  int at_s = 0;
  real landing_most_ns = 0.0;
  real landing_least_ns = 1.0e9;

  always @(snap_req_q) begin
    if (!crossing_reset()) begin
      crossing = 1'b1;
      sent_ns = $realtime;
      handover_ns = clk_before_ns;
      edges_after = 0;
    end
  end

  always @(posedge pclk) begin
    if (crossing_reset())
      crossing = 1'b0;
    if (crossing) begin
      if ($realtime - sent_ns < SAME_INSTANT_NS) begin
        crossing = 1'b0;
        at_s++;
      end else begin
        edges_after++;
        if (snap_load === 1'b1) begin
          automatic real latency = $realtime - handover_ns;
          crossing = 1'b0;
          counters_edge = edges_after;
          landed++;
          landed_on[(edges_after < EDGES) ? edges_after : EDGES - 1]++;
          if (latency > landing_most_ns)
            landing_most_ns = latency;
          if (latency < landing_least_ns)
            landing_least_ns = latency;
          if (latency > BOUND_NS)
            miss($sformatf("the counters changed %0.1f ns after the hand-over, on P%0d", latency, edges_after));
        end else if ($realtime - handover_ns > BOUND_NS + 40.0) begin
          crossing = 1'b0;
          miss($sformatf("a snapshot handed over at %0.3f ns had not reached the counters by P%0d", handover_ns, edges_after));
        end
      end
    end
  end

  // CONTROLS
  // Every change of the register file's controls waits until the core's copy holds it or a later value.
  typedef struct {
    real t;
    logic [43:0] value;
  } control_t;

  control_t waiting [$];
  int controls_reached = 0;
  real control_most_ns = 0.0;
  real control_least_ns = 1.0e9;
  real control_total_ns = 0.0;

  always @(regs_peak_thr or regs_hit_thr or regs_spare or clk_cross_rst_n or pclk_cross_rst_n) begin
    automatic logic [43:0] value = {regs_peak_thr, regs_hit_thr, regs_spare};
    if (crossing_reset())
      waiting.delete();
    else if (value !== {core_peak_thr, core_hit_thr, core_spare}
             && (waiting.size() == 0 || waiting[$].value !== value))
      waiting.push_back('{t: $realtime, value: value});
  end

  always @(core_peak_thr or core_hit_thr or core_spare) begin
    automatic logic [43:0] value = {core_peak_thr, core_hit_thr, core_spare};
    automatic int last = -1;
    foreach (waiting[n])
      if (waiting[n].value === value)
        last = n;
    for (int n = 0; n <= last; n++) begin
      automatic real latency = $realtime - waiting[0].t;
      controls_reached++;
      control_total_ns += latency;
      if (latency > control_most_ns)
        control_most_ns = latency;
      if (latency < control_least_ns)
        control_least_ns = latency;
      if (latency > BOUND_NS)
        miss($sformatf("a control written at %0.3f ns reached the core after %0.1f ns", waiting[0].t, latency));
      void'(waiting.pop_front());
    end
  end

  always @(posedge pclk)
    if (waiting.size() > 0 && $realtime - waiting[0].t > BOUND_NS + 40.0) begin
      miss($sformatf("a control written at %0.3f ns had not reached the core after %0.1f ns", waiting[0].t, $realtime - waiting[0].t));
      void'(waiting.pop_front());
    end

  final begin
    automatic string edges = "";
    foreach (landed_on[n])
      if (landed_on[n] > 0)
        edges = {edges, $sformatf(" P%0d %0d,", n, landed_on[n])};
    if (landed > 0)
      $display("crossing snapshots: %0d landed, on%s; %0d skipped for a pclk edge at S; hand-over to counters %0.1f to %0.1f ns, margin %0.1f ns",
               landed, edges.substr(0, edges.len() - 2), at_s, landing_least_ns, landing_most_ns, BOUND_NS - landing_most_ns);
    else
      $display("crossing snapshots: none landed; %0d skipped for a pclk edge at S", at_s);
    if (controls_reached > 0)
      $display("crossing controls: %0d reached the core, after %0.1f to %0.1f ns (mean %0.1f), margin %0.1f ns",
               controls_reached, control_least_ns, control_most_ns, control_total_ns / controls_reached, BOUND_NS - control_most_ns);
    else
      $display("crossing controls: none reached the core");
    $display("CROSSING %s: %0d misses", (misses == 0) ? "PASS" : "FAIL", misses);
  end

endmodule

bind clutha_cdc clutha_crossing_probe u_crossing_probe (.*);
