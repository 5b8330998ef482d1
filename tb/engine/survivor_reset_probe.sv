// Reset of each engine for the survivor SRAM models. The macros have no
// reset pin, so this probe is bound into every engine and registers the
// engine's rst_n, which in the chip rst_n, DECODE_RESET and memory BIST's
// engine hold all drive. Binding by module finds the engine in the RTL and in
// its netlist alike. A flat netlist of the whole chip has no engine module,
// and its survivor models then judge nothing.
module survivor_reset_probe (
    input logic rst_n
);
    int    engine;
    string path;
    int    last_dot;

    // Declared at module level, since a block with declarations of its own
    // gets a name that %m would include
    initial begin
        path     = $sformatf("%m");
        last_dot = -1;
        for (int i = 0; i < path.len(); i++)
            if (path[i] == ".")
                last_dot = i;
        engine = sram_model_reset::register_engine(path.substr(0, last_dot - 1));
        forever begin
            sram_model_reset::set_engine_reset(engine, rst_n !== 1'b1);
            @(rst_n);
        end
    end
endmodule

bind viterbi_engine survivor_reset_probe u_survivor_reset_probe (
    .rst_n (rst_n)
);
