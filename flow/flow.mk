# ---------------------------------------------------------------
# flow.mk : synthesis and layout of scppm_dec through routing
# ---------------------------------------------------------------

FLOW_REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_BUILD     ?= $(FLOW_REPO)/build/flow
FLOW_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/scppm_dec/base
FLOW_REPORTS    = $(FLOW_BUILD)/reports/ihp-sg13g2/scppm_dec/base
FLOW_LOGS       = $(FLOW_BUILD)/logs/ihp-sg13g2/scppm_dec/base
FLOW_NETLIST    = $(FLOW_BUILD)/synth/scppm_dec.v
FLOW_STAGES     = $(FLOW_BUILD)/synth/stages
FLOW_SDC       ?= $(FLOW_REPO)/constraints/func.sdc
FLOW_DESIGN    ?= $(FLOW_REPO)/design.json
FLOW_RTL       := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN) 2>/dev/null)
FLOW_PENDING    = $(FLOW_REPO)/signoff/pending
PLACED_DEF      = $(FLOW_BUILD)/placed.def
PLACED_PICTURE  = $(FLOW_REPO)/doc/layout_placed.png
PICTURE_WIDTH  ?= 1000
SLICE_LIST      = $(FLOW_BUILD)/slices.txt
COLLAR_LIST     = $(FLOW_BUILD)/collars.txt
SCAN_CHAINS     = $(FLOW_BUILD)/scan_chains.txt
ROUTE_REPORT    = $(FLOW_BUILD)/route_report.txt
ECO_DIR         = $(FLOW_BUILD)/eco
FINAL_SPEF      = $(FLOW_BUILD)/final.spef
FINAL_DRC       = $(FLOW_BUILD)/final_drc.rpt
SCAN_ENABLE_REPORT = $(FLOW_BUILD)/scan_enable.txt
RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
NUM_CORES      ?= 8

SRAM_MASTERS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
FLOW_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)

# Hook scripts by the stage that sources them
PLACE_HOOKS     = $(addprefix $(FLOW_REPO)/flow/,floorplan.tcl pins.tcl scan_swap.tcl slices.tcl pdn.tcl \
                                                 tracks.tcl fastroute.tcl site_rows.tcl test_place.tcl scan_stitch.tcl place_repair.tcl)
CTS_HOOKS       = $(addprefix $(FLOW_REPO)/flow/,post_cts.tcl sram_clock.tcl)

include $(FLOW_REPO)/tools/tools.mk

ORFS            = $(MAKE) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_REPO)/flow/config.mk \
                  WORK_HOME=$(FLOW_BUILD) \
                  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
                  SLICE_REPORT=$(SLICE_LIST) \
                  COLLAR_REPORT=$(COLLAR_LIST) \
                  SCAN_CHAINS=$(SCAN_CHAINS) \
                  OPENROAD_EXE=$(LAYOUT_EXE) \
                  NUM_CORES=$(NUM_CORES)
# The flow remakes every stage on each call unless its copies of the
# netlist and SDC are marked as old.
ORFS_KEEP       = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow flow-synth flow-place flow-report flow-picture flow-check flow-early flow-cts flow-grt flow-route \
        flow-eco flow-final flow-route-check flow-scan-enable flow-clean

flow: flow-report flow-check flow-early flow-route-check flow-scan-enable flow-equivalence

# ---------------------------------------------------------------
# Stage settings
# ---------------------------------------------------------------
# Each layout stage depends on a file of the config.mk values that it
# reads, rewritten only when one of them changes.
SETTINGS_DIR    = $(FLOW_BUILD)/settings
PLACE_SETTINGS  = PLATFORM CORNERS ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS CORE_AREA DIE_AREA \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
                  PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL MAKE_TRACKS FASTROUTE_TCL POST_FLOORPLAN_TCL \
                  IO_CONSTRAINTS POST_MACRO_PLACE_TCL POST_TAPCELL_TCL PDN_TCL SETUP_SLACK_MARGIN
CTS_SETTINGS    = CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL SRAM_CLOCK_LEAD HOLD_SLACK_MARGIN
ROUTE_SETTINGS  = PRE_GLOBAL_ROUTE_TCL POST_DETAIL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_GRT MAX_REPAIR_ANTENNAS_ITER_DRT \
                  FILL_CELLS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN
