`timescale 1ns/1ps
module RM_IHPSG13_2P_512x16_c2_bm_bist (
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
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);
    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [8:0] A_ADDR;
    input [15:0] A_DIN;
    input A_DLY;
    output [15:0] A_DOUT;
    input [15:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [8:0] A_BIST_ADDR;
    input [15:0] A_BIST_DIN;
    input [15:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [8:0] B_ADDR;
    input [15:0] B_DIN;
    input B_DLY;
    output [15:0] B_DOUT;
    input [15:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [8:0] B_BIST_ADDR;
    input [15:0] B_BIST_DIN;
    input [15:0] B_BIST_BM;

    reg [15:0] memory [0:511];
    reg [15:0] a_dout;
    reg [15:0] b_dout;
    reg [15:0] a_word;
    reg [15:0] b_word;

    // PORT ACTIVITY AT THE LAST EDGE
    realtime a_time = -1.0;
    realtime b_time = -1.0;
    reg a_read = 1'b0;
    reg a_write = 1'b0;
    reg b_read = 1'b0;
    reg b_write = 1'b0;
    reg [8:0] a_addr = 9'd0;
    reg [8:0] b_addr = 9'd0;

    assign A_DOUT = a_dout;
    assign B_DOUT = b_dout;

    // Each port checks the other port's access on the same edge, whichever block runs second.
    // A read of an address that the other port writes on that edge returns X, and two writes leave X.
    always @(posedge A_CLK) begin
        if (clutha_tb_pkg::srams_disabled && A_MEN !== 1'b0)
            $error("A_MEN is %b with scan_mode high; test mode holds every SRAM disabled", A_MEN);
        a_time = $realtime;
        a_addr = A_ADDR;
        a_write = A_MEN && A_WEN;
        a_read = A_MEN && A_REN;
        if (a_write) begin
            a_word = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            memory[A_ADDR] = a_word;
            if (a_read)
                a_dout <= a_word;
        end else if (a_read) begin
            a_dout <= memory[A_ADDR];
        end
        if (b_time == a_time && b_addr == a_addr) begin
            if (b_write && a_read)
                a_dout <= 16'bx;
            if (a_write && b_read)
                b_dout <= 16'bx;
            if (a_write && b_write)
                memory[A_ADDR] = 16'bx;
        end
    end

    always @(posedge B_CLK) begin
        if (clutha_tb_pkg::srams_disabled && B_MEN !== 1'b0)
            $error("B_MEN is %b with scan_mode high; test mode holds every SRAM disabled", B_MEN);
        b_time = $realtime;
        b_addr = B_ADDR;
        b_write = B_MEN && B_WEN;
        b_read = B_MEN && B_REN;
        if (b_write) begin
            b_word = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
            memory[B_ADDR] = b_word;
            if (b_read)
                b_dout <= b_word;
        end else if (b_read) begin
            b_dout <= memory[B_ADDR];
        end
        if (a_time == b_time && a_addr == b_addr) begin
            if (a_write && b_read)
                b_dout <= 16'bx;
            if (b_write && a_read)
                a_dout <= 16'bx;
            if (a_write && b_write)
                memory[B_ADDR] = 16'bx;
        end
    end
endmodule
