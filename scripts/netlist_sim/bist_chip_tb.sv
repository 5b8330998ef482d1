// Memory BIST of the chip's netlist, started and read over the TAP as a tester does
`timescale 1ns/1ps

module bist_chip_tb;

    localparam real LINK_HALF_NS = 20.0;
    localparam real LINK_PHASE_NS = 3.3;

    logic clk;
    logic rst_n;
    logic link_clk;
    logic tck;
    logic tms;
    logic tdi;
    wire  tdo;

    erdenet_chip dut (
        .link_clk         (link_clk),
        .link_data        (16'h0000),
        .link_valid       (1'b0),
        .link_frame_start (1'b0),
        .link_ready       (),
        .out_clk          (),
        .out_data         (),
        .out_valid        (),
        .out_frame_start  (),
        .clk              (clk),
        .rst_n            (rst_n),
        .spi_sck          (1'b0),
        .spi_cs_n         (1'b1),
        .spi_mosi         (1'b0),
        .spi_miso         (),
        .tck              (tck),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .test_mode        (1'b0),
        .scan_en          (1'b0)
    );

    // Chip reset for the SRAM models
    import sram_model_reset::design_in_reset;

    always @(rst_n)
        design_in_reset = rst_n !== 1'b1;

    // Names that the TAP driver uses
    real clk_period_ns;
    int  MBIST_CYCLE_LIMIT;
    int  mbist_cycles;
    int  errors;

    task automatic fail(input string message);
        errors++;
        $display("BIST MISS at %0.1f ns: %s", $realtime, message);
    endtask

    `include "tap_driver.svh"

    // Clocks
    initial begin
        clk = 1'b0;
        wait (clk_period_ns > 0.0);
        forever
            #(clk_period_ns / 2.0) clk = ~clk;
    end

    initial begin
        link_clk = 1'b0;
        #(LINK_PHASE_NS);
        forever
            #(LINK_HALF_NS) link_clk = ~link_clk;
    end

    initial begin : main
        real         start_ns;
        logic [31:0] idcode;
        logic [14:0] status;

        errors        = 0;
        mbist_cycles  = 0;
        clk_period_ns = 9.708;
        rst_n         = 1'b0;
        tck           = 1'b0;
        tms           = 1'b1;
        tdi           = 1'b0;
        if (!$value$plusargs("mbist_limit=%d", MBIST_CYCLE_LIMIT)) begin
            $display("BIST FAIL: no +mbist_limit=CYCLES");
            $finish;
        end

        // rst_n with clk and tck running
        tap_start_clock();
        #(500.0);
        @(negedge clk);
        rst_n = 1'b1;
        #(500.0);

        // TAP from Test-Logic-Reset
        @(negedge tck);
        tdo_check_enabled = 1'b1;
        tap_reset();
        tap_read_idcode(idcode);
        if (idcode !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
        tap_mbist_status(status);
        if (status !== 15'h0000)
            fail($sformatf("MBIST_STATUS reads 0x%04h before the start", status));

        // Memory BIST over every memory, engines idle
        tap_mbist_start(start_ns);
        tap_mbist_wait(start_ns, "BIST on the netlist", 15'h0000, 15'h0000);
        tap_mbist_status(status);
        $display("BIST cycles %0d limit %0d status 0x%04h", mbist_cycles, MBIST_CYCLE_LIMIT, status);
        if (status !== 15'h0001)
            fail($sformatf("MBIST_STATUS reads 0x%04h at the end, expected done and no fail bits", status));

        if (errors == 0)
            $display("BIST PASS");
        else
            $display("BIST FAIL: %0d misses", errors);
        $finish;
    end

    // Watchdog of twice the limit, in case the TAP never answers
    initial begin
        #(1000.0);
        wait (MBIST_CYCLE_LIMIT > 0);
        #(2.0 * MBIST_CYCLE_LIMIT * 9.708 + 200000.0);
        $display("BIST FAIL: watchdog at %0.0f ns", $realtime);
        $finish;
    end

endmodule
