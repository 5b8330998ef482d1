// Top-level testbench of erdenet_chip, driven through the pins only
`timescale 1ns/1ps

// Probes inside the design, for the extra bench of engine clock gating.
// The sign-off rules keep this bench itself at the pins.
`ifdef ENGINE_GATE_PROBES
`include "engine_gate_probes.svh"
`endif

module erdenet_chip_tb;

    // Registers
    localparam logic [6:0] REG_CHIP_ID         = 7'h00;
    localparam logic [6:0] REG_RESET_CONTROL   = 7'h01;
    localparam logic [6:0] REG_COMMAND         = 7'h02;
    localparam logic [6:0] REG_STATUS          = 7'h03;
    localparam logic [6:0] REG_FRAMES_DECODED  = 7'h04;
    localparam logic [6:0] REG_FRAME_MODE      = 7'h10;
    localparam logic [6:0] REG_CELLS           = 7'h11;
    localparam logic [6:0] REG_LEVEL_0_STEPS_A = 7'h21;
    localparam logic [6:0] REG_LEVEL_0_STEPS_B = 7'h22;

    localparam logic [15:0] CHIP_ID_VALUE        = 16'hE3C1;
    localparam logic [15:0] COMMAND_COMMIT       = 16'h0001;
    localparam logic [15:0] COMMAND_CLEAR_STATUS = 16'h0002;
    localparam logic [15:0] LINK_RESET           = 16'h0001;
    localparam logic [15:0] DECODE_RESET         = 16'h0002;

    // STATUS bits
    localparam int STATUS_STAGING_FREE     = 0;
    localparam int STATUS_OVERFLOW         = 1;
    localparam int STATUS_FRAMES_DROPPED   = 2;
    localparam int STATUS_COMMIT_CANCELLED = 3;
    localparam int STATUS_WRITE_REJECTED   = 4;
    localparam int STATUS_FRAME_SHORT      = 5;
    localparam int STATUS_CELLS_DISCARDED  = 6;
    localparam int STATUS_BANK0_BUSY       = 7;
    localparam int STATUS_BANK1_BUSY       = 8;
    localparam int STATUS_DECODING         = 9;
    localparam int STATUS_OUTPUT_ACTIVE    = 10;
    localparam int STATUS_MBIST_RUNNING    = 11;
    localparam logic [15:0] STATUS_STICKY  = 16'h007E;

    // Limits of the specification
    localparam int FRAME_CYCLE_LIMIT = 160000;
    localparam int MBIST_CYCLE_LIMIT = 40000;

    // Length of the engines' own BIST after the start of memory BIST
    localparam int ENGINE_BIST_CYCLES = 2567;

    // Pins
    logic        clk;
    logic        rst_n;
    logic        link_clk;
    logic [15:0] link_data;
    logic        link_valid;
    logic        link_frame_start;
    wire         link_ready;
    wire         out_clk;
    wire  [7:0]  out_data;
    wire         out_valid;
    wire         out_frame_start;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        tck;
    logic        tms;
    logic        tdi;
    wire         tdo;
    logic        test_mode;
    logic        scan_en;

    erdenet_chip dut (
        .link_clk         (link_clk),
        .link_data        (link_data),
        .link_valid       (link_valid),
        .link_frame_start (link_frame_start),
        .link_ready       (link_ready),
        .out_clk          (out_clk),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .out_frame_start  (out_frame_start),
        .clk              (clk),
        .rst_n            (rst_n),
        .spi_sck          (spi_sck),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .tck              (tck),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .test_mode        (test_mode),
        .scan_en          (scan_en)
    );

    // Chip reset for the SRAM models, which have no reset pin
    import sram_model_reset::design_in_reset;

    always @(rst_n)
        design_in_reset = rst_n !== 1'b1;

    // Run state
    real   clk_period_ns;
    string test_name;
    string case_name;
    string second_case_name;
    int    seed;
    int    errors;
    bit    finished;
    real   watchdog_ns;
    bit    in_reset_window;
    bit    expect_ready_low;
    bit    expect_out_valid_low;
    string ready_low_reason;
    string out_valid_low_reason;
    int    commits_started;
    int    mbist_cycles;

    task automatic fail(input string message);
        if (finished)
            return;
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    task automatic say(input string message);
        if (!finished)
            $display("%0.1f ns: %s", $realtime, message);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        report_ready_response();
