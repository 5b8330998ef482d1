// Scan shift bench of the engine's netlist
`timescale 1ns/1ps

module scan_engine_tb;

    logic       clk;
    logic       link_clk;
    logic       rst_n;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    viterbi_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_period_a     (4'd0),
        .cfg_pattern_a    (32'd0),
        .cfg_period_b     (4'd0),
        .cfg_pattern_b    (32'd0),
        .cfg_tail         (24'd0),
        .cfg_steps_a      (14'd0),
        .cfg_steps_b      (14'd0),
        .cfg_final        (1'b0),
        .ctl_start        (1'b0),
        .ctl_enable       (1'b0),
        .ctl_done         (),
        .metric_valid     (1'b0),
        .metric_word      (64'd0),
        .metric_ready     (),
        .decision_write   (),
        .decision_address (),
        .decision_data    (),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .mbist_start      (1'b0),
        .mbist_done       (),
        .mbist_fail       ()
    );

    `include "scan_shift.svh"

endmodule
