module clutha_flag_probe (
  input logic pclk,
  input logic regs_rst_n,
  input logic regs_snap_load,
  input logic status_flag_q
);
  import clutha_crossing_figures::*;

  localparam int EDGES = 16;

  int since_counters = EDGES;
  int sets = 0;
  int set_on [EDGES] = '{default: 0};
  int set_after [EDGES] = '{default: 0};

  always @(posedge pclk)
    if (regs_snap_load === 1'b1)
      since_counters = 0;
    else if (since_counters < EDGES)
      since_counters++;

  always @(posedge status_flag_q)
    if (regs_rst_n === 1'b1) begin
      sets++;
      set_after[(since_counters < EDGES) ? since_counters : EDGES - 1]++;
      if (counters_edge > 0 && since_counters < EDGES)
        set_on[(counters_edge + since_counters < EDGES) ? counters_edge + since_counters : EDGES - 1]++;
    end

  final begin
    automatic string on = "";
    foreach (set_on[n])
      if (set_on[n] > 0)
        on = {on, $sformatf(" P%0d %0d,", n, set_on[n])};
    $display("crossing flag: %0d sets, %0d of them one edge after the counters' edge; on%s",
             sets, set_after[1], (on == "") ? " no numbered edge" : on.substr(0, on.len() - 2));
  end

endmodule

bind clutha_regs clutha_flag_probe u_flag_probe (.*);
