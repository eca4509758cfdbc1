# ---------------------------------------------------------------
# eco.mk : release 1.1 as an ECO on release 1.0's layout
# ---------------------------------------------------------------

MSB_PATCHES     = $(addprefix $(FLOW_REPO)/eco/msb_first/,rtl.patch bench.patch)
MSB_BUILD       = $(FLOW_REPO)/build/eco
MSB_SOURCE      = build/eco/source
MSB_DESIGN      = $(FLOW_REPO)/$(MSB_SOURCE)/design.json
MSB_RESULTS     = $(MSB_BUILD)/results/ihp-sg13g2/scppm_dec/base
MSB_WORK        = $(MSB_BUILD)/eco
MSB_PLAN        = $(MSB_WORK)/plan.txt
MSB_BASE        = $(FLOW_RESULTS)/6_final.odb
MSB_SIGNOFF     = signoff/scppm_dec_eco.toml

# The flow's own rules serve the ECO's copy too: synthesis of the
# patched sources, the route check, equivalence, chains, reset and
# views. Its routed database comes from the ECO stage below, so the
# flow may not make it.
MSB_MAKE        = $(MAKE) --no-print-directory FLOW_BUILD=$(MSB_BUILD) FLOW_DESIGN=$(MSB_DESIGN) MSB_INNER=1 \
                  -o $(MSB_RESULTS)/5_route.odb

.PHONY: eco eco-source eco-synth eco-plan eco-layout eco-timing eco-checks eco-views eco-bench eco-bench-unpatched eco-signoff \
        eco-drc-extra

eco: eco-layout eco-checks

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
eco-source:
	python3 $(FLOW_REPO)/eco/make_source.py --repo $(FLOW_REPO) --out $(MSB_SOURCE) \
	    $(addprefix --patch ,$(MSB_PATCHES))

