# ---------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ---------------------------------------------------------------

TOOLS_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS         ?= 8

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# $(SYNTHESIZE) OUT_DIR FILE_LIST SDC writes OUT_DIR/scppm_dec.v at
# the slow corner with both SRAM views.
SYNTHESIZE       = SYNTH_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   SYNTH_MACRO_LIBS="$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                                     $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
                   SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                   SYNTH_THREADS=$(THREADS) \
                   gatesyn $(TOOLS_DIR)/synth.tcl

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# The flow runs every stage in the layout tool, which takes OpenROAD's
# commands and scripts.
LAYOUT_EXE       = /usr/local/bin/laypnr
LAYOUT           = $(LAYOUT_EXE) -exit
