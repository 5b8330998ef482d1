// Bench model of a single-port kit SRAM with bit-mask writes and a BIST port.
// It behaves as the kit's behavioural model does and also checks the
// datasheet's rule that the chip must keep around memory BIST: every memory
// enable low in the cycle before and the cycle after A_BIST_EN changes. The
// rule is judged for the changes that a BIST controller makes out of reset.
// A run can give one copy a fault by plusarg, naming the unit and the copy
// (+sram_stuck_zero=metric_store.1, a list may be comma-separated):
// +sram_stuck_zero holds bit 0 of word FAULT_WORD at 0, and +sram_coupling
// sets that bit whenever a write raises bit 0 of the word above it.
`timescale 1ns/1ps

module sram_1p_check_model #(
    parameter int DATA_WIDTH    = 64,
    parameter int ADDRESS_WIDTH = 10
) (
    input  logic                     A_CLK,
    input  logic                     A_MEN,
    input  logic                     A_WEN,
    input  logic                     A_REN,
    input  logic [ADDRESS_WIDTH-1:0] A_ADDR,
    input  logic [DATA_WIDTH-1:0]    A_DIN,
    output logic [DATA_WIDTH-1:0]    A_DOUT,
    input  logic [DATA_WIDTH-1:0]    A_BM,
    input  logic                     A_BIST_CLK,
    input  logic                     A_BIST_EN,
    input  logic                     A_BIST_MEN,
    input  logic                     A_BIST_WEN,
    input  logic                     A_BIST_REN,
    input  logic [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
    input  logic [DATA_WIDTH-1:0]    A_BIST_DIN,
    input  logic [DATA_WIDTH-1:0]    A_BIST_BM
);

    import sram_model_reset::design_in_reset;

    // The faulty cell lies inside the 512 words of the smallest memory
    localparam int FAULT_WORD = 300;

    logic [DATA_WIDTH-1:0] memory [2**ADDRESS_WIDTH];
    logic                  enables_before;
    logic                  bist_before;
    logic                  changed_before;
    bit                    sampled;
    bit                    judged;
    bit                    stuck_zero;
    bit                    coupling;

    // Whether a comma-separated list of UNIT.COPY names this instance
    function automatic bit named_here(input string list);
        string path;
        string item;
        int    dot;

        path = $sformatf("%m");
        list = {list, ","};
        item = "";
        for (int i = 0; i < list.len(); i++) begin
            if (list[i] != ",") begin
                item = {item, list.substr(i, i)};
                continue;
            end
            dot = -1;
            for (int j = 0; j < item.len(); j++)
                if (item[j] == ".")
                    dot = j;
            if (dot > 0 && contains(path, {"u_", item.substr(0, dot - 1), "."})
                        && contains(path, {"[", item.substr(dot + 1, item.len() - 1), "]"}))
                return 1'b1;
            item = "";
        end
        return 1'b0;
    endfunction

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        string list;

        enables_before = 1'b0;
        bist_before    = 1'b0;
        changed_before = 1'b0;
        sampled        = 1'b0;
        stuck_zero     = $value$plusargs("sram_stuck_zero=%s", list) && named_here(list);
        coupling       = $value$plusargs("sram_coupling=%s", list) && named_here(list);
        if (stuck_zero)
            $display("%m: bit 0 of word %0d stuck at 0", FAULT_WORD);
        if (coupling)
            $display("%m: bit 0 of word %0d set by a rising bit 0 of word %0d", FAULT_WORD, FAULT_WORD + 1);
    end

    // One write through either port, with the faults of this copy
    task automatic write_word(input logic [ADDRESS_WIDTH-1:0] address, input logic [DATA_WIDTH-1:0] data,
                              input logic [DATA_WIDTH-1:0] mask, input logic read_through);
        logic [DATA_WIDTH-1:0] word;

        word = (memory[address] & ~mask) | (data & mask);
        if (stuck_zero && address == ADDRESS_WIDTH'(FAULT_WORD))
            word[0] = 1'b0;
        if (coupling && address == ADDRESS_WIDTH'(FAULT_WORD + 1) && !memory[address][0] && word[0])
            memory[FAULT_WORD][0] <= 1'b1;
        memory[address] <= word;
        if (read_through)
            A_DOUT <= word;
    endtask

    // Functional port on A_CLK and BIST port on A_BIST_CLK, as A_BIST_EN selects.
    // The kit's model muxes the two clocks into one, and a clock made by logic
    // can see its inputs after they change at the same edge, so each port keeps
    // its own clock here. A read with a write passes the written word through.
    always @(posedge A_CLK) begin
        if (!A_BIST_EN && A_MEN && A_WEN)
            write_word(A_ADDR, A_DIN, A_BM, A_REN);
        else if (!A_BIST_EN && A_MEN && A_REN)
            A_DOUT <= memory[A_ADDR];
    end

    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN)
            write_word(A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_REN);
        else if (A_BIST_EN && A_BIST_MEN && A_BIST_REN)
            A_DOUT <= memory[A_BIST_ADDR];
    end

    // Memory enables around a change of A_BIST_EN
    // An edge is judged against the one before only when the design was out
    // of reset at both. rst_n clears A_BIST_EN and the BIST enables in the
    // same instant, which no sequence can order, and BIST is abandoned then.
    always @(posedge A_CLK) begin
        judged = sampled && !design_in_reset;
        if (judged && A_BIST_EN != bist_before && enables_before) begin
            $display("BENCH FAIL: %m has a memory enable high in the cycle before A_BIST_EN changes");
            $error("SRAM enable before a BIST_EN change");
        end
        if (judged && changed_before && (A_MEN || A_BIST_MEN)) begin
            $display("BENCH FAIL: %m has a memory enable high in the cycle after A_BIST_EN changes");
            $error("SRAM enable after a BIST_EN change");
        end
        changed_before = judged && (A_BIST_EN != bist_before);
        enables_before = A_MEN || A_BIST_MEN;
        bist_before    = A_BIST_EN;
        sampled        = !design_in_reset;
    end

    // A reset drops the last sample, since the clock may stop with it
    always @(posedge design_in_reset)
        sampled = 1'b0;

endmodule
