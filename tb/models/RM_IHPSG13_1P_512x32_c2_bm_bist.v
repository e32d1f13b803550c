`timescale 1ns/1ps
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);
    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [8:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [8:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;

    reg [31:0] memory [0:511];
    reg [31:0] dout;
    reg [31:0] word;

    assign A_DOUT = dout;

    // A read together with a write returns the written word, as the macro does.
    always @(posedge A_CLK) begin
        if (clutha_tb_pkg::srams_disabled && A_MEN !== 1'b0)
            $error("A_MEN is %b with scan_mode high; test mode holds every SRAM disabled", A_MEN);
        if (A_MEN && A_WEN) begin
            word = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            memory[A_ADDR] <= word;
            if (A_REN)
                dout <= word;
        end else if (A_MEN && A_REN) begin
            dout <= memory[A_ADDR];
        end
    end
endmodule
