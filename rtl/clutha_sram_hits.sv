// Hit store memory, written by the ingress and read by the refit.
module clutha_sram_hits (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic       select;
  logic       write_select;
  logic       read_select;
  logic [8:0] address;

  // SINGLE PORT
  // The sequencer never lets the ingress write a store that the refit reads, so the write side
  // simply wins. Test mode holds every enable low.
  assign write_select = write_enable & ~scan_mode;
  assign read_select = read_enable & ~write_enable & ~scan_mode;
  assign select = write_select | read_select;
  assign address = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write_select),
    .A_REN       (read_select),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'hffffffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (32'h00000000),
    .A_BIST_BM   (32'h00000000)
  );

endmodule
