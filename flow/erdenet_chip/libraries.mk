# Chip views by corner, shared by the ORFS synthesis and the Tcl stages
# The engine's views come from its own flow; ENGINE_VIEWS may point elsewhere
# while they are not built yet.

erdenet_chip_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
erdenet_chip_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
erdenet_chip_KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_VIEWS ?= build/viterbi_engine/views_final

# The platform folder lacks the 512x32 views, so both SRAMs come from the PDK.
erdenet_chip_LEFS = $(foreach sram,$(erdenet_chip_SRAMS),$(erdenet_chip_SRAM_DIR)/lef/$(sram).lef) \
                    $(ENGINE_VIEWS)/viterbi_engine.lef \
                    $(erdenet_chip_KIT_DIR)/lef/sg13g2_io.lef \
                    $(erdenet_chip_KIT_DIR)/lef/bondpad_70x70.lef
erdenet_chip_SLOW_LIBS = $(erdenet_chip_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach sram,$(erdenet_chip_SRAMS),$(erdenet_chip_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                         $(ENGINE_VIEWS)/viterbi_engine_slow.lib \
                         $(erdenet_chip_KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
erdenet_chip_FAST_LIBS = $(erdenet_chip_KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach sram,$(erdenet_chip_SRAMS),$(erdenet_chip_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                         $(ENGINE_VIEWS)/viterbi_engine_fast.lib \
                         $(erdenet_chip_KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
erdenet_chip_TYP_LIBS = $(erdenet_chip_KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach sram,$(erdenet_chip_SRAMS),$(erdenet_chip_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                        $(ENGINE_VIEWS)/viterbi_engine_typ.lib \
                        $(erdenet_chip_KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
