// Start-state arrays that give trace-back its 176-step look-ahead. Each entry
// holds, for the survivor path ending in that state, the state it passed at a
// block boundary. Array a starts after the end of every block whose index is
// a mod 3, so it has covered 176 steps when the best state after step 47 of the
// third block after it reads it, and it starts again 16 steps later. An
// array starts by taking each state's predecessor, which is the state at the
// boundary, so its value after the last step of the trellis stays readable.
//
// The arrays take the registered decisions one step late, which keeps them off
// the add-compare-select loop. Their next values already include the newest
// decisions, so those are what the best-state tree and trace-back read.
module trace_forward (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [2:0]        start,
    input  logic [63:0]       decisions,
    output logic [2:0][383:0] states
);

    logic [2:0][383:0] held;

    for (genvar a = 0; a < 3; a++) begin : g_array
        for (genvar n = 0; n < 64; n++) begin : g_state
            localparam logic [4:0] K = 5'(n % 32);

            logic [5:0] predecessor;
            logic [5:0] next;

            assign predecessor = {K, decisions[n]};
            assign next        = decisions[n] ? held[a][6*(2*K+1) +: 6] : held[a][6*(2*K) +: 6];

            assign states[a][6*n +: 6] = start[a] ? predecessor : next;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held[a][6*n +: 6] <= '0;
                end else begin
                    held[a][6*n +: 6] <= states[a][6*n +: 6];
                end
            end
        end
    end

endmodule
