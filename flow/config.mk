# ---------------------------------------------------------------
# config.mk : flow settings for scppm_dec
# ---------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR    := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOT_SRAM   := RM_IHPSG13_1P_512x64_c2_bm_bist
LLR_SRAM    := RM_IHPSG13_2P_512x32_c2_bm_bist

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
export DESIGN_NAME               = scppm_dec
export DESIGN_NICKNAME           = scppm_dec
export PLATFORM                  = ihp-sg13g2
export FLOW_VARIANT              = base
export SYNTH_NETLIST_FILES      ?= $(REPO_DIR)/build/flow/synth/scppm_dec.v
export SDC_FILE                  = $(REPO_DIR)/constraints/func.sdc
# The hooks after the tree read the SDC again by this name, since the
# flow no longer exports SDC_FILE there.
export SCPPM_SDC                 = $(SDC_FILE)

# ---------------------------------------------------------------
# Corners and macro views
# ---------------------------------------------------------------
export CORNERS                   = slow fast
export ADDITIONAL_LEFS           = $(SRAM_DIR)/lef/$(SLOT_SRAM).lef \
                                   $(SRAM_DIR)/lef/$(LLR_SRAM).lef
export ADDITIONAL_GDS            = $(SRAM_DIR)/gds/$(SLOT_SRAM).gds \
                                   $(SRAM_DIR)/gds/$(LLR_SRAM).gds
export ADDITIONAL_SLOW_LIBS      = $(SRAM_DIR)/lib/$(SLOT_SRAM)_slow_1p08V_125C.lib \
                                   $(SRAM_DIR)/lib/$(LLR_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS      = $(SRAM_DIR)/lib/$(SLOT_SRAM)_fast_1p32V_m55C.lib \
                                   $(SRAM_DIR)/lib/$(LLR_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS       = $(SRAM_DIR)/lib/$(SLOT_SRAM)_typ_1p20V_25C.lib \
                                   $(SRAM_DIR)/lib/$(LLR_SRAM)_typ_1p20V_25C.lib

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# Utilization is standard cells with scan plus macros over the core:
#   core area   = (CELL_AREA + MACRO_AREA) / TARGET_UTIL
#   core width  = sqrt(core area * CORE_ASPECT), on the 0.48 um site grid
#   core height = core area / core width, on the 3.78 um row grid
# CELL_AREA comes from the first synthesis: 2,099,697 um2 of cells,
# of which 22,345 flops gain 324,908 um2 as scan flops.
export CELL_AREA_UM2             = 2424605
export MACRO_AREA_UM2            = 1503215
export TARGET_UTIL               = 0.66
export CORE_ASPECT               = 1.07
# The core margins are stated and derived in floorplan.tcl.
export CORE_MARGIN_X            := $(shell sed -n 's/^set core_margin_x *//p' $(FLOW_DIR)/floorplan.tcl)
export CORE_MARGIN_Y            := $(shell sed -n 's/^set core_margin_y *//p' $(FLOW_DIR)/floorplan.tcl)

CORE_WIDTH  := $(shell awk 'BEGIN { a = ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(TARGET_UTIL); \
                 printf "%.2f", int(sqrt(a * $(CORE_ASPECT)) / 0.48 + 0.5) * 0.48 }')
CORE_HEIGHT := $(shell awk 'BEGIN { a = ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(TARGET_UTIL); \
                 printf "%.2f", int(a / $(CORE_WIDTH) / 3.78 + 0.5) * 3.78 }')
export CORE_WIDTH CORE_HEIGHT
export CORE_AREA                 = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
                                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA                  = 0 0 \
                                   $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')

# ---------------------------------------------------------------
# Floorplan hooks
# ---------------------------------------------------------------
export MAKE_TRACKS               = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL             = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL        = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS            = $(FLOW_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL      = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL          = $(FLOW_DIR)/slices.tcl
export PDN_TCL                   = $(FLOW_DIR)/pdn.tcl
export SLICE_REPORT              = $(REPO_DIR)/build/flow/slices.txt

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
# TopMetal2 belongs to the chip grid.
export MIN_ROUTING_LAYER         = Metal2
export MAX_ROUTING_LAYER         = TopMetal1

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
export PLACE_DENSITY             = 0.70
# Timing-driven placement strung the synchronized reset into a chain
# of 50 buffers (13.8 ns late at recovery), so it stays off and the
# repairs after placement and the tree take the timing.
export GPL_TIMING_DRIVEN         = 0
export GPL_ROUTABILITY_DRIVEN    = 1

# ---------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------
# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE          = 8
export CTS_BUF_DISTANCE          = 100
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN         = 0.1
export SETUP_SLACK_MARGIN        = 0.0
