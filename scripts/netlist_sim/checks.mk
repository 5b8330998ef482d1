# Netlist simulations of our own: scan shift through every chain, the
# four-state reset check and memory BIST cycles. Each *-fault target plants a
# bad input and passes only when the check fails on it.

NETLIST_SIM := scripts/netlist_sim
NETLIST_SIM_BUILD := $(BUILD_DIR)/checks/netlist_sim
NETLIST_SIM_ENGINE ?= $(BUILD_DIR)/viterbi_engine/final.v
NETLIST_SIM_CHIP ?= $(BUILD_DIR)/erdenet_chip/final.v

# Memory BIST limit of the specification, in core cycles, and the lowered
# limit that the fault run must miss
NETLIST_SIM_MBIST_LIMIT := 40000
NETLIST_SIM_MBIST_LOWERED := 8000

.PHONY: check-scan-viterbi_engine check-scan-viterbi_engine-fault
.PHONY: check-scan-erdenet_chip check-scan-erdenet_chip-fault
.PHONY: check-four-state check-four-state-fault check-four-state-netlist check-four-state-netlist-fault
.PHONY: check-bist-cycles check-bist-cycles-fault
.PHONY: netlist-sim-chip-placed

check-scan-viterbi_engine:
	python3 -B $(NETLIST_SIM)/scan_check.py --level viterbi_engine --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/scan_viterbi_engine

check-scan-viterbi_engine-fault:
	python3 -B $(NETLIST_SIM)/scan_check.py --level viterbi_engine --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/scan_viterbi_engine_fault --plant

check-scan-erdenet_chip:
	python3 -B $(NETLIST_SIM)/scan_check.py --level erdenet_chip --netlist $(NETLIST_SIM_CHIP) \
	    --netlist $(NETLIST_SIM_ENGINE) --build $(NETLIST_SIM_BUILD)/scan_erdenet_chip

check-scan-erdenet_chip-fault:
	python3 -B $(NETLIST_SIM)/scan_check.py --level erdenet_chip --netlist $(NETLIST_SIM_CHIP) \
	    --netlist $(NETLIST_SIM_ENGINE) --build $(NETLIST_SIM_BUILD)/scan_erdenet_chip_fault --plant

check-four-state:
	python3 -B $(NETLIST_SIM)/four_state_check.py --build $(NETLIST_SIM_BUILD)/four_state

check-four-state-fault:
	python3 -B $(NETLIST_SIM)/four_state_check.py --build $(NETLIST_SIM_BUILD)/four_state --plant

# The same on the chip's netlist with the engines' inside
check-four-state-netlist:
	python3 -B $(NETLIST_SIM)/four_state_check.py --netlist $(NETLIST_SIM_CHIP) --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/four_state_netlist

check-four-state-netlist-fault:
	python3 -B $(NETLIST_SIM)/four_state_check.py --netlist $(NETLIST_SIM_CHIP) --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/four_state_netlist --plant

check-bist-cycles:
	python3 -B $(NETLIST_SIM)/bist_check.py --netlist $(NETLIST_SIM_CHIP) --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/bist --limit $(NETLIST_SIM_MBIST_LIMIT)

check-bist-cycles-fault:
	python3 -B $(NETLIST_SIM)/bist_check.py --netlist $(NETLIST_SIM_CHIP) --netlist $(NETLIST_SIM_ENGINE) \
	    --build $(NETLIST_SIM_BUILD)/bist --limit $(NETLIST_SIM_MBIST_LIMIT) --plant $(NETLIST_SIM_MBIST_LOWERED)

# Until the chip's final netlist exists, the chip checks can run on the placed
# database's netlist: make netlist-sim-chip-placed, then give
# NETLIST_SIM_CHIP=$(NETLIST_SIM_BUILD)/placed/erdenet_chip.v to the check.
NETLIST_SIM_PLACED ?= $(BUILD_DIR)/erdenet_chip/6_detail_place.odb

netlist-sim-chip-placed:
	mkdir -p $(NETLIST_SIM_BUILD)/placed
	NETLIST_SIM_DATABASE=$(NETLIST_SIM_PLACED) NETLIST_SIM_NETLIST=$(NETLIST_SIM_BUILD)/placed/erdenet_chip.v \
	    openroad -exit -no_init $(NETLIST_SIM)/write_netlist.tcl
