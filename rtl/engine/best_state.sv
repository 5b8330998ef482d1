// Finds the state with the smallest metric after a decision step and returns
// its start state from the trace-forward array. Four register stages reduce
// the 64 candidates to 32, 8, 2 and 1. The first stage takes its inputs from
// all over the ACS array and holds a single compare-select; the middle two
// work on registers and hold two each. Every candidate carries its start
// state, so no copy of the arrays is needed. The left candidate has the lower
// state numbers and wins ties.
module best_state (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear,
    input  logic              sample,
    input  logic [2:0]        select,
    input  logic [639:0]      metrics,
    input  logic [2:0][383:0] states,
    output logic              request,
    output logic [5:0]        start_state
);

    // Nine bits compare exactly: after any decision step every metric lies
    // within 6 x 28 = 168 of the smallest, because each state is reached from
    // the best state of six steps earlier with at most 28 added a step.
    // A candidate is {metric[8:0], start[5:0]}.
    function automatic logic [14:0] smaller(input logic [14:0] left, input logic [14:0] right);
        logic [8:0] difference;
        difference = right[14:6] - left[14:6];
        return difference[8] ? right : left;
    endfunction

    function automatic logic [14:0] smallest_of_four(input logic [14:0] c0, input logic [14:0] c1,
                                                     input logic [14:0] c2, input logic [14:0] c3);
        return smaller(smaller(c0, c1), smaller(c2, c3));
    endfunction

    logic [14:0] leaf [64];
    logic [14:0] stage_1 [32];
    logic [14:0] stage_2 [8];
    logic [14:0] stage_3 [2];
    logic [14:0] winner;
    logic        sampled_1;
    logic        sampled_2;
    logic        sampled_3;

    // Candidates from the registers of the decision step
    for (genvar n = 0; n < 64; n++) begin : g_leaf
        assign leaf[n] = {metrics[10*n +: 9], ({6{select[0]}} & states[0][6*n +: 6])
                                             | ({6{select[1]}} & states[1][6*n +: 6])
                                             | ({6{select[2]}} & states[2][6*n +: 6])};
    end

    // Stages run every cycle; the sample flags mark the wanted result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < 32; g++) begin
                stage_1[g] <= '0;
            end
            for (int g = 0; g < 8; g++) begin
                stage_2[g] <= '0;
            end
            for (int g = 0; g < 2; g++) begin
                stage_3[g] <= '0;
            end
        end else begin
            for (int g = 0; g < 32; g++) begin
                stage_1[g] <= smaller(leaf[2*g], leaf[2*g+1]);
            end
            for (int g = 0; g < 8; g++) begin
                stage_2[g] <= smallest_of_four(stage_1[4*g], stage_1[4*g+1], stage_1[4*g+2], stage_1[4*g+3]);
            end
            for (int g = 0; g < 2; g++) begin
                stage_3[g] <= smallest_of_four(stage_2[4*g], stage_2[4*g+1], stage_2[4*g+2], stage_2[4*g+3]);
            end
        end
    end

    assign winner = smaller(stage_3[0], stage_3[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_1   <= 1'b0;
            sampled_2   <= 1'b0;
            sampled_3   <= 1'b0;
            start_state <= '0;
        end else if (clear) begin
            sampled_1 <= 1'b0;
            sampled_2 <= 1'b0;
            sampled_3 <= 1'b0;
        end else begin
            sampled_1 <= sample;
            sampled_2 <= sampled_1;
            sampled_3 <= sampled_2;
            if (sampled_3) begin
                start_state <= winner[5:0];
            end
        end
    end

    // Trace-back may start now: it takes the start state four cycles later at
    // the earliest, two cycles after the start state is ready
    assign request = sampled_2;

endmodule