eco-bench: eco-source
	signoff run $(MSB_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# The patched bench on release 1.0's RTL must fail in its bench check.
eco-bench-unpatched:
	python3 $(FLOW_REPO)/eco/make_source.py --repo $(FLOW_REPO) --out build/eco/unpatched \
	    --patch $(FLOW_REPO)/eco/msb_first/bench.patch
	signoff run $(MSB_SIGNOFF) -D source=build/eco/unpatched --only design,bench \
	    --out $(SIGNOFF_OUT)/eco_unpatched > $(MSB_BUILD)/unpatched.log 2>&1; test $$? -eq 1
	grep "^FAIL  bench" $(MSB_BUILD)/unpatched.log
	grep -m3 "BENCH FAIL" $(SIGNOFF_OUT)/eco_unpatched/bench/*.log | cut -c1-200

# ---------------------------------------------------------------
# Synthesis of the copy and the gate-level difference
# ---------------------------------------------------------------
eco-synth: eco-source
	$(MSB_MAKE) flow-synth

$(MSB_PLAN): $(FLOW_NETLIST) $(MSB_BUILD)/synth/scppm_dec.v $(FLOW_REPO)/scripts/eco_plan.py
	mkdir -p $(dir $@)
	python3 $(FLOW_REPO)/scripts/eco_plan.py --base $(FLOW_NETLIST) --patched $(MSB_BUILD)/synth/scppm_dec.v \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --top scppm_dec --instance u_output \
	    --targets 'out_data\[{index}\]\$$.*' 'skid_data\[{index}\]\$$.*' --data 'pack_bits\[{index}\]\$$.*' \
	    --width 32 --out $@ > $(MSB_WORK)/plan.log || (cat $(MSB_WORK)/plan.log; false)
	tail -1 $(MSB_WORK)/plan.log

eco-plan: eco-synth
	$(MAKE) --no-print-directory $(MSB_PLAN)

# ---------------------------------------------------------------
# Pin changes and routing on release 1.0's database
# ---------------------------------------------------------------
# The inner make of the checks sees the ECO's results as the flow's, so
# these rules stand only in the outer one.
ifndef MSB_INNER
MSB_ENV         = ECO_WORK=$(MSB_WORK) ECO_BASE=$(MSB_BASE) ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
                  ECO_PLAN=$(MSB_PLAN) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
                  MIN_ROUTING_LAYER=$(shell sed -n 's/^MIN_ROUTING_LAYER = //p' $(SETTINGS_DIR)/eco.txt) \
                  MAX_ROUTING_LAYER=$(shell sed -n 's/^MAX_ROUTING_LAYER = //p' $(SETTINGS_DIR)/eco.txt)

$(MSB_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.gds $(MSB_PLAN) $(FLOW_REPO)/eco/msb_first/eco.tcl $(FLOW_REPO)/flow/parasitics.tcl \
                            $(FLOW_REPO)/flow/fastroute.tcl $(FLOW_REPO)/flow/global_route.tcl
	rm -rf $(MSB_RESULTS) $(MSB_BUILD)/logs $(MSB_BUILD)/reports $(MSB_BUILD)/objects
	mkdir -p $(MSB_RESULTS) $(MSB_WORK)
	$(MSB_ENV) ECO_OUTPUT=$@.new $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/eco/msb_first/eco.tcl \
	    > $(MSB_WORK)/eco.log 2>&1 || (tail -20 $(MSB_WORK)/eco.log; false)
	grep "^eco: [0-9]" $(MSB_WORK)/eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(MSB_RESULTS)/5_route.sdc
	mv $@.new $@

# The flow's final step writes the database, DEF and netlist and
# streams the GDS, as for release 1.0.
$(MSB_RESULTS)/6_final.gds: $(MSB_RESULTS)/5_route.odb
	$(ORFS) WORK_HOME=$(MSB_BUILD) -o $(MSB_RESULTS)/5_route.odb -o $(MSB_RESULTS)/5_route.sdc finish

eco-layout: eco-plan
	$(MAKE) --no-print-directory $(MSB_RESULTS)/6_final.gds

# ---------------------------------------------------------------
# Timing before and after, on sign-off's extraction and scale
# ---------------------------------------------------------------
MSB_MODES       = func shift capture
MSB_TIMING      = $(foreach stage,before after,$(foreach mode,$(MSB_MODES),$(MSB_WORK)/timing_$(stage)_$(mode).txt))
TIMING_ENV      = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" CONSTRAINTS_DIR=$(FLOW_REPO)/constraints \
                  TIMING_PINS=$(MSB_PLAN)

$(MSB_BUILD)/final.spef: $(MSB_RESULTS)/6_final.gds $(FLOW_REPO)/flow/extract.tcl
	$(MSB_MAKE) $@

$(MSB_WORK)/before.spef: $(FINAL_SPEF)
	cp $< $@

$(MSB_WORK)/after.spef: $(MSB_BUILD)/final.spef
	cp $< $@

$(MSB_WORK)/timing_before_%.txt: $(MSB_WORK)/before.spef $(MSB_PLAN) $(FLOW_REPO)/eco/msb_first/timing.tcl
	$(TIMING_ENV) TIMING_ODB=$(FLOW_RESULTS)/6_final.odb TIMING_SPEF=$< TIMING_MODE=$* \
	    $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/eco/msb_first/timing.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@

$(MSB_WORK)/timing_after_%.txt: $(MSB_WORK)/after.spef $(MSB_PLAN) $(FLOW_REPO)/eco/msb_first/timing.tcl
	$(TIMING_ENV) TIMING_ODB=$(MSB_RESULTS)/6_final.odb TIMING_SPEF=$< TIMING_MODE=$* \
	    $(LAYOUT) -threads $(NUM_CORES) $(FLOW_REPO)/eco/msb_first/timing.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@

# Setup at the slow corner and hold at the fast one must be met in
# every mode after the change.
$(MSB_WORK)/timing.txt: $(MSB_TIMING)
	grep -h "^timing:" $(MSB_TIMING) | sed 's/^timing: //' > $@.new
	cat $@.new
	awk '/^timing: /{n++; if ($$5 < 0 || $$7 < 0) bad++} END {exit (n != 3 || bad > 0)}' $(filter %after_func.txt %after_shift.txt %after_capture.txt,$^) \
	    || (echo "eco: the layout misses setup or hold after the change"; false)
	mv $@.new $@

eco-timing: eco-layout
	$(MAKE) --no-print-directory $(MSB_WORK)/timing.txt

# ---------------------------------------------------------------
# Checks of the ECO layout
# ---------------------------------------------------------------
# The chain order is release 1.0's, so the chain checks read its list.
$(MSB_BUILD)/scan_chains.txt: $(SCAN_CHAINS)
	cp $< $@

eco-checks: eco-timing $(MSB_BUILD)/scan_chains.txt
	$(MSB_MAKE) flow-route-check flow-equivalence flow-chains flow-reset-sim

# ---------------------------------------------------------------
# Hand-off views and sign-off of release 1.1
# ---------------------------------------------------------------
# make views builds both releases' views. The pins and outline are
# release 1.0's, so the abstract must not change.
views: eco-views

eco-views: eco-layout $(VIEWS_WORK)/check.txt
	$(MSB_MAKE) views
	cmp $(VIEWS_DIR)/scppm_dec.lef $(MSB_BUILD)/views/scppm_dec.lef
	@echo "eco: the abstract of release 1.1 equals release 1.0's"

eco-signoff: eco eco-views
	signoff run $(MSB_SIGNOFF) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco_full
endif

# The kit's extra DRC rules on the ECO layout, from a copy of its
# configuration, as for release 1.0.
eco-drc-extra: $(MSB_RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	sed -e 's/^extra_rules *= *false/extra_rules = true/' $(MSB_SIGNOFF) > $(SIGNOFF_OUT)/eco_extra_rules.toml
	grep -q '^extra_rules = true' $(SIGNOFF_OUT)/eco_extra_rules.toml
	signoff run $(SIGNOFF_OUT)/eco_extra_rules.toml --only drc --out $(SIGNOFF_OUT)/eco_drc_extra
