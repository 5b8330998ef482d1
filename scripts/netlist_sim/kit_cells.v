// Simulation models of the kit cells that the Liberty files leave without a function.
`timescale 1ns/1ps

// Clock gate with a test enable, latch open while CLK is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

// Clock gate without a test enable
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE)
        if (!CLK)
            enable_latched = GATE;

    assign GCLK = CLK & enable_latched;

endmodule
