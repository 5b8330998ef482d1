# Flat timing across the levels and the targets that sign-off does not measure
# These targets build nothing. They judge the databases, netlists, parasitics
# and reports that the level flows and sign-off leave in the build folder.

CHECKS_BUILD = $(BUILD_DIR)/checks/timing
CHIP_MODES = func shift capture mbist jtag

# Flat timing
# The chip's netlist is linked with the engine's, so every engine instance is
# timed from its own cells and its own SPEF, and no Liberty view of the engine
# is loaded. Each mode's extraction is the same, so the func SPEF serves every
# mode. The chip's final wires are its third ECO stage's, which that stage
# extracts. CORNER in a SPEF name stands for slow or fast.
FLAT_CHIP_NETLIST ?= $(BUILD_DIR)/erdenet_chip/final.v
FLAT_CHIP_SPEF ?= $(BUILD_DIR)/erdenet_chip/parasitics/15_eco_hold_fast_CORNER.spef
FLAT_ENGINE_NETLIST ?= $(BUILD_DIR)/viterbi_engine/final.v
FLAT_ENGINE_SPEF ?= $(BUILD_DIR)/viterbi_engine/parasitics/final_func_CORNER.spef
FLAT_CLOCKS ?= propagated

flat_liberty = $(sort $(filter-out %/viterbi_engine_$(1).lib,$(erdenet_chip_$(2)_LIBS)) $(viterbi_engine_$(2)_LIBS))

FLAT_ENV = FLAT_DESIGN=erdenet_chip \
    FLAT_NETLISTS="$(FLAT_CHIP_NETLIST) $(FLAT_ENGINE_NETLIST)" \
    FLAT_LIBERTY_slow="$(call flat_liberty,slow,SLOW)" \
    FLAT_LIBERTY_fast="$(call flat_liberty,fast,FAST)" \
    FLAT_SPEF="$(FLAT_CHIP_SPEF)" \
    FLAT_BLOCK_SPEF="viterbi_engine $(FLAT_ENGINE_SPEF)" \
    FLAT_SDC="$(erdenet_chip_SDC)" \
    FLAT_MODES="$(CHIP_MODES)" \
    FLAT_CLOCKS=$(FLAT_CLOCKS)

.PHONY: check-flat-timing check-flat-timing-fault flat-timing-placed
check-flat-timing:
	@$(FLAT_ENV) FLAT_OUT=$(CHECKS_BUILD)/flat scripts/flat_timing/run_flat.sh

check-flat-timing-fault:
	@$(FLAT_ENV) FLAT_OUT=$(CHECKS_BUILD)/flat_faults FLAT_FAULT_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    FLAT_FAULT_VIEW=$(ENGINE_VIEWS)/viterbi_engine_slow.lib FLAT_FAULT_NOMINAL=$(subst _CORNER,,$(FLAT_ENGINE_SPEF)) \
	    scripts/flat_timing/faults.sh

# Flat timing of a placed chip, before its routed netlist exists
# The chip's wires are estimated from the placement, so its figures are
# estimates and no sign-off. Clocks are ideal until the tree is built (give
# FLAT_PLACED_CLOCKS=propagated from 8_cts on).
FLAT_PLACED_DATABASE ?= $(BUILD_DIR)/erdenet_chip/6_detail_place.odb
FLAT_PLACED_CLOCKS ?= ideal
FLAT_PLACED = $(CHECKS_BUILD)/placed/$(basename $(notdir $(FLAT_PLACED_DATABASE)))

flat-timing-placed:
	FLAT_LIBERTY="$(erdenet_chip_SLOW_LIBS)" FLAT_DATABASE=$(FLAT_PLACED_DATABASE) FLAT_STEM=$(FLAT_PLACED) \
	    openroad -no_init -exit -threads 3 scripts/flat_timing/placed_inputs.tcl
	@$(FLAT_ENV) FLAT_NETLISTS="$(FLAT_PLACED).v $(FLAT_ENGINE_NETLIST)" FLAT_SPEF=$(FLAT_PLACED)_CORNER.spef \
	    FLAT_CLOCKS=$(FLAT_PLACED_CLOCKS) FLAT_OUT=$(FLAT_PLACED) scripts/flat_timing/run_flat.sh

# Target checks
# The insertion delay of link_clk needs the built tree, and the IR-drop
# shares the sign-off reports of both levels on these very databases. A routed
# database is extracted in the check itself unless TARGETS_SPEF names the
# slow corner's SPEF, which for the chip is its third ECO stage's.
TARGETS_DATABASE ?= $(BUILD_DIR)/erdenet_chip/final.odb
TARGETS_ENGINE_DATABASE ?= $(BUILD_DIR)/viterbi_engine/final.odb
TARGETS_SPEF ?= $(BUILD_DIR)/erdenet_chip/parasitics/15_eco_hold_fast_slow.spef

TARGETS_ENV = TARGETS_DATABASE=$(TARGETS_DATABASE) \
    TARGETS_ENGINE_DATABASE=$(TARGETS_ENGINE_DATABASE) \
    TARGETS_LIBERTY="$(erdenet_chip_SLOW_LIBS)" \
    TARGETS_SDC="$(erdenet_chip_SDC)" \
    TARGETS_SPEF=$(TARGETS_SPEF) \
    TARGETS_SIGNOFF=$(BUILD_DIR)/signoff

.PHONY: check-targets check-targets-fault
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@$(TARGETS_ENV) TARGETS_REPORT=$(CHECKS_BUILD)/targets.txt openroad -no_init -exit -threads 3 scripts/targets/check_targets.tcl

check-targets-fault:
	@$(TARGETS_ENV) TARGETS_OUT=$(CHECKS_BUILD)/targets_faults scripts/targets/faults.sh
