// APB register file on the register clock.
module clutha_regs (
  input  logic        pclk,
  input  logic        regs_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [15:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [15:0] regs_peak_thr,
  output logic [11:0] regs_hit_thr,
  output logic [15:0] regs_spare,
  output logic        regs_ctrl_write,
  input  logic [15:0] regs_frames,
  input  logic [15:0] regs_hits,
  input  logic [15:0] regs_dropped,
  input  logic [15:0] regs_clusters,
  input  logic [15:0] regs_satvotes
);

  localparam logic [7:0] ADDR_PEAK_THR = 8'h00;
  localparam logic [7:0] ADDR_HIT_THR  = 8'h02;
  localparam logic [7:0] ADDR_SPARE    = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h06;
  localparam logic [7:0] ADDR_FRAMES   = 8'h08;
  localparam logic [7:0] ADDR_HITS     = 8'h0A;
  localparam logic [7:0] ADDR_DROPPED  = 8'h0C;
  localparam logic [7:0] ADDR_CLUSTERS = 8'h0E;
  localparam logic [7:0] ADDR_SATVOTES = 8'h10;

  localparam logic [15:0] PEAK_THR_RESET = 16'h0800;

  // PIN REGISTERS
  logic        apb_psel_q;
  logic        apb_penable_q;
  logic        apb_pwrite_q;
  logic [7:0]  apb_paddr_q;
  logic [15:0] apb_pwdata_q;

  always_ff @(posedge pclk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      apb_psel_q    <= 1'b0;
      apb_penable_q <= 1'b0;
      apb_pwrite_q  <= 1'b0;
      apb_paddr_q   <= '0;
      apb_pwdata_q  <= '0;
    end else begin
      apb_psel_q    <= apb_psel;
      apb_penable_q <= apb_penable;
      apb_pwrite_q  <= apb_pwrite;
      apb_paddr_q   <= apb_paddr;
      apb_pwdata_q  <= apb_pwdata;
    end
  end

  // TRANSFER START
  // A transfer starts on its setup sample, or on an access sample that has no
  // select before it, which is a transfer held over presetn. The access
  // samples after a served setup are skipped.
  logic psel_last_q;
  logic start;

  assign start = apb_psel_q & (~apb_penable_q | ~psel_last_q);

  always_ff @(posedge pclk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      psel_last_q <= 1'b0;
    end else begin
      psel_last_q <= apb_psel_q;
    end
  end

  // DECODE
  logic [15:0] read_value;
  logic        address_mapped;
  logic        write_enable;
  logic        read_enable;

  assign write_enable = start & apb_pwrite_q;
  assign read_enable  = start & ~apb_pwrite_q;

  logic [15:0] peak_thr_q;
  logic [11:0] hit_thr_q;
  logic [15:0] spare_q;

  always_comb begin
    read_value     = '0;
    address_mapped = 1'b1;
    case (apb_paddr_q)
      ADDR_PEAK_THR: read_value = peak_thr_q;
      ADDR_HIT_THR:  read_value = {4'h0, hit_thr_q};
      ADDR_SPARE:    read_value = spare_q;
      ADDR_STATUS:   read_value = '0;
      ADDR_FRAMES:   read_value = regs_frames;
      ADDR_HITS:     read_value = regs_hits;
      ADDR_DROPPED:  read_value = regs_dropped;
      ADDR_CLUSTERS: read_value = regs_clusters;
      ADDR_SATVOTES: read_value = regs_satvotes;
      default:       address_mapped = 1'b0;
    endcase
  end

  // CONTROL REGISTERS
  logic ctrl_write_q;

  always_ff @(posedge pclk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      peak_thr_q   <= PEAK_THR_RESET;
      hit_thr_q    <= '0;
      spare_q      <= '0;
      ctrl_write_q <= 1'b0;
    end else begin
      if (write_enable && apb_paddr_q == ADDR_PEAK_THR) begin
        peak_thr_q <= apb_pwdata_q;
      end
      if (write_enable && apb_paddr_q == ADDR_HIT_THR) begin
        hit_thr_q <= apb_pwdata_q[11:0];
      end
      if (write_enable && apb_paddr_q == ADDR_SPARE) begin
        spare_q <= apb_pwdata_q;
      end
      ctrl_write_q <= write_enable & (apb_paddr_q == ADDR_PEAK_THR ||
                                      apb_paddr_q == ADDR_HIT_THR ||
                                      apb_paddr_q == ADDR_SPARE);
    end
  end

  assign regs_peak_thr   = peak_thr_q;
  assign regs_hit_thr    = hit_thr_q;
  assign regs_spare      = spare_q;
  assign regs_ctrl_write = ctrl_write_q;

  // STATUS SELECTS
  // Unused in this stepping. They are kept as registers because the B
  // stepping's saturation flag is wired to them on spare cells.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic status_read_q;
  (* keep *) logic status_write_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge pclk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      status_read_q  <= 1'b0;
      status_write_q <= 1'b0;
    end else begin
      status_read_q  <= read_enable & (apb_paddr_q == ADDR_STATUS);
      status_write_q <= write_enable & (apb_paddr_q == ADDR_STATUS);
    end
  end

  // RESPONSE
  logic [15:0] apb_prdata_q;
  logic        apb_pready_q;
  logic        apb_pslverr_q;

  always_ff @(posedge pclk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      apb_prdata_q  <= '0;
      apb_pready_q  <= 1'b0;
      apb_pslverr_q <= 1'b0;
    end else begin
      apb_prdata_q  <= read_enable ? read_value : '0;
      apb_pready_q  <= start;
      apb_pslverr_q <= start & ~address_mapped;
    end
  end

  assign apb_prdata  = apb_prdata_q;
  assign apb_pready  = apb_pready_q;
  assign apb_pslverr = apb_pslverr_q;

endmodule
