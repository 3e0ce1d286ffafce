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
# Each step runs even when an earlier one failed, and the closing line counts them.
CI_STEPS ?= ci-function ci-flow early equivalence-final check-floorplan check-outline-bad check-update check-update-bad \
    check-probes check-probes-bad check-draws check-draws-bad check-workload-bad check-reset-short check-reset-short-bad \
    check-workload-same check-workload-same-bad check-spares check-spares-bad check-revision-ties check-revision-ties-bad \
    check-revision-bad fill-gds-bad
CI_OUT ?= build/signoff/function
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	@mkdir -p $(dir $(CI_OUT))
	@echo "ci-function: sign-off of $(CI_CHECKS), log in $(CI_OUT).log"
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(CI_OUT); \
	    echo $$? > $(CI_OUT).status; } 2>&1 | tee $(CI_OUT).log
	@test "$$(cat $(CI_OUT).status)" = 0 || { echo "ci-function: FAILED, see $(CI_OUT)/report.json"; exit 1; }
