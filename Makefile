# Fakfak-STE build

DESIGN := ste
RULES ?= 72
RTL_DIR ?= rtl
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SDC_FILE = $(if $(wildcard constraints/func.sdc),constraints/func.sdc,$(BUILD)/clocks.sdc)
FLOW_SETUP = flow/settings.tcl flow/setup.tcl

.PHONY: synth floorplan place picture FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
picture: doc/images/placement.png

# Stage stamps
# A stamp holds a hash of its stage's input files and settings and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# Layout stage
# $(1) script, $(2) input, $(3) output without its suffix
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(notdir $(3)): running, log in $(LOGS)/$(notdir $(3)).log"
	@FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3).tmp FLOW_SDC=$(SDC_FILE) FLOW_REPORTS=$(REPORTS) \
	    $(PNR_RUN) $(1) > $(LOGS)/$(notdir $(3)).log 2>&1 \
	    || { tail -n 30 $(LOGS)/$(notdir $(3)).log; exit 1; }
	@mv $(3).tmp.odb $(3).odb
	@mv $(3).tmp.def $(3).def
	@if [ -f $(3).tmp.v ]; then mv $(3).tmp.v $(3).v; fi
	@echo "$(notdir $(3)): done"
endef

# Minimal clocks until the functional constraints exist
$(BUILD)/clocks.sdc:
	@mkdir -p $(BUILD)
	@printf '%s\n' \
	    'create_clock -name core_clk -period 8.0 [get_ports core_clk]' \
	    'create_clock -name dn_fclk -period 7.997 [get_ports dn_fclk]' \
	    'create_clock -name up_fclk -period 7.997 [get_ports up_fclk]' \
	    'set_clock_groups -asynchronous -group core_clk -group dn_fclk -group up_fclk' \
	    'set_clock_uncertainty -setup 0.24 [all_clocks]' \
	    'set_clock_uncertainty -hold 0.05 [all_clocks]' \
	    'set_case_analysis 0 [get_ports scan_mode]' > $@

# Synthesis
$(STAMPS)/1_synth: $(RTL_FILES) $(SDC_FILE) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_RUN) RULES=$(RULES))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	@rm -rf $(BUILD)/1_synth_stages
	@echo "1_synth: RULES=$(RULES), running, log in $(LOGS)/1_synth.log"
	@SYNTH_TOP=$(DESIGN) SYNTH_RULES=$(RULES) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/1_synth_stages SYNTH_REPORT=$(REPORTS)/synth_cells.rpt \
	    $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@cat $(REPORTS)/synth_cells.rpt

# Floorplan, scan swap and pins
$(STAMPS)/2_floorplan: $(BUILD)/1_synth.v $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pins.txt,$(PNR_RUN))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(BUILD)/2_floorplan)
	@cat $(REPORTS)/floorplan.rpt

# Power grid
$(STAMPS)/3_pdn: $(BUILD)/2_floorplan.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_SETUP) flow/pdn.tcl,$(PNR_RUN))

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call layout_stage,flow/pdn.tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_pdn)

# Placement and scan stitching
$(STAMPS)/4_place: $(BUILD)/3_pdn.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_SETUP) flow/place.tcl flow/scan.tcl flow/report.tcl,$(PNR_RUN))

$(BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call layout_stage,flow/place.tcl,$(BUILD)/3_pdn.odb,$(BUILD)/4_place)
	@cat $(REPORTS)/place_slack.rpt $(REPORTS)/place_hold.rpt $(REPORTS)/place_path_summary.rpt

$(BUILD)/4_place.def $(BUILD)/4_place.v: $(BUILD)/4_place.odb

# Layout picture
# The density map of the placement report is drawn with the regions labelled.
doc/images/placement.png: $(BUILD)/4_place.odb flow/picture.tcl flow/label_picture.py
	@mkdir -p $(dir $@)
	@PICTURE_DEF=$(BUILD)/4_place.def PICTURE_LABELS=$(REPORTS)/picture_labels.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -n 30 $(LOGS)/picture.log; exit 1; }
	@$(PYTHON_EXE) flow/label_picture.py $(REPORTS)/place_density.rpt $(REPORTS)/picture_labels.txt $@ \
	    >> $(LOGS)/picture.log 2>&1 || { tail -n 30 $(LOGS)/picture.log; exit 1; }
	@ls -l $@

# Early sign-off of the placed design
# Constraints and taps are judged before routing, with ideal clocks. The run's verdict is its exit status.
SIGNOFF_CORES ?= $(THREADS)
EARLY_OUT ?= build/signoff/early

