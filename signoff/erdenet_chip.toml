# Erdenet-MLC chip: implementation files
include = "signoff/erdenet_chip.limits.toml"
design = "designs/erdenet_chip.json"

# A 3.28 mm die with two hardened engines: every tool gets three times its time
patience = 3

# The routed engine's views and netlist. CI's early run on the synthesized
# chip takes the placed engine's views (-D engine_views=build/viterbi_engine/views),
# and CI's RTL runs, which never simulate the model, name the engine's RTL
# in place of the routed netlist that CI does not build.
[vars]
engine_views = "build/viterbi_engine/views_final"
engine_model = "build/viterbi_engine/final.v"

# Corners of the kit, with the pad library that the RTL instantiates
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Cell store and metric memories; the bench models check the datasheet's enable rules around BIST
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_model_reset.sv", "tb/sram_1p_check_model.sv", "tb/sram_1p_1024x64_model.sv"]

# Decision memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model_reset.sv", "tb/sram_1p_check_model.sv", "tb/sram_1p_512x32_model.sv"]

# Survivor memories inside each engine; the bench model checks the datasheet's enable rules
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model_reset.sv", "tb/engine/survivor_sram_model.sv", "tb/engine/survivor_reset_probe.sv"]

# Hardened engine, placed twice; its views come from the engine's own flow
[[macro]]
name = "viterbi_engine"
lef = "$engine_views/viterbi_engine.lef"
gds = "build/viterbi_engine/final.gds"
lib = { slow = "$engine_views/viterbi_engine_slow.lib", typical = "$engine_views/viterbi_engine_typ.lib", fast = "$engine_views/viterbi_engine_fast.lib" }
# Gate-level runs take the routed engine netlist, whose flops are cleared at
# power-up while their reset is low, as the chip's own are. From its RTL,
# Verilator applies an asynchronous reset only on an edge, and a datapath
# behind the engine's closed clock gate kept its random power-up state.
model = ["$engine_model"]

[files]
synth = "build/erdenet_chip/1_synth.v"
odb = "build/erdenet_chip/final.odb"
gds = "build/erdenet_chip/final.gds"

# Modes; the SDC files read SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/erdenet_chip/mode.sdc", "constraints/erdenet_chip/clocks.sdc", "constraints/erdenet_chip/pins.sdc", "constraints/erdenet_chip/link.sdc", "constraints/erdenet_chip/stream.sdc", "constraints/erdenet_chip/control.sdc", "constraints/erdenet_chip/tap.sdc", "constraints/erdenet_chip/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erdenet_chip/mode.sdc", "constraints/erdenet_chip/clocks.sdc", "constraints/erdenet_chip/pins.sdc", "constraints/erdenet_chip/link.sdc", "constraints/erdenet_chip/stream.sdc", "constraints/erdenet_chip/control.sdc", "constraints/erdenet_chip/tap.sdc", "constraints/erdenet_chip/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/erdenet_chip/mode.sdc", "constraints/erdenet_chip/clocks.sdc", "constraints/erdenet_chip/pins.sdc", "constraints/erdenet_chip/link.sdc", "constraints/erdenet_chip/stream.sdc", "constraints/erdenet_chip/control.sdc", "constraints/erdenet_chip/tap.sdc", "constraints/erdenet_chip/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/erdenet_chip/mode.sdc", "constraints/erdenet_chip/clocks.sdc", "constraints/erdenet_chip/pins.sdc", "constraints/erdenet_chip/link.sdc", "constraints/erdenet_chip/stream.sdc", "constraints/erdenet_chip/control.sdc", "constraints/erdenet_chip/tap.sdc", "constraints/erdenet_chip/scan.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/erdenet_chip/mode.sdc", "constraints/erdenet_chip/clocks.sdc", "constraints/erdenet_chip/pins.sdc", "constraints/erdenet_chip/link.sdc", "constraints/erdenet_chip/stream.sdc", "constraints/erdenet_chip/control.sdc", "constraints/erdenet_chip/tap.sdc", "constraints/erdenet_chip/scan.sdc"]

# Board load on the output pads

# Output stream, east side
[[timing.macro_pin]]
name = ["u_pad_east_out_clk/pad", "u_pad_east_out_data_*/pad", "u_pad_east_out_valid/pad", "u_pad_east_out_frame_start/pad"]
reason = "Each output pad drives the 10 pF board load that the port constraints set. The kit's 16 mA output pad states a max_capacitance of 2.1 pF (slow) to 6.5 pF (fast) and the library's 1.2 ns default slew, which no board load can meet, while its delay tables reach 15 pF. The pad is therefore held to its tables' range, and the output budgets time its delay at 10 pF."

# link_ready, west side
[[timing.macro_pin]]
name = ["u_pad_west_link_ready/pad"]
reason = "link_ready drives the front end across the board into 10 pF through a 16 mA output pad whose delay tables reach 15 pF, above its stated 2.1 pF limit at the slow corner. The pad is held to its tables' range, and the 26 ns output budget times its delay at 10 pF."

# spi_miso, north side, and tdo, south side
[[timing.macro_pin]]
name = ["u_pad_north_spi_miso/pad", "u_pad_south_tdo/pad"]
reason = "spi_miso and tdo leave through 16 mA output pads into the 10 pF board load. Their delay tables reach 15 pF, above the stated 2.1 pF limit at the slow corner, so each pad is held to its tables' range and timed at 10 pF."

# Clock-domain crossings

