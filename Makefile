# Erdenet-MLC build
# Each level brings its own rules in flow/LEVEL/level.mk (see flow/README.rst).

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR ?= build
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Flow runs use four threads, so that reruns repeat up to the clock tree
# (flow/README.rst, "Stages").
THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Stages run without make's jobserver. The flow's synthesis has one rule
# with two outputs, which a parallel make runs twice at once, and both runs
# write the same mem.json.
STAGE := env -u MAKEFLAGS -u MFLAGS flow/common/stage.sh
SIGNOFF := signoff
# Sign-off jobs change no result, unlike flow threads.
SIGNOFF_JOBS := 8
COMMON_TCL := flow/common/setup.tcl

# $(call tcl_stage,LEVEL,STAGE,UPSTREAM,SCRIPT,LEVEL_FILES)
# A stage of flow/common/SCRIPT on the upstream stage's database, rerun when
# its inputs change, followed by its timing in every mode of the level.
define tcl_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	@$$($(1)_ENV) $$(STAGE) $(1) $(2) $(3) $$(BUILD_DIR)/$(1)/$(2).odb \
	    $$($(1)_INPUTS) flow/common/$(4) flow/common/timing.tcl flow/common/report_modes.sh $(5) \
	    -- bash -c '$$(OPENROAD) flow/common/$(4) && flow/common/report_modes.sh $(2)'
endef

LEVELS :=
CI_STEPS :=
# The engine comes first: the chip's rules use its stage definitions.
include flow/viterbi_engine/level.mk flow/erdenet_chip/level.mk

$(BUILD_DIR):
	mkdir -p $(BUILD_DIR)

# Output stream unit check
# Frames of every shape of part lengths through output_stream alone, and the
# same with the byte queue planted to count itself full at two bytes, which
# must fail. The steps stand before the ci rule, whose prerequisites make
# reads as it meets them.
.PHONY: check-output-stream check-output-stream-fault
check-output-stream:
	scripts/output_stream/check.sh $(BUILD_DIR)/checks/output_stream

check-output-stream-fault:
	scripts/output_stream/check.sh $(BUILD_DIR)/checks/output_stream_fault --plant

CI_STEPS += check-output-stream check-output-stream-fault

# CI
# The model's self-tests, the bench and the mutants of every level that has a
# design.json, then each level's steps.
.PHONY: ci ci-bench ci-mutants model-test model
ci: model ci-bench ci-mutants $(CI_STEPS)
	@echo "ci: $(words model ci-bench ci-mutants $(CI_STEPS)) passed, 0 failed"

# Reference model
# The model's self-tests, the committed cases against it, and the look-ahead
# check of the trace-back rule.
model-test:
	python3 model/test_model.py
	python3 model/check_cases.py

model: model-test
	python3 model/lookahead_study.py

# Mutants
# A listed miss in signoff/pending leaves the verdict open, which passes here.
ci-mutants: ci-bench
	$(foreach level,$(LEVELS),$(if $(wildcard designs/$(level).json), \
	    $(SIGNOFF) run signoff/$(level).toml $($(level)_CI_DEFINES) --only mutants -j 8 --out $(BUILD_DIR)/ci/$(level)-mutants &&)) true

# Bench and coverage
# Each level's bench runs on the RTL, and its line and branch coverage must
# reach 90%. A level's LEVEL_CI_DEFINES name what CI has in place of files
# that only its flow makes.
CI_BENCH_GROUPS := lock,design,bench,coverage
ci-bench: | $(BUILD_DIR)
	$(foreach level,$(LEVELS),$(if $(wildcard designs/$(level).json), \
	    $(SIGNOFF) run signoff/$(level).toml $($(level)_CI_DEFINES) --only $(CI_BENCH_GROUPS) --out $(BUILD_DIR)/ci/$(level)-bench &&, \
	    echo "ci-bench: $(level) has no designs/$(level).json yet, no bench to run" &&)) true

# Project checks
# The checks that the sign-off command does not make, each with a run on a
# planted fault that must fail. They read the final databases and netlists.
include scripts/netlist_sim/checks.mk scripts/targets/checks.mk
CHECKS = check-flat-timing check-targets check-scan-viterbi_engine check-scan-erdenet_chip check-four-state \
    check-four-state-netlist check-bist-cycles
CHECK_FAULTS = $(addsuffix -fault,$(CHECKS))

.PHONY: checks check-faults signoff
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: $(words $(CHECKS)) passed"

check-faults:
	@failed=""; \
	for check in $(CHECK_FAULTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "planted faults not caught:$$failed"; exit 1; fi; \
	echo "check-faults: $(words $(CHECK_FAULTS)) planted faults caught"

# Sign-off
# Both levels from their sources to GDS, the sign-off command on each, then
# the project's checks. The steps form a graph, so that the engine's sign-off
# runs beside the chip's flow and the netlist checks beside the chip's
# sign-off. A step that fails does not stop the others (make -k), and the
# target fails at the end. The chip's run finds the engine's whole run in
# build/signoff/viterbi_engine.
NETLIST_CHECKS := $(filter-out check-targets,$(CHECKS))

.PHONY: signoff signoff-steps signoff-viterbi_engine signoff-erdenet_chip signoff-netlist-checks signoff-target-checks signoff-verdicts
signoff:
	@if $(MAKE) --no-print-directory -k -j 4 signoff-steps; then \
	    echo "signoff: both levels signed off and every project check passed"; \
	else \
	    echo "signoff: failed, see the steps above"; exit 1; \
	fi

signoff-steps: signoff-viterbi_engine signoff-erdenet_chip signoff-netlist-checks signoff-target-checks

# The command's exit code stays ignored here, because it exits 0 on SIGNOFF
# OPEN and PARTIAL. signoff-verdicts reads the verdicts from the reports.
# After a change that moves the main figures, make signoff
# SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=

signoff-viterbi_engine: viterbi_engine-handoff
	$(SIGNOFF) run signoff/viterbi_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/viterbi_engine || true

signoff-erdenet_chip: erdenet_chip-gds signoff-viterbi_engine
	$(SIGNOFF) run signoff/erdenet_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/erdenet_chip || true

# Netlist checks and their faults, one at a time
signoff-netlist-checks: erdenet_chip-gds
	@failed=""; \
	for check in $(NETLIST_CHECKS) $(addsuffix -fault,$(NETLIST_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff-netlist-checks: failed:$$failed"; exit 1; fi

# The IR-drop shares read both levels' sign-off reports
signoff-target-checks: signoff-erdenet_chip
	@failed=""; \
	for check in check-targets check-targets-fault signoff-verdicts; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff-target-checks: failed:$$failed"; exit 1; fi

# Verdict of each level's last sign-off run
# Only SIGNOFF PASS counts. A report that is missing or unreadable fails, as
# does any other verdict.
signoff-verdicts:
	@failed=""; \
	for level in $(LEVELS); do \
	    report=$(BUILD_DIR)/signoff/$$level/report.json; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null || echo "unreadable"); \
	    echo "$$level: sign-off verdict $$verdict ($$report)"; \
	    if [[ $$verdict != PASS ]]; then failed="$$failed $$level"; fi; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff-verdicts: not signed off:$$failed"; exit 1; fi
