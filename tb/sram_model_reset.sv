// Resets for the bench SRAM models. The models stand in for kit macros, whose
// pins have no reset, so each judges the datasheet's BIST rule only while the
// BIST controller that drives its memory is out of reset. The chip benches
// set the chip's reset here from rst_n, and the probe bound into each engine
// registers that engine's reset, which drives the BIST of its survivor
// memories.
package sram_model_reset;

    // Chip reset, high from time 0 until the bench first releases rst_n
    bit design_in_reset = 1'b1;

    // Engines' resets, one entry for each engine probe
    localparam int ENGINE_LIMIT = 8;

    string engine_path [ENGINE_LIMIT];
    bit    engine_in_reset [ENGINE_LIMIT];
    int    engine_reset_starts [ENGINE_LIMIT];
    int    engine_count = 0;

    function automatic int register_engine(input string path);
        if (engine_count == ENGINE_LIMIT)
            $fatal(1, "sram_model_reset: more than %0d engines", ENGINE_LIMIT);
        engine_path[engine_count]         = path;
        engine_in_reset[engine_count]     = 1'b1;
        engine_reset_starts[engine_count] = 0;
        engine_count++;
        return engine_count - 1;
    endfunction

    // A reset that starts is counted, so that a model can tell that one came
    // between two edges of a clock that stopped with it
    function automatic void set_engine_reset(input int engine, input bit in_reset);
        if (in_reset && !engine_in_reset[engine])
            engine_reset_starts[engine]++;
        engine_in_reset[engine] = in_reset;
    endfunction

    function automatic bit engine_reset(input int engine);
        return engine_in_reset[engine];
    endfunction

    function automatic int engine_reset_count(input int engine);
        return engine_reset_starts[engine];
    endfunction

    // The engine whose instance path leads to path, or -1
    function automatic int engine_holding(input string path);
        string prefix;
        for (int engine = 0; engine < engine_count; engine++) begin
            prefix = {engine_path[engine], "."};
            if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
                return engine;
        end
        return -1;
    endfunction

endpackage