`ifdef ENGINE_GATE_PROBES
        report_engine_gating();
`endif
        $display("test %s: %0d errors", test_name, errors);
        finished = 1'b1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
    endtask

    `include "frame_cases.svh"
    `include "coded_frames.svh"
    `include "link_source.svh"
    `include "output_monitor.svh"
    `include "spi_master.svh"
    `include "tap_driver.svh"
    `include "firmware.svh"
`ifdef ENGINE_GATE_PROBES
    `include "clock_gate_checks.svh"
`endif

    // Clocks
    initial begin
        clk = 1'b0;
        wait (clk_period_ns > 0.0);
        forever
            #(clk_period_ns / 2.0) clk = ~clk;
    end

    // link_clk is asynchronous to clk, so its phase is one that clk never repeats soon
    initial begin
        link_clk = 1'b0;
        #(LINK_PHASE_NS);
        forever
            #(LINK_HALF_NS) link_clk = ~link_clk;
    end

    // Watchdog
    initial begin
        wait (watchdog_ns > 0.0);
        while ($realtime < watchdog_ns)
            #(1000.0);
        fail($sformatf("watchdog: test %s has not finished after %0.0f ns", test_name, watchdog_ns));
        finish_run();
    end

    // Levels held while a reset or BIST keeps a port closed
    always @(posedge link_ready)
        if (expect_ready_low)
            fail($sformatf("link_ready rose %s", ready_low_reason));

    always @(posedge out_valid)
        if (expect_out_valid_low)
            fail($sformatf("out_valid rose %s", out_valid_low_reason));

    task automatic require_ready_low(input string reason);
        ready_low_reason = reason;
        expect_ready_low = 1'b1;
        if (link_ready !== 1'b0)
            fail($sformatf("link_ready is %b %s", link_ready, reason));
    endtask

    task automatic require_out_valid_low(input string reason);
        out_valid_low_reason = reason;
        expect_out_valid_low = 1'b1;
        if (out_valid !== 1'b0)
            fail($sformatf("out_valid is %b %s", out_valid, reason));
    endtask

    task automatic wait_ready_high(input real limit_ns, input string context_text);
        real until_ns;
        until_ns = $realtime + limit_ns;
        while (link_ready !== 1'b1 && $realtime < until_ns)
            @(posedge link_clk);
        if (link_ready !== 1'b1)
            fail($sformatf("%s: link_ready still low %0.0f ns after the commit", context_text, limit_ns));
    endtask

    task automatic begin_reset_window();
        in_reset_window = 1'b1;
        fill_watch_cancel();
    endtask

    task automatic end_reset_window();
        in_reset_window    = 1'b0;
        out_checks_from_ns = $realtime + 8.0 * 4.0 * clk_period_ns;
    endtask

    // Stray cells sent in the first link cycles after a path reset ends must be lost
    task automatic check_stray_cells_lost(input string context_text, input int sent_before);
        wait (stray_cells_left == 0 && !stray_sending);
        if (stray_cells_sent - sent_before != STRAY_CELLS)
            fail($sformatf("%s: %0d stray cells were sent, not %0d", context_text, stray_cells_sent - sent_before, STRAY_CELLS));
        #(2000.0);
        expect_status((16'h1 << STATUS_OVERFLOW) | (16'h1 << STATUS_FRAME_SHORT) | (16'h1 << STATUS_CELLS_DISCARDED), 16'h0000,
                      {context_text, ": cells sent while link_ready was low"});
    endtask

    // Chip reset, optionally with stray cells in the first link cycles after it
    task automatic chip_reset(input bit send_stray = 1'b0);
        logic [15:0] value;
        int          stray_before;

        // The monitor judges the output pins only from the release of rst_n on.
        // Before rst_n has acted, the port registers hold their power-up state.
        monitor_enabled = 1'b0;
        begin_reset_window();
        rst_n = 1'b0;
        #(20.0);
        check_ports_in_reset();

        // SPI reads zero in reset
        spi_read(REG_CHIP_ID, value);
        if (value !== 16'h0000)
            fail($sformatf("CHIP_ID reads 0x%04h while rst_n is low", value));
        check_ports_in_reset();

        // The core domain leaves reset on the second rising edge after release
        @(negedge clk);
        rst_n           = 1'b1;
        monitor_enabled = 1'b1;
        stray_before    = stray_cells_sent;
        if (send_stray)
            stray_cells_left = STRAY_CELLS;
        repeat (2)
            @(posedge clk);
        #(1.0);
        spi_expect(REG_CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "first SPI read after rst_n");
        expect_status(16'hFFFF, 16'h0001, "STATUS after rst_n");
        require_ready_low("after rst_n, before the first commit");
        if (out_valid !== 1'b0)
            fail("out_valid is not low after rst_n");
        end_reset_window();
        if (send_stray)
            check_stray_cells_lost("rst_n", stray_before);
        new_flow();
    endtask

    // Frame starts and commits are counted again from here
    task automatic new_flow();
        fill_watch_cancel();
        commits_started  = 0;
        link_starts_sent = 0;
    endtask

    // Worst link_ready response of the run, or why there is none
    task automatic report_ready_response();
        if (ready_response_worst >= 0)
            $display("link_ready response %0d link cycles", ready_response_worst);
        else if (link_frames_sent > 0)
            fail("link_ready response not measured: no frame start waited for its commit behind an empty FIFO");
        else
            $display("link_ready response not measured, the run sends no frames");
    endtask

    task automatic check_ports_in_reset();
        if (link_ready !== 1'b0)
            fail($sformatf("link_ready is %b while rst_n is low", link_ready));
        if (out_valid !== 1'b0)
            fail($sformatf("out_valid is %b while rst_n is low", out_valid));
        if (out_frame_start !== 1'b0)
            fail($sformatf("out_frame_start is %b while rst_n is low", out_frame_start));
        if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b while rst_n is low", spi_miso));
    endtask

    // A field of a frame's staging writes
    function automatic int frame_register(input int frame, input logic [6:0] address);
        int value;
        value = -1;
        for (int i = 0; i < frame_reg_count[frame]; i++)
            if (reg_words[frame_reg_first[frame] + i][22:16] == address)
                value = int'(reg_words[frame_reg_first[frame] + i][15:0]);
        return value;
    endfunction

    function automatic int longest_frame();
        int longest;
        longest = 0;
        for (int frame = 0; frame < frame_count; frame++)
            if (frame_bytes[frame] > frame_bytes[longest])
                longest = frame;
        return longest;
    endfunction

    // Tests

    // Sustained 64-QAM frames: the frame period between the last bytes of two frames
    task automatic test_workload();
        int mode;
        int cycles;

        load_case(case_name);
        for (int frame = 0; frame < frame_count; frame++) begin
            mode = frame_register(frame, REG_FRAME_MODE);
            if (mode < 0 || mode[1:0] != 2'd2 || mode[3:2] != 2'd2 || frame_register(frame, REG_CELLS) != 8192)
                fail($sformatf("workload frame %0d is not an 8,192-cell 64-QAM frame with two iterations", frame));
        end

        // The third frame keeps the link busy while the second decodes. Its start waits
        // for the first frame's bank, and its commit is held until the FIFO has filled.
        plan_frames(3);
        arm_watchdog(0.0);
        run_flow(3, 2, 2);

        cycles = $rtoi((frame_done_ns[1] - frame_done_ns[0]) / clk_period_ns + 0.5);
        say($sformatf("frame period %0d core cycles, then %0d with no frame behind", cycles,
                      $rtoi((frame_done_ns[2] - frame_done_ns[1]) / clk_period_ns + 0.5)));
        say($sformatf("%0d commits taken while an earlier frame was still streaming", commits_during_output));
        $display("FIGURE frame_cycles %0d", cycles);
        if (cycles > FRAME_CYCLE_LIMIT)
            fail($sformatf("frame period of %0d core cycles is over %0d", cycles, FRAME_CYCLE_LIMIT));
        check_end("workload", 3);
    endtask

    // Every frame of one or two cases, back to back, and the run's own frames.
    // The second frame's commit is held until its start has waited, so a case
    // of one frame follows the model's short case.
    task automatic test_frames(input string context_text);
        int first;
        int second;
        int case_frames;

        load_case(case_name);
        if (second_case_name != "")
            load_case(second_case_name);
        if (context_text == "qam")
            add_spill_frames(first, second);
        if (context_text == "parts") begin
            add_short_segments_frame(first);
            add_short_tail_frame(second);
        end
        case_frames = frame_count;
        plan_frames(frame_count);
        if (case_frames == 1) begin
            load_case("short");
            flow_plan.push_front(frame_count - 1);
        end
        arm_watchdog(0.0);
        run_flow(flow_plan.size(), 1, 1);
        check_end(context_text, flow_plan.size());
    endtask

    // 16-QAM and 4-QAM multiplexes alternating, sets written during decode, one commit held back
    task automatic test_alternate();
        int modes[4];
        int mode;

        load_case(case_name);
        modes = '{0, 0, 0, 0};
        for (int frame = 0; frame < frame_count; frame++) begin
            mode = frame_register(frame, REG_FRAME_MODE);
            if (mode >= 0)
                modes[mode & 3]++;
        end
        if (modes[0] == 0 || modes[1] == 0 || frame_count < 3)
            fail("the alternate case needs at least three frames of 16-QAM and 4-QAM");

        plan_frames(frame_count);
        arm_watchdog(100000.0);
        run_flow(frame_count, 1, 1);
        if (commits_held != 1)
            fail("the commit of frame 1 was not held back");
        if (sets_during_decode == 0)
            fail("no staging set was written while a frame decoded");
        say($sformatf("%0d of %0d staging sets written during a decode, %0d commits taken while a frame streamed, %0d fill checks",
                      sets_during_decode, frame_count, commits_during_output, fill_checks));
        check_end("alternate", frame_count);
        test_output_copy(frame_count);
    endtask

    // DR-15: frame N streams while frame N+1, of another modulation and other part
    // lengths, is committed and taken into the bank that N has just freed, and N's
    // bytes must still follow N's settings. The chip may open either bank when both
    // are free, so the run checks that N+1 went into N's.
    function automatic bit same_shape(input int first, input int second);
        return (frame_register(first, REG_FRAME_MODE) & 3) == (frame_register(second, REG_FRAME_MODE) & 3)
            || (frame_register(first, REG_LEVEL_0_STEPS_A) == frame_register(second, REG_LEVEL_0_STEPS_A)
                && frame_register(first, REG_LEVEL_0_STEPS_B) == frame_register(second, REG_LEVEL_0_STEPS_B));
    endfunction

    task automatic test_output_copy(input int decoded_before);
        int          streaming;
        int          next;
        int          bank;
        int          byte_at_commit;
        int          complete_before;
        logic [15:0] value;

        streaming = longest_frame();
        next      = -1;
        for (int frame = frame_count - 1; frame >= 0; frame--)
            if (!same_shape(streaming, frame))
                next = frame;
        if (next < 0) begin
            fail("the case has no frame that differs from its longest in modulation and part lengths");
            return;
        end
        say($sformatf("DR-15: frame %0d streams while frame %0d is committed", streaming, next));

        new_flow();
        flow_plan.delete();
        flow_plan.push_back(streaming);
        flow_plan.push_back(next);
        arm_watchdog(100000.0);
        complete_before = frames_complete;
        expect_status((16'h1 << STATUS_BANK0_BUSY) | (16'h1 << STATUS_BANK1_BUSY), 16'h0000, "DR-15: banks before frame N");

        // Frame N+1's set is written while N loads and decodes, and its start waits
        expect_queue.push_back(streaming);
        expect_queue.push_back(next);
        link_queue.push_back(streaming);
        link_queue.push_back(next);
        commit_frame(streaming);
        wait_staging_free();
        read_status(value);
        if (value[STATUS_BANK0_BUSY] == value[STATUS_BANK1_BUSY])
            fail($sformatf("DR-15: STATUS reads 0x%04h while frame N loads, not one bank busy", value));
        bank = value[STATUS_BANK1_BUSY] ? 1 : 0;
        write_frame_set(next);
        if (monitor_frame == streaming || frames_complete != complete_before)
            fail("DR-15: frame N was out before frame N+1's set was written");

        // Commit N+1 at N's first byte
        wait (monitor_frame == streaming);
        commits_started++;
        spi_write(REG_COMMAND, COMMAND_COMMIT);
        commit_outstanding = 1'b1;
        read_status(value);
        note_status(value);
        byte_at_commit = monitor_byte;
        if (monitor_frame != streaming)
            fail("DR-15: frame N had ended before the STATUS read after the commit");
        if (!value[STATUS_STAGING_FREE] || !value[STATUS_OUTPUT_ACTIVE])
            fail($sformatf("DR-15: STATUS reads 0x%04h, the commit was not taken while frame N streamed", value));
        if (!value[STATUS_BANK0_BUSY + bank] || value[STATUS_BANK0_BUSY + 1 - bank])
            fail($sformatf("DR-15: STATUS reads 0x%04h, frame N+1 is not in bank %0d that frame N freed", value, bank));
        say($sformatf("DR-15: frame N+1 taken into bank %0d with frame N at byte %0d of %0d", bank, byte_at_commit,
                      frame_bytes[streaming]));

        wait (expect_queue.size() == 0 && monitor_frame < 0);
        check_end("alternate after DR-15", decoded_before + 2);
    endtask

    // Bursts, skid and held commits, then a front end that ignores link_ready
    task automatic test_backpressure();
        int case_frames;
        int overflow_frame;

        load_case(case_name);
        case_frames = frame_count;
        link_bursts = 1'b1;
        plan_frames(case_frames);
        arm_watchdog(300000.0);
        run_flow(case_frames, 1, case_frames - 1);
        say($sformatf("%0d cells sent as skid, %0d fill checks, %0d held commits", skid_cells_sent, fill_checks, commits_held));
        if (fill_checks == 0)
            fail("link_ready was never checked against a filling FIFO");
        if (skid_cells_sent == 0)
            fail("no cell was sent after link_ready fell");
        check_end("backpressure", case_frames);
        add_small_frame(FIFO_CELLS + 1, overflow_frame);
        overflow_fifo(overflow_frame);
        check_end("backpressure after the overflow", case_frames + 1);
    endtask

    // A frame of 17 cells waits at the FIFO head for its commit while its cells
    // and then OVERFLOW_CELLS more arrive, whatever link_ready says. The frame
    // start sits in the head register and the FIFO holds the other 16, so the
    // frame is kept whole and every cell after it is lost. A FIFO one entry
    // short loses the frame's last cell, and one entry long keeps a cell that
    // the loader then discards (CELLS_DISCARDED).
    localparam int OVERFLOW_CELLS = 24;
    localparam real OVERFLOW_OUT_NS = 60000.0;

    task automatic overflow_fifo(input int frame);
        int  sent_before;
        real limit_ns;

        fill_watch_enabled = 1'b0;
        watchdog_ns        = $realtime + 300000.0;
        wait_ready_high(2000.0, "before the overflow");
        say("front end ignores link_ready");
        sent_before = forced_cells_sent;
        for (int n = 0; n < frame_cells[frame]; n++)
            forced_cells.push_back({n == 0, cell_words[frame_cell_first[frame] + n][15:0]});
        for (int n = 0; n < OVERFLOW_CELLS; n++)
            forced_cells.push_back({1'b0, 16'($urandom)});

        // A full FIFO holds link_ready low until the commit
        wait (forced_cells_sent - sent_before >= frame_cells[frame]);
        repeat (2)
            @(posedge link_clk);
        require_ready_low("with the FIFO full behind a frame start");
        wait (forced_cells.size() == 0);
        repeat (2)
            @(posedge link_clk);
        #(2000.0);
        expect_status(16'h007F, 16'h0003, "STATUS after cells arrived at a full FIFO");

        // The commit lets the frame through whole
        expect_queue.push_back(frame);
        commit_frame(frame);
        wait_ready_high(4000.0, "after the overflow");
        limit_ns = $realtime + OVERFLOW_OUT_NS;
        while (!(expect_queue.size() == 0 && monitor_frame < 0) && $realtime < limit_ns)
            #(1000.0);
        if (expect_queue.size() != 0 || monitor_frame >= 0)
            fail($sformatf("the %0d-cell frame behind the overflow was not out %0.0f ns after its commit", frame_cells[frame],
                           OVERFLOW_OUT_NS));
        expect_status(16'h0066, 16'h0002, "STATUS after the frame behind the overflow");
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);
    endtask

    // LINK_RESET while a frame decodes, the next loads and a commit is pending
    task automatic test_reset_link();
        int plan[4];
        int stray_before;

        // Frame 0 should be one with a long decode, such as a 64-QAM frame
        load_case(case_name);
        if (second_case_name != "")
            load_case(second_case_name);
        for (int n = 0; n < 4; n++)
            plan[n] = n % frame_count;
        flow_plan.delete();
        for (int n = 0; n < 4; n++)
            flow_plan.push_back(plan[n]);
        arm_watchdog(200000.0);

        // Frame 0 pauses halfway until frame 1 is committed, so that it still decodes when
        // frame 1 pauses a third of the way and frame 2's commit waits
        expect_queue.push_back(plan[0]);
        link_queue.push_back(plan[0]);
        link_queue.push_back(plan[1]);
        link_starts_sent   = 0;
        pause_after_starts = 1;
        pause_at_cell      = frame_cells[plan[0]] / 2;
        commit_frame(plan[0]);
        wait_staging_free();
        commit_frame(plan[1]);
        wait (link_paused);
        pause_after_starts = 2;
        pause_at_cell      = frame_cells[plan[1]] / 3;
        link_paused        = 1'b0;
        wait_staging_free();
        commit_frame(plan[2]);
        wait (link_paused);
        if (frames_complete != 0)
            fail("frame 0 was out before LINK_RESET; no loaded frame met the reset");

        // Link reset in the middle of frame 1
        say($sformatf("LINK_RESET at cell %0d of frame 1", link_cell));
        spi_write(REG_RESET_CONTROL, LINK_RESET);
        require_ready_low("in LINK_RESET");
        link_abort  = 1'b1;
        link_paused = 1'b0;
        expect_status(16'h000F, 16'h000D, "STATUS in LINK_RESET");
        spi_expect(REG_RESET_CONTROL, 16'hFFFF, LINK_RESET, "RESET_CONTROL in LINK_RESET");
        #(2000.0);

        // Leave reset: an SPI read and stray cells in the first cycles after
        say("LINK_RESET cleared");
        stray_before        = stray_cells_sent;
        stray_on_next_write = 1'b1;
        spi_write(REG_RESET_CONTROL, 16'h0000);
        expect_status(16'h000F, 16'h000D, "first SPI read after LINK_RESET");
        spi_expect(REG_RESET_CONTROL, 16'hFFFF, 16'h0000, "RESET_CONTROL after LINK_RESET");
        require_ready_low("after LINK_RESET, before a commit");
        check_stray_cells_lost("LINK_RESET", stray_before);

        // Frame 0 still comes out exactly, frame 1 not at all
        wait (frames_complete >= 1);
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);

        // Frames 2 and 3; frame 3's start waits while its set is written
        new_flow();
        expect_queue.push_back(plan[2]);
        expect_queue.push_back(plan[3]);
        link_queue.push_back(plan[2]);
        link_queue.push_back(plan[3]);
        commit_frame(plan[2]);
        wait_ready_high(2000.0, "after LINK_RESET");
        wait_staging_free();
        commit_frame(plan[3]);
        wait (frames_complete >= 3);
        check_end("reset_link", 3);
    endtask

    // DECODE_RESET in mid-decode, then in mid-output
    task automatic test_reset_decode();
        int plan[6];
        int complete_before;
        int stray_before;

        // Frames 0 and 1 meet the first reset; frame 3 streams at the second while frame 4 waits
        load_case(case_name);
        plan[3] = longest_frame();
        plan[0] = 0;
        plan[1] = 1 % frame_count;
        plan[2] = (plan[3] + frame_count - 1) % frame_count;
        plan[4] = (plan[3] + 1) % frame_count;
        plan[5] = 0;
        if (frame_bytes[plan[3]] < 200)
            fail($sformatf("the case's longest frame has %0d bytes, too few to reset in mid-output", frame_bytes[plan[3]]));
        flow_plan.delete();
        for (int n = 0; n < 6; n++)
            flow_plan.push_back(plan[n]);
        arm_watchdog(300000.0);

        // Mid-decode: frame 0 decodes, frame 1 loads. Frame 0 pauses halfway until frame 1 is
        // committed, so that the reset lands early in frame 0's decode.
        link_starts_sent   = 0;
        pause_after_starts = 1;
        pause_at_cell      = frame_cells[plan[0]] / 2;
        link_queue.push_back(plan[0]);
        link_queue.push_back(plan[1]);
        commit_frame(plan[0]);
        wait_staging_free();
        commit_frame(plan[1]);
        link_paused = 1'b0;
        wait_status_bit(STATUS_DECODING, 1'b1);
        say("DECODE_RESET in mid-decode");
        begin_reset_window();
        spi_write(REG_RESET_CONTROL, DECODE_RESET);
        require_ready_low("in DECODE_RESET");
        require_out_valid_low("in DECODE_RESET");
        link_abort = 1'b1;
        expect_status(16'h0787, 16'h0005, "STATUS in DECODE_RESET in mid-decode");
        #(2000.0);
        stray_before        = stray_cells_sent;
        stray_on_next_write = 1'b1;
        spi_write(REG_RESET_CONTROL, 16'h0000);
        expect_status(16'h0207, 16'h0005, "first SPI read after DECODE_RESET");
        require_ready_low("after DECODE_RESET, before a commit");
        check_stray_cells_lost("DECODE_RESET in mid-decode", stray_before);
        expect_out_valid_low = 1'b0;
        end_reset_window();
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);

        // Mid-output: frame 2 comes out, frame 3 streams, frame 4 loads or waits. Frame 3 pauses
        // early until frame 4 is committed, so that it comes out after that.
        new_flow();
        complete_before    = frames_complete;
        pause_after_starts = 2;
        pause_at_cell      = 8;
        expect_queue.push_back(plan[2]);
        expect_queue.push_back(plan[3]);
        link_queue.push_back(plan[2]);
        link_queue.push_back(plan[3]);
        link_queue.push_back(plan[4]);
        commit_frame(plan[2]);
        wait_ready_high(2000.0, "after DECODE_RESET");
        wait_staging_free();
        commit_frame(plan[3]);
        wait_staging_free();
        commit_frame(plan[4]);
        link_paused = 1'b0;
        wait (frames_complete - complete_before == 1 && monitor_frame == plan[3] && monitor_byte >= 8);
        say("DECODE_RESET in mid-output");
        abort_allowed = 1'b1;
        begin_reset_window();
        spi_write(REG_RESET_CONTROL, DECODE_RESET);
        require_out_valid_low("in DECODE_RESET in mid-output");
        require_ready_low("in DECODE_RESET in mid-output");
        link_abort = 1'b1;
        link_queue.delete();
        if (frames_complete - complete_before != 1)
            fail("frame 3 ended before DECODE_RESET landed");
        monitor_abort();
        if (frames_aborted != 1)
            fail("frame 3 was not cut off by DECODE_RESET");
        expect_status(16'h0787, 16'h0005, "STATUS in DECODE_RESET in mid-output");
        #(2000.0);
        stray_before        = stray_cells_sent;
        stray_on_next_write = 1'b1;
        spi_write(REG_RESET_CONTROL, 16'h0000);
        expect_status(16'h0207, 16'h0005, "first SPI read after the second DECODE_RESET");
        require_ready_low("after DECODE_RESET, before a commit");
        check_stray_cells_lost("DECODE_RESET in mid-output", stray_before);
        abort_allowed        = 1'b0;
        expect_out_valid_low = 1'b0;
        end_reset_window();
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);

        // Frame 5 decodes exactly
        new_flow();
        expect_queue.push_back(plan[5]);
        link_queue.push_back(plan[5]);
        commit_frame(plan[5]);
        wait_ready_high(2000.0, "after the second DECODE_RESET");
        wait (frames_complete - complete_before >= 2);
        check_end("reset_decode", 2);

        reset_chip_in_traffic(plan[3], plan[4]);
    endtask

    // rst_n while one frame decodes and the model's short frame loads, with stray
    // cells in the first link cycles after it, then two frames decoded exactly
    task automatic reset_chip_in_traffic(input int decoding_frame, input int last_frame);
        int          loading_frame;
        int          complete_before;
        logic [15:0] value;

        load_case("short");
        loading_frame = frame_count - 1;
        new_flow();
        flow_plan.delete();
        flow_plan.push_back(decoding_frame);
        flow_plan.push_back(loading_frame);
        flow_plan.push_back(loading_frame);
        flow_plan.push_back(last_frame);
        arm_watchdog(100000.0);

        // The short frame's start waits while its set is written, then it pauses a third of the way
        complete_before    = frames_complete;
        pause_after_starts = 2;
        pause_at_cell      = frame_cells[loading_frame] / 3;
        link_queue.push_back(decoding_frame);
        link_queue.push_back(loading_frame);
        commit_frame(decoding_frame);
        wait_staging_free();
        commit_frame(loading_frame);
        wait (link_paused);
        read_status(value);
        if (!value[STATUS_DECODING] || !value[STATUS_BANK0_BUSY] || !value[STATUS_BANK1_BUSY] || value[STATUS_OUTPUT_ACTIVE]
            || monitor_frame >= 0)
            fail($sformatf("STATUS reads 0x%04h before rst_n, not one frame decoding and one loading", value));

        say("rst_n with one frame decoding and one loading");
        link_abort  = 1'b1;
        link_paused = 1'b0;
        chip_reset(1'b1);
        spi_expect(REG_FRAMES_DECODED, 16'hFFFF, 16'h0000, "FRAMES_DECODED after rst_n in mid-traffic");
        if (frames_complete != complete_before)
            fail("a frame came out across rst_n");

        // Traffic again: the short frame, then a case frame whose commit is held
        flow_plan.delete();
        flow_plan.push_back(loading_frame);
        flow_plan.push_back(last_frame);
        run_flow(2, 1, 1);
        check_end("reset_decode after rst_n", 2);
    endtask

    // Memory BIST over the TAP with the engines idle, then in mid-decode
    task automatic test_bist();
        real         start_ns;
        logic [14:0] value;
        int          idle_cycles;

        load_case(case_name);
        plan_frames(3);
        arm_watchdog(2000000.0);
        @(negedge tck);
        tdo_check_enabled = 1'b1;
        tap_reset();
        tap_mbist_status(value);
        if (value !== 15'h0000)
            fail($sformatf("MBIST_STATUS reads 0x%04h after reset", value));

        // Engines idle
        begin_reset_window();
        tap_mbist_start(start_ns);
        expect_status(16'h1 << STATUS_MBIST_RUNNING, 16'h1 << STATUS_MBIST_RUNNING, "STATUS in BIST with the engines idle");
        require_ready_low("in BIST");
        tap_mbist_wait(start_ns, "BIST with the engines idle", 15'h0000, 15'h0000);
        idle_cycles = mbist_cycles;
        expect_status(16'h0FFE, 16'h0000, "STATUS after BIST with the engines idle");
        end_reset_window();

        // A frame after BIST
        flow_plan.delete();
        flow_plan.push_back(0);
        run_flow(1, 1, 0);

        // BIST in mid-decode
        link_queue.push_back(1 % frame_count);
        commit_frame(1 % frame_count);
        wait_status_bit(STATUS_DECODING, 1'b1);
        say("BIST in mid-decode");
        begin_reset_window();
        tap_mbist_start(start_ns);
        require_ready_low("in BIST started in mid-decode");
        require_out_valid_low("in BIST started in mid-decode");
        expect_status(16'h1 << STATUS_MBIST_RUNNING, 16'h1 << STATUS_MBIST_RUNNING, "STATUS in BIST in mid-decode");
        tap_mbist_wait(start_ns, "BIST in mid-decode", 15'h0000, 15'h0000);
        expect_status(16'h0E04, 16'h0004, "STATUS after BIST in mid-decode");
        expect_out_valid_low = 1'b0;
        end_reset_window();
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);

        // A frame after that
        flow_plan.delete();
        flow_plan.push_back(2 % frame_count);
        run_flow(1, 1, 0);
        check_end("bist", 2);
        $display("FIGURE mbist_cycles %0d", idle_cycles);

        reset_in_bist();
        decode_reset_in_bist();
    endtask

    // rst_n in memory BIST, twice, each time followed by a frame. The engines'
    // own BIST takes 2,567 cycles, so the first reset comes after it has ended
    // and the second while it runs. The engines' clocks then stop with the
    // reset and start again only for the 16-QAM frame that follows, which both
    // engines decode. 600 cycles leave time for the STATUS read in BIST.
    task automatic reset_in_bist();
        real         start_ns;
        logic [14:0] value;
        int          cycles;
        int          low_cycles;
        string       context_text;

        load_case("qam16");
        for (int round = 0; round < 2; round++) begin
            cycles       = (round == 0) ? $urandom_range(9300, 3000) : $urandom_range(2400, 600);
            low_cycles   = $urandom_range(49, 10);
            context_text = $sformatf("rst_n %0d cycles into BIST", cycles);
            flow_plan.delete();
            flow_plan.push_back((round == 0) ? 0 : frame_count - 2);
            arm_watchdog(200000.0);

            // BIST from Run-Test/Idle
            begin_reset_window();
            tap_mbist_start(start_ns);
            require_ready_low("in BIST before rst_n");
            expect_status(16'h1 << STATUS_MBIST_RUNNING, 16'h1 << STATUS_MBIST_RUNNING, {"STATUS before ", context_text});

            // rst_n for 10 to 50 cycles, with tms high so that the TAP stays in Test-Logic-Reset
            #(start_ns + cycles * clk_period_ns - $realtime);
            say($sformatf("%s, low for %0d cycles", context_text, low_cycles));
            monitor_enabled = 1'b0;
            tms             = 1'b1;
            rst_n           = 1'b0;
            #(low_cycles * clk_period_ns);
            check_ports_in_reset();
            @(negedge clk);
            rst_n           = 1'b1;
            monitor_enabled = 1'b1;

            // An SPI read in the first cycles after release
            repeat (2)
                @(posedge clk);
            #(1.0);
            spi_expect(REG_CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, {"first SPI read after ", context_text});
            expect_status(16'hFFFF, 16'h0001, {"STATUS after ", context_text});
            require_ready_low({"after ", context_text, ", before a commit"});
            end_reset_window();
            new_flow();

            // BIST stopped with its result cleared
            @(negedge tck);
            tap_move(1'b0);
            tap_mbist_status(value);
            if (value !== 15'h0000)
                fail($sformatf("MBIST_STATUS reads 0x%04h after %s", value, context_text));

            // A frame decoded exactly
            run_flow(1, 1, 0);
            check_end(context_text, 1);
        end
    endtask

    // DECODE_RESET, alone or with LINK_RESET, while the engines' own BIST runs,
    // then a frame with the SRAM models' checks on. The reset stops that BIST,
    // so fail and the fail bits of engines 0 and 1 read 1 when memory BIST ends.
    task automatic decode_reset_in_bist();
        real         start_ns;
        real         write_ns;
        int          cycles;
        int          held_cycles;
        logic [15:0] reset_bits;
        logic [14:0] expected;
        logic [14:0] ignored;
        string       context_text;

        cycles       = $urandom_range(1500, 300);
        held_cycles  = $urandom_range(400, 20);
        reset_bits   = $urandom_range(1, 0) ? (DECODE_RESET | LINK_RESET) : DECODE_RESET;
        context_text = $sformatf("RESET_CONTROL 0x%04h %0d cycles into BIST", reset_bits, cycles);
        flow_plan.delete();
        flow_plan.push_back(1 % frame_count);
        arm_watchdog(200000.0);

        // BIST from Run-Test/Idle
        @(negedge tck);
        begin_reset_window();
        tap_mbist_start(start_ns);
        require_ready_low("in BIST before DECODE_RESET");

        // The write lands as chip select rises, 24 SPI clocks after it starts
        write_ns = start_ns + cycles * clk_period_ns - 48.0 * SPI_HALF_NS;
        if (write_ns > $realtime)
            #(write_ns - $realtime);
        say($sformatf("%s, held for %0d cycles", context_text, held_cycles));
        spi_write(REG_RESET_CONTROL, reset_bits);
        cycles = $rtoi(($realtime - start_ns) / clk_period_ns);
        if (cycles >= ENGINE_BIST_CYCLES)
            fail($sformatf("%s: the write landed %0d cycles into BIST, after the engines' own BIST", context_text,
                           cycles));
        require_ready_low({"in ", context_text});
        #(held_cycles * clk_period_ns);
        spi_write(REG_RESET_CONTROL, 16'h0000);

        // BIST ends with the engines' fail bits set; engine 2 may not be built
        expected = 15'h3002;
        ignored  = 15'h4000;
        tap_mbist_wait(start_ns, context_text, expected, ignored);
        expect_status(16'h0FFE, 16'h0000, {"STATUS after ", context_text});
        require_ready_low({"after ", context_text, ", before a commit"});
        end_reset_window();
        new_flow();

        // A frame decoded exactly, the second since rst_n
        run_flow(1, 1, 0);
        check_end(context_text, 2);
    endtask

    // TAP: IDCODE, IR capture, BYPASS and unknown codes, Test-Logic-Reset, rst_n
    task automatic check_idcode(input string context_text);
        logic [63:0] pattern;
        logic [63:0] captured;

        // 32 bits of IDCODE, then the first bits shifted in
        pattern = {32'h0, 32'($urandom)};
        tap_shift_dr(pattern, 40, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", context_text, captured[31:0], IDCODE_VALUE));
        if (captured[39:32] !== pattern[7:0])
            fail($sformatf("%s: the IDCODE register is not 32 bits long", context_text));
    endtask

    task automatic check_bypass(input logic [3:0] code, input string context_text);
        logic [3:0]  captured_ir;
        logic [63:0] pattern;
        logic [63:0] captured;

        tap_shift_ir(code, captured_ir);
        if (captured_ir !== IR_CAPTURE)
            fail($sformatf("%s: IR captures %b, expected %b", context_text, captured_ir, IR_CAPTURE));
        pattern = {32'($urandom), 32'($urandom)};
        tap_shift_dr(pattern, 24, captured);
        if (captured[0] !== 1'b0 || captured[23:1] !== pattern[22:0])
            fail($sformatf("%s: code %b does not give a one-bit BYPASS (in 0x%06h, out 0x%06h)", context_text, code,
                           pattern[23:0], captured[23:0]));
    endtask

    // Scans that stop in Pause-IR and Pause-DR, and scans with nothing shifted.
    // An IR scan with nothing shifted loads the capture value 0101, which has no
    // instruction and so selects BYPASS.
    task automatic check_tap_pauses();
        logic [3:0]  captured_ir;
        logic [63:0] pattern;
        logic [63:0] captured;

        // IDCODE loaded over BYPASS through Pause-IR, then read through Pause-DR
        tap_shift_ir(IR_BYPASS, captured_ir);
        tap_scan_paused(1'b1, {60'h0, IR_IDCODE}, 4, 2, 3, captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("IR captures %b in a scan through Pause-IR, expected %b", captured[3:0], IR_CAPTURE));
        pattern = {32'h0, 32'($urandom)};
        tap_scan_paused(1'b0, pattern, 40, 13, 2, captured);
        if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== pattern[7:0])
            fail($sformatf("a scan through Pause-DR reads 0x%010h, expected IDCODE 0x%08h and then 0x%02h", captured[39:0],
                           IDCODE_VALUE, pattern[7:0]));

        // Empty scans
        tap_scan_empty(1'b1);
        pattern = {32'($urandom), 32'($urandom)};
        tap_shift_dr(pattern, 24, captured);
        if (captured[0] !== 1'b0 || captured[23:1] !== pattern[22:0])
            fail($sformatf("an IR scan with nothing shifted does not select BYPASS (in 0x%06h, out 0x%06h)", pattern[23:0],
                           captured[23:0]));

        tap_shift_ir(IR_IDCODE, captured_ir);
        tap_scan_empty(1'b0);
        check_idcode("IDCODE after a DR scan with nothing shifted");
    endtask

    task automatic test_jtag();
        logic [3:0]  captured_ir;
        logic [63:0] captured;
        logic [63:0] pattern;
        logic [14:0] status;

        watchdog_ns = $realtime + 1000000.0;
        @(negedge tck);
        tdo_check_enabled = 1'b1;

        // IDCODE after rst_n
        tap_move(1'b0);
        check_idcode("IDCODE after rst_n");

        // IR capture and BYPASS
        check_bypass(IR_BYPASS, "BYPASS");

        // Every code without an instruction selects BYPASS
        for (int code = 0; code < 16; code++)
            if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS && code != IR_BYPASS)
                check_bypass(4'(code), $sformatf("code %b", 4'(code)));

        // IDCODE by instruction
        tap_shift_ir(IR_IDCODE, captured_ir);
        check_idcode("IDCODE instruction");

        // Pause states and empty scans
        check_tap_pauses();

        // MBIST_STATUS is 15 bits and clear after reset
        tap_shift_ir(IR_MBIST_STATUS, captured_ir);
        pattern = {32'h0, 32'($urandom)};
        tap_shift_dr(pattern, 20, captured);
        if (captured[14:0] !== 15'h0000 || captured[19:15] !== pattern[4:0])
            fail($sformatf("MBIST_STATUS shifts out 0x%05h, expected 15 zero bits then the input", captured[19:0]));

        // MBIST_CTRL is one bit; the last bit shifted in is 0, so nothing starts
        tap_shift_ir(IR_MBIST_CTRL, captured_ir);
        pattern = {32'h0, 32'($urandom) & 32'h0000_7FFF};
        tap_shift_dr(pattern, 16, captured);
        if (captured[15:1] !== pattern[14:0])
            fail($sformatf("MBIST_CTRL is not one bit long (in 0x%04h, out 0x%04h)", pattern[15:0], captured[15:0]));
        expect_status(16'h1 << STATUS_MBIST_RUNNING, 16'h0000, "STATUS after a 0 in MBIST_CTRL");

        // Memory BIST finds the faults that the run gives the SRAM models
        check_mbist_faults();

        // Test-Logic-Reset selects IDCODE
        check_bypass(IR_BYPASS, "BYPASS before Test-Logic-Reset");
        tap_reset();
        check_idcode("IDCODE after Test-Logic-Reset");

        // rst_n resets the TAP too
        check_bypass(IR_BYPASS, "BYPASS before rst_n");
        tms = 1'b1;
        chip_reset();
        @(negedge tck);
        tap_move(1'b0);
        check_idcode("IDCODE after a second rst_n");

        // rst_n clears the BIST result
        tap_mbist_status(status);
        if (status !== 15'h0000)
            fail($sformatf("MBIST_STATUS reads 0x%04h after rst_n", status));

        // The output port registers' clock in test mode
        test_test_mode_clock();
    endtask

    // MBIST_STATUS bits of a list of faulty SRAM copies, named UNIT.COPY
    function automatic logic [14:0] fault_bits(input string list);
        logic [14:0] bits;
        string       item;
        int          dot;
        int          copy;

        bits = '0;
        list = {list, ","};
        item = "";
        for (int i = 0; i < list.len(); i++) begin
            if (list[i] != ",") begin
                item = {item, list.substr(i, i)};
                continue;
            end
            dot = -1;
            for (int j = 0; j < item.len(); j++)
                if (item[j] == ".")
                    dot = j;
            copy = (dot > 0) ? item.substr(dot + 1, item.len() - 1).atoi() : -1;
            if (dot > 0 && item.substr(0, dot - 1) == "cell_store" && copy >= 0 && copy < 4)
                bits[2 + copy] = 1'b1;
            else if (dot > 0 && item.substr(0, dot - 1) == "metric_store" && copy >= 0 && copy < 3)
                bits[6 + copy] = 1'b1;
            else if (dot > 0 && item.substr(0, dot - 1) == "decision_store" && copy >= 0 && copy < 3)
                bits[9 + copy] = 1'b1;
            else
                return 15'h7FFF;
            item = "";
        end
        return bits;
    endfunction

    // +sram_stuck puts a fault into every survivor SRAM. Engines 0 and 1 are
    // always built and engine 2 may not be, so its bit is not checked then.
    task automatic check_mbist_faults();
        logic [14:0] expected;
        logic [14:0] ignored;
        string       list;
        real         start_ns;

        expected = '0;
        ignored  = '0;
        if ($value$plusargs("sram_stuck_zero=%s", list))
            expected |= fault_bits(list);
        if ($value$plusargs("sram_coupling=%s", list))
            expected |= fault_bits(list);
        if ($test$plusargs("sram_stuck=")) begin
            expected[13:12] = 2'b11;
            ignored[14]     = 1'b1;
        end
        if (expected == 15'h7FFF)
            fail("a fault plusarg names no SRAM of the chip");
        if (expected != '0)
            expected[1] = 1'b1;
        say($sformatf("memory BIST, fail bits 0x%04h expected", expected));

        begin_reset_window();
        tap_mbist_start(start_ns);
        require_ready_low("in BIST");
        tap_mbist_wait(start_ns, "BIST with faults", expected, ignored);
        expect_status(16'h0FFE, 16'h0000, "STATUS after BIST with faults");
        expect_ready_low = 1'b0;
        end_reset_window();
    endtask

    // SPI registers: reset values, access rules, commit and the path reset bits
    function automatic logic [15:0] staging_mask(input int address);
        if (address == 'h10)
            return 16'h007F;
        if (address == 'h11 || address == 'h12)
            return 16'h3FFF;
        if (address == 'h13 || address == 'h14)
            return 16'h01FF;
        if (address >= 'h20 && address < 'h50 && (address & 'hF) <= 9)
            case (address & 'hF)
                0:       return 16'h0003;
                1, 2:    return 16'h3FFF;
                3, 9:    return 16'h00FF;
                default: return 16'hFFFF;
            endcase
        return 16'h0000;
    endfunction

    logic [15:0] staging_value [0:127];
    logic [6:0]  unlisted_addresses [9] = '{7'h05, 7'h0F, 7'h15, 7'h1F, 7'h2A, 7'h3F, 7'h4A, 7'h50, 7'h7F};

    task automatic check_staging(input string context_text);
        for (int address = 'h10; address < 'h50; address++)
            if (staging_mask(address) != 16'h0000)
                spi_expect(7'(address), 16'hFFFF, staging_value[address] & staging_mask(address),
                           $sformatf("%s: staging register 0x%02h", context_text, address));
    endtask

    task automatic test_registers();
        logic [15:0] value;
        logic [15:0] unused;

        watchdog_ns = $realtime + 2000000.0;

        // Reset values, and zero at every address without a register
        for (int address = 0; address < 128; address++) begin
            if (address == REG_COMMAND)
                continue;
            spi_read(7'(address), value);
            case (address)
                REG_CHIP_ID: if (value !== CHIP_ID_VALUE) fail($sformatf("CHIP_ID reads 0x%04h", value));
                REG_STATUS:  if (value !== 16'h0001) fail($sformatf("STATUS reads 0x%04h after reset", value));
                default:     if (value !== 16'h0000) fail($sformatf("register 0x%02h reads 0x%04h after reset", address, value));
            endcase
        end

        // Staging set: written bits read back
        for (int address = 0; address < 128; address++) begin
            staging_value[address] = 16'($urandom);
            if (staging_mask(address) != 16'h0000)
                spi_write(7'(address), staging_value[address]);
        end
        check_staging("written");

        // Read-only and unlisted addresses ignore writes
        spi_write(REG_CHIP_ID, 16'h0000);
        spi_write(REG_STATUS, 16'hFFFF);
        spi_write(REG_FRAMES_DECODED, 16'hFFFF);
        foreach (unlisted_addresses[i]) begin
            spi_write(unlisted_addresses[i], 16'hFFFF);
            spi_expect(unlisted_addresses[i], 16'hFFFF, 16'h0000,
                       $sformatf("unlisted address 0x%02h after a write", unlisted_addresses[i]));
        end
        spi_expect(REG_CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "CHIP_ID after a write");
        expect_status(16'hFFFF, 16'h0001, "STATUS after a write");
        spi_expect(REG_FRAMES_DECODED, 16'hFFFF, 16'h0000, "FRAMES_DECODED after a write");
        check_staging("after writes elsewhere");

        // A transaction cut short writes nothing; bits after the 24th are ignored
        spi_transfer(1'b0, REG_FRAME_MODE, ~staging_value['h10], 23, unused);
        spi_expect(REG_FRAME_MODE, 16'hFFFF, staging_value['h10] & 16'h007F, "FRAME_MODE after a cut-short write");
        staging_value['h11] = 16'h1234;
        spi_transfer(1'b0, REG_CELLS, 16'h1234, 32, unused);
        spi_expect(REG_CELLS, 16'hFFFF, 16'h1234, "CELLS after a 32-bit write");

        // Commit: the staging set is pending and link_ready rises
        spi_write(REG_COMMAND, COMMAND_COMMIT);
        expect_status(16'h007F, 16'h0000, "STATUS with a commit pending");
        wait_ready_high(2000.0, "first commit");

        // Writes and commits while pending are rejected
        spi_write(REG_FRAME_MODE, ~staging_value['h10]);
        spi_expect(REG_FRAME_MODE, 16'hFFFF, staging_value['h10] & 16'h007F, "FRAME_MODE written while pending");
        expect_status(16'h007F, 16'h0010, "STATUS after a staging write while pending");
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);
        expect_status(16'h007F, 16'h0000, "STATUS after CLEAR_STATUS");
        spi_write(REG_COMMAND, COMMAND_COMMIT);
        expect_status(16'h007F, 16'h0010, "STATUS after a second commit");
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);

        // LINK_RESET cancels the commit and holds link_ready low
        spi_write(REG_RESET_CONTROL, LINK_RESET);
        spi_expect(REG_RESET_CONTROL, 16'hFFFF, LINK_RESET, "RESET_CONTROL with LINK_RESET");
        require_ready_low("in LINK_RESET");
        expect_status(16'h007F, 16'h0009, "STATUS after LINK_RESET cancelled a commit");
        begin_reset_window();
        spi_write(REG_RESET_CONTROL, 16'hFFFF);
        spi_expect(REG_RESET_CONTROL, 16'hFFFF, 16'h0003, "RESET_CONTROL written with all ones");
        spi_write(REG_RESET_CONTROL, 16'h0000);
        spi_expect(REG_RESET_CONTROL, 16'hFFFF, 16'h0000, "RESET_CONTROL cleared");
        end_reset_window();
        #(2000.0);
        check_staging("after the path resets");
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);
        expect_status(16'hFFFF, 16'h0001, "STATUS after CLEAR_STATUS");

        // DECODE_RESET cancels a commit as well
        require_ready_low("after the path resets, before a commit");
        spi_write(REG_COMMAND, COMMAND_COMMIT);
        wait_ready_high(2000.0, "second commit");
        begin_reset_window();
        spi_write(REG_RESET_CONTROL, DECODE_RESET);
        require_ready_low("in DECODE_RESET");
        expect_status(16'h007F, 16'h0009, "STATUS after DECODE_RESET cancelled a commit");
        spi_write(REG_RESET_CONTROL, 16'h0000);
        end_reset_window();
        #(2000.0);
        spi_write(REG_COMMAND, COMMAND_CLEAR_STATUS);
        expect_status(16'hFFFF, 16'h0001, "STATUS at the end");
        spi_expect(REG_FRAMES_DECODED, 16'hFFFF, 16'h0000, "FRAMES_DECODED at the end");
        check_staging("at the end");
        test_spi_across_reset();
    endtask

    // SPI writes begun while rst_n is low must write nothing. The first is a
    // whole write of PATTERN_A_LOW of level 0, released 300 ns before its
    // first rising edge of spi_sck. The others are 27-bit transfers released
    // 40 ns before the first, second and third edge; counted from the second,
    // third or fourth bit they would write CELLS, PERIODS of level 0 and
    // PATTERN_A_HIGH of level 2. Each is followed by a transaction that
    // starts as soon as the gap allows, which must be answered.
    localparam logic [26:0] ACROSS_RESET_WORD = 27'h475BD7;
    localparam logic [6:0]  ACROSS_RESET_ADDRESSES [5] = '{7'h11, 7'h23, 7'h24, 7'h47, 7'h08};

    task automatic reset_with_spi_write(input logic [26:0] word, input int length, input real release_ns,
                                        input real first_edge_ns, input string context_text);
        monitor_enabled = 1'b0;
        begin_reset_window();
        rst_n = 1'b0;
        repeat (10)
            @(posedge clk);
        spi_write_across_reset(word, length, release_ns, first_edge_ns);
        monitor_enabled = 1'b1;
        end_reset_window();
        new_flow();
        foreach (ACROSS_RESET_ADDRESSES[i])
            spi_expect(ACROSS_RESET_ADDRESSES[i], 16'hFFFF, 16'h0000,
                       $sformatf("%s: register 0x%02h", context_text, ACROSS_RESET_ADDRESSES[i]));
        expect_status(16'hFFFF, 16'h0001, {context_text, ": STATUS"});
    endtask

    task automatic test_spi_across_reset();
        reset_with_spi_write(27'(24'h24637A), 24, 50.0, 350.0, "write begun in reset");
        for (int edge_index = 0; edge_index < 3; edge_index++)
            reset_with_spi_write(ACROSS_RESET_WORD, 27, 60.0 + 100.0 * edge_index, 100.0,
                                 $sformatf("27-bit write released before rising edge %0d", edge_index + 1));
    endtask

    // In test mode the output port registers and out_clk run on clk, here
    // with scan_en low as in capture. Out of test mode out_clk is clk divided
    // by four again. Shift is left out, since on a netlist it would scramble
    // every flop of the chains.
    task automatic expect_out_clk_follows_clk(input string context_text);
        int misses;
        misses = 0;
        repeat (4)
            @(posedge clk);
        repeat (16) begin
            @(posedge clk);
            #(0.3 * clk_period_ns);
            if (out_clk !== 1'b1)
                misses++;
            @(negedge clk);
            #(0.3 * clk_period_ns);
            if (out_clk !== 1'b0)
                misses++;
        end
        if (misses != 0)
            fail($sformatf("%s: out_clk did not follow clk in %0d of 32 half cycles", context_text, misses));
    endtask

    task automatic test_test_mode_clock();
        real rise_ns;
        real core_cycles;

        monitor_enabled = 1'b0;
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b0;
        expect_out_clk_follows_clk("test_mode high, scan_en low");
        @(negedge clk);
        test_mode = 1'b0;

        // Four core cycles an out_clk cycle once test mode is off. The mux
        // may pass a short pulse as test_mode falls, so a few cycles go first.
        repeat (3)
            @(posedge out_clk);
        rise_ns = $realtime;
        @(posedge out_clk);
        core_cycles = ($realtime - rise_ns) / clk_period_ns;
        if (core_cycles < 3.99 || core_cycles > 4.01)
            fail($sformatf("out_clk period is %0.2f core cycles after test mode, not 4", core_cycles));
        chip_reset();
    endtask

    // Main sequence
    initial begin : main
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        tck       = 1'b0;
        tms       = 1'b1;
        tdi       = 1'b0;

        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 9.708;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name;
        if (!$value$plusargs("case2=%s", second_case_name))
            second_case_name = "";
        void'($urandom(seed));
        $display("test %s, case %s %s, seed %0d, clk period %0.3f ns", test_name, case_name, second_case_name, seed,
                 clk_period_ns);

        watchdog_ns        = 100000.0;
        fill_watch_enabled = 1'b1;

        // tck runs through rst_n in the runs that use the TAP, since its reset releases on tck
        if (test_name == "jtag" || test_name == "bist")
            tap_start_clock();
        chip_reset();

        case (test_name)
            "workload":     test_workload();
            "qam":          test_frames("qam");
            "alternate":    test_alternate();
            "parts":        test_frames("parts");
            "adversarial":  test_frames("adversarial");
            "skip":         test_frames("skip");
            "backpressure": test_backpressure();
            "reset_link":   test_reset_link();
            "reset_decode": test_reset_decode();
            "bist":         test_bist();
            "jtag":         test_jtag();
            "registers":    test_registers();
            default:        fail($sformatf("no test named %s", test_name));
        endcase

        finish_run();
    end

endmodule
