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
