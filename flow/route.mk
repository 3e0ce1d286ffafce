# Clock tree, routing, final database, views and sign-off

SHIFT_SDC = constraints/shift.sdc

# Critical path excerpts
# Each mode and corner is timed in a session of its own, on the final DEF with the sign-off run's
# parasitics of that corner. The run's report must name the DEF's hash among its inputs, so that the
# parasitics are known to belong to this layout.
PATHS_RUNS ?= func:slow func:fast shift:slow
PATHS_SIGNOFF ?= build/signoff/$(DESIGN)

.PHONY: timing-paths
timing-paths: $(BUILD)/7_final.def flow/paths.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(REPORTS) $(LOGS)
	@hash=$$(sha256sum $(BUILD)/7_final.def | cut -d ' ' -f 1); \
	grep -q "\"$$hash\"" $(PATHS_SIGNOFF)/report.json 2>/dev/null \
	    || { echo "timing-paths: $(PATHS_SIGNOFF) is not a sign-off run of $(BUILD)/7_final.def"; exit 1; }; \
	for run in $(PATHS_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; name=paths_$${mode}_$$corner; \
	    spef=$$(ls $(PATHS_SIGNOFF)/parasitics/$${corner}_*.spef 2>/dev/null | head -n 1); \
	    test -n "$$spef" || { echo "timing-paths: no $$corner parasitics in $(PATHS_SIGNOFF)"; exit 1; }; \
	    sdc=$(SDC_FILE); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	    echo "timing-paths: $$mode at $$corner, log in $(LOGS)/$$name.log"; \
	    PATHS_DEF=$(BUILD)/7_final.def PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	        PATHS_REPORT=$(REPORTS)/$$name.rpt openroad -no_init -no_splash -threads 1 -exit flow/paths.tcl \
	        > $(LOGS)/$$name.log 2>&1 || { tail -n 20 $(LOGS)/$$name.log; exit 1; }; \
	    grep "worst" $(LOGS)/$$name.log; \
	done

# Critical path excerpts on bad inputs
# Each case's constraints leave one section of the report without a path: shift with scan_mode at 0 times
# nothing, and func with the host outputs false has no path in the host output group. The script must stop
# at that section, and the target passes only on those stops, so that a script that cannot run at all does
# not count.
PATHS_CASES ?= paths_no_setup_path paths_no_host_output_path
PATHS_CASE_MODE_paths_no_setup_path = shift
PATHS_CASE_MESSAGE_paths_no_setup_path = no path for setup, worst
PATHS_CASE_MODE_paths_no_host_output_path = func
PATHS_CASE_MESSAGE_paths_no_host_output_path = no path for host outputs, setup

.PHONY: timing-paths-bad
timing-paths-bad: $(BUILD)/7_final.def flow/paths.tcl $(PATHS_CASES:%=tests/cases/%.sdc)
	@mkdir -p $(REPORTS)/cases
	@hash=$$(sha256sum $(BUILD)/7_final.def | cut -d ' ' -f 1); \
	grep -q "\"$$hash\"" $(PATHS_SIGNOFF)/report.json 2>/dev/null \
	    || { echo "timing-paths-bad: $(PATHS_SIGNOFF) is not a sign-off run of $(BUILD)/7_final.def"; exit 1; }; \
	spef=$$(ls $(PATHS_SIGNOFF)/parasitics/slow_*.spef 2>/dev/null | head -n 1); \
	test -n "$$spef" || { echo "timing-paths-bad: no slow parasitics in $(PATHS_SIGNOFF)"; exit 1; }; \
	$(foreach case,$(PATHS_CASES),\
	log=$(REPORTS)/cases/$(case).log; \
	echo "timing-paths-bad: $(PATHS_CASE_MODE_$(case)) at slow with tests/cases/$(case).sdc, log in $$log"; \
	if PATHS_DEF=$(BUILD)/7_final.def PATHS_SPEF=$$spef PATHS_SDC=tests/cases/$(case).sdc PATHS_CORNER=slow \
	    PATHS_MODE=$(PATHS_CASE_MODE_$(case)) PATHS_REPORT=$(REPORTS)/cases/$(case).rpt \
	    openroad -no_init -no_splash -threads 1 -exit flow/paths.tcl > $$log 2>&1; then \
	    echo "timing-paths-bad: paths.tcl passed on $(case).sdc"; exit 1; \
	fi; \
	if ! grep "$(PATHS_CASE_MESSAGE_$(case))" $$log; then \
	    tail -n 20 $$log; \
	    echo "timing-paths-bad: paths.tcl stopped on $(case).sdc without '$(PATHS_CASE_MESSAGE_$(case))'"; exit 1; \
	fi; \
	echo "timing-paths-bad: paths.tcl stopped on $(case).sdc, as it must";)

PENDING ?= signoff/pending
VIEWS := $(BUILD)/views
VIEW_CORNERS = slow typ fast
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

.PHONY: cts route eco fill final gds layout-picture spare-picture views signoff ci-flow

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
fill: $(BUILD)/6_fill.odb
final: $(BUILD)/7_final.odb
gds: $(BUILD)/7_final.gds
layout-picture: doc/images/layout.png
spare-picture: doc/images/spares.png

# Layout stage with every file that it writes
# As layout_stage, but the files that a script writes beside its database (netlist, parasitics) are kept
# too, and the stage's run time is printed.
define route_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(3).tmp.* $(3).tmp_*
	@echo "$(notdir $(3)): running, log in $(LOGS)/$(notdir $(3)).log"
	@start=$$(date +%s); \
	FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3).tmp FLOW_SDC=$(SDC_FILE) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(1) > $(LOGS)/$(notdir $(3)).log 2>&1 \
	    || { tail -n 30 $(LOGS)/$(notdir $(3)).log; exit 1; }; \
	for file in $(3).tmp.* $(3).tmp_*; do \
	    if [ -e "$$file" ]; then mv $$file $(3)$${file#$(3).tmp}; fi; \
	done; \
	echo "$(notdir $(3)): done in $$(( $$(date +%s) - start )) s"
endef

# Clock trees and timing repair
$(STAMPS)/5_cts: $(BUILD)/4_place.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/cts.tcl,$(PNR_RUN))

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts
	$(call route_stage,flow/cts.tcl,$(BUILD)/4_place.odb,$(BUILD)/5_cts)

