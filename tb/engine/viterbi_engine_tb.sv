// Engine-level testbench for viterbi_engine. Each run is chosen with
// +test=NAME; every run ends with BENCH PASS or BENCH FAIL. Stimulus changes
// on the falling clock edge, and the checks sample on the rising edge.
`timescale 1ns/1ps

module viterbi_engine_tb;

    localparam string CASE_DIRECTORY = "tests/cases/engine/";
    localparam int    WATCHDOG_CYCLES = 60000;

    // March C- with a read and a write of one word in two cycles: 256 + 4 x 512
    // + 256 operation cycles, the memory enables low for two cycles on entry
    // and five on exit, counted from the cycle after mbist_start
    localparam int    BIST_CYCLES = 2567;

    // Generators of outputs 3 to 0 on {a(t), ..., a(t-6)}
    localparam logic [27:0] GENERATOR = {7'o133, 7'o145, 7'o171, 7'o133};

    // DRM puncturing of rate 8/9 and 1/4
    localparam logic [31:0] PATTERN_8_9 = 32'h1111_1113;
    localparam logic [23:0] TAIL_8_9    = 24'h77_7777;
    localparam logic [31:0] PATTERN_1_4 = 32'h0000_000f;
    localparam logic [23:0] TAIL_1_4    = 24'hff_ffff;

    real         period_ns;
    logic        clk;
    logic        rst_n;

    logic [3:0]  cfg_period_a;
    logic [31:0] cfg_pattern_a;
    logic [3:0]  cfg_period_b;
    logic [31:0] cfg_pattern_b;
    logic [23:0] cfg_tail;
    logic [13:0] cfg_steps_a;
    logic [13:0] cfg_steps_b;
    logic        cfg_final;
    logic        ctl_start;
    logic        ctl_enable;
    logic        ctl_done;
    logic        metric_valid;
    logic [63:0] metric_word;
    logic        metric_ready;
    logic        decision_write;
    logic [8:0]  decision_address;
    logic [31:0] decision_data;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        mbist_start;
    logic        mbist_done;
    logic        mbist_fail;

    viterbi_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_period_a     (cfg_period_a),
        .cfg_pattern_a    (cfg_pattern_a),
        .cfg_period_b     (cfg_period_b),
        .cfg_pattern_b    (cfg_pattern_b),
        .cfg_tail         (cfg_tail),
        .cfg_steps_a      (cfg_steps_a),
        .cfg_steps_b      (cfg_steps_b),
        .cfg_final        (cfg_final),
        .ctl_start        (ctl_start),
        .ctl_enable       (ctl_enable),
        .ctl_done         (ctl_done),
        .metric_valid     (metric_valid),
        .metric_word      (metric_word),
        .metric_ready     (metric_ready),
        .decision_write   (decision_write),
        .decision_address (decision_address),
        .decision_data    (decision_data),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    // Clock
    initial begin
        period_ns = 9.708;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = !clk;
    end

    // Level under test
    logic [31:0] case_config [8];
    logic [31:0] case_counts [2];
    logic [63:0] source_words [2048];
    logic [31:0] expected_words [512];
    int          source_count;
    int          expected_count;

    // Traffic and check state
    int     errors;
    longint cycle;
    int     gap_percent;
    int     source_index;
    int     write_index;
    bit     decode_active;
    bit     previous_write;
    int     done_pulses;
    bit     hold_enable;
    logic [8:0]  held_address;
    logic [31:0] held_data;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Metric source: the next word with random gaps, then words that must not be taken
    always @(posedge clk) begin
        if (metric_valid && metric_ready) begin
            if (!decode_active || source_index >= source_count) begin
                fail($sformatf("metric word %0d taken beyond the %0d that the level needs", source_index, source_count));
            end
            source_index = source_index + 1;
        end
        if (decode_active && ($urandom_range(99) >= gap_percent)) begin
            metric_valid <= 1'b1;
            metric_word  <= (source_index < source_count) ? source_words[source_index] : {16{4'hb}};
        end else begin
            metric_valid <= 1'b0;
            metric_word  <= {16{4'h5}};
        end
    end

    // Decision writes, ctl_done and the idle outputs
    always @(posedge clk) begin
        if (rst_n) begin
            if (decision_write) begin
                if (!decode_active || write_index >= expected_count) begin
                    fail($sformatf("unexpected decision write at address %0d", decision_address));
                end else if (decision_address != 9'(write_index) || decision_data != expected_words[write_index]) begin
                    fail($sformatf("decision word %0d: address %0d data %08h, expected address %0d data %08h",
                           write_index, decision_address, decision_data, write_index, expected_words[write_index]));
                end
                write_index++;
            end
            if (ctl_done) begin
                done_pulses++;
                if (!decode_active || write_index != expected_count || (expected_count != 0 && !previous_write)) begin
                    fail($sformatf("ctl_done after %0d of %0d decision words", write_index, expected_count));
                end
            end
            if (!decision_write && (decision_address != held_address || decision_data != held_data)) begin
                fail("decision_address or decision_data changed without a write");
            end
            // The RTL ties scan_out low and the stitched netlist shows the
            // last flop of each chain, so only a known value is required.
            if ($isunknown(scan_out)) begin
                fail($sformatf("scan_out is %02h", scan_out));
            end
            previous_write = decision_write;
        end
        held_address = decision_address;
        held_data    = decision_data;
    end

    // Every check ends here; the simulator may stop at the first $error
    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: %s", message);
        $error("%s", message);
    endfunction

    // Case files
    task automatic load_case(input string name);
        string path;
        path = {CASE_DIRECTORY, name};
        $readmemh({path, "_config.hex"}, case_config);
        $readmemh({path, "_counts.hex"}, case_counts);
        $readmemh({path, "_metrics.hex"}, source_words);
        $readmemh({path, "_decisions.hex"}, expected_words);
        cfg_period_a   = case_config[0][3:0];
        cfg_pattern_a  = case_config[1];
        cfg_period_b   = case_config[2][3:0];
        cfg_pattern_b  = case_config[3];
        cfg_tail       = case_config[4][23:0];
        cfg_steps_a    = case_config[5][13:0];
        cfg_steps_b    = case_config[6][13:0];
        cfg_final      = case_config[7][0];
        source_count   = int'(case_counts[0]);
        expected_count = int'(case_counts[1]);
    endtask

    // Noise-free level of two parts: random information bits, encoded and
    // punctured, as metrics of magnitude 7. Its decisions are the coded bits
    // again, or the information bits in the final pass.
    task automatic make_parts(input int steps_a, input logic [3:0] period_a, input logic [31:0] pattern_a,
                              input int steps_b, input logic [3:0] period_b, input logic [31:0] pattern_b,
                              input logic [23:0] tail, input logic final_pass);
        logic [5:0] history;
        logic [6:0] register_bits;
        logic [3:0] nibble;
        logic       information;
        int         steps;
        int         code_bits;
        int         output_bits;
        int         step_total;

        cfg_period_a  = period_a;
        cfg_pattern_a = pattern_a;
        cfg_period_b  = period_b;
        cfg_pattern_b = pattern_b;
        cfg_tail      = tail;
        cfg_steps_a   = 14'(steps_a);
        cfg_steps_b   = 14'(steps_b);
        cfg_final     = final_pass;
        for (int i = 0; i < 2048; i++) begin
            source_words[i] = '0;
        end
        for (int i = 0; i < 512; i++) begin
            expected_words[i] = '0;
        end
        history     = '0;
        code_bits   = 0;
        output_bits = 0;
        steps       = steps_a + steps_b;
        step_total  = steps + 6;
        for (int t = 0; t < step_total; t++) begin
            if (t < steps_a) begin
                nibble = pattern_a[4*(t % int'(period_a)) +: 4];
            end else if (t < steps) begin
                nibble = pattern_b[4*((t - steps_a) % int'(period_b)) +: 4];
            end else begin
                nibble = tail[4*(t - steps) +: 4];
            end
            information   = (t < steps) ? 1'($urandom_range(1)) : 1'b0;
            register_bits = {information, history};
            for (int r = 0; r < 4; r++) begin
                if (nibble[r]) begin
                    source_words[code_bits / 16][4*(code_bits % 16) +: 4] = {^(register_bits & GENERATOR[7*r +: 7]), 3'd7};
                    if (!final_pass) begin
                        expected_words[output_bits / 32][output_bits % 32] = ^(register_bits & GENERATOR[7*r +: 7]);
                        output_bits++;
                    end
                    code_bits++;
                end
            end
            if (final_pass && t < steps) begin
                expected_words[output_bits / 32][output_bits % 32] = information;
                output_bits++;
            end
            history = register_bits[6:1];
        end
        source_count   = (code_bits + 15) / 16;
        expected_count = (output_bits + 31) / 32;
    endtask

    // Noise-free level of one pattern, a third of its steps in part A
    task automatic make_level(input int steps, input logic [3:0] period, input logic [31:0] pattern,
                              input logic [23:0] tail, input logic final_pass);
        make_parts(steps / 3, period, pattern, steps - steps / 3, period, pattern, tail, final_pass);
    endtask

    // Metric changes that leave the expected decisions as they are
    task automatic weaken_metrics(input int first, input int last, input logic [2:0] magnitude);
        for (int k = first; k <= last; k++) begin
            source_words[k / 16][4*(k % 16) +: 3] = magnitude;
        end
    endtask

    task automatic flip_metric(input int position);
        source_words[position / 16][4*(position % 16) + 3] = !source_words[position / 16][4*(position % 16) + 3];
    endtask

    // One level decode from ctl_start to ctl_done
    task automatic decode(input int gaps, output longint cycles);
        longint start_cycle;
        int     waited;

        gap_percent   = gaps;
        source_index  = 0;
        write_index   = 0;
        done_pulses   = 0;
        decode_active = 1'b1;
        if (!ctl_enable) begin
            @(negedge clk);
            ctl_enable <= 1'b1;
            repeat (2) @(negedge clk);
        end
        ctl_start <= 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        ctl_start <= 1'b0;
        waited = 0;
        while (!ctl_done && waited < WATCHDOG_CYCLES) begin
            @(negedge clk);
            waited++;
        end
        cycles = cycle - start_cycle;
        if (!ctl_done) begin
            fail($sformatf("watchdog: no ctl_done after %0d cycles", waited));
        end
        @(negedge clk);
        if (!hold_enable) begin
            ctl_enable <= 1'b0;
            repeat (4) @(negedge clk);
            decode_active = 1'b0;
        end
        if (write_index != expected_count || source_index != source_count || done_pulses != 1) begin
            fail($sformatf("decode ended with %0d of %0d decision words, %0d of %0d metric words, %0d ctl_done pulses",
                   write_index, expected_count, source_index, source_count, done_pulses));
        end
    endtask

    task automatic decode_case(input string name, input int gaps);
        longint cycles;
        load_case(name);
        decode(gaps, cycles);
        $display("case %s: %0d cycles, %0d decision words", name, cycles, expected_count);
    endtask

    // Memory BIST from the idle engine, with its clock enable low. With
    // at_once the request goes out at the current falling edge, which after a
    // reset release is the first cycle out of reset.
    task automatic run_bist(input bit expect_fail, input bit at_once = 1'b0);
        int waited;
        if (!at_once) begin
            @(negedge clk);
        end
        mbist_start <= 1'b1;
        @(negedge clk);
        mbist_start <= 1'b0;
        @(negedge clk);
        if (mbist_done) begin
            fail("mbist_done still high after mbist_start");
        end
        waited = 0;
        while (!mbist_done && waited < WATCHDOG_CYCLES) begin
            @(negedge clk);
            waited++;
        end
        if (!mbist_done || mbist_fail != expect_fail || waited != BIST_CYCLES) begin
            fail($sformatf("BIST: done %0b fail %0b after %0d cycles, expected fail %0b after %0d",
                           mbist_done, mbist_fail, waited, expect_fail, BIST_CYCLES));
        end
        $display("BIST done after %0d cycles, fail %0b", waited, mbist_fail);
        repeat (20) @(negedge clk);
        if (!mbist_done || mbist_fail != expect_fail) begin
            fail($sformatf("BIST status did not hold: done %0b fail %0b", mbist_done, mbist_fail));
        end
    endtask

    // Aborts a decode after some cycles, by BIST or by reset. A reset is left
    // asserted with ctl_enable high, for the caller to release.
    task automatic abort_decode(input string name, input int after, input bit by_reset);
        load_case(name);
        gap_percent  = 10;
        source_index = 0;
        write_index  = 0;
        @(negedge clk);
        ctl_enable    <= 1'b1;
        decode_active = 1'b1;
        repeat (2) @(negedge clk);
        ctl_start <= 1'b1;
        @(negedge clk);
        ctl_start <= 1'b0;
        repeat (after) @(negedge clk);
        if (write_index == 0 && after > 400) begin
            fail("no decision written before the abort");
        end
        if (by_reset) begin
            rst_n <= 1'b0;
            repeat (3) @(negedge clk);
            if (metric_ready || decision_write || ctl_done || mbist_done) begin
                fail("outputs active during reset");
            end
            decode_active = 1'b0;
            return;
        end else begin
            mbist_start <= 1'b1;
            @(negedge clk);
            mbist_start <= 1'b0;
            decode_active = 1'b0;
            ctl_enable    <= 1'b0;
            repeat (2) @(negedge clk);
            if (metric_ready) begin
                fail("metric_ready after the abort");
            end
            repeat (WATCHDOG_CYCLES) begin
                if (!mbist_done) begin
                    @(negedge clk);
                end
            end
            if (!mbist_done || mbist_fail) begin
                fail($sformatf("BIST after the aborted decode: done %0b fail %0b", mbist_done, mbist_fail));
            end
        end
        repeat (30) @(negedge clk);
    endtask

    // Runs
    initial begin
        string  test;
        int     seed;
        longint cycles;

        errors         = 0;
        cycle          = 0;
        rst_n          = 1'b0;
        ctl_start      = 1'b0;
        ctl_enable     = 1'b0;
        metric_valid   = 1'b0;
        metric_word    = '0;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        mbist_start    = 1'b0;
        decode_active  = 1'b0;
        previous_write = 1'b0;
        hold_enable    = 1'b0;
        held_address   = '0;
        held_data      = '0;
        gap_percent    = 0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "rate12";
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (3) @(negedge clk);

        case (test)
            "rate12": begin
                decode_case("rate12", 50);
            end
            "rate89": begin
                decode_case("rate89", 20);
            end
            "parts": begin
                decode_case("parts", 75);
            end
            "adversarial": begin
                decode_case("adversarial", 10);
            end
            "workload": begin
                // 14,570 trellis steps at rate 8/9
                make_level(14564, 4'd8, PATTERN_8_9, TAIL_8_9, 1'b1);
                decode(0, cycles);
                $display("rate 8/9, 14570 steps: %0d cycles from ctl_start to ctl_done", cycles);
                $display("FIGURE cycles %0d", cycles);
            end
            "rate14": begin
                // 4,096 trellis steps at rate 1/4, 16,384 coded bits
                make_level(4090, 4'd1, PATTERN_1_4, TAIL_1_4, 1'b0);
                decode(0, cycles);
                $display("rate 1/4, 4096 steps: %0d cycles from ctl_start to ctl_done", cycles);
                $display("FIGURE cycles %0d", cycles);
            end
            "short": begin
                // One to three blocks left at the trellis end, and partial blocks
                make_level(0, 4'd1, PATTERN_1_4, TAIL_1_4, 1'b0);
                decode(0, cycles);
                make_level(57, 4'd8, PATTERN_8_9, TAIL_8_9, 1'b1);
                decode(20, cycles);
                make_level(58, 4'd2, 32'h0000_0073, 24'h33_3333, 1'b0);
                decode(20, cycles);
                make_level(100, 4'd3, 32'h0000_0153, 24'h11_1137, 1'b0);
                decode(0, cycles);
                make_level(127, 4'd8, PATTERN_8_9, TAIL_8_9, 1'b0);
                decode(40, cycles);
                make_level(122, 4'd1, PATTERN_1_4, TAIL_1_4, 1'b1);
                decode(0, cycles);
                make_level(178, 4'd4, 32'h0000_7333, 24'h77_7777, 1'b0);
                decode(10, cycles);
                make_level(250, 4'd1, PATTERN_1_4, TAIL_1_4, 1'b0);
                decode(0, cycles);
                // Re-encoder idle at block ends with a nearly full decision word
                make_level(383, 4'd2, 32'h0000_0073, 24'h33_3333, 1'b0);
                decode(60, cycles);
                // Survivor paths that never merge, so that every block of part B
                // hangs on the best state. At rate 1 every state keeps a path of
                // its own. Three sign errors in part A put the right path at metric
                // 21 and weak metrics at its end leave the other paths a few
                // points behind, where one wrong bit of the search shows.
                make_parts(200, 4'd1, PATTERN_1_4, 1000, 4'd1, 32'h0000_0001, TAIL_1_4, 1'b0);
                weaken_metrics(752, 799, 3'd1);
                flip_metric(40);
                flip_metric(120);
                flip_metric(200);
                decode(10, cycles);
            end
            "back_to_back": begin
                // Each start in the cycle after the last ctl_done, ctl_enable held
                hold_enable = 1'b1;
                decode_case("rate12", 0);
                decode_case("adversarial", 0);
                hold_enable = 1'b0;
                decode_case("rate89", 5);
            end
            "bist": begin
                run_bist(1'b0);
                decode_case("rate12", 0);
                run_bist(1'b0);
            end
            "bist_fault": begin
                // A survivor memory cell stuck at 1, from +sram_stuck
                run_bist(1'b1);
            end
            "bist_abort": begin
                abort_decode("parts", 500, 1'b0);
                decode_case("rate12", 10);
            end
            "reset": begin
                // A start in the first cycle after a reset in mid-decode
                abort_decode("rate89", 700, 1'b1);
                load_case("adversarial");
                rst_n <= 1'b1;
                decode(0, cycles);
                $display("case adversarial after reset: %0d cycles", cycles);
                // A BIST request in the first cycle after a reset while idle
                rst_n <= 1'b0;
                repeat (3) @(negedge clk);
                rst_n <= 1'b1;
                run_bist(1'b0, 1'b1);
                decode_case("rate12", 0);
            end
            default: begin
                fail($sformatf("unknown test %s", test));
            end
        endcase

        repeat (5) @(negedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog over the whole run
    initial begin
        repeat (200000) @(negedge clk);
        fail("watchdog: run did not finish");
        $finish;
    end

endmodule
