# ---------------------------------------------------------------
# Makefile : scppm_dec builds, checks and hand-off views
# ---------------------------------------------------------------

SIGNOFF_CONFIG := signoff/scppm_dec.toml
SIGNOFF_OUT    := build/signoff

include model/cases.mk
include flow/flow.mk

.PHONY: all ci bench mutants function two-engines signoff clean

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

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
ci: function model-calendar flow

# ---------------------------------------------------------------
# Full sign-off from a clean checkout
# ---------------------------------------------------------------
signoff: flow
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/flow build/signoff