# Global and detailed routing
$(STAMPS)/6_route: $(BUILD)/5_cts.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/route.tcl,$(PNR_RUN))

$(BUILD)/6_route.odb: $(STAMPS)/6_route
	$(call route_stage,flow/route.tcl,$(BUILD)/5_cts.odb,$(BUILD)/6_route)

# Metal fill above Metal1
$(STAMPS)/6_fill: $(BUILD)/6_route.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/fill.tcl,$(PNR_RUN))

$(BUILD)/6_fill.odb: $(STAMPS)/6_fill
	$(call route_stage,flow/fill.tcl,$(BUILD)/6_route.odb,$(BUILD)/6_fill)

# Repairs on the filled design, and Metal1 fill
$(STAMPS)/6_eco: $(BUILD)/6_fill.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/eco.tcl,$(PNR_RUN))

$(BUILD)/6_eco.odb: $(STAMPS)/6_eco
	$(call route_stage,flow/eco.tcl,$(BUILD)/6_fill.odb,$(BUILD)/6_eco)

# Final database, netlist and parasitics
$(STAMPS)/7_final: $(BUILD)/6_eco.odb $(SDC_FILE) FORCE
	$(call stamp,$< $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/final.tcl,$(PNR_RUN))

$(BUILD)/7_final.odb: $(STAMPS)/7_final
	$(call route_stage,flow/final.tcl,$(BUILD)/6_eco.odb,$(BUILD)/7_final)

# The final stage writes these beside its database. The recipe has make look at them again once the stage has
# run, so that the GDS and picture that follow them are made in the same call.
$(BUILD)/7_final.def $(BUILD)/7_final.v: $(BUILD)/7_final.odb
	@test -f $@

# Technology file for the merge
# KLayout finds the LEF files relative to the folder of the DEF that it reads, so their paths are written
# relative to the real build folder, and the DEF is given by its real path.
GDS_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/gds/$(cell).gds)

$(BUILD)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	@mkdir -p $(BUILD)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $$(realpath $(BUILD)) --map-files $(PLATFORM)/sg13g2.map

