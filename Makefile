# Build of muon_refit

TOP = muon_refit
# Every stage runs on four threads, whatever the command line says, since the layout stages give
# other results on another thread count
override THREADS := 4
BASE_SYNTH_DIR = build/synth
BASE_FLOW_DIR = build/flow
BASE_RTL_FILES = $(sort $(wildcard rtl/*.sv))
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
BASE_CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
VIEW_CORNERS = slow typ fast

# The station mask's patch set, which release 1.2 made as a functional ECO on release 1.1's final
# layout, applied to copies of the sources, which the 160 MHz grade builds on
ECO = station_mask
ECO_DIR = build/$(ECO)
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES = $(BASE_RTL_FILES:%=$(ECO_SOURCES)/%)

# Grade: 143 builds releases 1.1 and 1.2 at 7.0 ns; 160 builds the 160 MHz grade at 6.237 ns from
# release 1.2's sources, with its own constraints and build folder. The layout scripts read the
# grade from the environment.
GRADE ?= 143
export FLOW_GRADE := $(GRADE)
GRADE_160_DIR = build/grade_160
ifeq ($(GRADE),143)
SYNTH_DIR = $(BASE_SYNTH_DIR)
FLOW_DIR = $(BASE_FLOW_DIR)
RTL_FILES = $(BASE_RTL_FILES)
SOURCES_APPLIED =
CONSTRAINTS = $(BASE_CONSTRAINTS)
SYNTH_SDC = constraints/func.sdc
MODE_SDC_FOLDER = constraints
VIEWS_DIR = build/views
VIEW_WORK_DIR = build/views_work
IMAGE_SUFFIX =
PIN_SOURCE =
else ifeq ($(GRADE),160)
SYNTH_DIR = $(GRADE_160_DIR)/synth
FLOW_DIR = $(GRADE_160_DIR)/flow
RTL_FILES = $(ECO_RTL_FILES)
SOURCES_APPLIED = $(ECO_SOURCES)/applied
CONSTRAINTS = $(BASE_CONSTRAINTS) $(sort $(wildcard grade_160/constraints/*.sdc))
SYNTH_SDC = grade_160/constraints/func.sdc
MODE_SDC_FOLDER = grade_160/constraints
VIEWS_DIR = $(GRADE_160_DIR)/views
VIEW_WORK_DIR = $(GRADE_160_DIR)/views_work
IMAGE_SUFFIX = _160
PIN_SOURCE = $(BASE_FLOW_DIR)/2_floorplan.def
else
$(error GRADE must be 143 or 160, not $(GRADE))
endif

# Spare islands: SPARES=1 with GRADE=160 builds release 2.1, the 160 MHz grade with islands of spare
# cells in its base layers, from the grade's synthesis in a layout folder of its own
SPARES ?= 0
export FLOW_SPARES := $(SPARES)
GRADE_160_SPARES_DIR = build/grade_160_spares
ifeq ($(SPARES),1)
ifneq ($(GRADE),160)
$(error SPARES=1 builds on the 160 MHz grade alone, so give GRADE=160 too)
endif
FLOW_DIR = $(GRADE_160_SPARES_DIR)/flow
VIEWS_DIR = $(GRADE_160_SPARES_DIR)/views
VIEW_WORK_DIR = $(GRADE_160_SPARES_DIR)/views_work
IMAGE_SUFFIX = _160_spares
else ifneq ($(SPARES),0)
$(error SPARES must be 0 or 1, not $(SPARES))
endif

# Release 2.2: RESET_CROSSING=1 with GRADE=160 and SPARES=1 builds release 2.1 with the core reset
# crossings repaired, a second patch set applied after the station mask's, laid out anew with spare
# islands in a build folder of its own
RESET_CROSSING ?= 0
export FLOW_RESET_CROSSING := $(RESET_CROSSING)
FIX = reset_crossing
FIX_DIR = build/$(FIX)
FIX_SOURCES = $(FIX_DIR)/src
FIX_PATCHES = $(sort $(wildcard eco/$(FIX)/*.patch))
FIX_RTL_FILES = $(BASE_RTL_FILES:%=$(FIX_SOURCES)/%)
ifeq ($(RESET_CROSSING),1)
ifneq ($(GRADE)$(SPARES),1601)
$(error RESET_CROSSING=1 builds on release 2.1's setting, so give GRADE=160 SPARES=1 too)
endif
SYNTH_DIR = $(FIX_DIR)/synth
FLOW_DIR = $(FIX_DIR)/flow
RTL_FILES = $(FIX_RTL_FILES)
SOURCES_APPLIED = $(FIX_SOURCES)/applied
VIEWS_DIR = $(FIX_DIR)/views
VIEW_WORK_DIR = $(FIX_DIR)/views_work
IMAGE_SUFFIX = _$(FIX)
else ifneq ($(RESET_CROSSING),0)
$(error RESET_CROSSING must be 0 or 1, not $(RESET_CROSSING))
endif

include tools/tools.mk

.PHONY: synth floorplan global_place place check_flow layout_image routed_image FORCE
.PRECIOUS: $(FLOW_DIR)/%.sha256 $(FLOW_DIR)/%.odb
.SECONDEXPANSION:

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/2_floorplan.odb
global_place: $(FLOW_DIR)/3_global.odb
place: $(FLOW_DIR)/3_place.odb

# Check the placement, whose scan chains are stitched, and prove its netlist against the RTL; each
# check is also run on a damaged copy, on which it must fail
check_flow: $(FLOW_DIR)/3_place.checked $(FLOW_DIR)/3_place.damage_checked $(FLOW_DIR)/3_place.equivalent
	scripts/check_floorplan $(FLOW_DIR)/3_place.def
	scripts/check_floorplan --damage $(FLOW_DIR)/3_place.def

# Draw the placement for the documents
layout_image: $(FLOW_DIR)/3_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/3_place.def LAYOUT_IMAGE=doc/images/placed$(IMAGE_SUFFIX).png THREADS=$(THREADS) \
	    timeout 600 openroad -gui -exit scripts/layout_image.tcl > $(FLOW_DIR)/layout_image.log 2>&1 || { tail -20 $(FLOW_DIR)/layout_image.log; exit 1; }
	@grep "^layout picture" $(FLOW_DIR)/layout_image.log

# Draw the routed layout for the README, smaller than the placement, with the spare islands marked
# in the spare islands setting
routed_image: $(FLOW_DIR)/6_final.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/6_final.def LAYOUT_IMAGE=doc/images/routed$(IMAGE_SUFFIX).png LAYOUT_RESOLUTION=6 LAYOUT_ROUTED=1 LAYOUT_MARK_SPARES=$(SPARES) THREADS=$(THREADS) \
	    timeout 900 openroad -gui -exit scripts/layout_image.tcl > $(FLOW_DIR)/routed_image.log 2>&1 || { tail -20 $(FLOW_DIR)/routed_image.log; exit 1; }
	@grep "^layout picture" $(FLOW_DIR)/routed_image.log

# Stages and their inputs beside the database of the stage before
FLOW_FILES = flow/settings.tcl flow/views.tcl flow/design.tcl flow/geometry.tcl $(CONSTRAINTS)
STAGE_INPUT_2_floorplan = $(SYNTH_DIR)/$(TOP).v
STAGE_PREREQUISITES_2_floorplan = $(PIN_SOURCE)
STAGE_SCRIPT_2_floorplan = flow/floorplan.tcl
STAGE_FILES_2_floorplan = flow/scan.tcl flow/scan_swap.tcl flow/power_grid.tcl $(PIN_SOURCE)
STAGE_INPUT_3_global = $(FLOW_DIR)/2_floorplan.odb
STAGE_SCRIPT_3_global = flow/global_place.tcl
STAGE_INPUT_3_place = $(FLOW_DIR)/3_global.odb
STAGE_SCRIPT_3_place = flow/place.tcl
STAGE_FILES_3_place = flow/scan.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_sites.py

# The 160 MHz grade takes its pins from release 1.1's floorplan
ifeq ($(GRADE),160)
$(PIN_SOURCE): FORCE
	$(MAKE) --no-print-directory GRADE=143 SPARES=0 RESET_CROSSING=0 floorplan
endif

# Hash each step's inputs; the hash file changes only when their content does, so a step reruns
# on a change of content and not of a file's date
define hash_files
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha256=) changed"; fi
endef

$(SYNTH_DIR)/synth.sha256: FORCE | $(SOURCES_APPLIED)
	$(call hash_files,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS))

$(FLOW_DIR)/%.sha256: FORCE | $$(STAGE_INPUT_$$*) $$(STAGE_PREREQUISITES_$$*)
	$(call hash_files,$(STAGE_INPUT_$*) $(STAGE_SCRIPT_$*) $(STAGE_FILES_$*) $(FLOW_FILES))

# Stages after placement
.PHONY: cts route eco final
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.odb

ROUTE_FILES = flow/settings_route.tcl flow/corners.tcl flow/parasitics.tcl tools/layout_hooks.tcl
STAGE_INPUT_4_cts = $(FLOW_DIR)/3_place.odb
STAGE_SCRIPT_4_cts = flow/cts.tcl
STAGE_FILES_4_cts = $(ROUTE_FILES) flow/macro_clocks.tcl
STAGE_INPUT_5_route = $(FLOW_DIR)/4_cts.odb
STAGE_SCRIPT_5_route = flow/route.tcl
STAGE_FILES_5_route = $(ROUTE_FILES)
STAGE_INPUT_5_eco = $(FLOW_DIR)/5_route.odb
STAGE_SCRIPT_5_eco = flow/eco.tcl
STAGE_FILES_5_eco = $(ROUTE_FILES)
STAGE_INPUT_5_clocks = $(FLOW_DIR)/5_eco.odb
STAGE_SCRIPT_5_clocks = flow/macro_clock_eco.tcl
STAGE_FILES_5_clocks = $(ROUTE_FILES) $(FLOW_DIR)/5_eco_clock_tree.rpt
STAGE_PREREQUISITES_5_clocks = $(FLOW_DIR)/5_eco_clock_tree.rpt
# The 160 MHz grade sizes its macro clock cells on the routed wires before the finish, from the
# leads that the project's clock tree report measures on the routed database
ifeq ($(GRADE),160)
.PHONY: macro_clocks
macro_clocks: $(FLOW_DIR)/5_clocks.odb
export MACRO_CLOCK_REPORT = $(FLOW_DIR)/5_eco_clock_tree.rpt
$(FLOW_DIR)/5_eco_clock_tree.rpt: $(FLOW_DIR)/5_eco.odb scripts/clock_tree_report scripts/clock_tree_report.tcl
	scripts/clock_tree_report --sdc $(MODE_SDC_FOLDER)/func.sdc $(FLOW_DIR)/5_eco.def $@.new > $(FLOW_DIR)/5_eco_clock_tree.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/5_eco_clock_tree.log; exit 1; }
	mv $@.new $@
STAGE_INPUT_6_final = $(FLOW_DIR)/5_clocks.odb
else
STAGE_INPUT_6_final = $(FLOW_DIR)/5_eco.odb
endif
STAGE_SCRIPT_6_final = flow/finish.tcl
STAGE_FILES_6_final = $(ROUTE_FILES) scripts/merge_gds.py

# Sign-off and the project's own checks
.PHONY: signoff
FINAL = $(FLOW_DIR)/6_final
own_checks = "scripts/scan_shift --out $(2)/scan_shift $(1).v" "scripts/scan_shift --damage --out $(2)/scan_shift_damage $(1).v" \
    "scripts/reset_states --design $(3) --out $(2)/reset_states $(1).v" \
    "scripts/reset_states --design $(3) --damage --out $(2)/reset_states_damage $(1).v" \
    "scripts/hold_share --out $(2)/hold_share $(1).def" "scripts/hold_share --damage --out $(2)/hold_share_damage $(1).def" \
    "scripts/check_floorplan $(1).def" "scripts/check_floorplan --damage $(1).def" \
    "scripts/clock_tree_report $(1).def" "scripts/clock_tree_report --damage $(1).def"
OWN_CHECKS = $(call own_checks,$(BASE_FLOW_DIR)/6_final,build/checks,design.json)

# The 160 MHz grade's checks: its utilization held in a band of a point about 53%, and each macro's
# clock pins on one net, 0.2 to 0.3 ns ahead of its read-data registers at the slow corner
GRADE_160_FINAL = $(GRADE_160_DIR)/flow/6_final
GRADE_160_CHECKS = $(GRADE_160_DIR)/checks
GRADE_160_OWN_CHECKS = \
    "scripts/scan_shift --out $(GRADE_160_CHECKS)/scan_shift $(GRADE_160_FINAL).v" \
    "scripts/scan_shift --damage --out $(GRADE_160_CHECKS)/scan_shift_damage $(GRADE_160_FINAL).v" \
    "scripts/reset_states --design grade_160/design.json --out $(GRADE_160_CHECKS)/reset_states $(GRADE_160_FINAL).v" \
    "scripts/reset_states --design grade_160/design.json --damage --out $(GRADE_160_CHECKS)/reset_states_damage $(GRADE_160_FINAL).v" \
    "scripts/hold_share --out $(GRADE_160_CHECKS)/hold_share $(GRADE_160_FINAL).def" \
    "scripts/hold_share --damage --out $(GRADE_160_CHECKS)/hold_share_damage $(GRADE_160_FINAL).def" \
    "scripts/check_floorplan --utilization-band 52.5 53.5 $(GRADE_160_FINAL).def" \
    "scripts/check_floorplan --utilization-band 52.5 53.5 --damage $(GRADE_160_FINAL).def" \
    "scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --macro-lead 0.2 0.3 $(GRADE_160_FINAL).def" \
    "scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --macro-lead 0.2 0.3 --damage $(GRADE_160_FINAL).def" \
    "scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --corner fast $(GRADE_160_FINAL).def" \
    "scripts/clock_tree_report --damage $(GRADE_160_FINAL).def" \
    "scripts/address_hold --out $(GRADE_160_CHECKS)/address_hold $(GRADE_160_FINAL).v" \
    "scripts/address_hold --damage --out $(GRADE_160_CHECKS)/address_hold_damage $(GRADE_160_FINAL).v"
# Release 2.1's checks are the grade's, with the spare islands measured on the final layout, and each
# damaged copy of the spare check must fail
GRADE_160_SPARES_FINAL = $(GRADE_160_SPARES_DIR)/flow/6_final
GRADE_160_SPARES_CHECKS = $(GRADE_160_SPARES_DIR)/checks
GRADE_160_SPARES_OWN_CHECKS = \
    "scripts/spare_islands --placed $(GRADE_160_SPARES_DIR)/flow/3_place.def $(GRADE_160_SPARES_FINAL).def" \
    "scripts/spare_islands --damage --work $(GRADE_160_SPARES_CHECKS)/spare_islands_damage $(GRADE_160_SPARES_FINAL).def" \
    $(subst $(GRADE_160_CHECKS),$(GRADE_160_SPARES_CHECKS),$(subst $(GRADE_160_FINAL),$(GRADE_160_SPARES_FINAL),$(GRADE_160_OWN_CHECKS)))
# Release 2.2's checks are release 2.1's on its own layout and design file, with the reset crossings'
# check, which must fail on release 2.1's RTL, the station mask's patched sources
FIX_FINAL = $(FIX_DIR)/flow/6_final
FIX_CHECKS = $(FIX_DIR)/checks
FIX_OWN_CHECKS = \
    "scripts/reset_crossings --out $(FIX_CHECKS)/reset_crossings" \
    "scripts/reset_crossings --damage --out $(FIX_CHECKS)/reset_crossings_damage" \
    $(subst grade_160/design.json,eco/$(FIX)/design.json,$(subst $(GRADE_160_SPARES_DIR)/,$(FIX_DIR)/,$(GRADE_160_SPARES_OWN_CHECKS)))

# Build the 160 MHz grade's final layout in a make of its own, which keeps its folders apart
.PHONY: grade_160 grade_160_spares reset_crossing
grade_160:
	$(MAKE) --no-print-directory GRADE=160 SPARES=0 RESET_CROSSING=0 final

# Build release 2.1's final layout, the grade with spare islands, in a make of its own
grade_160_spares:
	$(MAKE) --no-print-directory GRADE=160 SPARES=1 RESET_CROSSING=0 final

# Build release 2.2's final layout in a make of its own
reset_crossing:
	$(MAKE) --no-print-directory GRADE=160 SPARES=1 RESET_CROSSING=1 final

# What each sign-off configuration needs: its final layout, its own checks and its hand-off set.
# Release 1.1's final layout is built for every configuration, since the others freeze its outline
# and pins.
LAYOUT_muon_refit = $(BASE_FLOW_DIR)/6_final.odb
LAYOUT_muon_refit_160 = grade_160
LAYOUT_muon_refit_160_spares = grade_160_spares
LAYOUT_muon_refit_reset_crossing = reset_crossing
CHECKS_muon_refit = $(OWN_CHECKS)
CHECKS_muon_refit_160 = $(GRADE_160_OWN_CHECKS)
CHECKS_muon_refit_160_spares = $(GRADE_160_SPARES_OWN_CHECKS)
CHECKS_muon_refit_reset_crossing = $(FIX_OWN_CHECKS)
VIEWS_muon_refit_160 = GRADE=160 SPARES=0 RESET_CROSSING=0 SIGNOFF_RUN=build/signoff/$(TOP)_160
VIEWS_muon_refit_160_spares = GRADE=160 SPARES=1 RESET_CROSSING=0 SIGNOFF_RUN=build/signoff/$(TOP)_160_spares
VIEWS_muon_refit_reset_crossing = GRADE=160 SPARES=1 RESET_CROSSING=1 SIGNOFF_RUN=build/signoff/$(TOP)_reset_crossing
LEF_muon_refit_160 = $(GRADE_160_DIR)/views/$(TOP).lef
LEF_muon_refit_160_spares = $(GRADE_160_SPARES_DIR)/views/$(TOP).lef
LEF_muon_refit_reset_crossing = $(FIX_DIR)/views/$(TOP).lef

# Configurations that make signoff, views and handoff take: release 2.2 by default. Release 1.1 and
# the grade's releases 2.0 and 2.1 can be named as well; release 1.2's ECO is built and signed off at
# the commit that the README names.
SIGNOFF_CONFIGS ?= signoff/muon_refit_reset_crossing.toml
SIGNOFF_NAMES = $(basename $(notdir $(SIGNOFF_CONFIGS)))
SIGNOFF_LAYOUTS = $(foreach name,$(SIGNOFF_NAMES),$(LAYOUT_$(name)))
SIGNOFF_CHECKS = $(foreach name,$(SIGNOFF_NAMES),$(CHECKS_$(name)))
GRADE_VIEW_NAMES = $(filter-out $(TOP),$(SIGNOFF_NAMES))
SIGNOFF_LOGS = build/signoff_logs

# Run the whole sign-off of each configuration in SIGNOFF_CONFIGS, then those in SIGNOFF_RELEASE again
# at the release bars, at most SIGNOFF_SLOTS runs side by side, and the project's own checks on their
# final layouts alongside, each checker also on a damaged copy that it must fail. A release run starts
# once its configuration's recorded run has passed, since it compares the figures with the record,
# and writes to a folder of its own. Every check runs, and the target fails if any of them failed.
# SIGNOFF_OPTIONS passes options such as --record or -j to the sign-off runs (the release runs take
# them without --record). Each run's driver holds up to 9 GB and each of its jobs up to 6 GB: on a
# 48 GB machine give two slots -j 6 each.
SIGNOFF_OPTIONS ?=
SIGNOFF_SLOTS ?= 2
SIGNOFF_RELEASE ?=
SIGNOFF_QUEUE = $(SIGNOFF_CONFIGS:%=%:run) $(SIGNOFF_RELEASE:%=%:release)
signoff: $(BASE_FLOW_DIR)/6_final.odb $(SIGNOFF_LAYOUTS) $(ECO_SOURCES)/applied views
	@if [ "$(GRADE)" != 143 ]; then echo "signoff: run make signoff without GRADE, SIGNOFF_CONFIGS picks the configurations"; exit 1; fi
	@for config in $(SIGNOFF_RELEASE); do case " $(SIGNOFF_CONFIGS) " in *" $$config "*) ;; \
	    *) echo "signoff: $$config is in SIGNOFF_RELEASE but not in SIGNOFF_CONFIGS, whose recorded run its release run waits for"; exit 1 ;; esac; done
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@( for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: running $$check"; \
	    $$check || echo "    $$check" >> $(SIGNOFF_LOGS)/own_checks.failed; \
	done > $(SIGNOFF_LOGS)/own_checks.log 2>&1; touch $(SIGNOFF_LOGS)/own_checks.done ) & \
	echo "signoff: running the project's own checks, log in $(SIGNOFF_LOGS)/own_checks.log"; \
	started=0; \
	for entry in $(SIGNOFF_QUEUE); do \
	    config=$${entry%:*}; kind=$${entry##*:}; name=$$(basename $$config .toml); \
	    while [ $$((started - $$(ls $(SIGNOFF_LOGS) | grep -c '\.status$$'))) -ge $(SIGNOFF_SLOTS) ]; do sleep 10; done; \
	    if [ $$kind = release ]; then \
	        while [ ! -f $(SIGNOFF_LOGS)/$$name.status ]; do sleep 10; done; \
	        if [ "$$(cat $(SIGNOFF_LOGS)/$$name.status)" != 0 ]; then \
	            echo "signoff: $$config failed, so its release run is not started"; continue; \
	        fi; \
	        name=$${name}_release; options="--release $(filter-out --record,$(SIGNOFF_OPTIONS)) --out build/signoff/$$name"; \
	    else \
	        options="$(SIGNOFF_OPTIONS)"; \
	    fi; \
	    log=$(SIGNOFF_LOGS)/$$name.log; \
	    echo "signoff: $$(date -u +%H:%M) running signoff run $$config $$options, log in $$log"; \
	    ( signoff run $$config $$options > $$log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status ) & \
	    started=$$((started + 1)); \
	done; \
	wait; \
	failed=""; \
	for entry in $(SIGNOFF_QUEUE); do \
	    config=$${entry%:*}; name=$$(basename $$config .toml); \
	    [ $${entry##*:} = release ] && name=$${name}_release; \
	    status=$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo "not run"); \
	    echo "signoff: $$name ended with exit code $$status: $$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log 2>/dev/null)"; \
	    [ "$$status" = 0 ] || failed="$$failed    signoff run $$config ($$name)\n"; \
	done; \
	grep -c "^signoff: running" $(SIGNOFF_LOGS)/own_checks.log | sed 's/^/signoff: own checks run: /'; \
	[ -f $(SIGNOFF_LOGS)/own_checks.done ] || failed="$$failed    the own checks did not end\n"; \
	[ -f $(SIGNOFF_LOGS)/own_checks.failed ] && failed="$$failed$$(cat $(SIGNOFF_LOGS)/own_checks.failed)\n"; \
	if [ -n "$$failed" ]; then printf "signoff: these checks failed:\n%b" "$$failed"; exit 1; fi; \
	echo "signoff: the sign-off runs and the project's own checks passed: $(SIGNOFF_NAMES)"

# Hand-off views of a final layout: release 1.1's by default, and another configuration's with its
# VIEWS_ settings
.PHONY: views handoff release_views release_handoff
.PRECIOUS: $(VIEW_WORK_DIR)/timing_model_%.sha256 $(VIEW_WORK_DIR)/constraints_%.sha256
VIEW_FILES = flow/settings.tcl flow/settings_route.tcl flow/settings_views.tcl
VIEW_MODES = func shift mbist
MODEL_CONSTRAINTS = $(CONSTRAINTS:%=$(VIEW_WORK_DIR)/%)

# Build release 1.1's set and that of each configuration in SIGNOFF_CONFIGS, and compare each
# abstract with release 1.1's, which the chip keeps. The hand-off adds the IR report of each
# configuration's sign-off run, release 1.1's only when it is among them. The 160 MHz layouts' pins carry antenna figures
# of their own wiring, so those are listed apart and every other statement must be equal.
views: release_views $(SIGNOFF_LAYOUTS)
	@for name in $(GRADE_VIEW_NAMES); do \
	    case $$name in \
	        muon_refit_160) settings="$(VIEWS_muon_refit_160)"; lef=$(LEF_muon_refit_160) ;; \
	        muon_refit_160_spares) settings="$(VIEWS_muon_refit_160_spares)"; lef=$(LEF_muon_refit_160_spares) ;; \
	        muon_refit_reset_crossing) settings="$(VIEWS_muon_refit_reset_crossing)"; lef=$(LEF_muon_refit_reset_crossing) ;; \
	        *) echo "views: no hand-off set for $$name"; exit 1 ;; \
	    esac; \
	    $(MAKE) --no-print-directory release_views $$settings || exit 1; \
	    $(PYTHON_EXE) scripts/compare_lef --antenna-apart $(VIEWS_DIR)/$(TOP).lef $$lef || exit 1; \
	    $(PYTHON_EXE) scripts/compare_lef --antenna-apart --damage $(VIEWS_DIR)/$(TOP).lef $$lef || exit 1; \
	done

handoff: views
	$(if $(filter $(TOP),$(SIGNOFF_NAMES)),$(MAKE) --no-print-directory release_handoff)
	@for name in $(GRADE_VIEW_NAMES); do \
	    case $$name in \
	        muon_refit_160) settings="$(VIEWS_muon_refit_160)" ;; \
	        muon_refit_160_spares) settings="$(VIEWS_muon_refit_160_spares)" ;; \
	        muon_refit_reset_crossing) settings="$(VIEWS_muon_refit_reset_crossing)" ;; \
	    esac; \
	    $(MAKE) --no-print-directory release_handoff $$settings || exit 1; \
	done

release_views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc) $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) \
    $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds \
    $(VIEW_WORK_DIR)/models.checked $(VIEW_WORK_DIR)/models.damage_checked \
    $(VIEW_MODES:%=$(VIEW_WORK_DIR)/constraints_%.checked) $(VIEW_WORK_DIR)/constraints.damage_checked \
    $(VIEW_WORK_DIR)/gds.checked $(VIEW_WORK_DIR)/gds.damage_checked

# Hash the final database with the view scripts, so that the views follow each new layout
$(VIEW_WORK_DIR)/abstract.sha256: FORCE | $(FINAL).odb
	$(call hash_files,$(FINAL).odb flow/abstract.tcl flow/corners.tcl $(VIEW_FILES) $(CONSTRAINTS))

$(VIEW_WORK_DIR)/timing_model_%.sha256: FORCE | $(VIEWS_DIR)/$(TOP)_%.spef $(MODEL_CONSTRAINTS)
	$(call hash_files,$(FINAL).odb $(VIEWS_DIR)/$(TOP)_$*.spef flow/timing_model.tcl flow/view_corner.tcl $(VIEW_FILES) $(MODEL_CONSTRAINTS))

$(VIEW_WORK_DIR)/constraints_%.sha256: FORCE | $(FINAL).odb
	$(call hash_files,$(FINAL).odb flow/view_constraints.tcl flow/corners.tcl $(VIEW_FILES) $(CONSTRAINTS))

# Copy the constraints for the timing models without set_driving_cell. A timing model counts an
# input's driving cell into every arc from that input, and the cell named is the slow library's.
$(VIEW_WORK_DIR)/%.sdc: %.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	@if grep -n set_driving_cell $@; then echo "views: $@ still sets a driving cell"; rm $@; exit 1; fi

# Copy the final netlist and GDS, so that the folder holds the whole hand-off
$(VIEWS_DIR)/$(TOP).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).gds $@

# Read the GDS back in KLayout: one top cell, the abstract's outline, every macro's layout
PYTHON_EXE ?= python3
$(VIEW_WORK_DIR)/gds.checked: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v scripts/check_gds
	$(PYTHON_EXE) scripts/check_gds $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(MACROS) \
	    > $(VIEW_WORK_DIR)/gds.checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/gds.checks.log; exit 1; }
	@grep "^check_gds:" $(VIEW_WORK_DIR)/gds.checks.log
	@touch $@

# Read damaged copies of the GDS back, which pass only if each fault fails
$(VIEW_WORK_DIR)/gds.damage_checked: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v scripts/check_gds
	$(PYTHON_EXE) scripts/check_gds --damage --work $(VIEW_WORK_DIR) $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(MACROS) \
	    > $(VIEW_WORK_DIR)/gds.damage_checks.log 2>&1 || { tail -20 $(VIEW_WORK_DIR)/gds.damage_checks.log; exit 1; }
	@grep "^check_gds: the damaged" $(VIEW_WORK_DIR)/gds.damage_checks.log
	@touch $@

# Add the IR report of the last sign-off run to the hand-off, once that run is seen to have judged
# this GDS. A failed report leaves no file behind.
SIGNOFF_RUN = build/signoff/$(TOP)
release_handoff: release_views
	@rm -f $(VIEWS_DIR)/$(TOP)_ir.txt
	scripts/check_run_gds $(SIGNOFF_RUN) $(VIEWS_DIR)/$(TOP).gds
	scripts/ir_hotspots $(SIGNOFF_RUN) > $(VIEW_WORK_DIR)/ir.txt || { rm -f $(VIEW_WORK_DIR)/ir.txt; exit 1; }
	mv $(VIEW_WORK_DIR)/ir.txt $(VIEWS_DIR)/$(TOP)_ir.txt
	@echo "handoff: IR report of $(SIGNOFF_RUN) written to $(VIEWS_DIR)/$(TOP)_ir.txt"

# Release 2.2's sources: the station mask's patch set and then the reset crossings' one, applied to fresh
# copies of the RTL, the model and the bench
.PHONY: fix_sources
fix_sources: $(FIX_SOURCES)/applied

$(FIX_DIR)/sources.sha256: FORCE
	$(call hash_files,$(BASE_RTL_FILES) $(sort $(wildcard tb/* model/*)) $(ECO_PATCHES) $(FIX_PATCHES))

$(FIX_SOURCES)/applied: $(FIX_DIR)/sources.sha256
	rm -rf $(FIX_SOURCES)
	mkdir -p $(FIX_SOURCES)
	cp -r rtl model tb $(FIX_SOURCES)/
	for patch in $(ECO_PATCHES) $(FIX_PATCHES); do echo "sources: applying $$patch"; patch -p1 --no-backup-if-mismatch -s -d $(FIX_SOURCES) < $$patch || exit 1; done
	@touch $@

# The station mask's patch set on fresh copies of the RTL, the model and the bench
.PHONY: eco_sources
eco_sources: $(ECO_SOURCES)/applied

$(ECO_DIR)/sources.sha256: FORCE
	$(call hash_files,$(BASE_RTL_FILES) $(sort $(wildcard tb/* model/*)) $(ECO_PATCHES))

$(ECO_SOURCES)/applied: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	@touch $@
