# ORFS synthesis of the chip

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = erdenet_chip
export DESIGN_NICKNAME = erdenet_chip
export PLATFORM = ihp-sg13g2

# Sources
# The chip's and the shared modules, the package first. The engine is a black
# box here, known by its abstract's Liberty. A make command line may give
# VERILOG_FILES instead.
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(PROJECT_ROOT)/rtl/chip/erdenet_pkg.sv \
      $(filter-out %/erdenet_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/chip/*.sv))) \
      $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = viterbi_engine

# The flow's own SDC mode; only test pins are set at this point
export SDC_FILE = $(PROJECT_ROOT)/constraints/erdenet_chip/mode.sdc
export SIGNOFF_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 9708

# Macro and pad views by corner; synthesis maps against the slow corner
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/viterbi_engine/views_final
include $(PROJECT_ROOT)/flow/erdenet_chip/libraries.mk
export ADDITIONAL_LEFS = $(erdenet_chip_LEFS)
export ADDITIONAL_LIBS = $(wordlist 2,$(words $(erdenet_chip_SLOW_LIBS)),$(erdenet_chip_SLOW_LIBS))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(erdenet_chip_SLOW_LIBS)
export FAST_LIB_FILES = $(erdenet_chip_FAST_LIBS)
export TYP_LIB_FILES = $(erdenet_chip_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads
# The RTL instantiates every pad. ABC would otherwise take input pads for
# buffers, and a buffer on a pass-through would stand between a pad and its port.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export SYNTH_INSBUF = 0

# Mapping
# The area script maps for delay and gave the faster logic on this kit.
# ABC's buffers are removed again by the floorplan stage.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Synthesis maps no scan flop. The floorplan stage brings them in.
export DONT_USE_CELLS += sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

export NUM_CORES = 4
