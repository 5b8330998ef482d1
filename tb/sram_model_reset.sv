// Reset of the design under test for the SRAM bench models. The models stand
// in for kit macros, whose pins have no reset, so every bench that uses them
// sets this from its own rst_n.
package sram_model_reset;

    // High from time 0 until the bench first releases rst_n
    bit design_in_reset = 1'b1;

endpackage
