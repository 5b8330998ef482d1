# Chip level: stages, reports and CI steps

LEVELS += erdenet_chip
erdenet_chip_BUILD = $(BUILD_DIR)/erdenet_chip

# Engine views
# The routed engine's flow writes them, and the chip's synthesis waits for
# that and for the engine's GDS. A make command line may name other views
# instead, such as the placed engine's in build/viterbi_engine/views, which
# are then taken as they are.
ENGINE_VIEWS ?= $(BUILD_DIR)/viterbi_engine/views_final
export ENGINE_VIEWS := $(abspath $(ENGINE_VIEWS))
ifeq ($(ENGINE_VIEWS),$(abspath $(BUILD_DIR)/viterbi_engine/views_final))
  erdenet_chip_ENGINE = viterbi_engine-handoff
endif
include flow/erdenet_chip/libraries.mk

erdenet_chip_RTL = $(sort $(wildcard rtl/chip/*.sv rtl/common/*.sv))
erdenet_chip_SDC = $(addprefix constraints/erdenet_chip/,mode.sdc clocks.sdc pins.sdc link.sdc stream.sdc control.sdc tap.sdc scan.sdc)

# Repair builds no fanout tree of sg13g2_buf_1, whose stages took 1.1 to
# 1.6 ns each on the long nets between the columns once globally routed.
erdenet_chip_ENV = FLOW_LEVEL=erdenet_chip FLOW_DESIGN=erdenet_chip \
    FLOW_SDC="$(erdenet_chip_SDC)" \
    FLOW_MODES="func shift capture mbist jtag" FLOW_SCAN=0 FLOW_THREADS=$(THREADS) \
    FLOW_SLOW_LIBS="$(strip $(erdenet_chip_SLOW_LIBS))" \
    FLOW_FAST_LIBS="$(strip $(erdenet_chip_FAST_LIBS))" \
    FLOW_TYP_LIBS="$(strip $(erdenet_chip_TYP_LIBS))" \
    FLOW_DONT_USE=sg13g2_buf_1
erdenet_chip_INPUTS = $(COMMON_TCL) flow/erdenet_chip/settings.tcl $(erdenet_chip_SDC) $(erdenet_chip_LEFS) \
    $(erdenet_chip_SLOW_LIBS) $(erdenet_chip_FAST_LIBS)

# Synthesis
.PHONY: erdenet_chip-1_synth erdenet_chip-synth
erdenet_chip-synth: erdenet_chip-1_synth
erdenet_chip-1_synth: $(erdenet_chip_ENGINE) | $(BUILD_DIR)
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 1_synth - $(erdenet_chip_BUILD)/1_synth.odb \
	    $(erdenet_chip_RTL) flow/erdenet_chip/config.mk flow/erdenet_chip/libraries.mk \
	    flow/common/synth.sh $(erdenet_chip_SDC) $(erdenet_chip_LEFS) $(erdenet_chip_SLOW_LIBS) \
	    -- flow/common/synth.sh erdenet_chip

# Tcl stages, each with its timing in every mode
# The pad ring is placed within the floorplan stage, before the power grid
# that joins it.
$(eval $(call tcl_stage,erdenet_chip,2_floorplan,1_synth,floorplan.tcl,flow/erdenet_chip/floorplan.tcl flow/erdenet_chip/pad_ring.tcl))
$(eval $(call tcl_stage,erdenet_chip,3_pdn,2_floorplan,pdn.tcl,flow/erdenet_chip/pdn.tcl))
$(eval $(call tcl_stage,erdenet_chip,4_global_place,3_pdn,global_place.tcl,flow/erdenet_chip/scan_stitch.tcl))
$(eval $(call tcl_stage,erdenet_chip,5_resize,4_global_place,resize.tcl,))
.PHONY: erdenet_chip-6_detail_place
erdenet_chip-6_detail_place: erdenet_chip-5_resize
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 6_detail_place 5_resize $(erdenet_chip_BUILD)/6_detail_place.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/detail_place.tcl flow/common/timing.tcl flow/common/report_modes.sh \
	    -- bash -c '$(OPENROAD) flow/erdenet_chip/detail_place.tcl && flow/common/report_modes.sh 6_detail_place'

$(eval $(call tcl_stage,erdenet_chip,7_global_route,6_detail_place,global_route.tcl,))

.PHONY: erdenet_chip-floorplan erdenet_chip-place erdenet_chip-groute
erdenet_chip-floorplan: erdenet_chip-3_pdn
erdenet_chip-place: erdenet_chip-6_detail_place
erdenet_chip-groute: erdenet_chip-7_global_route

# Figures and pictures of the floorplan and the placement
# The engine's areas and chain segments come from the placed database that
# its views were written from. Other views need their own database named.
ENGINE_DATABASE ?= $(BUILD_DIR)/viterbi_engine/final.odb

.PHONY: erdenet_chip-pictures
erdenet_chip-pictures: erdenet_chip-6_detail_place
	@$(erdenet_chip_ENV) ENGINE_DATABASE=$(ENGINE_DATABASE) $(STAGE) erdenet_chip pictures 6_detail_place $(erdenet_chip_BUILD)/reports/6_detail_place.png \
	    flow/erdenet_chip/figures.tcl flow/erdenet_chip/picture.tcl $(ENGINE_DATABASE) \
	    -- bash -c '$(OPENROAD) flow/erdenet_chip/figures.tcl && \
	        for stage in 3_pdn 6_detail_place; do FLOW_STAGE=$$stage QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/erdenet_chip/picture.tcl || exit 1; done'

# Checks of the chip
# CI places only the engine, so it judges the chip's constraints on the
# synthesized netlist. Placing the chip (about 4 minutes), its checks (1.5)
# and its early run (1.5) would replace 2 minutes of synthesis and early run
# with 7, and take CI from about 22 to about 27 minutes. The placed chip is
# judged the same way on request.
.PHONY: erdenet_chip-checks erdenet_chip-early erdenet_chip-early-synth
erdenet_chip-checks: erdenet_chip-6_detail_place
	@$(erdenet_chip_ENV) flow/common/checks.sh 6_detail_place

erdenet_chip-early: erdenet_chip-6_detail_place
	$(SIGNOFF) run signoff/erdenet_chip.toml -j $(THREADS) --early $(erdenet_chip_BUILD)/6_detail_place.odb --out $(BUILD_DIR)/ci/erdenet_chip-early-placed

# CI builds the engine through placement only, so its early run on the
# chip's synthesis takes the placed engine's views, in a build folder of
# its own.
erdenet_chip-early-synth: viterbi_engine-views
	$(MAKE) --no-print-directory erdenet_chip-1_synth ENGINE_VIEWS=$(BUILD_DIR)/viterbi_engine/views BUILD_DIR=$(BUILD_DIR)/ci/placed_views
	$(SIGNOFF) run signoff/erdenet_chip.toml -D engine_views=$(BUILD_DIR)/viterbi_engine/views $(erdenet_chip_CI_DEFINES) \
	    --early $(BUILD_DIR)/ci/placed_views/erdenet_chip/1_synth.v --out $(BUILD_DIR)/ci/erdenet_chip-early-synth

CI_STEPS += erdenet_chip-early-synth

# CI's RTL runs name the engine's RTL in place of its routed netlist, the
# gate-level model that only the engine's flow makes and that they never
# simulate.
erdenet_chip_CI_DEFINES = -D engine_model=rtl/engine/viterbi_engine.sv

# Stages on the built clock tree
# The chip's tree stage folds the macro tree into the register tree. A stage
# of hold repair at the fast corner alone follows the tree, and the
# chip's global-route stage places diodes at the engines' inputs first.
erdenet_chip_FINISHING = flow/erdenet_chip/finishing.tcl
.PHONY: erdenet_chip-8_cts
erdenet_chip-8_cts: erdenet_chip-6_detail_place
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 8_cts 6_detail_place $(erdenet_chip_BUILD)/8_cts.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/cts.tcl flow/erdenet_chip/clock_graft.tcl flow/common/timing_clocked.tcl flow/common/report_clocked.sh $(erdenet_chip_FINISHING) \
	    -- bash -c '$(OPENROAD) flow/erdenet_chip/cts.tcl && flow/common/report_clocked.sh 8_cts'


# Hold of the divided clock, one fast-corner session a mode
# In shift and capture the output port registers run on clk through the
# stream's clock mux, which the flow's own mode holds on the divided clock.
.PHONY: erdenet_chip-8_hold
erdenet_chip-8_hold: erdenet_chip-8_cts
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 8_hold 8_cts $(erdenet_chip_BUILD)/8_hold.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/hold_fast.tcl $(erdenet_chip_FINISHING) \
	    -- bash -c 'FLOW_HOLD_MODE=func FLOW_HOLD_FROM=8_cts FLOW_HOLD_TO=8_hold_func $(OPENROAD) flow/erdenet_chip/hold_fast.tcl && \
	        FLOW_HOLD_MODE=shift FLOW_HOLD_FROM=8_hold_func FLOW_HOLD_TO=8_hold_shift $(OPENROAD) flow/erdenet_chip/hold_fast.tcl && \
	        FLOW_HOLD_MODE=capture FLOW_HOLD_FROM=8_hold_shift FLOW_HOLD_TO=8_hold $(OPENROAD) flow/erdenet_chip/hold_fast.tcl'

.PHONY: erdenet_chip-9_route_global
erdenet_chip-9_route_global: erdenet_chip-8_hold
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 9_route_global 8_hold $(erdenet_chip_BUILD)/9_route_global.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/route_global.tcl flow/common/timing_clocked.tcl flow/common/report_clocked.sh $(erdenet_chip_FINISHING) \
	    -- bash -c '$(OPENROAD) flow/erdenet_chip/route_global.tcl && flow/common/report_clocked.sh 9_route_global'

# Detailed routing, here and in the ECO stage, runs on eight threads, pinned
# so that it repeats exactly.
.PHONY: erdenet_chip-10_route_detail
erdenet_chip-10_route_detail: erdenet_chip-9_route_global
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 10_route_detail 9_route_global $(erdenet_chip_BUILD)/10_route_detail.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/route_detail.tcl $(erdenet_chip_FINISHING) \
	    -- openroad -exit -no_init -threads 8 flow/erdenet_chip/route_detail.tcl

# Fill, ECO and final database
# Fill extracts the routed chip once for the ECO, and the ECO extracts its
# result once for its own report and the final one. Each mode is then timed
# from those parasitics, one corner a session (about 30 s each), where the
# clocked report's extraction for each mode took 25 minutes.
.PHONY: erdenet_chip-11_fill erdenet_chip-12_eco
erdenet_chip-11_fill: erdenet_chip-10_route_detail
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 11_fill 10_route_detail $(erdenet_chip_BUILD)/11_fill.odb \
	    $(erdenet_chip_INPUTS) flow/common/fill.tcl flow/common/parasitics.tcl $(erdenet_chip_FINISHING) \
	    -- $(OPENROAD) flow/common/fill.tcl

erdenet_chip-12_eco: erdenet_chip-11_fill
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 12_eco 11_fill $(erdenet_chip_BUILD)/12_eco.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/eco.tcl flow/common/eco_procs.tcl flow/common/parasitics.tcl $(erdenet_chip_FINISHING) \
	    flow/erdenet_chip/report_routed.sh flow/erdenet_chip/timing_routed.tcl \
	    -- bash -c 'openroad -exit -no_init -threads 8 flow/erdenet_chip/eco.tcl && flow/erdenet_chip/report_routed.sh 12_eco 12_eco'

# Second ECO stage
# The SRAM pins' own limits, slow clock sinks, what hold repair left, the
# router's shorts and the antenna rounds after them, on the first ECO's
# routed database.
.PHONY: erdenet_chip-13_eco_pins
erdenet_chip-13_eco_pins: erdenet_chip-12_eco
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 13_eco_pins 12_eco $(erdenet_chip_BUILD)/13_eco_pins.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/eco_pins.tcl flow/common/eco_procs.tcl flow/common/eco_limit_procs.tcl flow/common/parasitics.tcl $(erdenet_chip_FINISHING) \
	    flow/erdenet_chip/report_routed.sh flow/erdenet_chip/timing_routed.tcl \
	    -- bash -c 'openroad -exit -no_init -threads 8 flow/erdenet_chip/eco_pins.tcl && flow/erdenet_chip/report_routed.sh 13_eco_pins 13_eco_pins'

.PHONY: erdenet_chip-14_eco_limits
# Third ECO stage
# SRAM pins and clock sinks near their limits and the last hold endpoints,
# with only the added cells' nets routed again.
erdenet_chip-14_eco_limits: erdenet_chip-13_eco_pins
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 14_eco_limits 13_eco_pins $(erdenet_chip_BUILD)/14_eco_limits.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/eco_limits.tcl flow/common/eco_procs.tcl flow/common/eco_limit_procs.tcl flow/common/parasitics.tcl $(erdenet_chip_FINISHING) \
	    flow/erdenet_chip/report_routed.sh flow/erdenet_chip/timing_routed.tcl \
	    -- bash -c 'openroad -exit -no_init -threads 8 flow/erdenet_chip/eco_limits.tcl && flow/erdenet_chip/report_routed.sh 14_eco_limits 14_eco_limits'

# Fourth ECO stage
# Hold and removal with the fast corner loaded alone, where the divided
# output clock's latency is that corner's own.
.PHONY: erdenet_chip-15_eco_hold_fast
erdenet_chip-15_eco_hold_fast: erdenet_chip-14_eco_limits
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip 15_eco_hold_fast 14_eco_limits $(erdenet_chip_BUILD)/15_eco_hold_fast.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/eco_hold_fast.tcl flow/common/eco_procs.tcl flow/common/eco_limit_procs.tcl $(erdenet_chip_FINISHING) \
	    flow/erdenet_chip/report_routed.sh flow/erdenet_chip/timing_routed.tcl \
	    -- bash -c 'openroad -exit -no_init -threads 8 flow/erdenet_chip/eco_hold_fast.tcl && flow/erdenet_chip/report_routed.sh 15_eco_hold_fast 15_eco_hold_fast'

.PHONY: erdenet_chip-final
erdenet_chip-final: erdenet_chip-15_eco_hold_fast
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip final 15_eco_hold_fast $(erdenet_chip_BUILD)/final.odb \
	    $(erdenet_chip_INPUTS) flow/erdenet_chip/final.tcl flow/erdenet_chip/report_routed.sh flow/erdenet_chip/timing_routed.tcl \
	    -- bash -c '$(OPENROAD) flow/erdenet_chip/final.tcl && flow/erdenet_chip/report_routed.sh final 15_eco_hold_fast'

.PHONY: erdenet_chip-cts erdenet_chip-route
erdenet_chip-cts: erdenet_chip-8_cts
erdenet_chip-route: erdenet_chip-10_route_detail

# GDS of the final database with the cells', SRAMs', pads' and engines'
# layouts, then the seal ring and the density fill
erdenet_chip_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
                   $(foreach sram,$(erdenet_chip_SRAMS),$(erdenet_chip_SRAM_DIR)/gds/$(sram).gds) \
                   $(BUILD_DIR)/viterbi_engine/final.gds

.PHONY: erdenet_chip-gds erdenet_chip-stream
erdenet_chip-stream: erdenet_chip-final
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip stream final $(erdenet_chip_BUILD)/final_stream.gds \
	    flow/common/stream_gds.sh flow/common/gds_check.py $(erdenet_chip_GDS) \
	    -- bash -c 'STREAM_LEFS="$(erdenet_chip_LEFS)" STREAM_GDS="$(erdenet_chip_GDS)" STREAM_PINS="TopMetal2:67" flow/common/stream_gds.sh erdenet_chip erdenet_chip && \
	        mv $(erdenet_chip_BUILD)/final.gds $(erdenet_chip_BUILD)/final_stream.gds'

erdenet_chip-gds: erdenet_chip-stream
	@$(erdenet_chip_ENV) $(STAGE) erdenet_chip gds stream $(erdenet_chip_BUILD)/final.gds \
	    flow/erdenet_chip/seal_fill.sh $(wildcard flow/erdenet_chip/seal_*.py flow/erdenet_chip/fill_*.py) flow/common/fill_shapes.py \
	    -- flow/erdenet_chip/seal_fill.sh $(erdenet_chip_BUILD)/final_stream.gds $(erdenet_chip_BUILD)/final.gds erdenet_chip

.PHONY: erdenet_chip-signoff
erdenet_chip-signoff: erdenet_chip-gds viterbi_engine-signoff
	$(SIGNOFF) run signoff/erdenet_chip.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/erdenet_chip
