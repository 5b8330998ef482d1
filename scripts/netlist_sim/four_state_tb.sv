// Four-state reset check of erdenet_chip: every output known after rst_n
`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_HALF_NS   = 4.854;
    localparam real LINK_HALF_NS  = 20.0;
    localparam real LINK_PHASE_NS = 3.3;
    localparam real TCK_HALF_NS   = 50.0;
    localparam real TCK_PHASE_NS  = 13.7;
    localparam real RESET_NS      = 1000.0;
    localparam real CHECK_FROM_NS = 100.0;
    localparam real RUN_NS        = 8000.0;

    logic        clk;
    logic        link_clk;
    logic        tck;
    logic        rst_n;
    wire         link_ready;
    wire         out_clk;
    wire  [7:0]  out_data;
    wire         out_valid;
    wire         out_frame_start;
    wire         spi_miso;
    wire         tdo;

    // Every input known from time 0, the test pins in functional use
    erdenet_chip dut (
        .link_clk         (link_clk),
        .link_data        (16'h0000),
        .link_valid       (1'b0),
        .link_frame_start (1'b0),
        .link_ready       (link_ready),
        .out_clk          (out_clk),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .out_frame_start  (out_frame_start),
        .clk              (clk),
        .rst_n            (rst_n),
        .spi_sck          (1'b0),
        .spi_cs_n         (1'b1),
        .spi_mosi         (1'b0),
        .spi_miso         (spi_miso),
        .tck              (tck),
        .tms              (1'b1),
        .tdi              (1'b0),
        .tdo              (tdo),
        .test_mode        (1'b0),
        .scan_en          (1'b0)
    );

    // Output bits, in the order of the port list
    localparam int BITS = 14;
    wire [BITS-1:0] outputs = {tdo, spi_miso, out_frame_start, out_valid, out_data, out_clk, link_ready};

    function automatic string bit_name(input int index);
        if (index == 0)
            return "link_ready";
        if (index == 1)
            return "out_clk";
        if (index < 10)
            return $sformatf("out_data[%0d]", index - 2);
        if (index == 10)
            return "out_valid";
        if (index == 11)
            return "out_frame_start";
        if (index == 12)
            return "spi_miso";
        return "tdo";
    endfunction

    // One of two words; a conditional operator would pad the shorter one
    function automatic string level_name(input bit condition, input string when_true, input string when_false);
        if (condition)
            return when_true;
        return when_false;
    endfunction

    // Clocks run from time 0
    initial begin
        clk = 1'b0;
        forever
            #(CLK_HALF_NS) clk = ~clk;
    end

    initial begin
        link_clk = 1'b0;
        #(LINK_PHASE_NS);
        forever
            #(LINK_HALF_NS) link_clk = ~link_clk;
    end

    initial begin
        tck = 1'b0;
        #(TCK_PHASE_NS);
        forever
            #(TCK_HALF_NS) tck = ~tck;
    end

    // A planted fault for the check's own test: X on one output's pad input
    initial begin
        string name;
        if ($value$plusargs("force_x=%s", name)) begin
            #(RESET_NS + 500.0);
            $display("FOUR-STATE planting X on %s", name);
            if (name == "link_ready")
                force dut.u_pad_west_link_ready.c2p = 1'bx;
            else if (name == "out_valid")
                force dut.u_pad_east_out_valid.c2p = 1'bx;
            else if (name == "spi_miso")
                force dut.u_pad_north_spi_miso.c2p = 1'bx;
            else if (name == "tdo")
                force dut.u_pad_south_tdo.c2p = 1'bx;
            else
                $display("FOUR-STATE FAIL: no output %s to plant an X on", name);
        end
    end

    // Samples every nanosecond from CHECK_FROM_NS into reset until the end
    int         samples;
    int         unknown [BITS];
    real        first_unknown_ns [BITS];
    logic [1:0] first_unknown_value [BITS];

    initial begin : main
        for (int index = 0; index < BITS; index++) begin
            $display("FOUR-STATE output %s", bit_name(index));
            unknown[index] = 0;
        end
        rst_n   = 1'b0;
        samples = 0;

        #(CHECK_FROM_NS);
        while ($realtime < RUN_NS) begin
            if ($realtime >= RESET_NS && rst_n === 1'b0)
                rst_n = 1'b1;
            samples++;
            for (int index = 0; index < BITS; index++) begin
                if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
                    if (unknown[index] == 0) begin
                        first_unknown_ns[index] = $realtime;
                        first_unknown_value[index] = outputs[index] === 1'bz ? 2'd2 : 2'd3;
                    end
                    unknown[index]++;
                end
            end
            #(1.0);
        end

        for (int index = 0; index < BITS; index++) begin
            if (unknown[index] == 0)
                $display("FOUR-STATE %s known in all %0d samples", bit_name(index), samples);
            else
                $display("FOUR-STATE MISS %s is %s in %0d of %0d samples, first at %0.1f ns with rst_n %s",
                         bit_name(index), level_name(first_unknown_value[index] == 2'd2, "Z", "X"), unknown[index],
                         samples, first_unknown_ns[index], level_name(first_unknown_ns[index] < RESET_NS, "low", "high"));
        end
        $display("FOUR-STATE checked %0d output bits over %0.0f ns, rst_n released at %0.0f ns", BITS,
                 RUN_NS - CHECK_FROM_NS, RESET_NS);
        $finish;
    end

endmodule
