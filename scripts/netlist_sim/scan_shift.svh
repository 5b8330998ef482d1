// Scan shift tests shared by the engine and chip benches
// The including module declares clk, link_clk, rst_n, scan_in and scan_out and
// holds test_mode and scan_en high. The chain data come from trace_chains.py.
// A module that defines SCAN_CAPTURE also declares scan_en and a task
// capture_test, which runs last.

localparam int CHAINS      = 8;
localparam int MAX_LENGTH  = 4096;
localparam real HALF_NS    = 20.0;
localparam int EXTRA_FLUSH = 128;

logic [31:0] chain_length [CHAINS];
logic [31:0] chain_inverted [CHAINS];
logic [31:0] expect_ones [MAX_LENGTH];
logic [31:0] expect_logical [MAX_LENGTH];
logic [31:0] expect_reset [MAX_LENGTH];
logic [31:0] load_logical [MAX_LENGTH];
logic [7:0]  shifted_in [MAX_LENGTH + EXTRA_FLUSH];
int          longest;
int          errors;
int          reported [4][CHAINS];

// Reset of the design for the SRAM models
import sram_model_reset::design_in_reset;

always @(rst_n)
    design_in_reset = rst_n !== 1'b1;

// One shift cycle: data applied while the clocks are low, outputs strobed
// just before the rising edge
task automatic shift_cycle(input logic [7:0] data, output logic [7:0] seen);
    scan_in = data;
    #(HALF_NS - 1.0);
    seen = scan_out;
    #1.0;
    clk      = 1'b1;
    link_clk = 1'b1;
    #(HALF_NS);
    clk      = 1'b0;
    link_clk = 1'b0;
endtask

// The first misses of each test and chain are printed
task automatic miss(input int test, input int chain, input int sample, input logic expected, input logic seen);
    string test_name [4] = '{"flush", "ones", "logical", "reset"};
    errors++;
    if (reported[test][chain] < 8) begin
        reported[test][chain]++;
        $display("SCAN MISS %s chain %0d sample %0d expected %0d seen %0d", test_name[test], chain, sample, expected,
                 seen);
    end
endtask

// Flush: a pseudo-random pattern must leave each chain after exactly its length
task automatic flush_test();
    logic [7:0]  seen;
    logic [31:0] lfsr;
    int          compared [CHAINS];
    int          errors_before;

    errors_before = errors;
    lfsr = 32'hACE1_2468;
    for (int chain = 0; chain < CHAINS; chain++)
        compared[chain] = 0;
    for (int cycle = 0; cycle < longest + EXTRA_FLUSH; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        shifted_in[cycle] = lfsr[7:0] ^ lfsr[15:8];
        shift_cycle(shifted_in[cycle], seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle >= int'(chain_length[chain])) begin
                compared[chain]++;
                if (seen[chain] !== (shifted_in[cycle - int'(chain_length[chain])][chain] ^ chain_inverted[chain][0]))
                    miss(0, chain, cycle, shifted_in[cycle - int'(chain_length[chain])][chain] ^ chain_inverted[chain][0],
                         seen[chain]);
            end
        end
    end
    for (int chain = 0; chain < CHAINS; chain++)
        $display("SCAN flush chain %0d length %0d compared %0d", chain, chain_length[chain], compared[chain]);
    $display("SCAN flush %s", errors == errors_before ? "pass" : "fail");
endtask

// Unload and compare with an expectation, zeros shifted in behind
task automatic unload(input int test, input logic [31:0] expected [MAX_LENGTH]);
    logic [7:0] seen;
    logic [3:0] digit;
    int         errors_before;
    int         compared;

    errors_before = errors;
    compared = 0;
    for (int sample = 0; sample < longest; sample++) begin
        shift_cycle(8'h00, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
            digit = expected[sample][4 * chain +: 4];
            if (digit == 4'd2)
                continue;
            compared++;
            if (seen[chain] !== digit[0])
                miss(test, chain, sample, digit[0], seen[chain]);
        end
    end
    if (test == 1)
        $display("SCAN ones compared %0d %s", compared, errors == errors_before ? "pass" : "fail");
    else if (test == 2)
        $display("SCAN logical compared %0d %s", compared, errors == errors_before ? "pass" : "fail");
    else
        $display("SCAN reset compared %0d %s", compared, errors == errors_before ? "pass" : "fail");
endtask

task automatic load_ones();
    logic [7:0] seen;
    for (int cycle = 0; cycle < longest; cycle++)
        shift_cycle(8'hFF, seen);
endtask

task automatic load(input logic [31:0] bits [MAX_LENGTH]);
    logic [7:0] seen;
    logic [7:0] data;
    for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
            data[chain] = bits[cycle][4 * chain];
        shift_cycle(data, seen);
    end
endtask

initial begin : scan_tests
    string folder;

    errors = 0;
    for (int test = 0; test < 4; test++)
        for (int chain = 0; chain < CHAINS; chain++)
            reported[test][chain] = 0;
    clk      = 1'b0;
    link_clk = 1'b0;
    scan_in  = 8'h00;
    rst_n    = 1'b0;
    if (!$value$plusargs("data=%s", folder)) begin
        $display("SCAN FAIL: no +data=FOLDER with the traced chains");
        $finish;
    end
    $readmemh({folder, "/lengths.mem"}, chain_length);
    $readmemh({folder, "/inverted.mem"}, chain_inverted);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
        if (int'(chain_length[chain]) > longest)
            longest = int'(chain_length[chain]);
    if (longest == 0 || longest > MAX_LENGTH) begin
        $display("SCAN FAIL: longest chain %0d is outside 1 to %0d", longest, MAX_LENGTH);
        $finish;
    end
    $readmemh({folder, "/expect_ones.mem"}, expect_ones, 0, longest - 1);
    $readmemh({folder, "/expect_logical.mem"}, expect_logical, 0, longest - 1);
    $readmemh({folder, "/expect_reset.mem"}, expect_reset, 0, longest - 1);
    $readmemh({folder, "/load_logical.mem"}, load_logical, 0, longest - 1);

    // Reset in test mode, clocks stopped
    #(100.0);
    rst_n = 1'b1;
    #(100.0);

    flush_test();

    // Ones into every flop, then unloaded: a register reset bit at 1 must clear nothing
    load_ones();
    unload(1, expect_ones);

    // The same with every RTL register at 1, which puts 0 into the flops
    // that synthesis built with a reset value of 1 between inverters
    load(load_logical);
    unload(2, expect_logical);

    // Ones again, rst_n pulsed with the clocks stopped, then unloaded
    load_ones();
    #(HALF_NS);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);
    unload(3, expect_reset);

`ifdef SCAN_CAPTURE
    capture_test(folder);
`endif

    if (errors == 0)
        $display("SCAN PASS");
    else
        $display("SCAN FAIL: %0d misses", errors);
    $finish;
end
