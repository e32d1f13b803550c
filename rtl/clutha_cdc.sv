// Crossings between the core and register clocks, with the reset synchronizers.
module clutha_cdc (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_mode,
  output logic        core_rst_n,
  output logic        regs_rst_n,
  input  logic [15:0] regs_peak_thr,
  input  logic [11:0] regs_hit_thr,
  input  logic [15:0] regs_spare,
  input  logic        regs_ctrl_write,
  output logic [15:0] regs_frames,
  output logic [15:0] regs_hits,
  output logic [15:0] regs_dropped,
  output logic [15:0] regs_clusters,
  output logic [15:0] regs_satvotes,
  output logic [15:0] core_peak_thr,
  output logic [11:0] core_hit_thr,
  output logic [15:0] core_spare,
  input  logic        core_snap_valid,
  input  logic [15:0] core_frames,
  input  logic [15:0] core_hits,
  input  logic [15:0] core_dropped,
  input  logic [15:0] core_clusters,
  input  logic [15:0] core_satvotes
);

  localparam logic [15:0] PEAK_THR_RESET = 16'h0800;

  // RESETS
  logic core_rst_pclk_n;   // rst_n in the pclk domain
  logic regs_rst_clk_n;    // presetn in the clk domain
  logic clk_cross_rst_n;
  logic pclk_cross_rst_n;

  clutha_reset_sync u_core_rst_clk (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .raw_rst_n  (rst_n),
    .sync_rst_n (core_rst_n)
  );

  clutha_reset_sync u_core_rst_pclk (
    .clk        (pclk),
    .scan_mode  (scan_mode),
    .raw_rst_n  (rst_n),
    .sync_rst_n (core_rst_pclk_n)
  );

  clutha_reset_sync u_regs_rst_pclk (
    .clk        (pclk),
    .scan_mode  (scan_mode),
    .raw_rst_n  (presetn),
    .sync_rst_n (regs_rst_n)
  );

  clutha_reset_sync u_regs_rst_clk (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .raw_rst_n  (presetn),
    .sync_rst_n (regs_rst_clk_n)
  );

  assign clk_cross_rst_n  = core_rst_n & regs_rst_clk_n;
  assign pclk_cross_rst_n = regs_rst_n & core_rst_pclk_n;

  // CONTROLS, PCLK HALF
  // The pending flag comes out of reset set, so the whole control set is
  // sent once after either reset. The held bus loads only while no send is
  // in flight.
  logic        ctrl_req_q;
  logic        ctrl_ack_sync;
  logic        ctrl_pending_q;
  logic        ctrl_busy;
  logic        ctrl_send;
  logic [15:0] held_peak_thr_q;
  logic [11:0] held_hit_thr_q;
  logic [15:0] held_spare_q;

  assign ctrl_busy = ctrl_req_q ^ ctrl_ack_sync;
  assign ctrl_send = (ctrl_pending_q | regs_ctrl_write) & ~ctrl_busy;

  always_ff @(posedge pclk or negedge pclk_cross_rst_n) begin
    if (!pclk_cross_rst_n) begin
      ctrl_pending_q  <= 1'b1;
      ctrl_req_q      <= 1'b0;
      held_peak_thr_q <= PEAK_THR_RESET;
      held_hit_thr_q  <= '0;
      held_spare_q    <= '0;
    end else begin
      ctrl_pending_q <= (ctrl_pending_q | regs_ctrl_write) & ~ctrl_send;
      if (ctrl_send) begin
        ctrl_req_q      <= ~ctrl_req_q;
        held_peak_thr_q <= regs_peak_thr;
        held_hit_thr_q  <= regs_hit_thr;
        held_spare_q    <= regs_spare;
      end
    end
  end

  // CONTROLS, CLK HALF
  logic        ctrl_req_sync;
  logic        ctrl_ack_q;
  logic        ctrl_load;
  logic [15:0] xdom_peak_thr_q;
  logic [11:0] xdom_hit_thr_q;
  logic [15:0] xdom_spare_q;

  clutha_sync u_ctrl_req_sync (
    .clk      (clk),
    .rst_n    (clk_cross_rst_n),
    .async_in (ctrl_req_q),
    .sync_out (ctrl_req_sync)
  );

  assign ctrl_load = ctrl_req_sync ^ ctrl_ack_q;

  always_ff @(posedge clk or negedge clk_cross_rst_n) begin
    if (!clk_cross_rst_n) begin
      ctrl_ack_q      <= 1'b0;
      xdom_peak_thr_q <= PEAK_THR_RESET;
      xdom_hit_thr_q  <= '0;
      xdom_spare_q    <= '0;
    end else begin
      ctrl_ack_q <= ctrl_req_sync;
      if (ctrl_load) begin
        xdom_peak_thr_q <= held_peak_thr_q;
        xdom_hit_thr_q  <= held_hit_thr_q;
        xdom_spare_q    <= held_spare_q;
      end
    end
  end

  assign core_peak_thr = xdom_peak_thr_q;
  assign core_hit_thr  = xdom_hit_thr_q;
  assign core_spare    = xdom_spare_q;

  // Acknowledge to the pclk half
  clutha_sync u_ctrl_ack_sync (
    .clk      (pclk),
    .rst_n    (pclk_cross_rst_n),
    .async_in (ctrl_ack_q),
    .sync_out (ctrl_ack_sync)
  );

  // SNAPSHOT, CLK HALF
  // Snapshots come at least 64 clk cycles apart, far longer than the pclk
  // half needs to take one, so the toggle has no acknowledge.
  logic        snap_req_q;
  logic [15:0] held_frames_q;
  logic [15:0] held_hits_q;
  logic [15:0] held_dropped_q;
  logic [15:0] held_clusters_q;
  logic [15:0] held_satvotes_q;

  always_ff @(posedge clk or negedge clk_cross_rst_n) begin
    if (!clk_cross_rst_n) begin
      snap_req_q      <= 1'b0;
      held_frames_q   <= '0;
      held_hits_q     <= '0;
      held_dropped_q  <= '0;
      held_clusters_q <= '0;
      held_satvotes_q <= '0;
    end else if (core_snap_valid) begin
      snap_req_q      <= ~snap_req_q;
      held_frames_q   <= core_frames;
      held_hits_q     <= core_hits;
      held_dropped_q  <= core_dropped;
      held_clusters_q <= core_clusters;
      held_satvotes_q <= core_satvotes;
    end
  end

  // SNAPSHOT, PCLK HALF
  logic        snap_req_sync;
  logic        snap_seen_q;
  logic        snap_load;
  logic [15:0] xdom_frames_q;
  logic [15:0] xdom_hits_q;
  logic [15:0] xdom_dropped_q;
  logic [15:0] xdom_clusters_q;
  logic [15:0] xdom_satvotes_q;

  clutha_sync u_snap_req_sync (
    .clk      (pclk),
    .rst_n    (pclk_cross_rst_n),
    .async_in (snap_req_q),
    .sync_out (snap_req_sync)
  );

  always_ff @(posedge pclk or negedge pclk_cross_rst_n) begin
    if (!pclk_cross_rst_n) begin
      snap_seen_q     <= 1'b0;
      snap_load       <= 1'b0;
      xdom_frames_q   <= '0;
      xdom_hits_q     <= '0;
      xdom_dropped_q  <= '0;
      xdom_clusters_q <= '0;
      xdom_satvotes_q <= '0;
    end else begin
      snap_seen_q <= snap_req_sync;
      snap_load   <= snap_req_sync ^ snap_seen_q;
      if (snap_load) begin
        xdom_frames_q   <= held_frames_q;
        xdom_hits_q     <= held_hits_q;
        xdom_dropped_q  <= held_dropped_q;
        xdom_clusters_q <= held_clusters_q;
        xdom_satvotes_q <= held_satvotes_q;
      end
    end
  end

  assign regs_frames   = xdom_frames_q;
  assign regs_hits     = xdom_hits_q;
  assign regs_dropped  = xdom_dropped_q;
  assign regs_clusters = xdom_clusters_q;
  assign regs_satvotes = xdom_satvotes_q;

endmodule
