// Engine clock gating

// Two engines (NUM_ENGINES of the specification). ctl_enable is high from two
// cycles before ctl_start until ctl_done has been seen, and the scheduler
// clears it at the edge that samples ctl_done, so it is low in the cycle after
// ctl_done. The engine registers ctl_enable before its clock gate, so the gate
// enable is low one cycle later. ctl_enable stays high through ctl_done only
// when engine 0 is started again for level 2, and that ctl_start comes three
// cycles after ctl_done. The engine's BIST leaves its running state on the
// edge that raises mbist_done, so BIST_GATE_LAG_CYCLES is a margin and not a
// figure of the design.
localparam int ENGINE_COUNT         = 2;
localparam int ENABLE_FALL_CYCLES   = 1;
localparam int ENABLE_LEAD_CYCLES   = 2;
localparam int SECOND_START_CYCLES  = ENABLE_FALL_CYCLES + ENABLE_LEAD_CYCLES;
localparam int BIST_GATE_LAG_CYCLES = 2;

// Samples of the last falling edge of clk
bit   gate_probe_found [ENGINE_COUNT] = '{default: 1'b0};
bit   port_probe_found [ENGINE_COUNT] = '{default: 1'b0};
logic gate_enable      [ENGINE_COUNT] = '{default: 1'b0};
logic port_rst_n       [ENGINE_COUNT] = '{default: 1'b0};
logic port_start       [ENGINE_COUNT] = '{default: 1'b0};
logic port_enable      [ENGINE_COUNT] = '{default: 1'b0};
logic port_done        [ENGINE_COUNT] = '{default: 1'b0};
logic port_mbist_start [ENGINE_COUNT] = '{default: 1'b0};
logic port_mbist_done  [ENGINE_COUNT] = '{default: 1'b0};
logic port_test_mode   [ENGINE_COUNT] = '{default: 1'b0};

// Engine state as the ports show it
bit   engine_busy        [ENGINE_COUNT] = '{default: 1'b0};
bit   engine_bist        [ENGINE_COUNT] = '{default: 1'b0};
int   bist_lag           [ENGINE_COUNT] = '{default: 0};
int   cycles_since_done  [ENGINE_COUNT] = '{default: SECOND_START_CYCLES + 1};
bit   held_after_done    [ENGINE_COUNT] = '{default: 1'b0};
int   idle_enable_cycles [ENGINE_COUNT] = '{default: 0};
logic enable_before      [ENGINE_COUNT] = '{default: 1'b0};
int   enable_run         [ENGINE_COUNT] = '{default: 0};

bit   idle_fault_seen    [ENGINE_COUNT] = '{default: 1'b0};
bit   engines_idle_expected = 1'b0;
int   engine_idle_checks    = 0;
int   engine_dones_seen     = 0;
int   second_starts_seen    = 0;

function automatic void engine_gate_found(input int engine);
    if (engine < ENGINE_COUNT)
        gate_probe_found[engine] = 1'b1;
endfunction

function automatic void engine_ports_found(input int engine);
    if (engine < ENGINE_COUNT)
        port_probe_found[engine] = 1'b1;
endfunction

function automatic void engine_gate_sample(input int engine, input logic enable);
    if (engine < ENGINE_COUNT)
        gate_enable[engine] = enable;
endfunction

function automatic void engine_port_sample(input int engine, input logic rst_value, input logic start, input logic enable,
                                           input logic done, input logic mbist_start_value, input logic mbist_done_value,
                                           input logic test_mode_value);
    if (engine >= ENGINE_COUNT)
        return;
    port_rst_n[engine]       = rst_value;
    port_start[engine]       = start;
    port_enable[engine]      = enable;
    port_done[engine]        = done;
    port_mbist_start[engine] = mbist_start_value;
    port_mbist_done[engine]  = mbist_done_value;
    port_test_mode[engine]   = test_mode_value;
endfunction

function automatic int count_found(input bit found [ENGINE_COUNT]);
    int count;
    count = 0;
    foreach (found[e])
        count += found[e];
    return count;
endfunction

