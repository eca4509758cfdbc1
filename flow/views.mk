# ---------------------------------------------------------------
# views.mk : hand-off views of scppm_dec
# ---------------------------------------------------------------

VIEWS_DIR       = $(FLOW_BUILD)/views
VIEWS_WORK      = $(FLOW_BUILD)/views_work
VIEW_MODES      = func shift capture
VIEW_CORNERS    = slow fast typ
TYP_LIBS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_typ_1p20V_25C.lib)
VIEW_ENV        = VIEW_ODB=$(FLOW_RESULTS)/6_final.odb
# The route report writes the nominal extraction and a copy for each
# corner whose capacitance unit carries sign-off's scale.
SLOW_SPEF       = $(basename $(FINAL_SPEF))_slow.spef
FAST_SPEF       = $(basename $(FINAL_SPEF))_fast.spef

VIEW_SDCS       = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/scppm_dec_$(mode).sdc)
VIEW_MODELS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/scppm_dec_$(corner).lib)
VIEW_SPEFS      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/scppm_dec_$(corner).spef)
VIEW_FILES      = $(addprefix $(VIEWS_DIR)/scppm_dec,.gds .v .lef) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS)

.PHONY: views power-sources pin-table

views: $(VIEWS_WORK)/check.txt
	ls -l $(VIEW_FILES)

# ---------------------------------------------------------------
# Layout, netlist and parasitics
# ---------------------------------------------------------------
# The final step writes the netlist together with the GDS.
$(VIEWS_DIR)/scppm_dec.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/scppm_dec.v: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.v $@

# One SPEF a corner: the nominal extraction at typ, and the copies with
# sign-off's capacitance scale at slow and fast.
$(VIEWS_DIR)/scppm_dec_typ.spef: $(ROUTE_REPORT)
	mkdir -p $(dir $@)
	cp $(FINAL_SPEF) $@

$(VIEWS_DIR)/scppm_dec_slow.spef: $(ROUTE_REPORT)
	mkdir -p $(dir $@)
	cp $(SLOW_SPEF) $@

$(VIEWS_DIR)/scppm_dec_fast.spef: $(ROUTE_REPORT)
	mkdir -p $(dir $@)
	cp $(FAST_SPEF) $@

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
$(VIEWS_DIR)/scppm_dec.lef: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPO)/flow/views.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(VIEW_ENV) VIEW_TASK=abstract VIEW_OUT=$@ \
	    $(LAYOUT) $(FLOW_REPO)/flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/abstract.log; false)

# ---------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------
# Each mode's constraints are resolved on the routed design at the
# slow corner and written out whole, so the file no longer sources the
# sign-off procedures.
$(VIEWS_DIR)/scppm_dec_%.sdc: $(FLOW_REPO)/constraints/%.sdc $(FLOW_REPO)/constraints/common.sdc \
                              $(ROUTE_REPORT) $(FLOW_REPO)/flow/views.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(VIEW_ENV) VIEW_TASK=constraints VIEW_OUT=$@ VIEW_LIBS="$(SLOW_LIBS)" VIEW_SPEF=$(SLOW_SPEF) VIEW_SDC=$< \
	    $(LAYOUT) $(FLOW_REPO)/flow/views.tcl > $(VIEWS_WORK)/constraints_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/constraints_$*.log; false)

# ---------------------------------------------------------------
# Timing models by corner
# ---------------------------------------------------------------
# The models are written from a copy of the functional constraints
# without set_driving_cell, since a driving cell on the clock port is
# counted into every arc of the model.
$(VIEWS_WORK)/model/func.sdc: $(FLOW_REPO)/constraints/func.sdc $(FLOW_REPO)/constraints/common.sdc
	mkdir -p $(dir $@)
	cp $(FLOW_REPO)/constraints/func.sdc $@
	sed '/^ *set_driving_cell/d' $(FLOW_REPO)/constraints/common.sdc > $(@D)/common.sdc

$(VIEWS_DIR)/scppm_dec_slow.lib: VIEW_LIBS = $(SLOW_LIBS)
$(VIEWS_DIR)/scppm_dec_slow.lib: VIEW_SPEF = $(SLOW_SPEF)
$(VIEWS_DIR)/scppm_dec_fast.lib: VIEW_LIBS = $(FAST_LIBS)
$(VIEWS_DIR)/scppm_dec_fast.lib: VIEW_SPEF = $(FAST_SPEF)
$(VIEWS_DIR)/scppm_dec_typ.lib:  VIEW_LIBS = $(TYP_LIBS)
$(VIEWS_DIR)/scppm_dec_typ.lib:  VIEW_SPEF = $(FINAL_SPEF)

$(VIEWS_DIR)/scppm_dec_%.lib: $(VIEWS_WORK)/model/func.sdc $(ROUTE_REPORT) $(FLOW_REPO)/flow/views.tcl
	mkdir -p $(dir $@)
	$(VIEW_ENV) VIEW_TASK=model VIEW_OUT=$@ VIEW_LIBS="$(VIEW_LIBS)" VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$< VIEW_CORNER=$* \
	    $(LAYOUT) $(FLOW_REPO)/flow/views.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/model_$*.log; false)

# ---------------------------------------------------------------
# Check of the views
# ---------------------------------------------------------------
$(VIEWS_WORK)/check.txt: $(VIEW_FILES)
	$(VIEW_ENV) VIEW_TASK=check VIEW_LEF=$(VIEWS_DIR)/scppm_dec.lef VIEW_MODELS="$(VIEW_MODELS)" \
	    $(LAYOUT) $(FLOW_REPO)/flow/views.tcl > $(VIEWS_WORK)/check.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/check.log; false)
	grep "^views:" $(VIEWS_WORK)/check.log > $@.new
	for corner in typ:1 slow:1.12 fast:0.88; do \
	    file=$(VIEWS_DIR)/scppm_dec_$${corner%%:*}.spef; \
	    head -20 $$file | grep -q '^\*DESIGN "scppm_dec"' || { echo "views: $$file names no scppm_dec"; exit 1; }; \
	    head -20 $$file | grep -q "^\*C_UNIT $${corner#*:} PF" || { echo "views: $$file lacks C_UNIT $${corner#*:} PF"; exit 1; }; \
	    echo "views: $$file scppm_dec, C_UNIT $${corner#*:} PF" >> $@.new; \
	done
	mv $@.new $@
	cat $@

# ---------------------------------------------------------------
# Feed points for sign-off's IR drop
# ---------------------------------------------------------------
power-sources: $(FLOW_RESULTS)/6_final.gds
	cd $(FLOW_REPO) && python3 scripts/power_sources.py --def $(FLOW_RESULTS)/6_final.def --out signoff/power_sources.toml

# ---------------------------------------------------------------
# Pin table of the integration notes
# ---------------------------------------------------------------
pin-table: $(FLOW_RESULTS)/6_final.gds
	cd $(FLOW_REPO) && python3 scripts/pin_table.py --def $(FLOW_RESULTS)/6_final.def --out doc/pin_table.rst