ECO_SETTINGS    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS
EMPTY          :=
SPACE          := $(EMPTY) $(EMPTY)
COMMA          := ,
comma_list      = $(subst $(SPACE),$(COMMA),$(strip $(1)))
ifneq ($(MAKECMDGOALS),flow-clean)
$(shell python3 $(FLOW_REPO)/flow/stage_settings.py $(FLOW_REPO)/flow/config.mk $(SETTINGS_DIR) \
    place=$(call comma_list,$(PLACE_SETTINGS)) cts=$(call comma_list,$(CTS_SETTINGS)) \
    route=$(call comma_list,$(ROUTE_SETTINGS)) eco=$(call comma_list,$(ECO_SETTINGS)))
endif

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# Synthesis and the equivalence reference read one copy of the RTL,
# taken when synthesis starts, since the sources change while the
# layout runs.
$(FLOW_BUILD)/synth/files.txt: $(FLOW_DESIGN) $(addprefix $(FLOW_REPO)/,$(FLOW_RTL))
	rm -rf $(FLOW_BUILD)/synth/source
	mkdir -p $(FLOW_BUILD)/synth/source
	cd $(FLOW_REPO) && cp --parents $(FLOW_RTL) $(FLOW_BUILD)/synth/source/
	printf '%s\n' $(addprefix $(FLOW_BUILD)/synth/source/,$(FLOW_RTL)) > $@

$(FLOW_NETLIST): $(FLOW_BUILD)/synth/files.txt $(FLOW_SDC) $(FLOW_REPO)/constraints/common.sdc $(TOOLS_DIR)/synth.tcl
	rm -rf $(FLOW_STAGES)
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
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_synth.odb $(PLACE_HOOKS) $(SETTINGS_DIR)/place.txt
	rm -f $(FLOW_RESULTS)/[2-6]_* $(FLOW_LOGS)/[2-6]_*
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
# Clock tree, routing and the final views
# ---------------------------------------------------------------
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS) $(SETTINGS_DIR)/cts.txt
	rm -f $(FLOW_RESULTS)/[4-6]_* $(FLOW_LOGS)/[4-6]_*
	$(ORFS) $(ORFS_KEEP) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPO)/flow/global_route.tcl $(SETTINGS_DIR)/route.txt
	rm -f $(FLOW_RESULTS)/[5-6]_* $(FLOW_LOGS)/[5-6]_*
	$(ORFS) $(ORFS_KEEP) grt

# The routed database of the flow is the ECO's result, so the flow's own
# copy of the filled design is taken away.
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_REPO)/flow/route_repair.tcl
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_2_* $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_*
	$(ORFS) $(ORFS_KEEP) route
	rm -f $(FLOW_RESULTS)/5_route.odb

# ---------------------------------------------------------------
# Routed repair on the corners' extracted wires
# ---------------------------------------------------------------
ECO_ENV         = ECO_DIR=$(ECO_DIR) ECO_SETTINGS=$(SETTINGS_DIR)/eco.txt SCPPM_SDC=$(FLOW_SDC) \
                  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(RCX_RULES) PLATFORM_DIR=$(PLATFORM_DIR)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_REPO)/flow/eco.tcl $(FLOW_REPO)/flow/parasitics.tcl \
                             $(FLOW_REPO)/flow/fastroute.tcl $(FLOW_REPO)/flow/global_route.tcl $(SETTINGS_DIR)/eco.txt \
                             $(FLOW_SDC) $(FLOW_REPO)/constraints/common.sdc
	rm -rf $(ECO_DIR) $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	mkdir -p $(ECO_DIR)
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(ECO_DIR)/drc.rpt
	$(ECO_ENV) ECO_INPUT=$< ECO_OUTPUT=$(ECO_DIR)/5_route.odb \
	    $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/eco.log; false)
	grep "^eco:" $(ECO_DIR)/eco.log
	cp $(ECO_DIR)/5_route.odb $@

# The final step writes the database, DEF and netlist, extracts and
# streams the GDS.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	$(ORFS) $(ORFS_KEEP) finish

flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_3_fillcell.odb
flow-eco: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

# ---------------------------------------------------------------
# Routed timing, router DRC and the open list
# ---------------------------------------------------------------
# The final SPEF comes from OpenROAD's extraction, as sign-off's does,
# and the route report writes a copy for each corner beside it.
$(FINAL_SPEF): $(FLOW_RESULTS)/6_final.gds $(FLOW_REPO)/flow/extract.tcl
	FLOW_LEFS="$(FLOW_LEFS)" ROUTED_DEF=$(FLOW_RESULTS)/6_final.def ROUTED_SPEF=$@ RCX_RULES=$(RCX_RULES) \
	    openroad -no_splash -exit $(FLOW_REPO)/flow/extract.tcl > $(FLOW_BUILD)/final_extract.txt 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/final_extract.txt; false)

