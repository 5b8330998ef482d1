// Scan shift bench of the chip's netlist, chains on link_data[7:0] and out_data[7:0]
`timescale 1ns/1ps

module scan_chip_tb;

    logic       clk;
    logic       link_clk;
    logic       rst_n;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    erdenet_chip dut (
        .link_clk         (link_clk),
        .link_data        ({8'h00, scan_in}),
        .link_valid       (1'b0),
        .link_frame_start (1'b0),
        .link_ready       (),
        .out_clk          (),
        .out_data         (scan_out),
        .out_valid        (),
        .out_frame_start  (),
        .clk              (clk),
        .rst_n            (rst_n),
        .spi_sck          (1'b0),
        .spi_cs_n         (1'b1),
        .spi_mosi         (1'b0),
        .spi_miso         (),
        .tck              (1'b0),
        .tms              (1'b1),
        .tdi              (1'b0),
        .tdo              (),
        .test_mode        (1'b1),
        .scan_en          (1'b1)
    );

    `include "scan_shift.svh"

endmodule
