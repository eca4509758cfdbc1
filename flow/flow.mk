# ---------------------------------------------------------------
# flow.mk : synthesis and layout of scppm_dec through placement
# ---------------------------------------------------------------

FLOW_REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_REPO)/tools/tools.mk

FLOW_BUILD     ?= $(FLOW_REPO)/build/flow
FLOW_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/scppm_dec/base
FLOW_NETLIST    = $(FLOW_BUILD)/synth/scppm_dec.v
FLOW_SDC       ?= $(FLOW_REPO)/constraints/func.sdc
FLOW_DESIGN    ?= $(FLOW_REPO)/design.json
PLACED_DEF      = $(FLOW_BUILD)/placed.def
PLACED_PICTURE  = $(FLOW_REPO)/doc/layout_placed.png
PICTURE_WIDTH  ?= 1000
SLICE_LIST      = $(FLOW_BUILD)/slices.txt
NUM_CORES      ?= 8
PLACE_HOOKS     = $(addprefix $(FLOW_REPO)/flow/,floorplan.tcl pins.tcl scan_swap.tcl slices.tcl pdn.tcl tracks.tcl fastroute.tcl)

SRAM_MASTERS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
FLOW_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)

ORFS            = $(MAKE) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_REPO)/flow/config.mk \
                  WORK_HOME=$(FLOW_BUILD) \
                  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
                  SLICE_REPORT=$(SLICE_LIST) \
                  OPENROAD_EXE=$(LAYOUT_EXE) \
                  NUM_CORES=$(NUM_CORES)
# The flow remakes every stage on each call unless its copies of the
# netlist and SDC are marked as old.
ORFS_KEEP       = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow flow-synth flow-place flow-report flow-picture flow-check flow-early flow-clean

flow: flow-report flow-check flow-early

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
$(FLOW_BUILD)/synth/files.txt: $(FLOW_DESIGN)
	mkdir -p $(dir $@)
	python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' \
	    $< $(FLOW_REPO) > $@

$(FLOW_NETLIST): $(FLOW_BUILD)/synth/files.txt $(FLOW_SDC) $(FLOW_REPO)/constraints/common.sdc $(TOOLS_DIR)/synth.tcl
	$(SYNTHESIZE) $(dir $@) $< $(FLOW_SDC) > $(dir $@)/synth.log 2>&1 || (tail -20 $(dir $@)/synth.log; false)
	grep -E "FLOW-040|FLOW-042" $(dir $@)/synth.log || true

flow-synth: $(FLOW_NETLIST)

# ---------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(ORFS) synth

# The flow does not follow its hook scripts, so every stage from the
# floorplan on is made again when one of them changes.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_synth.odb $(PLACE_HOOKS) $(FLOW_REPO)/flow/config.mk
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS) $(ORFS_KEEP) place

flow-place: $(FLOW_RESULTS)/3_place.odb

# ---------------------------------------------------------------
# Timing after placement and the placed DEF
# ---------------------------------------------------------------
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb $(FLOW_REPO)/flow/place_report.tcl $(FLOW_SDC) $(FLOW_REPO)/constraints/common.sdc
	SLOW_LIBS="$(SLOW_LIBS)" PLACED_ODB=$< PLACED_DEF=$@ SCPPM_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT) $(FLOW_REPO)/flow/place_report.tcl > $(FLOW_BUILD)/place_timing.txt 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/place_timing.txt; false)
	grep -A22 "^worst setup paths" $(FLOW_BUILD)/place_timing.txt

flow-report: $(PLACED_DEF)

# ---------------------------------------------------------------
# Picture, floorplan check and early sign-off
# ---------------------------------------------------------------
$(PLACED_PICTURE): $(PLACED_DEF) $(FLOW_REPO)/flow/picture.tcl $(FLOW_REPO)/flow/shrink_picture.py
	FLOW_LEFS="$(FLOW_LEFS)" PLACED_DEF=$< PICTURE=$(FLOW_BUILD)/layout_placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -exit $(FLOW_REPO)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	python3 $(FLOW_REPO)/flow/shrink_picture.py $(FLOW_BUILD)/layout_placed.png $@

flow-picture: $(PLACED_PICTURE)

flow-check: $(PLACED_DEF)
	python3 $(FLOW_REPO)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_REPO)/flow/config.mk \
	    --floorplan $(FLOW_REPO)/flow/floorplan.tcl --slices $(SLICE_LIST) $(addprefix --lef ,$(FLOW_LEFS))

flow-early: $(PLACED_DEF)
	cd $(FLOW_REPO) && signoff run signoff/scppm_dec.toml --early $(PLACED_DEF)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