// One core cycle of an engine's ports and gate
task automatic check_engine_cycle(input int e);
    if (port_probe_found[e]) begin
        if (port_rst_n[e] !== 1'b1) begin
            engine_busy[e]        = 1'b0;
            engine_bist[e]        = 1'b0;
            bist_lag[e]           = 0;
            cycles_since_done[e]  = SECOND_START_CYCLES + 1;
            held_after_done[e]    = 1'b0;
            idle_enable_cycles[e] = 0;
            enable_before[e]      = 1'b0;
            enable_run[e]         = 0;
            return;
        end

        // BIST window, from mbist_start until shortly after mbist_done
        if (port_mbist_start[e] === 1'b1) begin
            engine_bist[e]  = 1'b1;
            engine_busy[e]  = 1'b0;
            bist_lag[e]     = BIST_GATE_LAG_CYCLES;
        end
        else if (engine_bist[e] && port_mbist_done[e] === 1'b1) begin
            if (bist_lag[e] == 0)
                engine_bist[e] = 1'b0;
            else
                bist_lag[e]--;
        end

        // Level decode from ctl_start to ctl_done
        if (cycles_since_done[e] <= SECOND_START_CYCLES)
            cycles_since_done[e]++;
        if (port_start[e] === 1'b1) begin
            if (held_after_done[e])
                second_starts_seen++;
            engine_busy[e]     = 1'b1;
            held_after_done[e] = 1'b0;
            if (port_enable[e] !== 1'b1 || enable_run[e] < ENABLE_LEAD_CYCLES)
                fail($sformatf("engine %0d: ctl_start after %0d cycles of ctl_enable, not %0d", e, enable_run[e],
                               ENABLE_LEAD_CYCLES));
        end
        if (port_done[e] === 1'b1) begin
            engine_busy[e]       = 1'b0;
            cycles_since_done[e] = 0;
            engine_dones_seen++;
        end

        // ctl_enable falls after ctl_done unless a second level starts
        if (cycles_since_done[e] == ENABLE_FALL_CYCLES && port_enable[e] !== 1'b0)
            held_after_done[e] = 1'b1;
        if (cycles_since_done[e] == SECOND_START_CYCLES && held_after_done[e] && port_start[e] !== 1'b1) begin
            fail($sformatf("engine %0d: ctl_enable still high %0d cycle after ctl_done, and no second level started",
                           e, ENABLE_FALL_CYCLES));
            held_after_done[e] = 1'b0;
        end

        // ctl_enable leads ctl_start by two cycles and is otherwise low while idle
        if (!engine_busy[e] && !engine_bist[e] && port_enable[e] !== 1'b0 && port_start[e] !== 1'b1 && port_done[e] !== 1'b1)
            idle_enable_cycles[e]++;
        else
            idle_enable_cycles[e] = 0;
        if (idle_enable_cycles[e] == ENABLE_LEAD_CYCLES + 1)
            fail($sformatf("engine %0d: ctl_enable high for %0d cycles with the engine idle", e, ENABLE_LEAD_CYCLES + 1));

        // The gate follows ctl_enable a cycle late, so it is low from the second cycle after ctl_done
        if (gate_probe_found[e] && gate_enable[e] !== 1'b0 && enable_before[e] !== 1'b1 && !engine_bist[e]
            && port_test_mode[e] !== 1'b1)
            fail($sformatf("engine %0d: clock gate enabled with ctl_enable low in the cycle before and no BIST", e));
        enable_before[e] = port_enable[e];
        enable_run[e]    = port_enable[e] === 1'b1 ? enable_run[e] + 1 : 0;
    end

    // Idle between frames, as STATUS shows it, reported once a check
    if (engines_idle_expected && !idle_fault_seen[e]) begin
        if (gate_probe_found[e] && gate_enable[e] !== 1'b0) begin
            fail($sformatf("engine %0d: clock gate enabled between frames", e));
            idle_fault_seen[e] = 1'b1;
        end
        if (port_probe_found[e] && port_enable[e] !== 1'b0) begin
            fail($sformatf("engine %0d: ctl_enable high between frames", e));
            idle_fault_seen[e] = 1'b1;
        end
    end
endtask

always @(posedge clk)
    if (monitor_enabled && !finished)
        for (int e = 0; e < ENGINE_COUNT; e++)
            check_engine_cycle(e);

// With no frame loaded, decoding or under BIST, every engine is idle and must stay gated
task automatic engines_idle_begin(input string context_text);
    logic [15:0] value;
    read_status(value);
    if (value[STATUS_DECODING] || value[STATUS_BANK0_BUSY] || value[STATUS_BANK1_BUSY] || value[STATUS_MBIST_RUNNING]) begin
        fail($sformatf("%s: STATUS reads 0x%04h, the chip is not idle between frames", context_text, value));
        return;
    end
    idle_fault_seen       = '{default: 1'b0};
    engines_idle_expected = 1'b1;
    engine_idle_checks++;
endtask

task automatic engines_idle_end();
    engines_idle_expected = 1'b0;
endtask

// Every engine's probes were bound, and every run that decodes checked its idle engines
task automatic report_engine_gating();
    if (count_found(gate_probe_found) != ENGINE_COUNT)
        fail($sformatf("%0d engine clock gates found, not %0d", count_found(gate_probe_found), ENGINE_COUNT));
    if (count_found(port_probe_found) == 0)
        $display("engine ports not visible in this netlist, gating checked between frames only");
    else if (count_found(port_probe_found) != ENGINE_COUNT)
        fail($sformatf("%0d engine port probes found, not %0d", count_found(port_probe_found), ENGINE_COUNT));
    if (frames_complete > 0 && engine_idle_checks == 0)
        fail("engine clock gating not checked between frames");
    $display("engine clock gating: %0d ctl_done seen, %0d second levels started, %0d idle checks", engine_dones_seen,
             second_starts_seen, engine_idle_checks);
endtask