# GDS merge, fill and no-fill markers
# The SRAM views hold a few empty cells of the bit cell kit, which the merge may leave empty. Activ and GatPoly
# are no layers of the technology LEF, so their fill and the no-fill markers are drawn on the merged file.
$(BUILD)/7_final.gds: $(BUILD)/7_final.def $(BUILD)/klayout.lyt flow/fill_gds.py
	@echo "7_final.gds: merging, log in $(LOGS)/7_final_gds.log"
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $<) \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(realpath $(BUILD))/7_final_merged.tmp.gds \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(LOGS)/7_final_gds.log 2>&1 || { tail -n 30 $(LOGS)/7_final_gds.log; exit 1; }
	@echo "7_final.gds: drawing the Activ and GatPoly fill, log in $(LOGS)/7_final_fill.log"
	@$(PYTHON_EXE) flow/fill_gds.py $(BUILD)/7_final_merged.tmp.gds $< $(BUILD)/7_final.tmp.gds \
	    > $(LOGS)/7_final_fill.log 2>&1 || { rm -f $(BUILD)/7_final.tmp.gds; tail -n 30 $(LOGS)/7_final_fill.log; exit 1; }
	@grep -E '^fill_gds: ((Activ|GatPoly) fill [0-9]|no-fill|wrote)' $(LOGS)/7_final_fill.log
	@rm $(BUILD)/7_final_merged.tmp.gds
	@mv $(BUILD)/7_final.tmp.gds $@
	@ls -l $@

# Layout picture
doc/images/layout.png: $(BUILD)/7_final.def flow/layout_picture.tcl
	@mkdir -p $(dir $@) $(LOGS)
	@PICTURE_DEF=$(BUILD)/7_final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 \
	    || { tail -n 30 $(LOGS)/layout_picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }
	@ls -l $@

# Spare picture
# The spare groups with the 150 um circle that each reaches, the pin diodes and the revision cells, over the SRAMs.
SPARE_REACH = 150
SPARE_PICTURE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)

doc/images/spares.png: $(BUILD)/7_final.def flow/spare_picture.py
	@mkdir -p $(dir $@) $(LOGS)
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/spare_picture.py $(BUILD)/7_final.def $@ $(SPARE_REACH) \
	    $(SPARE_PICTURE_LEFS) > $(LOGS)/spare_picture.log 2>&1 || { tail -n 30 $(LOGS)/spare_picture.log; exit 1; }
	@cat $(LOGS)/spare_picture.log
	@ls -l $@

# Hand-off views
# Each corner's timing view is written in a session of its own, and the typical session also writes the
# abstract, the netlist and the integrator's constraints. A session that fails removes its model, because the
# model is written before the checks that follow it and would otherwise let the next make skip them.
VIEW_SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_shift_$(corner).lib)
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEW_SHIFT_MODELS) \
    $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_shift.sdc \
    $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/7_final.odb flow/views.tcl flow/settings.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: $* corner, log in $(LOGS)/views_$*.log"
	@VIEW_CORNER=$* VIEW_FOLDER=$(VIEWS) VIEW_SPEF=$(BUILD)/7_final$(if $(filter typ,$*),,_$*).spef \
	    FLOW_INPUT=$(BUILD)/7_final.odb FLOW_SDC=$(SDC_FILE) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_REPORTS=$(REPORTS) \
	    $(PNR_RUN) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_typ.lib

