# Tools of the muon_refit flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Cells that synthesis leaves to the flow or never uses: the clock gates and latches are placed by
# hand in the RTL, and every register maps to the one flop that has a scan twin
SYNTH_DONT_USE = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
    sg13g2_dfrbpq_2 sg13g2_sdf*

# Synthesis
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) MACROS="$(MACROS)" DONT_USE="$(SYNTH_DONT_USE)" \
	    RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# Layout stages: flow/NAME.tcl turns the database of the stage before into its own
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha256
	@echo "layout: $(STAGE_SCRIPT_$*) from $(STAGE_INPUT_$*), log in $(FLOW_DIR)/$*.log"
	STAGE_INPUT=$(STAGE_INPUT_$*) STAGE_OUTPUT=$(FLOW_DIR)/$* THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	    $(LAYPNR) -exit $(STAGE_SCRIPT_$*) > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }

# Checks of a layout stage's database
$(FLOW_DIR)/%.checked: $(FLOW_DIR)/%.odb flow/checks.tcl
	STAGE_INPUT=$(FLOW_DIR)/$*.odb THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/checks.tcl > $(FLOW_DIR)/$*.checks.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.checks.log; exit 1; }
	@grep "^checks:" $(FLOW_DIR)/$*.checks.log
	@touch $@

# Checks of a layout stage's database with planted faults, which pass only if each fault fails
$(FLOW_DIR)/%.damage_checked: $(FLOW_DIR)/%.odb flow/checks.tcl
	STAGE_INPUT=$(FLOW_DIR)/$*.odb THREADS=$(THREADS) CHECKS_DAMAGE=1 \
	    $(LAYPNR) -exit flow/checks.tcl > $(FLOW_DIR)/$*.damage_checks.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.damage_checks.log; exit 1; }
	@grep "^checks: the damaged" $(FLOW_DIR)/$*.damage_checks.log
	@touch $@

# Equivalence of a layout stage's netlist with the RTL
$(FLOW_DIR)/%.equivalent: $(FLOW_DIR)/%.odb $(SYNTH_DIR)/$(TOP).v tools/equivalence.sh
	tools/equivalence.sh $(FLOW_DIR)/$*.v $(SYNTH_DIR)/stages $(FLOW_DIR)/equivalence_$* "$(RTL_FILES)" "$(MACROS)" $(THREADS)
	@touch $@

# Hand-off views: the abstract and parasitics in one session
$(VIEWS_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) &: $(VIEW_WORK_DIR)/abstract.sha256
	@echo "views: flow/abstract.tcl from $(FINAL).odb, log in $(VIEW_WORK_DIR)/abstract.log"
	STAGE_INPUT=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/abstract.tcl > $(VIEW_WORK_DIR)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/abstract.log; exit 1; }
	@grep "^views:" $(VIEW_WORK_DIR)/abstract.log

# Hand-off views: one timing model a corner, each in a session with that corner's libraries alone
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_WORK_DIR)/timing_model_%.sha256
	@echo "views: flow/timing_model.tcl at $*, log in $(VIEW_WORK_DIR)/timing_model_$*.log"
	STAGE_INPUT=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK_DIR)/$(MODE_SDC_FOLDER)/func.sdc THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/timing_model.tcl > $(VIEW_WORK_DIR)/timing_model_$*.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/timing_model_$*.log; exit 1; }
	@grep "^views:" $(VIEW_WORK_DIR)/timing_model_$*.log

# Hand-off views: the constraints of one mode on the built tree
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_WORK_DIR)/constraints_%.sha256
	@echo "views: flow/view_constraints.tcl in $*, log in $(VIEW_WORK_DIR)/constraints_$*.log"
	STAGE_INPUT=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/view_constraints.tcl > $(VIEW_WORK_DIR)/constraints_$*.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/constraints_$*.log; exit 1; }
	@grep "^views:" $(VIEW_WORK_DIR)/constraints_$*.log

# Checks of the timing models, read back into a fresh session
$(VIEW_WORK_DIR)/models.checked: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).lef flow/check_views.tcl flow/settings.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/check_views.tcl > $(VIEW_WORK_DIR)/models.checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/models.checks.log; exit 1; }
	@grep "^checks:" $(VIEW_WORK_DIR)/models.checks.log
	@touch $@

# Checks of damaged copies of the timing models, which pass only if each fault fails
$(VIEW_WORK_DIR)/models.damage_checked: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).lef flow/check_views.tcl flow/settings.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) THREADS=$(THREADS) VIEWS_DAMAGE=1 \
	    $(LAYPNR) -exit flow/check_views.tcl > $(VIEW_WORK_DIR)/models.damage_checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/models.damage_checks.log; exit 1; }
	@grep "^checks: the damaged" $(VIEW_WORK_DIR)/models.damage_checks.log
	@touch $@

# Checks of the abstract and the timing models with one mode's constraints, as the top times them
$(VIEW_WORK_DIR)/constraints_%.checked: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).lef \
    flow/check_constraints.tcl flow/settings.tcl flow/settings_route.tcl flow/settings_views.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) VIEW_MODE=$* THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/check_constraints.tcl > $(VIEW_WORK_DIR)/constraints_$*.checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/constraints_$*.checks.log; exit 1; }
	@grep "^checks:" $(VIEW_WORK_DIR)/constraints_$*.checks.log
	@touch $@

# Checks of a damaged copy of the functional constraints, which pass only if each fault fails
$(VIEW_WORK_DIR)/constraints.damage_checked: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).lef \
    flow/check_constraints.tcl flow/settings.tcl flow/settings_route.tcl flow/settings_views.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) VIEW_MODE=func THREADS=$(THREADS) VIEWS_DAMAGE=1 \
	    $(LAYPNR) -exit flow/check_constraints.tcl > $(VIEW_WORK_DIR)/constraints.damage_checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/constraints.damage_checks.log; exit 1; }
	@grep "^checks: the damaged" $(VIEW_WORK_DIR)/constraints.damage_checks.log
	@touch $@
