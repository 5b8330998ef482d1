# Viterbi engine partition: implementation files
include = "signoff/viterbi_engine.limits.toml"
design = "designs/viterbi_engine.json"

# The bench model checks the datasheet's enable rules and can hold a cell stuck
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model_reset.sv", "tb/engine/survivor_sram_model.sv", "tb/engine/survivor_reset_probe.sv"]

[files]
synth = "build/viterbi_engine/1_synth.v"
odb = "build/viterbi_engine/final.odb"
gds = "build/viterbi_engine/final.gds"

# Scan
# The floorplan stage swaps every flop for a scan flop and the placement
# stage stitches eight chains from scan_in to scan_out, which the RTL ties
# low. The netlists are compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the floorplan and placement stages"

# Port budgets of the engine's own
# The chip drives every input through a short buffered wire, captures every
# output in a flop beside the engine and takes 60% of the period for its side.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

# Modes
# One SDC serves all four, with SIGNOFF_MODE setting the clock and the case analysis.
[[mode]]
name = "func"
sdc = ["constraints/viterbi_engine/viterbi_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viterbi_engine/viterbi_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/viterbi_engine/viterbi_engine.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/viterbi_engine/viterbi_engine.sdc"]