# The session of each corner writes its shift model too.
$(VIEW_SHIFT_MODELS): $(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/7_final.gds
	@mkdir -p $(VIEWS)
	@cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/7_final.odb
	@mkdir -p $(VIEWS)
	@cp $(BUILD)/7_final_$*.spef $@

# Timing and power with the fill counted
# Sign-off's extraction leaves fill out. Its timing, clock, electrical and power checks run again on a copy whose
# fill is joined to VSS, and the port and clock checks read that run's parasitics at each corner. The figures are
# set beside those of the last sign-off run of the same layout.
FILL_GROUND = $(BUILD)/fill_ground
FILL_TIMING_OUT ?= build/signoff/fill_timing
FILL_TIMING_BASE ?= build/signoff/$(DESIGN)
FILL_TIMING_CHECKS ?= parasitics,slack,clocks,electrical,power
FILL_TIMING_REPORTS = $(REPORTS)/fill_timing

.PHONY: fill-timing
$(FILL_GROUND)/7_final.def: $(BUILD)/7_final.odb flow/fill_ground.tcl flow/steps.tcl
	@mkdir -p $(FILL_GROUND) $(LOGS)
	@echo "fill-timing: joining the fill to VSS, log in $(LOGS)/fill_ground.log"
	@FLOW_INPUT=$< FLOW_OUTPUT=$(FILL_GROUND)/7_final.tmp $(PNR_RUN) flow/fill_ground.tcl > $(LOGS)/fill_ground.log 2>&1 \
	    || { tail -n 20 $(LOGS)/fill_ground.log; exit 1; }
	@grep "ground_fill:" $(LOGS)/fill_ground.log
	@ln -sf $(abspath $(BUILD))/1_synth.v $(FILL_GROUND)/1_synth.v
	@ln -sf $(abspath $(BUILD))/7_final.gds $(FILL_GROUND)/7_final.gds
	@mv $(FILL_GROUND)/7_final.tmp.def $@

fill-timing: $(FILL_GROUND)/7_final.def
	@hash=$$(sha256sum $(BUILD)/7_final.def | cut -d ' ' -f 1); \
	grep -q "\"$$hash\"" $(FILL_TIMING_BASE)/report.json 2>/dev/null \
	    || { echo "fill-timing: $(FILL_TIMING_BASE) is not a sign-off run of $(BUILD)/7_final.def"; exit 1; }
	@mkdir -p $(dir $(FILL_TIMING_OUT)) $(FILL_TIMING_REPORTS)
	@echo "fill-timing: sign-off of $(FILL_TIMING_CHECKS) on $(FILL_GROUND), log in $(FILL_TIMING_OUT).log"
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) -D stage=$(FILL_GROUND) --only $(FILL_TIMING_CHECKS) \
	    --out $(FILL_TIMING_OUT); echo $$? > $(FILL_TIMING_OUT).status; } > $(FILL_TIMING_OUT).log 2>&1
	@tail -n 1 $(FILL_TIMING_OUT).log
	@test "$$(cat $(FILL_TIMING_OUT).status)" = 0 || { echo "fill-timing: FAILED, see $(FILL_TIMING_OUT)/report.json"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
	    spef=$$(ls $(FILL_TIMING_OUT)/parasitics/$${corner}_*.spef 2>/dev/null | head -n 1); \
	    test -n "$$spef" || { echo "fill-timing: no $$corner parasitics in $(FILL_TIMING_OUT)"; exit 1; }; \
	    $(MAKE) --no-print-directory check-ports check-clocks CHECK_STAGE=7_final CHECK_CORNERS=$$corner \
	        CHECK_SPEF=$$spef CHECK_REPORTS=$(FILL_TIMING_REPORTS) || status=1; \
	done; \
	$(PYTHON_EXE) checks/fill_timing.py --base $(FILL_TIMING_BASE)/report.json --fill $(FILL_TIMING_OUT)/report.json \
	    --checks $(FILL_TIMING_CHECKS) > $(FILL_TIMING_REPORTS)/figures.md || status=1; \
	cat $(FILL_TIMING_REPORTS)/figures.md; \
	if [ $$status = 0 ]; then echo "fill-timing: pass"; else echo "fill-timing: FAIL"; fi; \
	exit $$status

# Sign-off
# The sign-off command judges the level, and the project's own checks and simulations cover the targets that
# it does not measure. All three run, and the target fails if any of them fails.
# Sign-off, the project's own checks and simulations
# SIGNOFF_FLAGS passes --release or --record to the sign-off run, and make release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/7_final.gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory sims || status=1; \
	if [ $$status = 0 ]; then echo "signoff: sign-off and the project's checks passed"; \
	else echo "signoff: FAILED, see the lines above"; fi; \
	exit $$status

.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# Flow check
# The flow runs at full size through the repair stage and the final database. Each line of the repair stage's
# checks gives a sign-off key and a count of faults. A fault fails the target unless the pending list names its
# key, or its check as a whole, with * standing for any text as sign-off reads it. Every mode of the sign-off
# configuration must have its setup and hold lines at both corners.
CI_MODES = $(shell sed -n '/^\[\[mode\]\]/,/^name/s/^name = "\(.*\)"/\1/p' signoff/$(DESIGN).toml)
CI_CHECKS_FILE = $(REPORTS)/eco_checks.rpt

ci-flow: $(BUILD)/7_final.odb
	@test -s $(CI_CHECKS_FILE) -a $(CI_CHECKS_FILE) -nt $(STAMPS)/6_eco \
	    || { echo "ci-flow: no checks from the repair stage"; exit 1; }
	@test -n "$(CI_MODES)" || { echo "ci-flow: no mode found in signoff/$(DESIGN).toml"; exit 1; }
	@status=0; \
	for mode in $(CI_MODES); do \
	    for kind in setup hold; do \
	        lines=$$(grep -c "^$(DESIGN):slack:$$kind/$$mode/" $(CI_CHECKS_FILE)); \
	        if [ "$$lines" -ne 2 ]; then echo "ci-flow: $$lines $$kind lines for $$mode, one for each corner expected"; status=1; fi; \
	    done; \
	done; \
	while read -r key count words; do \
	    case "$$count" in ''|*[!0-9]*) echo "ci-flow: unreadable line for $$key"; status=1; continue;; esac; \
	    if [ "$$count" -eq 0 ]; then echo "ci-flow: $$key clean"; continue; fi; \
	    listed=no; \
	    while read -r row reason; do \
	        case "$$row" in ''|\#*) continue;; esac; \
	        case "$$key" in $$row|$$row:*) listed=yes;; esac; \
	    done < $(PENDING); \
	    if [ $$listed = yes ]; then echo "ci-flow: $$key $$count $$words, listed in $(PENDING)"; \
	    else echo "ci-flow: $$key $$count $$words"; status=1; fi; \
	done < $(CI_CHECKS_FILE); \
	if [ $$status = 0 ]; then echo "ci-flow: pass"; else echo "ci-flow: FAIL"; fi; \
	exit $$status

