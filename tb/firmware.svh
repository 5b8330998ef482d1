// Firmware: for each frame, wait for STAGING_FREE, write the staging set and commit it

localparam int  HOLD_LOW_EDGES = 16;
localparam real HOLD_LIMIT_NS  = 20000.0;

bit  commit_outstanding;
int  commits_during_output;
int  commits_held;
int  sets_during_decode;
logic [15:0] last_status;

// A commit is taken when STAGING_FREE returns; note whether a frame was streaming then
task automatic note_status(input logic [15:0] value);
    last_status = value;
    if (commit_outstanding && value[STATUS_STAGING_FREE]) begin
        commit_outstanding = 1'b0;
        if (monitor_frame >= 0)
            commits_during_output++;
    end
endtask

task automatic wait_staging_free();
    wait_status_bit(STATUS_STAGING_FREE, 1'b1);
endtask

// The bench commits by itself, exactly once a frame
// A STATUS read halfway through the set tells whether the writes met a decode.
task automatic write_frame_set(input int frame);
    logic [31:0] word;
    logic [15:0] halfway;
    bit          decoding_seen;

    decoding_seen = last_status[STATUS_DECODING];
    for (int i = 0; i < frame_reg_count[frame]; i++) begin
        word = reg_words[frame_reg_first[frame] + i][31:0];
        if (word[31:23] != '0)
            fail($sformatf("frame %0d: register write 0x%08h names no register", frame, word));
        else if (word[22:16] != REG_COMMAND && word[22:16] != REG_RESET_CONTROL)
            spi_write(word[22:16], word[15:0]);
        if (i == frame_reg_count[frame] / 2) begin
            read_status(halfway);
            note_status(halfway);
            decoding_seen |= halfway[STATUS_DECODING];
        end
    end
    if (decoding_seen)
        sets_during_decode++;
endtask

task automatic commit_frame(input int frame);
    write_frame_set(frame);
    commits_started++;
    spi_write(REG_COMMAND, COMMAND_COMMIT);
    commit_outstanding = 1'b1;
endtask

// Keep a commit back until its frame start waits on the link and link_ready has been low a while
task automatic hold_commit(input int flow_index);
    real limit_ns;

    while (link_starts_sent <= flow_index)
        @(posedge link_clk);
    limit_ns = $realtime + HOLD_LIMIT_NS;
    while (ready_low_since_start < HOLD_LOW_EDGES && $realtime < limit_ns)
        @(posedge link_clk);
    if (ready_low_since_start < HOLD_LOW_EDGES)
        fail($sformatf("link_ready stayed high while frame start %0d waited for its commit", flow_index));
    repeat ($urandom_range(60, 0))
        @(posedge link_clk);
    commits_held++;
endtask

// Send the plan's frames, commit each, and wait for the first expected ones to come out
int flow_plan[$];

task automatic run_flow(input int expected, input int hold_first, input int hold_last);
    int complete_before;

    complete_before  = frames_complete;
    commits_started  = 0;
    link_starts_sent = 0;
    foreach (flow_plan[n]) begin
        link_queue.push_back(flow_plan[n]);
        if (n < expected)
            expect_queue.push_back(flow_plan[n]);
    end

    foreach (flow_plan[n]) begin
        wait_staging_free();
        if (n >= hold_first && n <= hold_last) begin
            hold_commit(n);
            read_status(last_status);
        end
        commit_frame(flow_plan[n]);
    end

    // Every commit is taken by its frame
    wait_staging_free();
    wait (frames_complete - complete_before >= expected);
endtask

// Plan of count frames, taken from the case in turn
task automatic plan_frames(input int count);
    flow_plan.delete();
    for (int n = 0; n < count; n++)
        flow_plan.push_back(n % frame_count);
endtask

// Watchdog from the frames of the plan
task automatic arm_watchdog(input real extra_ns);
    real budget_ns;
    budget_ns = extra_ns + 200000.0;
    foreach (flow_plan[n])
        budget_ns += frame_cells[flow_plan[n]] * 48.0
                   + (frame_cells[flow_plan[n]] * 250000.0 / 8192.0 + 20000.0) * clk_period_ns;
    watchdog_ns = $realtime + budget_ns;
endtask

// Sticky bits and the decoded-frame count at the end of a flow
task automatic check_end(input string context_text, input int decoded);
    #(1000.0);
`ifdef ENGINE_GATE_PROBES
    engines_idle_begin(context_text);
`endif
    expect_status(STATUS_STICKY, 16'h0000, {context_text, ": sticky STATUS bits"});
    spi_expect(REG_FRAMES_DECODED, 16'hFFFF, 16'(decoded), {context_text, ": FRAMES_DECODED"});
`ifdef ENGINE_GATE_PROBES
    engines_idle_end();
`endif
    if (expect_queue.size() != 0)
        fail($sformatf("%s: %0d expected frames did not come out", context_text, expect_queue.size()));
    if (monitor_frame >= 0)
        fail($sformatf("%s: frame %0d is still streaming", context_text, monitor_frame));
endtask