$(ROUTE_REPORT): $(FLOW_RESULTS)/6_final.gds $(FINAL_SPEF) $(FLOW_REPO)/flow/route_report.tcl $(FLOW_REPO)/flow/parasitics.tcl
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FINAL_ODB=$(FLOW_RESULTS)/6_final.odb \
	    FINAL_SDC=$(FLOW_RESULTS)/6_final.sdc FINAL_SPEF=$(FINAL_SPEF) ROUTE_REPORT=$@ \
	    $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/flow/route_report.tcl > $(FLOW_BUILD)/route_timing.txt 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/route_timing.txt; false)

# The router's rules are checked again on the final database, so that
# the markers judged are those of the layout kept, whatever rounds of
# the repair were taken back.
$(FINAL_DRC): $(FLOW_RESULTS)/6_final.gds $(FLOW_REPO)/flow/final_drc.tcl
	rm -f $@
	FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_DRC=$@ \
	    $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/flow/final_drc.tcl > $(FLOW_BUILD)/final_drc.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/final_drc.log; false)

flow-route-check: $(ROUTE_REPORT) $(FINAL_DRC)
	python3 $(FLOW_REPO)/scripts/check_route.py --report $(ROUTE_REPORT) --drc $(FINAL_DRC) \
	    --pending $(FLOW_PENDING) --name scppm_dec

# The route check must pass with a marker report of a taken-back round
# left in the repair's folder, and must fail on that report itself.
route-check-faults: $(ROUTE_REPORT) $(FINAL_DRC)
	rm -rf $(FLOW_BUILD)/undone_round
	mkdir -p $(FLOW_BUILD)/undone_round
	cp $(FLOW_REPO)/tests/cases/undone_round.drc.rpt $(FLOW_BUILD)/undone_round/drc.rpt
	$(MAKE) --no-print-directory flow-route-check ECO_DIR=$(FLOW_BUILD)/undone_round
	python3 $(FLOW_REPO)/scripts/check_route.py --report $(ROUTE_REPORT) --drc $(FLOW_BUILD)/undone_round/drc.rpt \
	    --pending $(FLOW_PENDING) --name scppm_dec > $(FLOW_BUILD)/undone_round/check.txt; test $$? -eq 1
	grep "rules/Short/Metal2" $(FLOW_BUILD)/undone_round/check.txt

# ---------------------------------------------------------------
# scan_en in shift mode
# ---------------------------------------------------------------
# Every SCE pin must be timed from scan_en at both corners and meet
# the port's budget, and a shift mode that holds scan_en constant must
# fail the same report.
SCAN_ENABLE_RUN = FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_SPEF=$(FINAL_SPEF) \
                  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
                  $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/flow/scan_enable_report.tcl

$(SCAN_ENABLE_REPORT): $(FLOW_RESULTS)/6_final.gds $(FINAL_SPEF) $(FLOW_REPO)/flow/scan_enable_report.tcl \
                       $(FLOW_REPO)/constraints/shift.sdc $(FLOW_REPO)/constraints/common.sdc \
                       $(FLOW_REPO)/tests/cases/shift_scan_en_held.sdc
	rm -f $@
	SHIFT_SDC=$(FLOW_REPO)/tests/cases/shift_scan_en_held.sdc SCAN_ENABLE_REPORT=$(FLOW_BUILD)/scan_enable_held.txt \
	    $(SCAN_ENABLE_RUN) > $(FLOW_BUILD)/scan_enable_held.log 2>&1; test $$? -eq 1
	grep "MISS .* have no setup path from scan_en" $(FLOW_BUILD)/scan_enable_held.log
	SHIFT_SDC=$(FLOW_REPO)/constraints/shift.sdc SCAN_ENABLE_REPORT=$@.new \
	    $(SCAN_ENABLE_RUN) > $(FLOW_BUILD)/scan_enable.log 2>&1 || (grep "^scan_enable:" $(FLOW_BUILD)/scan_enable.log; false)
	grep "^scan_enable:" $(FLOW_BUILD)/scan_enable.log
	mv $@.new $@

flow-scan-enable: $(SCAN_ENABLE_REPORT)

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
	    --floorplan $(FLOW_REPO)/flow/floorplan.tcl --slices $(SLICE_LIST) --collars $(COLLAR_LIST) \
	    --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS))

EARLY_OUT      ?= $(FLOW_REPO)/build/signoff/scppm_dec.early

flow-early: $(PLACED_DEF)
	cd $(FLOW_REPO) && signoff run signoff/scppm_dec.toml --early $(PLACED_DEF) --out $(EARLY_OUT)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(SETTINGS_DIR)