.PHONY: early
early: $(BUILD)/4_place.def
	@mkdir -p $(dir $(EARLY_OUT))
	@echo "early: sign-off of $<, log in $(EARLY_OUT).log"
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --early $< --out $(EARLY_OUT); \
	    echo $$? > $(EARLY_OUT).status; } 2>&1 | tee $(EARLY_OUT).log
	@test "$$(cat $(EARLY_OUT).status)" = 0 || { echo "early: FAILED, see $(EARLY_OUT)/report.json"; exit 1; }

# Layout checks
include checks/checks.mk
include checks/views.mk
include checks/power/power.mk

# Simulation checks
include tests/tests.mk
include flow/route.mk
include flow/eco_metal.mk
include checks/gds_base.mk
include eco/metal_trial/trial.mk

# Continuous integration
# Each step is named with its group. Groups run side by side, and a group runs its steps one at a time in the
# order listed, even when one fails, so steps that write the same files share a group. A group in CI_AFTER
# starts once that step has passed.
CI_STEPS ?= ci-function:function ci-flow:flow \
    check-update:sources check-update-bad:sources check-probes:sources check-probes-bad:sources \
    check-draws:sources check-draws-bad:sources check-workload-bad:sources check-reset-short:sources \
    check-reset-short-bad:sources check-revision-bad:sources check-outline-bad:sources fill-gds-bad:sources \
    same-benches:benches \
    early:layout equivalence-final:layout check-floorplan:layout check-spares:layout check-spares-bad:layout \
    check-revision-ties:layout check-revision-ties-bad:layout check-delay-cells:layout \
    check-delay-cells-bad:layout cell-classes:layout cell-classes-bad:layout \
    gds:fill check-density:fill check-density-bad:fill \
    check-workload-same:workload check-workload-same-bad:workload-bad
CI_AFTER ?= layout:ci-flow fill:ci-flow workload:ci-flow workload:same-benches workload-bad:ci-flow \
    workload-bad:same-benches
CI_OUT ?= build/signoff/function
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LOGS ?= build/ci
CI_PYTHON ?= python3 -B

# Cores of each group
# The function sign-off is the longest step, so it takes two thirds of the cores and the flow the rest. The
# groups after the flow share the flow's cores. The Verilator builds of the workload bench need no netlist, so
# they start with the flow in a group of their own. Each build spends most of its time in one compiler process,
# so each group takes two or more threads.
CI_CORES ?= $(shell nproc)
ci_at_least = $(shell echo $$(( $(1) > $(2) ? $(1) : $(2) )))
CI_FLOW_CORES ?= $(call ci_at_least,$(CI_CORES) / 3,1)
CI_FUNCTION_CORES ?= $(call ci_at_least,$(CI_CORES) - $(CI_FLOW_CORES),2)
CI_SHARED_CORES ?= $(call ci_at_least,($(CI_FLOW_CORES) + 1) / 2,2)
CI_SETTINGS = THREADS=$(CI_SHARED_CORES) SIGNOFF_CORES=$(CI_SHARED_CORES) CHECK_THREADS=2 SIM_THREADS=2
CI_SETTINGS_function = SIGNOFF_CORES=$(CI_FUNCTION_CORES)
CI_SETTINGS_flow = THREADS=$(CI_FLOW_CORES)

# The groups after the flow take its stages as built (make -o), so that none of them rebuilds or stamps a stage
# while another reads it.
CI_STAGES = $(addprefix $(BUILD)/,1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_route.odb 6_fill.odb \
    6_eco.odb 7_final.odb)
CI_GROUPS = $(sort $(foreach step,$(CI_STEPS),$(lastword $(subst :, ,$(step)))))
ci_settings = $(CI_SETTINGS) $(CI_SETTINGS_$(1)) \
    $(if $(filter $(1):ci-flow,$(CI_AFTER)),$(addprefix -o ,$(CI_STAGES)))

.PHONY: ci ci-function
ci:
	@echo "ci: $(CI_CORES) cores, function sign-off $(CI_FUNCTION_CORES), flow $(CI_FLOW_CORES), later groups $(CI_SHARED_CORES) each"
	@$(CI_PYTHON) checks/ci_steps.py --make "$(MAKE)" --logs $(CI_LOGS) $(addprefix --after ,$(CI_AFTER)) \
	    $(foreach group,$(CI_GROUPS),--settings '$(group):$(strip $(call ci_settings,$(group)))') $(CI_STEPS)

ci-function:
	@mkdir -p $(dir $(CI_OUT))
	@echo "ci-function: sign-off of $(CI_CHECKS), log in $(CI_OUT).log"
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(CI_OUT); \
	    echo $$? > $(CI_OUT).status; } 2>&1 | tee $(CI_OUT).log
	@test "$$(cat $(CI_OUT).status)" = 0 || { echo "ci-function: FAILED, see $(CI_OUT)/report.json"; exit 1; }
