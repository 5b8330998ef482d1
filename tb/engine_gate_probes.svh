// Probes bound into the engines' clock gates and control ports

// An idle engine left clocked changes nothing at the pins, so these probes
// look inside. They are bound by module, which finds the same cells in the
// RTL and in the flat netlist that the mutant runs simulate, where a
// hierarchical name would not resolve. Each probe reports to the bench under
// the engine index in its own instance name.
function automatic int engine_index_of(input string path, input string marker);
    int at;
    at = -1;
    for (int i = 0; i + marker.len() <= path.len(); i++)
        if (path.substr(i, i + marker.len() - 1) == marker)
            at = i + marker.len();
    if (at < 0 || at >= path.len() || path[at] < "0" || path[at] > "9")
        return -1;
    return path[at] - "0";
endfunction

function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
        if (path.substr(i, i + part.len() - 1) == part)
            return 1'b1;
    return 1'b0;
endfunction

module engine_gate_probe (
    input logic clk,
    input logic enable
);
    int engine;

    // Only the engine's main gate counts, not its ACS gate or the register file's
    initial begin
        string path;
        path   = $sformatf("%m");
        engine = path_holds(path, "u_engine.u_clock_gate.u_cell") ? engine_index_of(path, "g_engine[") : -1;
        if (engine >= 0)
            erdenet_chip_tb.engine_gate_found(engine);
    end

    always @(negedge clk)
        if (engine >= 0)
            erdenet_chip_tb.engine_gate_sample(engine, enable);
endmodule

module engine_port_probe (
    input logic clk,
    input logic rst_n,
    input logic ctl_start,
    input logic ctl_enable,
    input logic ctl_done,
    input logic mbist_start,
    input logic mbist_done,
    input logic test_mode
);
    int engine;

    initial begin
        engine = engine_index_of($sformatf("%m"), "g_engine[");
        if (engine >= 0)
            erdenet_chip_tb.engine_ports_found(engine);
    end

    always @(negedge clk)
        if (engine >= 0)
            erdenet_chip_tb.engine_port_sample(engine, rst_n, ctl_start, ctl_enable, ctl_done, mbist_start, mbist_done,
                                               test_mode);
endmodule

bind sg13g2_slgcp_1 engine_gate_probe u_engine_gate_probe (
    .clk    (CLK),
    .enable (GATE)
);

bind viterbi_engine engine_port_probe u_engine_port_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_start   (ctl_start),
    .ctl_enable  (ctl_enable),
    .ctl_done    (ctl_done),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .test_mode   (test_mode)
);
