// Two-flop synchronizer for one asynchronous bit.
// With FREE_RUNNING set the stages have no reset and follow the pin through
// reset, so that the domain knows the pin's level at the moment it leaves
// reset. The reset port is then unused.
module sync_two_flop #(
    parameter logic RESET_VALUE  = 1'b0,
    parameter bit   FREE_RUNNING = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    if (FREE_RUNNING) begin : g_free_running
        always_ff @(posedge clk) begin
            first_stage <= data_in;
            data_out    <= first_stage;
        end
    end else begin : g_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_stage <= RESET_VALUE;
                data_out    <= RESET_VALUE;
            end else begin
                first_stage <= data_in;
                data_out    <= first_stage;
            end
        end
    end

endmodule