# Cell FIFO, link_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.write_gray", "u_link_receiver.write_binary[4]"]
to = ["u_link_receiver.g_write_pointer_sync*"]
reason = "The FIFO's write pointer crosses in Gray code, one bit changing per written cell, into a two-flop synchronizer on clk for each bit. The constraints bound each bit's path to one core period, so every sample is a value that the pointer held. Synthesis merged the top Gray bit with the equal top bit of the binary pointer."

[[crossing]]
scheme = "qualified"
from = ["u_link_receiver.entries"]
to = ["u_link_receiver.fifo_cell", "u_link_receiver.fifo_frame_start"]
reason = "A FIFO entry is written on the link_clk edge that advances the write pointer, and the head register on clk loads it only once the synchronized write pointer shows it stored, so the word has been stable for two core cycles at least."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.overflow_toggle"]
to = ["u_link_receiver.u_overflow_sync.first_stage"]
reason = "Each lost cell toggles one bit on link_clk, and its two-flop synchronizer on clk feeds an edge detector that sets the sticky overflow bit. Cells arrive at most once per 40 ns link cycle, about four core cycles, so no toggle is missed."

# Cell FIFO, clk to link_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.read_gray", "u_link_receiver.read_binary[4]"]
to = ["u_link_receiver.g_read_pointer_sync*"]
reason = "The FIFO's read pointer crosses in Gray code, one bit changing per cell taken, into a two-flop synchronizer on link_clk for each bit. The head register takes at most one cell per core cycle, which is faster than link_clk, so the link side may see several steps at once, each one a legal Gray value. The constraints bound each bit's path to one core period, so every sample is a value that the pointer held. Synthesis merged the top Gray bit with the top binary bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.link_hold"]
to = ["u_link_receiver.u_link_hold_sync.first_stage"]
reason = "link_hold is a level on clk that keeps link_ready low after a reset until a commit is pending. It changes only on a path reset or a commit and crosses to link_clk through one two-flop synchronizer that resets to the held state."

# SPI pins to clk
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "The SPI target oversamples its pins with clk, each pin through its own two-flop synchronizer. spi_mosi changes on the falling edge of spi_sck, at most 10 MHz, so it is stable for about five core cycles around the rising edge that the target detects after the same two-stage delay."

# Resets in functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "rst_n asserts every domain's reset asynchronously and is released through a reset synchronizer on that domain's clock (core, decode, engine and FIFO on clk, link on link_clk, TAP on tck)."

[[crossing]]
scheme = "reset"
from = ["u_reset_control.link_path_hold"]
modes = ["func"]
reason = "The link path hold is registered on clk from LINK_RESET, DECODE_RESET and the BIST hold. It clears the link_clk reset synchronizer asynchronously, together with the FIFO read side's synchronizer on clk, and the link side leaves reset on link_clk through that synchronizer."

# Reset bypass in scan test
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "With test_mode high every domain's reset comes straight from rst_n, so that shifting never resets a chain. Scan patterns change rst_n only while the clocks are stopped, so no shift or capture edge meets a reset release."

# TAP and memory BIST, tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.start_request"]
to = ["u_jtag_tap.u_start_request_sync.first_stage"]
reason = "The BIST start request is a level on tck, set by UPDATE_DR of MBIST_CTRL and held until acknowledged, and crosses to clk through a two-flop synchronizer. An edge detector on clk turns it into one mbist_start pulse."

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.u_start_request_sync.data_out"]
to = ["u_jtag_tap.u_start_acknowledge_sync.first_stage"]
reason = "The synchronized start request on clk is returned as the acknowledge through a two-flop synchronizer on tck, which clears the request and completes the four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.status_request"]
to = ["u_jtag_tap.u_status_request_sync.first_stage"]
reason = "The status request is a toggle on tck that crosses to clk through a two-flop synchronizer. It toggles again only after its acknowledge has returned."

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.status_acknowledge"]
to = ["u_jtag_tap.u_status_acknowledge_sync.first_stage"]
reason = "The status acknowledge is a toggle on clk, changed in the cycle that the snapshot is taken, and crosses to tck through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.status_snapshot"]
to = ["u_jtag_tap.status_held"]
reason = "The BIST status snapshot is held on clk from the moment its acknowledge toggles until the next request arrives. The TAP loads it on tck only when the synchronized acknowledge matches its request, so the snapshot has been stable for two tck cycles at least."

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan stitching puts a lockup latch at every change from link_clk to clk flops and after the engines' segments in each of the eight chains. Each is open while its clock is low, so the next flop sees the data half a cycle later in shift."

# Scan
# The floorplan stage swaps every chip flop for a scan flop and the global
# placement stage stitches eight chains from link_data[7:0] through both
# engines' segments to the out_data[7:0] multiplexers, with lockup latches.
# The netlists are compared in functional use, with scan_en and test_mode low.
# The engines' scan inputs are then held low too: with scan_en low an engine
# takes nothing from them, as its own sign-off run compares it.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "viterbi_engine/scan_in*" = 0 }
ports = ["out_data*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the floorplan and placement stages"

# Engine clock gating
# The requirements gate every idle engine's clock. An engine left clocked
# changes nothing at the pins, so this bench of the same top binds probes to
# the engines' clock gates and control ports (tb/engine_gate_probes.svh).
# The design's own bench stays at the pins.
[[extra_bench]]
top = "erdenet_chip_tb"
files = ["tb/erdenet_chip_tb.sv"]
inc = ["tb"]
defines = ["ENGINE_GATE_PROBES"]
plusargs = ["+test=qam +case=qam16 +case2=qam4 +seed=2", "+test=parts +case=parts +seed=4", "+test=reset_decode +case=alternate +seed=9", "+test=bist +case=qam4 +seed=10"]
