// Hough-transform shower clusterer of one calorimeter sector.
module clutha_htc
  import clutha_pkg::*;
#(
  parameter int NUM_PEAKS = 4
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        hit_sof,
  input  logic        hit_eof,
  output logic        clu_valid,
  input  logic        clu_ready,
  output logic [63:0] clu_data,
  output logic        clu_last,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [15:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                      core_rst_n;
  logic                      regs_rst_n;
  logic [15:0]               regs_peak_thr;
  logic [11:0]               regs_hit_thr;
  logic [15:0]               regs_spare;
  logic                      regs_ctrl_write;
  logic [15:0]               regs_frames;
  logic [15:0]               regs_hits;
  logic [15:0]               regs_dropped;
  logic [15:0]               regs_clusters;
  logic [15:0]               regs_satvotes;
  logic [15:0]               core_peak_thr;
  logic [11:0]               core_hit_thr;
  logic [15:0]               core_spare;
  logic                      core_snap_valid;
  logic [15:0]               core_frames;
  logic [15:0]               core_hits;
  logic [15:0]               core_dropped;
  logic [15:0]               core_clusters;
  logic [15:0]               core_satvotes;

  logic [1:0]                hits_write_enable;
  logic [8:0]                hits_write_address;
  logic [31:0]               hits_write_data;
  logic [1:0]                hits_read_enable;
  logic [8:0]                hits_read_address;
  logic [31:0]               hits0_read_data;
  logic [31:0]               hits1_read_data;
  logic                      vote_valid;
  logic                      frame_closed;
  logic                      closed_store;
  logic [9:0]                hits_stored;
  logic [15:0]               hits_dropped;
  logic                      input_enabled;

  bank_op_t [7:0]            bank_op;
  logic [7:0]                bank_read_enable;
  logic [7:0][8:0]           bank_read_address;
  logic [7:0][15:0]          bank_read_data;
  logic [7:0]                bank_write_enable;
  logic [7:0][8:0]           bank_write_address;
  logic [7:0][15:0]          bank_write_data;
  logic [7:0][15:0]          bank_scan_data;
  logic [7:0]                bank_saturated;

  op_kind_t                  issue_kind;
  logic [8:0]                issue_address;
  logic                      start_scan;
  logic                      start_clear;
  logic                      peak_done;
  line_t [NUM_PEAKS-1:0]     lines;
  logic                      handover;
  logic [15:0]               frame_number;
  logic [NUM_PEAKS-1:0]      line_valid;
  logic [NUM_PEAKS-1:0][255:0] records;
  logic                      refit_done;
  logic                      frame_sent;

  // TEST
  // The scan chains are stitched after placement and drive these pins then.
  assign scan_out = 8'h00;

  // CLOCK DOMAIN CROSSINGS AND REGISTERS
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

  // INGRESS
  clutha_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_sof       (hit_sof),
    .hit_eof       (hit_eof),
    .hit_ready     (hit_ready),
    .input_enabled (input_enabled),
    .handover      (handover),
    .hit_threshold (core_hit_thr),
    .write_enable  (hits_write_enable),
    .write_address (hits_write_address),
    .write_data    (hits_write_data),
    .vote_valid    (vote_valid),
    .frame_closed  (frame_closed),
    .closed_store  (closed_store),
    .hits_stored   (hits_stored),
    .hits_dropped  (hits_dropped)
  );

  // HIT STORES
  clutha_sram_hits u_hits0 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .write_enable  (hits_write_enable[0]),
    .write_address (hits_write_address),
    .write_data    (hits_write_data),
    .read_enable   (hits_read_enable[0]),
    .read_address  (hits_read_address),
    .read_data     (hits0_read_data)
  );

  clutha_sram_hits u_hits1 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .write_enable  (hits_write_enable[1]),
    .write_address (hits_write_address),
    .write_data    (hits_write_data),
    .read_enable   (hits_read_enable[1]),
    .read_address  (hits_read_address),
    .read_data     (hits1_read_data)
  );

  // VOTE GENERATOR
  clutha_vote u_vote (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_valid    (vote_valid),
    .hit_x        (hits_write_data[7:0]),
    .hit_y        (hits_write_data[15:8]),
    .hit_energy   (hits_write_data[27:16]),
    .scan_kind    (issue_kind),
    .scan_address (issue_address),
    .bank_op      (bank_op)
  );

  // ACCUMULATOR BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clutha_bank u_update (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .op_in         (bank_op[bank]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .scan_data     (bank_scan_data[bank]),
      .saturated     (bank_saturated[bank])
    );
  end

  clutha_sram_bank u_bank0 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  clutha_sram_bank u_bank1 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  clutha_sram_bank u_bank2 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

  clutha_sram_bank u_bank3 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
  );

  clutha_sram_bank u_bank4 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[4]),
    .write_data    (bank_write_data[4])
  );

  clutha_sram_bank u_bank5 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[5]),
    .write_data    (bank_write_data[5])
  );

  clutha_sram_bank u_bank6 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[6]),
    .write_data    (bank_write_data[6])
  );

  clutha_sram_bank u_bank7 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[7]),
    .write_data    (bank_write_data[7])
  );

  // PEAK FINDER
  clutha_peak #(
    .NUM_PEAKS (NUM_PEAKS)
  ) u_peak (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .start_scan     (start_scan),
    .start_clear    (start_clear),
    .peak_threshold (core_peak_thr),
    .gather         (bank_scan_data),
    .issue_kind     (issue_kind),
    .issue_address  (issue_address),
    .lines          (lines),
    .done           (peak_done)
  );

  // REFIT
  clutha_refit #(
    .NUM_PEAKS (NUM_PEAKS)
  ) u_refit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .handover      (handover),
    .lines         (lines),
    .frame_number  (frame_number),
    .hit_total     (hits_stored),
    .store_select  (closed_store),
    .spare         (core_spare[7:0]),
    .read_enable   (hits_read_enable),
    .read_address  (hits_read_address),
    .hits0_data    (hits0_read_data),
    .hits1_data    (hits1_read_data),
    .line_valid    (line_valid),
    .records       (records),
    .done          (refit_done)
  );

  // CLUSTER OUTPUT
  clutha_out #(
    .NUM_PEAKS (NUM_PEAKS)
  ) u_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (refit_done),
    .line_valid (line_valid),
    .records    (records),
    .clu_ready  (clu_ready),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .clu_last   (clu_last),
    .frame_sent (frame_sent)
  );

  // SEQUENCER
  clutha_seq #(
    .NUM_PEAKS (NUM_PEAKS)
  ) u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_closed  (frame_closed),
    .hits_stored   (hits_stored),
    .hits_dropped  (hits_dropped),
    .input_enabled (input_enabled),
    .start_scan    (start_scan),
    .start_clear   (start_clear),
    .peak_done     (peak_done),
    .lines         (lines),
    .handover      (handover),
    .frame_number  (frame_number),
    .frame_sent    (frame_sent),
    .saturated     (bank_saturated),
    .snap_valid    (core_snap_valid),
    .snap_frames   (core_frames),
    .snap_hits     (core_hits),
    .snap_dropped  (core_dropped),
    .snap_clusters (core_clusters),
    .snap_satvotes (core_satvotes)
  );

endmodule
