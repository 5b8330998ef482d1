// Bench model of the two-port 256x32 survivor SRAM, in place of the kit's
// behavioural model. It behaves as that model does and also checks the rules
// of the datasheet that the engine must keep: no read of a word in the cycle
// it is written, and every memory enable low in the cycle before and the
// cycle after A_BIST_EN changes, judged for the changes that the engine's
// BIST makes out of the engine's reset. +sram_stuck=N holds bit N % 32 of
// word N / 32 at 1 in every copy, so that a run can see BIST fail. As in the
// kit's model, a port runs on its BIST clock while its BIST_EN is high; each
// clock has its own process here, for the reason given in the chip's SRAM
// model.
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [256];
    logic [7:0]  a_address;
    logic        a_enable;
    logic        a_write;
    logic [31:0] a_data;
    logic [31:0] a_mask;
    logic [7:0]  b_address;
    logic        b_enable;
    logic        b_read;
    logic        b_write;
    logic        enables_before;
    logic        bist_before;
    logic        changed_before;
    bit          sampled;
    bit          judged;
    bit          engine_known;
    int          engine;
    bit          engine_in_reset;
    int          resets_before;
    int          stuck;
    logic [31:0] stuck_mask;

    initial begin
        stuck = -1;
        void'($value$plusargs("sram_stuck=%d", stuck));
        stuck_mask = '0;
        enables_before = 1'b0;
        bist_before    = 1'b0;
        changed_before = 1'b0;
        sampled        = 1'b0;
        engine_known   = 1'b0;
        engine         = -1;
        resets_before  = 0;
    end

    // BIST multiplexers
    assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign a_write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;
    assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign b_read    = B_BIST_EN ? B_BIST_REN : B_REN;
    assign b_write   = B_BIST_EN ? B_BIST_WEN : B_WEN;

    // Port A writes
    task automatic port_a_edge();
        if (a_enable && a_write) begin
            stuck_mask = (stuck >= 0 && a_address == 8'(stuck / 32)) ? (32'd1 << (stuck % 32)) : 32'd0;
            memory[a_address] <= ((memory[a_address] & ~a_mask) | (a_data & a_mask)) | stuck_mask;
        end
        A_DOUT <= '0;
    endtask

    always @(posedge A_CLK)
        if (!A_BIST_EN)
            port_a_edge();

    always @(posedge A_BIST_CLK)
        if (A_BIST_EN)
            port_a_edge();

    // Port B reads
    task automatic port_b_edge();
        if (b_enable && b_read && !b_write) begin
            B_DOUT <= memory[b_address];
            if (a_enable && a_write && a_address == b_address) begin
                $display("BENCH FAIL: %m reads word %0d in the cycle it is written", b_address);
                $error("survivor SRAM read and write of one word in one cycle");
            end
        end
    endtask

    always @(posedge B_CLK)
        if (!B_BIST_EN)
            port_b_edge();

    always @(posedge B_BIST_CLK)
        if (B_BIST_EN)
            port_b_edge();

    // Memory enables around a change of A_BIST_EN
    // Judged as in the chip's SRAM model, only between two edges out of the
    // reset of the engine that holds the memory, as its probe reports it. A
    // reset that started between the two edges also ends the judging, since
    // the engine's clock gate closes with it and the next edge may come long
    // after, at the engine's next decode.
    always @(posedge A_CLK) begin
        if (!engine_known) begin
            engine_known = 1'b1;
            engine       = sram_model_reset::engine_holding($sformatf("%m"));
            if (engine < 0)
                $display("SRAM MODEL %m: no engine probe holds this memory, so its BIST_EN rule is not judged");
        end
        engine_in_reset = (engine < 0) || sram_model_reset::engine_reset(engine);
        judged = sampled && !engine_in_reset && sram_model_reset::engine_reset_count(engine) == resets_before;
        if (judged && A_BIST_EN != bist_before && enables_before) begin
            $display("BENCH FAIL: %m has a memory enable high in the cycle before A_BIST_EN changes");
            $error("survivor SRAM enable before a BIST_EN change");
        end
        if (judged && changed_before && (A_MEN || B_MEN || A_BIST_MEN || B_BIST_MEN)) begin
            $display("BENCH FAIL: %m has a memory enable high in the cycle after A_BIST_EN changes");
            $error("survivor SRAM enable after a BIST_EN change");
        end
        changed_before = judged && (A_BIST_EN != bist_before);
        enables_before = A_MEN || B_MEN || A_BIST_MEN || B_BIST_MEN;
        bist_before    = A_BIST_EN;
        sampled        = !engine_in_reset;
        resets_before  = (engine < 0) ? 0 : sram_model_reset::engine_reset_count(engine);
    end

endmodule
