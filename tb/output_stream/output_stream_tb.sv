// Unit bench of output_stream: frames of every shape of part lengths, against
// the rule of the interface chapter ("Output stream") that one byte leaves
// every out_clk cycle while a frame streams.
`timescale 1ns/1ps

module output_stream_tb;

    localparam int WORDS = 512;

    logic             clk;
    logic             rst_n;
    logic             frame_finished;
    logic [1:0]       modulation;
    logic [2:0][13:0] steps_a;
    logic [2:0][13:0] steps_b;
    logic             output_reading;
    logic             output_active;
    logic             frame_output_done;
    logic             read;
    logic [1:0]       read_memory;
    logic [8:0]       read_address;
    logic [2:0][31:0] read_data;
    logic             out_clk_div;
    logic [7:0]       out_data;
    logic             out_valid;
    logic             out_frame_start;

    output_stream dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .frame_finished    (frame_finished),
        .modulation        (modulation),
        .steps_a           (steps_a),
        .steps_b           (steps_b),
        .output_reading    (output_reading),
        .output_active     (output_active),
        .frame_output_done (frame_output_done),
        .read              (read),
        .read_memory       (read_memory),
        .read_address      (read_address),
        .read_data         (read_data),
        .out_clk_div       (out_clk_div),
        .out_data          (out_data),
        .out_valid         (out_valid),
        .out_frame_start   (out_frame_start)
    );

    initial begin
        clk = 1'b0;
        forever
            #5 clk = ~clk;
    end

    // Decision memories, read data two cycles after the read
    logic [31:0] memory [3][WORDS];
    logic        read_pending;
    logic [1:0]  pending_memory;
    logic [8:0]  pending_address;

    always_ff @(posedge clk) begin
        read_pending    <= read;
        pending_memory  <= read_memory;
        pending_address <= read_address;
        if (read_pending)
            read_data[pending_memory] <= memory[pending_memory][pending_address];
    end

    // Expected bytes of the frame under way
    byte unsigned expected [$];
    int           errors;
    int           frames;
    int           received;
    bit           in_frame;
    string        shape;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR: frame %0d (%s): %s", frames, shape, message);
    endtask

    function automatic bit level_bit(input int level, input int index);
        return memory[level][index / 32][index % 32];
    endfunction

    function automatic void expect_frame(input int mode, input int length_a [3], input int length_b [3]);
        int          count;
        byte unsigned value;

        expected.delete();
        count = 0;
        value = 0;
        for (int part = 0; part < 2; part++)
            for (int level = 0; level <= mode; level++) begin
                int first;
                int length;
                first  = part == 0 ? 0 : length_a[level];
                length = part == 0 ? length_a[level] : length_b[level];
                for (int index = first; index < first + length; index++) begin
                    value[7 - count] = level_bit(level, index);
                    count++;
                    if (count == 8) begin
                        expected.push_back(value);
                        value = 0;
                        count = 0;
                    end
                end
            end
        if (count != 0)
            expected.push_back(value);
    endfunction

    // Receiver: one byte on every out_clk cycle from the frame start to its last byte
    always @(negedge out_clk_div) begin
        if (!rst_n) begin
            // nothing in reset
        end else if (in_frame) begin
            if (out_frame_start)
                fail($sformatf("out_frame_start at byte %0d", received));
            if (!out_valid)
                fail($sformatf("out_valid low after %0d of %0d bytes", received, expected.size()));
            else if (received >= expected.size())
                fail("a byte after the frame's last");
            else begin
                if (out_data !== expected[received])
                    fail($sformatf("byte %0d is 0x%02h, expected 0x%02h", received, out_data, expected[received]));
                received++;
            end
            if (!out_valid || received == expected.size())
                in_frame = 1'b0;
        end else if (out_valid) begin
            if (!out_frame_start)
                fail("a byte without out_frame_start between frames");
            else if (received != 0)
                fail("a second frame start");
            else if (expected.size() == 0)
                fail("a byte from a frame with no bits");
            else begin
                if (out_data !== expected[0])
                    fail($sformatf("byte 0 is 0x%02h, expected 0x%02h", out_data, expected[0]));
                received = 1;
                in_frame = received < expected.size();
            end
        end
    end

    // One frame through the unit, to the end of its output
    task automatic run_frame(input int mode, input int length_a [3], input int length_b [3]);
        int cycles;

        shape = $sformatf("mode %0d, A %0d %0d %0d, B %0d %0d %0d", mode, length_a[0], length_a[1], length_a[2],
                          length_b[0], length_b[1], length_b[2]);
        for (int level = 0; level < 3; level++)
            for (int word = 0; word < WORDS; word++)
                memory[level][word] = $urandom;
        expect_frame(mode, length_a, length_b);
        received = 0;
        in_frame = 1'b0;

        @(negedge clk);
        modulation     = 2'(mode);
        for (int level = 0; level < 3; level++) begin
            steps_a[level] = 14'(length_a[level]);
            steps_b[level] = 14'(length_b[level]);
        end
        frame_finished = 1'b1;
        @(negedge clk);
        frame_finished = 1'b0;
        modulation     = 2'($urandom);
        steps_a        = {3{14'($urandom)}};
        steps_b        = {3{14'($urandom)}};

        cycles = 0;
        while (!frame_output_done && cycles < 200000) begin
            @(negedge clk);
            cycles++;
        end
        if (!frame_output_done)
            fail("the frame never ended");
        repeat (8)
            @(negedge clk);
        if (received != expected.size())
            fail($sformatf("%0d of %0d bytes received", received, expected.size()));
        if (output_active || output_reading || out_valid)
            fail("the unit is still busy after the frame");
        frames++;
    endtask

    // Parts A end short of, at and past a word end, then parts B straddle it
    int first_lengths [11] = '{0, 1, 2, 3, 4, 31, 33, 62, 65, 200, 231};
    int short_lengths [9] = '{0, 1, 2, 3, 4, 31, 33, 62, 65};
    int tail_lengths [6] = '{0, 1, 2, 3, 4, 6};
    int seed;
    int random_frames;

    initial begin
        int length_a [3];
        int length_b [3];

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("random_frames=%d", random_frames))
            random_frames = 300;
        void'($urandom(seed));
        errors         = 0;
        frames         = 0;
        frame_finished = 1'b0;
        modulation     = '0;
        steps_a        = '0;
        steps_b        = '0;
        rst_n          = 1'b0;
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge clk);

        // Short parts after a short or a long part, every level and part
        for (int mode = 0; mode < 3; mode++)
            for (int first = 0; first < 11; first++)
                for (int second = 0; second < 9; second++)
                    for (int third = 0; third < 9; third++)
                        for (int tail = 0; tail < 6 * 6 * 6; tail++) begin
                            if (mode < 2 && (second != 0 || third != 0))
                                continue;
                            if (mode == 0 && tail >= 6)
                                continue;
                            if (mode == 1 && tail >= 36)
                                continue;
                            length_a = '{first_lengths[first], short_lengths[second], short_lengths[third]};
                            length_b = '{tail_lengths[tail % 6], tail_lengths[(tail / 6) % 6], tail_lengths[tail / 36]};
                            if (length_a[0] + length_a[1] + length_a[2] + length_b[0] + length_b[1] + length_b[2] == 0)
                                continue;
                            run_frame(mode, length_a, length_b);
                        end

        // Random lengths, long and short
        for (int frame = 0; frame < random_frames; frame++) begin
            for (int level = 0; level < 3; level++) begin
                length_a[level] = ($urandom % 3 == 0) ? $urandom % 70 : $urandom % 3000;
                length_b[level] = ($urandom % 3 == 0) ? $urandom % 70 : $urandom % 3000;
            end
            run_frame($urandom % 3, length_a, length_b);
        end

        $display("output stream: %0d frames, %0d errors", frames, errors);
        if (errors == 0 && frames > 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
