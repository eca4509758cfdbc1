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

# ---------------------------------------------------------------
# Scan chains and reset
# ---------------------------------------------------------------
# The chain checks read the routed netlist, and the chain simulation a
# netlist written from the routed database. The reset simulation runs
# on the copy of the RTL that synthesis read and on the routed netlist.
# Each of them runs once more on a faulty copy, which must fail. No
# rule makes the routed netlist, database or chain order, so make stops
# where one of them is missing.
CHAIN_DIR        = $(FLOW_BUILD)/chains
RESET_DIR        = $(FLOW_BUILD)/reset
ROUTED_INPUTS    = $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.odb
CHAIN_SIM        = CHAIN_FILE=$(SCAN_CHAINS) CHAIN_ODB=$(FLOW_RESULTS)/6_final.odb $(TOOLS_DIR)/run_chain_sim.sh
CHAIN_SIM_FILES  = $(TOOLS_DIR)/run_chain_sim.sh $(FLOW_REPO)/scripts/make_chain_tb.py $(FLOW_REPO)/tests/scan/chain_tb.sv
RESET_SIM        = BUILD_DIR=$(RESET_DIR) RTL_FILES=$(FLOW_BUILD)/synth/files.txt $(TOOLS_DIR)/run_reset_sim.sh

.PHONY: flow-chains flow-reset-sim
flow-chains: $(CHAIN_DIR)/checked $(CHAIN_DIR)/simulated $(CHAIN_DIR)/swap_failed

$(CHAIN_DIR)/checked: $(ROUTED_INPUTS) $(SCAN_CHAINS) $(FLOW_REPO)/scripts/check_chains.py \
                      $(FLOW_REPO)/tests/scan/chain_check_faults.py
	rm -rf $(CHAIN_DIR)/faults
	python3 $(FLOW_REPO)/scripts/check_chains.py --chains $(SCAN_CHAINS) --netlist $(FLOW_RESULTS)/6_final.v
	python3 $(FLOW_REPO)/tests/scan/chain_check_faults.py --chains $(SCAN_CHAINS) --netlist $(FLOW_RESULTS)/6_final.v \
	    --out $(CHAIN_DIR)/faults
	touch $@

$(CHAIN_DIR)/simulated: $(ROUTED_INPUTS) $(SCAN_CHAINS) $(CHAIN_SIM_FILES)
	BUILD_DIR=$(CHAIN_DIR)/sim $(CHAIN_SIM)
	touch $@

# The script exits 1 on a missing input as well, so the swapped run
# counts only where both simulators report one failed chain.
$(CHAIN_DIR)/swap_failed: $(ROUTED_INPUTS) $(SCAN_CHAINS) $(CHAIN_SIM_FILES)
	BUILD_DIR=$(CHAIN_DIR)/swap $(CHAIN_SIM) --swap; test $$? -eq 1
	grep -q '^CHAIN FAIL: 1 of ' $(CHAIN_DIR)/swap/swapped/poppy.log
	grep -q '^CHAIN FAIL: 1 of ' $(CHAIN_DIR)/swap/swapped/verilator.log
	touch $@

flow-reset-sim: $(RESET_DIR)/passed

$(RESET_DIR)/passed: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/synth/files.txt \
                     $(TOOLS_DIR)/run_reset_sim.sh $(FLOW_REPO)/tests/reset/reset_x_tb.sv
	$(RESET_SIM)
	RESET_NETLIST=$(FLOW_RESULTS)/6_final.v $(RESET_SIM)
	$(RESET_SIM) --broken; test $$? -eq 1
	grep -q '^RESET FAIL' $(RESET_DIR)/rtl/broken/poppy.log
	RESET_NETLIST=$(FLOW_RESULTS)/6_final.v $(RESET_SIM) --broken; test $$? -eq 1
	grep -q '^RESET FAIL' $(RESET_DIR)/netlist/broken/poppy.log
	touch $@

# ---------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------
# The memory test bench runs every fault case of the model on faulty
# macro models, and then a copy of two cases with wrong expectations,
# which must fail.
UNIT_BUILD      ?= $(abspath $(TOOLS_DIR)/../build/unit)
UNIT_MBIST       = BUILD_DIR=$(UNIT_BUILD)/mbist $(TOOLS_DIR)/run_unit_mbist.sh

.PHONY: unit-mbist
unit-mbist:
	$(UNIT_MBIST)
	$(UNIT_MBIST) --broken; test $$? -eq 1
	grep -qE '^FAIL  wrong_address +MBIST_FAIL [^;]*$$' $(UNIT_BUILD)/mbist/poppy_broken.log
	grep -qE '^FAIL  hidden_mask +MBIST_STATUS [^;]*; MBIST_FAIL [^;]*; first faulty read issued in cycle [0-9]+, expected 0$$' $(UNIT_BUILD)/mbist/poppy_broken.log

# The bench's memory test run with its probes of the controller and the
# BIST_EN pins, which sign-off's bench may not have; a controller that
# holds BIST_EN one cycle longer must fail.
PROBES_BUILD    ?= $(abspath $(TOOLS_DIR)/../build/probes)
BENCH_PROBES     = BUILD_DIR=$(PROBES_BUILD) $(TOOLS_DIR)/run_bench_probes.sh

.PHONY: bench-probes
bench-probes:
	$(BENCH_PROBES)
	$(BENCH_PROBES) --broken; test $$? -eq 1
	grep -q '^BENCH FAIL: .*BIST_EN pin' $(PROBES_BUILD)/broken/poppy.log
