// Accumulator bank memory, read on port A and written on port B.
module clutha_sram_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data
);

  logic read_select;
  logic write_select;

  // MEMORY ENABLES
  // Held low in test mode, so that scan shifting never touches the array.
  assign read_select = read_enable & ~scan_mode;
  assign write_select = write_enable & ~scan_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_select),
    .A_WEN       (1'b0),
    .A_REN       (read_select),
    .A_ADDR      (read_address),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (write_select),
    .B_WEN       (write_select),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h000),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

endmodule
