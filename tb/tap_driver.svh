// TAP driver at 10 MHz

localparam real TCK_HALF_NS   = 50.0;
localparam real TCK_PHASE_NS  = 13.7;
localparam real TDO_STROBE_NS = 1.0;

localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS       = 4'b1111;
localparam logic [3:0] IR_CAPTURE      = 4'b0101;
localparam logic [31:0] IDCODE_VALUE   = 32'h1E3C1001;

bit  tck_running;
bit  tdo_check_enabled;
real tck_fall_ns;
real tap_capture_ns;
real tap_update_ns;

task automatic tap_start_clock();
    tck_running = 1'b1;
    fork
        begin
            #(TCK_PHASE_NS);
            forever begin
                #(TCK_HALF_NS);
                tck = ~tck;
            end
        end
    join_none
endtask

always @(negedge tck)
    tck_fall_ns = $realtime;

// TDO phase: every change sits on a falling edge of tck, checked 0.1 ns later
always @(tdo) begin
    real changed_ns;
    changed_ns = $realtime;
    #0.1;
    if (tdo_check_enabled && tck_running && (changed_ns - tck_fall_ns > 0.5 || changed_ns < tck_fall_ns))
        fail($sformatf("tdo changed %0.2f ns after the last falling edge of tck", changed_ns - tck_fall_ns));
end

// One TCK cycle, entered and left just after a falling edge. TDI and TMS
// change on the falling edge and TDO is strobed just before the next one,
// as the tester does.
task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #(TCK_HALF_NS - TDO_STROBE_NS);
    tdo_value = tdo;
    @(negedge tck);
endtask

task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
endtask

// Test-Logic-Reset, then Run-Test/Idle
task automatic tap_reset();
    repeat (5)
        tap_move(1'b1);
    tap_move(1'b0);
endtask

// Shift-IR from Run-Test/Idle and back
task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++)
        tap_step(index == 3, code[index], captured[index]);
    tap_move(1'b1);
    tap_move(1'b0);
endtask

// Shift-DR from Run-Test/Idle and back; bit 0 goes first
task automatic tap_shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_capture_ns = $realtime + TCK_HALF_NS;
    tap_move(1'b0);
    for (int index = 0; index < length; index++)
        tap_step(index == length - 1, data[index], captured[index]);
    tap_move(1'b1);
    tap_update_ns = $realtime;
    tap_move(1'b0);
endtask

// Shift-IR or Shift-DR from Run-Test/Idle with a stay in Pause-IR or Pause-DR
// after the first split bits, leaving through Pause and Exit2 to Update
task automatic tap_scan_paused(input bit ir, input logic [63:0] data, input int length, input int split,
                               input int pause_cycles, output logic [63:0] captured);
    captured = '0;
    tap_move(1'b1);
    if (ir)
        tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
        tap_step(index == split - 1 || index == length - 1, data[index], captured[index]);

        // Exit1 to Pause, stay, Exit2 and back to Shift
        if (index == split - 1 && index != length - 1) begin
            tap_move(1'b0);
            repeat (pause_cycles)
                tap_move(1'b0);
            tap_move(1'b1);
            tap_move(1'b0);
        end
    end

    // Exit1, Pause, Exit2, Update, Run-Test/Idle
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
endtask

// Capture straight to Exit1 and Update, with nothing shifted
task automatic tap_scan_empty(input bit ir);
    tap_move(1'b1);
    if (ir)
        tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
endtask

task automatic tap_read_idcode(output logic [31:0] value);
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    tap_shift_ir(IR_IDCODE, captured_ir);
    tap_shift_dr(64'h0, 32, captured);
    value = captured[31:0];
endtask

task automatic tap_mbist_status(output logic [14:0] value);
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    tap_shift_dr(64'h0, 15, captured);
    value = captured[14:0];
endtask

// Start memory BIST and return the time of Update-DR
task automatic tap_mbist_start(output real start_ns);
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(64'h1, 1, captured);
    start_ns = tap_update_ns;
endtask

// Poll MBIST_STATUS until done, and check the time and the fail bits against
// the expected ones, apart from the bits in ignored
task automatic tap_mbist_wait(input real start_ns, input string context_text, input logic [14:0] expected,
                              input logic [14:0] ignored);
    logic [14:0] value;
    int          cycles;

    // done must have fallen with the start
    tap_mbist_status(value);
    if (value[0])
        fail($sformatf("%s: MBIST_STATUS done is still set after the start (0x%04h)", context_text, value));

    forever begin
        tap_mbist_status(value);
        cycles = $rtoi((tap_capture_ns - start_ns) / clk_period_ns);
        if (value[0])
            break;
        if (cycles > 2 * MBIST_CYCLE_LIMIT) begin
            fail($sformatf("%s: memory BIST not done after %0d core cycles", context_text, cycles));
            return;
        end
    end

    $display("%s: memory BIST done within %0d core cycles, MBIST_STATUS 0x%04h", context_text, cycles, value);
    mbist_cycles = cycles;
    if (cycles > MBIST_CYCLE_LIMIT)
        fail($sformatf("%s: memory BIST took %0d core cycles, over %0d", context_text, cycles, MBIST_CYCLE_LIMIT));
    if ((value[14:1] & ~ignored[14:1]) !== (expected[14:1] & ~ignored[14:1]))
        fail($sformatf("%s: MBIST_STATUS reads 0x%04h, expected 0x%04h in the bits under 0x%04h", context_text, value,
                       expected | 15'h0001, ~ignored & 15'h7FFF));
endtask
