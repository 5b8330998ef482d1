// Scan shift bench of the chip's netlist, chains on link_data[7:0] and out_data[7:0]
`timescale 1ns/1ps

`define SCAN_CAPTURE

module scan_chip_tb;

    logic       clk;
    logic       link_clk;
    logic       rst_n;
    logic       scan_en;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;
    wire        out_clk;
    wire        out_valid;
    wire        out_frame_start;

    erdenet_chip dut (
        .link_clk         (link_clk),
        .link_data        ({8'h00, scan_in}),
        .link_valid       (1'b0),
        .link_frame_start (1'b0),
        .link_ready       (),
        .out_clk          (out_clk),
        .out_data         (scan_out),
        .out_valid        (out_valid),
        .out_frame_start  (out_frame_start),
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
        .scan_en          (scan_en)
    );

    `include "scan_shift.svh"

    initial
        scan_en = 1'b1;

    // Capture: one clk pulse with scan_en low. The output stream's next byte
    // and flags are loaded with 1 and every other flop with 0, so the port
    // registers at the chains' ends and out_valid and out_frame_start must
    // take 1 from that pulse, and out_clk must pulse with it.
    logic [31:0] load_capture [MAX_LENGTH];
    int          out_clk_rises;

    always @(posedge out_clk)
        out_clk_rises++;

    task automatic capture_check(input string name, input logic seen, input logic expected);
        if (seen !== expected) begin
            errors++;
            $display("SCAN CAPTURE MISS %s expected %0d seen %b", name, expected, seen);
        end
    endtask

    task automatic capture_test(input string folder);
        int errors_before;

        errors_before = errors;
        $readmemh({folder, "/load_capture.mem"}, load_capture, 0, longest - 1);
        load(load_capture);
        #(HALF_NS);
        for (int chain = 0; chain < CHAINS; chain++)
            capture_check($sformatf("out_data[%0d] before the capture", chain), scan_out[chain], 1'b0);
        capture_check("out_valid before the capture", out_valid, 1'b0);
        capture_check("out_frame_start before the capture", out_frame_start, 1'b0);

        scan_en = 1'b0;
        #(HALF_NS);
        out_clk_rises = 0;
        clk = 1'b1;
        #(HALF_NS);
        clk = 1'b0;
        #(HALF_NS);
        if (out_clk_rises != 1) begin
            errors++;
            $display("SCAN CAPTURE MISS out_clk rose %0d times for one clk pulse", out_clk_rises);
        end
        for (int chain = 0; chain < CHAINS; chain++)
            capture_check($sformatf("out_data[%0d]", chain), scan_out[chain], 1'b1);
        capture_check("out_valid", out_valid, 1'b1);
        capture_check("out_frame_start", out_frame_start, 1'b1);
        scan_en = 1'b1;
        $display("SCAN capture %s", errors == errors_before ? "pass" : "fail");
    endtask

endmodule
