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
# CELL_AREA comes from a synthesis of 128,953 cells: 2,191,826 um2 of
# cells, of which 24,063 flops gain 350,470 um2 as scan flops.
export CELL_AREA_UM2             = 2542296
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
# The memory test's collar registers are fixed at their macros and its
# controller fenced, once the slice registers have their sites.
export PRE_GLOBAL_PLACE_TCL      = $(FLOW_DIR)/test_place.tcl
export COLLAR_REPORT             = $(REPO_DIR)/build/flow/collars.txt
# The pins are placed with the floorplan, so the placement without
# them is skipped and the chains are stitched after the full one.
export POST_GLOBAL_PLACE_TCL     = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS              ?= $(REPO_DIR)/build/flow/scan_chains.txt
export POST_DETAIL_PLACE_TCL     = $(FLOW_DIR)/place_repair.tcl

# ---------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------
# The Liberty fanout limit of 8 binds the tree too. A buffer distance
# (CTS_BUF_DISTANCE, 151.2 um at least in the layout tool) deepened the
# tree from 13 to 54 levels and its latency from 2.2 to 3.9 ns, so the
# builder spaces its buffers itself.
export CTS_CLUSTER_SIZE          = 8
# Unbounded, the builder spends 0.7 ns of skew on the data paths,
# and registers on port paths must stay within 0.3 ns of the mean.
export CTS_MAX_SKEW              = 0.30
export CTS_ARGS                  = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = $(FLOW_DIR)/post_cts.tcl
# The SRAM clock pins are driven this far ahead of the registers'
# mean arrival, since a read takes about 6.5 ns at the slow corner.
export SRAM_CLOCK_LEAD           = 1.0
export HOLD_SLACK_MARGIN         = 0.1
export SETUP_SLACK_MARGIN        = 0.0

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL     = $(FLOW_DIR)/route_repair.tcl
# The router's repair times nominal wires, which read the routed lane
# paths of run 010 0.40 ns faster than sign-off's slow corner does, so
# it aims further.
export ROUTE_SETUP_MARGIN        = 0.45
export ROUTE_HOLD_MARGIN         = $(HOLD_SLACK_MARGIN)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Decap cells break rule M1.b of the kit's deck.
export FILL_CELLS                = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS       = 1

# ---------------------------------------------------------------
# Routed repair on the corners' extracted wires
# ---------------------------------------------------------------
export ECO_SETUP_MARGIN          = 0.05
export ECO_HOLD_MARGIN           = 0.05
export ECO_ROUNDS                = 4
