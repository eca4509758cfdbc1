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

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------
# eqcheck proves the final netlist against a reference of the copy of
# the RTL that synthesis read, guided by the synthesis stages. It refuses a path through a symbolic
# link and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below. Only exit 0 passes.
EQCHECK_DIR      = $(FLOW_BUILD)/eqcheck
EQCHECK_LIBS     = $(SLOW_LIBS)
EQCHECK_WALL_S  ?= 3600
EQCHECK_SCAN     = scan_out

.PHONY: flow-equivalence
flow-equivalence: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed: $(FLOW_RESULTS)/6_final.gds $(FLOW_NETLIST) $(TOOLS_DIR)/eqcheck/job.yaml \
                       $(TOOLS_DIR)/eqcheck/remove_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)
	gatesyn ref --top scppm_dec $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port $(EQCHECK_SCAN) \
	    --findings $(EQCHECK_DIR)/findings.txt -o $(EQCHECK_DIR)/reference.v \
	    $$(cat $(FLOW_BUILD)/synth/files.txt) > $(EQCHECK_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/reference.log; false)
	python3 $(TOOLS_DIR)/eqcheck/remove_ports.py scppm_dec $(EQCHECK_SCAN) $(FLOW_RESULTS)/6_final.v $(EQCHECK_DIR)/final.v
	sed -e "s|@LIBERTY@|$(subst $(SPACE),$(COMMA) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))|" \
	    -e "s|@WALL@|$(EQCHECK_WALL_S)|" $(TOOLS_DIR)/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(readlink -f $(FLOW_BUILD)) && eqcheck --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
	    status=$$?; tail -15 eqcheck/eqcheck.out; echo "eqcheck: exit $$status"; test $$status -eq 0
	touch $@