# Fill step on a bad input
# The case writes a small block and a release GDS whose fill breaks the fill rules. Taking that fill over must
# fail with exactly the faults that the case lists, and drawing fill anew on the same block must pass, so that a
# step that always fails does not count either.
FILL_GDS_CASE ?= tests/cases/fill_gds_faults.py

.PHONY: fill-gds-bad
fill-gds-bad: $(FILL_GDS_CASE) flow/fill_gds.py
	@folder=$(REPORTS)/cases/$$(basename $(FILL_GDS_CASE) .py); \
	mkdir -p $$folder; \
	$(PYTHON_EXE) $(FILL_GDS_CASE) $$folder || exit 1; \
	log=$$folder/taken.log; \
	echo "fill-gds-bad: taking the broken fill of $$folder/release.gds, log in $$log"; \
	$(PYTHON_EXE) flow/fill_gds.py --reference $$folder/release.gds $$folder/merged.gds $$folder/ste.def \
	    $$folder/taken.gds > $$log 2>&1; \
	result=$$?; \
	status=0; \
	if [ $$result = 0 ]; then \
	    echo "fill-gds-bad: the fill step passed on the broken fill"; status=1; \
	elif ! grep -Eq '^fill_gds: FAIL, [0-9]+ faults' $$log; then \
	    tail -n 5 $$log; echo "fill-gds-bad: the fill step could not run on the broken fill"; status=1; \
	else \
	    while read -r pattern; do \
	        grep -E "$$pattern" $$log || { echo "fill-gds-bad: no line '$$pattern'"; status=1; }; \
	    done < $$folder/expected_faults; \
	    if [ $$(grep -c '^fill_gds: FAULT' $$log) != $$(grep -c . $$folder/expected_faults) ]; then \
	        echo "fill-gds-bad: $$(grep -c '^fill_gds: FAULT' $$log) faults, where the case lists" \
	            "$$(grep -c . $$folder/expected_faults)"; \
	        status=1; \
	    fi; \
	fi; \
	log=$$folder/drawn.log; \
	echo "fill-gds-bad: drawing fill anew on the same block, log in $$log"; \
	if $(PYTHON_EXE) flow/fill_gds.py $$folder/merged.gds $$folder/ste.def $$folder/drawn.gds > $$log 2>&1 \
	    && grep -Eq '^fill_gds: Activ fill [1-9]' $$log && grep -Eq '^fill_gds: GatPoly fill [1-9]' $$log; then \
	    grep -E '^fill_gds: ((Activ|GatPoly) fill [0-9]|no-fill)' $$log; \
	else \
	    tail -n 5 $$log; echo "fill-gds-bad: drawing fill on the same block failed or drew none"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "fill-gds-bad: PASS"; else echo "fill-gds-bad: FAIL"; fi; \
	exit $$status
