# ---------------------------------------------------------------
# Makefile : scppm_dec builds, checks and hand-off views
# ---------------------------------------------------------------

SIGNOFF_CONFIG := signoff/scppm_dec.toml
SIGNOFF_OUT    := build/signoff
# --record or --release for the whole sign-off, given on make's command line
SIGNOFF_ARGS   ?=

include model/cases.mk
include flow/flow.mk
include flow/views.mk

.PHONY: all ci bench mutants function two-engines picture-routed signoff drc-extra floorplan-faults route-check-faults clean

all: flow

# ---------------------------------------------------------------
# Function checks
# ---------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# Bench and mutants in one run, as continuous integration takes them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Sustained workload of the half-rate variant, outside sign-off
two-engines:
	scripts/two_engines.sh

# Routed picture for the README, drawn from the final GDS
picture-routed: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp doc/layout_routed.png

# The floorplan check must miss a die wider than the frozen outline and
# a rotated LLR macro.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan flow/floorplan.tcl \
                  --slices $(SLICE_LIST) --collars $(COLLAR_LIST) --netlist $(FLOW_NETLIST) \
                  $(addprefix --lef ,$(FLOW_LEFS))

floorplan-faults: $(PLACED_DEF)
	python3 tests/cases/grow_die.py $(PLACED_DEF) $(FLOW_BUILD)/grown_die.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/grown_die.def > $(FLOW_BUILD)/grown_die.txt; test $$? -eq 1
	grep "^MISS  die area" $(FLOW_BUILD)/grown_die.txt
	python3 tests/cases/rotate_macro.py $(PLACED_DEF) $(FLOW_BUILD)/rotated_macro.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/rotated_macro.def > $(FLOW_BUILD)/rotated_macro.txt; test $$? -eq 1
	grep "^MISS  macro orientation" $(FLOW_BUILD)/rotated_macro.txt

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
ci: function model-calendar model-mbist unit-mbist bench-probes flow floorplan-faults route-check-faults flow-chains flow-reset-sim

# ---------------------------------------------------------------
# Full sign-off from a clean checkout
# ---------------------------------------------------------------
# The flow runs the floorplan, early sign-off, route and equivalence
# checks; the chain and reset checks and the hand-off views follow, and
# then the whole sign-off.
signoff: flow flow-chains flow-reset-sim views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full

# The kit's extra DRC rules, which the whole sign-off leaves out at this
# size, run once on the built layout from a copy of the configuration.
drc-extra: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	sed -e 's/^extra_rules *= *false/extra_rules = true/' -e '/^design *=/i name = "scppm_dec"' \
	    $(SIGNOFF_CONFIG) > $(SIGNOFF_OUT)/extra_rules.toml
	grep -q '^extra_rules = true' $(SIGNOFF_OUT)/extra_rules.toml
	signoff run $(SIGNOFF_OUT)/extra_rules.toml --only drc --out $(SIGNOFF_OUT)/drc_extra

clean:
	rm -rf build/flow build/signoff
