# Layout checks

PYTHON_EXE ?= python3
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_SHIFT_SDC ?= constraints/shift.sdc
CHECK_CORNERS ?= slow fast
CHECK_MODES ?= func shift

# Stages that the checks read
# The timing checks take the latest stage after placement unless CHECK_STAGE names one, and the GDS check the
# final GDS unless CHECK_GDS names one.
CHECK_PLACED ?= $(BUILD)/4_place.odb
CHECK_FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
CHECK_TIMED_STAGES ?= 5_cts 6_route 6_fill 6_eco 7_final
CHECK_STAGE ?= $(lastword $(foreach stage,$(CHECK_TIMED_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))
CHECK_TIMED = $(if $(CHECK_STAGE),$(BUILD)/$(CHECK_STAGE).odb)
CHECK_GDS ?= $(wildcard $(BUILD)/7_final.gds)
CHECK_DEF ?= $(BUILD)/7_final.def
CHECK_FINAL ?= $(BUILD)/7_final.odb
CHECK_LEF ?= $(VIEWS)/$(DESIGN).lef
CHECK_SIGNOFF_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics

# Test cases
# A case in tests/cases spoils one input of a check: a Tcl file edits the database in memory, an SDC file
# stands in for the functional constraints, and a Python file writes a GDS, or a GDS with its DEF and LEF. Its
# reports and layout go apart.
CHECK_CASE ?=
CHECK_CASE_OPTIONS ?=
CHECK_CASE_NAME = $(basename $(notdir $(CHECK_CASE)))
CHECK_REPORTS = $(if $(CHECK_CASE),$(REPORTS)/cases/$(CHECK_CASE_NAME),$(REPORTS))
CHECK_CASE_TCL = $(filter %.tcl,$(CHECK_CASE))
CHECK_FUNC_SDC = $(or $(filter %.sdc,$(CHECK_CASE)),constraints/func.sdc)
CHECK_CASE_FILES = $(sort $(wildcard $(addprefix tests/cases/,$(addsuffix _*,floorplan regions ports clocks topmetal spares revision_ties delay_cells))))
CHECK_CASE_STAGE = $(firstword $(foreach stage,$(CHECK_TIMED_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))

# Revision that the RTL gives the identity register
CHECK_REVISION ?= $(shell sed -n "s/^ *\.VALUE *(8'h\([0-9A-Fa-f]*\)).*/\1/p" $(RTL_DIR)/ste_command.v)

# Checks whose inputs exist
CHECK_READY = $(if $(wildcard $(CHECK_PLACED)),check-floorplan check-regions) \
    $(if $(CHECK_STAGE),check-ports check-clocks) $(if $(CHECK_GDS),check-topmetal check-outline check-density) \
    $(if $(wildcard $(CHECK_FINAL)),check-spares check-delay-cells check-revision-ties)
CHECK_ALL = check-floorplan check-regions check-ports check-clocks check-topmetal check-outline check-density \
    check-spares check-delay-cells check-revision-ties
CHECK_LAYOUT_BAD = check-spares-bad check-delay-cells-bad check-revision-ties-bad

.PHONY: checks check-cases check-outline-bad check-density-bad density-deck cell-classes cell-classes-bad clock-levels \
    clock-levels-bad hold-classes hold-classes-bad $(CHECK_ALL) $(CHECK_LAYOUT_BAD)

# Pick the SPEF of the checked stage at $$corner
# A stage's own SPEF comes first. Sign-off's is taken only for the final stage and only when it is newer than
# the database, since sign-off extracts the layout that it was last run on.
define check_find_spef
spef="$(CHECK_SPEF)"; \
if [ -z "$$spef" ]; then \
    for candidate in $(BUILD)/$(CHECK_STAGE)_$$corner.spef $(BUILD)/$(CHECK_STAGE).spef; do \
        if [ -f "$$candidate" ]; then spef=$$candidate; break; fi; \
    done; \
fi; \
if [ -z "$$spef" ] && [ -n "$(findstring final,$(CHECK_STAGE))" ]; then \
    for candidate in $(CHECK_SIGNOFF_SPEF_DIR)/$$corner*.spef; do \
        if [ -f "$$candidate" ] && [ "$$candidate" -nt $(CHECK_TIMED) ]; then spef=$$candidate; fi; \
    done; \
fi
endef

# Floorplan, pins, layers and scan chains of the placed design
check-floorplan:
	@echo "check-floorplan: $(CHECK_PLACED)"
	@CHECK_DB=$(CHECK_PLACED) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	    CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_CASE=$(CHECK_CASE_TCL) CHECK_REPORT=$(CHECK_REPORTS)/check_floorplan.rpt \
	    $(CHECK_RUN) checks/floorplan.tcl

# Cell area of each region at placement
check-regions:
	@echo "check-regions: $(CHECK_PLACED)"
	@CHECK_DB=$(CHECK_PLACED) CHECK_CASE=$(CHECK_CASE_TCL) CHECK_REPORT=$(CHECK_REPORTS)/check_regions.rpt \
	    $(CHECK_RUN) checks/regions.tcl

# Spare groups of the final layout and their reach
check-spares:
	@echo "check-spares: $(CHECK_FINAL)"
	@CHECK_DB=$(CHECK_FINAL) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_CASE=$(CHECK_CASE_TCL) \
	    CHECK_REPORT=$(CHECK_REPORTS)/check_spares.rpt $(CHECK_RUN) checks/spares.tcl

# Delay cells of the final layout and the wires that they drive
check-delay-cells:
	@echo "check-delay-cells: $(CHECK_FINAL), limits from $(CHECK_SETTINGS)"
	@CHECK_DB=$(CHECK_FINAL) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_CASE=$(CHECK_CASE_TCL) \
	    CHECK_REPORT=$(CHECK_REPORTS)/check_delay_cells.rpt $(CHECK_RUN) checks/delay_cells.tcl

# Revision tie cells of the final layout
check-revision-ties:
	@echo "check-revision-ties: $(CHECK_FINAL), revision 0x$(CHECK_REVISION) from $(RTL_DIR)/ste_command.v"
	@CHECK_DB=$(CHECK_FINAL) CHECK_REVISION="$(CHECK_REVISION)" CHECK_CASE=$(CHECK_CASE_TCL) \
	    CHECK_REPORT=$(CHECK_REPORTS)/check_revision_ties.rpt $(CHECK_RUN) checks/revision.tcl

# Run the spare, delay cell and revision checks on their bad cases
# Each case prints the misses that it must cause as "expected miss:" lines. A case passes only when the check
# ends with a FAIL verdict and reports every one of them, so that a check failing for another reason does not
# count.
$(CHECK_LAYOUT_BAD): check-%-bad:
	@mkdir -p $(REPORTS)/cases
	@status=0; \
	cases="$(wildcard tests/cases/$(subst -,_,$*)_*.tcl)"; \
	test -n "$$cases" || { echo "check-$*-bad: no cases tests/cases/$(subst -,_,$*)_*.tcl"; exit 1; }; \
	for case in $$cases; do \
	    log=$(REPORTS)/cases/$$(basename $$case .tcl).log; \
	    if $(MAKE) --no-print-directory check-$* CHECK_CASE=$$case > $$log 2>&1; then \
	        echo "check-$*-bad: check-$* passed on $$case"; status=1; \
	    elif ! grep -q "^check-$*: FAIL" $$log || ! grep -q '^expected miss: ' $$log; then \
	        echo "check-$*-bad: check-$* could not run on $$case, see $$log"; status=1; \
	    else \
	        missing=0; \
	        sed -n 's/^expected miss: //p' $$log > $$log.expected; \
	        while read -r expected; do \
	            if ! grep '^MISS: ' $$log | grep -qF -- "$$expected"; then \
	                echo "check-$*-bad: no miss '$$expected' on $$case"; missing=1; \
	            fi; \
	        done < $$log.expected; \
	        if [ $$missing = 0 ]; then \
	            echo "check-$*-bad: check-$* failed on $$case, as it must"; \
	            grep '^MISS: ' $$log | sed 's/^/    /'; \
	        else \
	            status=1; \
	        fi; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "check-$*-bad: PASS"; else echo "check-$*-bad: FAIL"; fi; \
	exit $$status

# Capture port slack, skew and insertion delay, one corner in each session
check-ports:
	@test -n "$(CHECK_STAGE)" || { echo "check-ports: no stage after placement in $(BUILD)"; exit 1; }
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(check_find_spef); \
	    echo "check-ports: $(CHECK_STAGE) at $$corner"; \
	    CHECK_DB=$(CHECK_TIMED) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$(CHECK_FUNC_SDC) \
	        CHECK_CASE=$(CHECK_CASE_TCL) CHECK_REPORT=$(CHECK_REPORTS)/check_ports_$(CHECK_STAGE)_$$corner.rpt \
	        $(CHECK_RUN) checks/ports.tcl || status=1; \
	done; \
	exit $$status

# Clock skew, insertion delay and clock slew, one corner and mode in each session
check-clocks:
	@test -n "$(CHECK_STAGE)" || { echo "check-clocks: no stage after placement in $(BUILD)"; exit 1; }
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    sdc=$(CHECK_FUNC_SDC); \
	    if [ $$mode = shift ]; then sdc=$(CHECK_SHIFT_SDC); fi; \
	    for corner in $(CHECK_CORNERS); do \
	        $(check_find_spef); \
	        echo "check-clocks: $(CHECK_STAGE) in $$mode at $$corner"; \
	        CHECK_DB=$(CHECK_TIMED) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	            CHECK_CASE=$(CHECK_CASE_TCL) \
	            CHECK_REPORT=$(CHECK_REPORTS)/check_clocks_$(CHECK_STAGE)_$${mode}_$$corner.rpt \
	            $(CHECK_RUN) checks/clocks.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# Clock arrival at every level of the wide gated trees, one corner and mode in each session
# The final layout is read with a SPEF of its own, from the route stage or sign-off, and never with parasitics
# estimated or extracted in the session. CLOCK_LEVELS_PAIR names a launch pin and a capture pin whose hold
# path is reported too. It is passed unexpanded, since the netlist's register names hold a dollar sign.
# CHECK_CELL_LIBERTY can name another folder of standard cell views than the kit's.
CLOCK_LEVELS_MODES ?= func shift
CLOCK_LEVELS_PAIR ?=
CHECK_CELL_LIBERTY ?=

clock-levels: CHECK_STAGE = 7_final
clock-levels:
	@test -f $(CHECK_FINAL) || { echo "clock-levels: cannot run: no $(CHECK_FINAL)"; exit 1; }
	@status=0; \
	for mode in $(CLOCK_LEVELS_MODES); do \
	    sdc=$(CHECK_FUNC_SDC); \
	    if [ $$mode = shift ]; then sdc=$(CHECK_SHIFT_SDC); fi; \
	    for corner in $(CHECK_CORNERS); do \
	        $(check_find_spef); \
	        if [ -z "$$spef" ]; then \
	            echo "clock-levels: cannot run: no SPEF of $(CHECK_FINAL) at $$corner"; status=1; continue; \
	        fi; \
	        echo "clock-levels: $(CHECK_FINAL) in $$mode at $$corner with $$spef"; \
	        CHECK_DB=$(CHECK_FINAL) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	            CHECK_CASE=$(CHECK_CASE_TCL) CHECK_CELL_LIBERTY=$(CHECK_CELL_LIBERTY) \
	            CLOCK_LEVELS_PAIR='$(value CLOCK_LEVELS_PAIR)' \
	            CHECK_REPORT=$(CHECK_REPORTS)/clock_levels_$${mode}_$$corner.rpt \
	            $(CHECK_RUN) checks/clock_levels.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# Run the clock level table on its bad case
# The case spoils the final layout in memory and prints the error that the script must stop with as an
# "expected error:" line. The target passes only when the run fails with that error, so that a run failing for
# another reason does not count. One mode and corner are enough, since the error comes before any timing.
CLOCK_LEVELS_CASE ?= tests/cases/clock_levels_open_leaf.tcl

clock-levels-bad:
	@reports=$(REPORTS)/cases/$(basename $(notdir $(CLOCK_LEVELS_CASE))); \
	log=$$reports.log; \
	mkdir -p $(REPORTS)/cases; \
	echo "clock-levels-bad: $(CLOCK_LEVELS_CASE) on $(CHECK_FINAL), log in $$log"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-levels CHECK_CASE=$(CLOCK_LEVELS_CASE) \
	    CLOCK_LEVELS_MODES=func CHECK_CORNERS=$(firstword $(CHECK_CORNERS)) > $$log 2>&1; then \
	    echo "clock-levels-bad: clock-levels passed on $(CLOCK_LEVELS_CASE)"; status=1; \
	else \
	    expected=$$(sed -n 's/^expected error: //p' $$log | head -n 1); \
	    if [ -z "$$expected" ]; then \
	        tail -n 5 $$log; echo "clock-levels-bad: the case did not run, see $$log"; status=1; \
	    elif grep 'cannot run: ' $$log | grep -qF -- "$$expected"; then \
	        grep 'cannot run: ' $$log | sed 's/^/    /'; \
	        echo "clock-levels-bad: clock-levels stopped on $(CLOCK_LEVELS_CASE), as it must"; status=0; \
	    else \
	        tail -n 5 $$log; echo "clock-levels-bad: no error '$$expected' on $(CLOCK_LEVELS_CASE)"; status=1; \
	    fi; \
	fi; \
	if [ $$status = 0 ]; then echo "clock-levels-bad: PASS"; else echo "clock-levels-bad: FAIL"; fi; \
	exit $$status

# TopMetal2 and the TopMetal1 straps of the final GDS
check-topmetal:
	@gds=$(CHECK_GDS); \
	if [ "$(suffix $(CHECK_CASE))" = .py ]; then \
	    gds=$(CHECK_REPORTS)/$(CHECK_CASE_NAME).gds; \
	    $(PYTHON_EXE) $(CHECK_CASE) $$gds || exit 1; \
	fi; \
	test -n "$$gds" || { echo "check-topmetal: no GDS in $(BUILD)"; exit 1; }; \
	echo "check-topmetal: $$gds"; \
	$(PYTHON_EXE) checks/topmetal.py $$gds $(CHECK_REPORTS)/check_topmetal.rpt

# Shapes of the final GDS and its abstract against the outline
check-outline:
	@gds=$(CHECK_GDS); def=$(CHECK_DEF); lef=$(CHECK_LEF); \
	if [ "$(suffix $(CHECK_CASE))" = .py ]; then \
	    folder=$(CHECK_REPORTS)/layout; \
	    gds=$$folder/$(DESIGN).gds; def=$$folder/$(DESIGN).def; lef=$$folder/$(DESIGN).lef; \
	    $(PYTHON_EXE) $(CHECK_CASE) $(CHECK_CASE_OPTIONS) $$folder || exit 1; \
	fi; \
	test -n "$$gds" || { echo "check-outline: FAIL, cannot run: no GDS in $(BUILD)"; exit 1; }; \
	echo "check-outline: $$gds against $$def and $$lef"; \
	$(PYTHON_EXE) checks/outline.py $$gds $$def $$lef $(CHECK_REPORTS)/check_outline.rpt

# Density of every layer with its fill in the final GDS
# A Python case writes a spoiled copy of the GDS and the lines that the check must report, one pattern a line,
# beside it.
DENSITY_THREADS ?= 2

check-density:
	@gds=$(CHECK_GDS); \
	test -n "$$gds" || { echo "check-density: FAIL, cannot run: no GDS in $(BUILD)"; exit 1; }; \
	if [ "$(suffix $(CHECK_CASE))" = .py ]; then \
	    mkdir -p $(CHECK_REPORTS); \
	    echo "check-density: spoiling $$gds with $(CHECK_CASE)"; \
	    $(PYTHON_EXE) $(CHECK_CASE) $$gds $(CHECK_REPORTS)/$(CHECK_CASE_NAME).gds || exit 1; \
	    gds=$(CHECK_REPORTS)/$(CHECK_CASE_NAME).gds; \
	fi; \
	echo "check-density: $$gds on $(DENSITY_THREADS) threads"; \
	DENSITY_THREADS=$(DENSITY_THREADS) $(PYTHON_EXE) checks/density.py $$gds $(CHECK_REPORTS)/check_density.rpt

# Run the density check on spoiled copies of the final GDS
# A case passes only when the check ends with a FAIL verdict and its report holds every line that the case
# expects, so that a check failing for another reason does not count. The spoiled copy is removed afterwards.
CHECK_DENSITY_CASES = tests/cases/density_metal3_fill_removed.py tests/cases/density_no_fill.py

check-density-bad:
	@test -n "$(CHECK_GDS)" || { echo "check-density-bad: FAIL, no GDS in $(BUILD) to spoil"; exit 1; }
	@mkdir -p $(REPORTS)/cases
	@status=0; \
	for case in $(CHECK_DENSITY_CASES); do \
	    name=$$(basename $$case .py); \
	    reports=$(REPORTS)/cases/$$name; \
	    log=$$reports.log; \
	    echo "check-density-bad: $$name, log in $$log"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-density CHECK_CASE=$$case \
	        > $$log 2>&1; then \
	        echo "check-density-bad: check-density passed on $$case"; status=1; \
	    elif ! grep -Eq '^check-density: FAIL, [0-9]+ miss' $$log || [ ! -f $$reports/$$name.gds.expected ]; then \
	        tail -n 5 $$log; echo "check-density-bad: check-density could not run on $$case, see $$log"; status=1; \
	    else \
	        missing=0; \
	        while read -r pattern; do \
	            if grep -Eq -- "$$pattern" $$reports/check_density.rpt; then \
	                grep -E -m 1 -- "$$pattern" $$reports/check_density.rpt | sed 's/^/    /'; \
	            else \
	                echo "check-density-bad: no line '$$pattern' on $$case"; missing=1; \
	            fi; \
	        done < $$reports/$$name.gds.expected; \
	        if [ $$missing = 0 ]; then \
	            echo "check-density-bad: check-density failed on $$case with the lines it must report"; \
	        else \
	            status=1; \
	        fi; \
	    fi; \
	    rm -f $$reports/$$name.gds; \
	done; \
	if [ $$status = 0 ]; then echo "check-density-bad: PASS"; else echo "check-density-bad: FAIL"; fi; \
	exit $$status

# Run the kit's own density deck on the final GDS
# The deck steps its windows by 400 um from the south-west corner and adds a row and a column on the north and
# east edges. The target fails when the deck cannot run, and when a rule of a layer that the block owns has a
# marker. The global TopMetal2 rules are the chip's and are only listed.
DENSITY_DECK_OUT ?= $(REPORTS)/density_deck
DENSITY_DECK_RUNNER = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density-deck:
	@test -n "$(CHECK_GDS)" || { echo "density-deck: FAIL, cannot run: no GDS in $(BUILD)"; exit 1; }
	@test -f $(DENSITY_DECK_RUNNER) || { echo "density-deck: FAIL, cannot run: no $(DENSITY_DECK_RUNNER)"; exit 1; }
	@rm -rf $(DENSITY_DECK_OUT)
	@mkdir -p $(DENSITY_DECK_OUT)
	@echo "density-deck: $(CHECK_GDS) on $(DENSITY_THREADS) threads, log in $(DENSITY_DECK_OUT)/run.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(DENSITY_DECK_RUNNER) --path=$(abspath $(CHECK_GDS)) --density_only --density_thr=$(DENSITY_THREADS) \
	    --run_dir=$(abspath $(DENSITY_DECK_OUT)) > $(DENSITY_DECK_OUT)/run.log 2>&1; \
	status=$$?; \
	echo "density-deck: the deck ran for $$(( $$(date +%s) - start )) s and exited with status $$status"; \
	$(PYTHON_EXE) checks/density_deck.py $(DENSITY_DECK_OUT) $$status $(DENSITY_DECK_OUT)/density_deck.rpt

# Run the outline check on small blocks with and without their faults
# Each spoiled block must fail with exactly the misses that its case lists, and the same block without the
# faults must pass, so that a check that always fails does not count either.
CHECK_OUTLINE_CASES = tests/cases/outline_shape_outside.py tests/cases/outline_supply_margin.py \
    tests/cases/outline_fill_margin.py

check-outline-bad:
	@mkdir -p $(REPORTS)/cases
	@status=0; \
	for case in $(CHECK_OUTLINE_CASES); do \
	    reports=$(REPORTS)/cases/$$(basename $$case .py); \
	    log=$$reports.log; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline \
	        CHECK_CASE=$$case > $$log 2>&1; then \
	        echo "check-outline-bad: check-outline passed on $$case"; status=1; \
	    elif ! grep -Eq '^check-outline: FAIL, [0-9]+ miss' $$log; then \
	        echo "check-outline-bad: check-outline could not run on $$case, see $$log"; status=1; \
	    else \
	        expected=$$reports/layout/expected_misses; \
	        missing=0; \
	        while read -r pattern; do \
	            if grep -Eq "^MISS: $$pattern" $$log; then \
	                grep -E "^MISS: $$pattern" $$log | sed 's/^/    /'; \
	            else \
	                echo "check-outline-bad: no miss '$$pattern' on $$case"; missing=1; \
	            fi; \
	        done < $$expected; \
	        if [ $$(grep -c '^MISS:' $$log) != $$(grep -c . $$expected) ]; then \
	            echo "check-outline-bad: $$(grep -c '^MISS:' $$log) misses on $$case," \
	                "where it lists $$(grep -c . $$expected)"; \
	            missing=1; \
	        fi; \
	        if [ $$missing = 0 ]; then \
	            echo "check-outline-bad: check-outline failed on $$case with the misses it must report"; \
	        else \
	            status=1; \
	        fi; \
	    fi; \
	    log=$${reports}_unspoiled.log; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline \
	        CHECK_CASE=$$case CHECK_CASE_OPTIONS=--unspoiled CHECK_REPORTS=$${reports}_unspoiled > $$log 2>&1 \
	        && grep -q '^check-outline: PASS' $$log; then \
	        echo "check-outline-bad: check-outline passed on the same block without its faults"; \
	    else \
	        echo "check-outline-bad: check-outline failed on the same block without its faults, see $$log"; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "check-outline-bad: PASS"; else echo "check-outline-bad: FAIL"; fi; \
	exit $$status

# Cells that the flow adds between synthesis and each stage, by class
# The count reads each stage's DEF, which names every cell with its master, and takes the areas from the kit's
# LEF views. CELLS_DEFS and CELLS_REPORT let it read a build that is not its own and report elsewhere.
CELLS_STAGES ?= 7_final
CELLS_NETLIST ?= $(BUILD)/1_synth.v
CELLS_DEFS ?= $(BUILD)
CELLS_REPORT ?= $(CHECK_REPORTS)/cell_classes.rpt
CELLS_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)

cell-classes:
	@mkdir -p $(dir $(CELLS_REPORT))
	@echo "cell-classes: $(CELLS_STAGES) of $(CELLS_DEFS) against $(CELLS_NETLIST)"
	@$(PYTHON_EXE) checks/cell_classes.py --netlist $(CELLS_NETLIST) --settings $(CHECK_SETTINGS) \
	    $(addprefix --lef ,$(CELLS_LEFS)) $(foreach stage,$(CELLS_STAGES),--stage $(stage)=$(CELLS_DEFS)/$(stage).def) \
	    --report $(CELLS_REPORT)

# Run the cell count on a spoiled copy of the last stage's DEF
# The case is a sed script on the copy's components. The target passes only when the count fails with the miss
# that the case names on its expected miss line, so that a count that cannot run does not count. The copy is
# removed afterwards.
CELLS_CASE ?= tests/cases/cells_unknown_name.sed

cell-classes-bad:
	@stage=$(lastword $(CELLS_STAGES)); \
	reports=$(REPORTS)/cases/$(basename $(notdir $(CELLS_CASE))); \
	log=$$reports.log; \
	expected=$$(sed -n 's/^# expected miss: //p' $(CELLS_CASE)); \
	test -n "$$expected" || { echo "cell-classes-bad: FAIL, $(CELLS_CASE) names no expected miss"; exit 1; }; \
	test -f $(CELLS_DEFS)/$$stage.def \
	    || { echo "cell-classes-bad: FAIL, no $(CELLS_DEFS)/$$stage.def to spoil"; exit 1; }; \
	mkdir -p $$reports; \
	echo "cell-classes-bad: $$stage spoiled by $(CELLS_CASE), log in $$log"; \
	sed -n '1,/^END COMPONENTS/p' $(CELLS_DEFS)/$$stage.def | sed -f $(CELLS_CASE) > $$reports/$$stage.def; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-classes CELLS_STAGES=$$stage \
	    CELLS_DEFS=$$reports CELLS_REPORT=$$reports/cell_classes.rpt > $$log 2>&1; then \
	    echo "cell-classes-bad: cell-classes passed on $(CELLS_CASE)"; status=1; \
	elif ! grep -Eq '^cell-classes: FAIL, [0-9]+ miss' $$log; then \
	    tail -n 5 $$log; echo "cell-classes-bad: cell-classes could not run on $(CELLS_CASE), see $$log"; status=1; \
	elif ! grep '^MISS: ' $$log | grep -qF -- "$$expected"; then \
	    echo "cell-classes-bad: no miss '$$expected' on $(CELLS_CASE)"; status=1; \
	else \
	    grep '^MISS: ' $$log | sed 's/^/    /'; \
	    echo "cell-classes-bad: cell-classes failed on $(CELLS_CASE), as it must"; status=0; \
	fi; \
	rm -f $$reports/$$stage.def; \
	if [ $$status = 0 ]; then echo "cell-classes-bad: PASS"; else echo "cell-classes-bad: FAIL"; fi; \
	exit $$status

# Hold cells of the checked stage by the path that they serve
# Each mode and corner is timed in a session of its own, HOLD_JOBS of them side by side on CHECK_THREADS threads
# each, and the merge joins them with the stage DEFs, the first of which to hold a cell names the step that added
# it. HOLD_SPEF_DIR names a folder of SPEFs by corner, such as sign-off's, to be read in place of the stage's own.
HOLD_SPEF_DIR ?=
HOLD_JOBS ?= 4
HOLD_REPORTS ?= $(CHECK_REPORTS)/hold_cells
HOLD_STAGE_ORDER = 4_place 5_cts 6_route 6_eco 7_final
hold_upto = $(if $(1),$(firstword $(1)) $(if $(filter $(2),$(firstword $(1))),,$(call hold_upto,$(wordlist 2,99,$(1)),$(2))))
HOLD_STAGES = $(call hold_upto,$(HOLD_STAGE_ORDER),$(CHECK_STAGE))
HOLD_SCENES = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

hold-classes:
	@test -n "$(CHECK_STAGE)" || { echo "hold-classes: FAIL, cannot run: no stage after placement in $(BUILD)"; exit 1; }
	@mkdir -p $(HOLD_REPORTS)
	@rm -f $(foreach scene,$(HOLD_SCENES),$(HOLD_REPORTS)/$(scene).tsv) $(HOLD_REPORTS)/hold_cells.rpt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HOLD_JOBS) \
	    $(addprefix hold-scene-,$(HOLD_SCENES)) || { echo "hold-classes: FAIL, a session did not pass"; exit 1; }
	@$(PYTHON_EXE) checks/hold_cells.py --design $(CHECK_TIMED) --flow flow \
	    $(foreach scene,$(HOLD_SCENES),--scene $(scene)=$(HOLD_REPORTS)/$(scene).tsv) \
	    $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(BUILD)/$(stage).def) \
	    --report $(HOLD_REPORTS)/hold_cells.rpt --cells $(HOLD_REPORTS)/hold_cells.tsv

# Trace the hold paths of one mode and corner
hold-scene-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	sdc=$(CHECK_FUNC_SDC); \
	if [ $$mode = shift ]; then sdc=$(CHECK_SHIFT_SDC); fi; \
	if [ -n "$(HOLD_SPEF_DIR)" ]; then \
	    spef=$$(ls $(HOLD_SPEF_DIR)/$$corner*.spef 2> /dev/null); \
	    if [ $$(echo $$spef | wc -w) != 1 ]; then \
	        echo "hold-classes: FAIL, cannot run: no single $$corner*.spef in $(HOLD_SPEF_DIR)"; exit 1; \
	    fi; \
	else \
	    $(check_find_spef); \
	fi; \
	log=$(HOLD_REPORTS)/$*.log; \
	echo "hold-classes: $(CHECK_STAGE) in $$mode at $$corner with $${spef:-no SPEF}, log in $$log"; \
	if CHECK_DB=$(CHECK_TIMED) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	    CHECK_CASE=$(CHECK_CASE_TCL) CHECK_REPORT=$(HOLD_REPORTS)/$*.rpt HOLD_TABLE=$(HOLD_REPORTS)/$*.tsv \
	    $(CHECK_RUN) checks/hold_cells.tcl > $$log 2>&1; then \
	    grep -E '^(case|traced):' $$log | sed "s/^/    $$mode at $$corner: /"; \
	else \
	    grep -E '^(MISS|Error|.*cannot run)' $$log | head -n 20; \
	    echo "hold-classes: $$mode at $$corner failed, see $$log"; exit 1; \
	fi

# Run the hold cell classes on a renamed hold cell
# The case renames a cell in each session's database, on the clock-tree stage with parasitics from the
# placement, since the SPEF of a later stage would not follow the name. The target passes only when the merge
# fails with the miss that the case names on its expected miss line, so that a run that cannot start does not
# count.
HOLD_CASE ?= tests/cases/hold_cells_renamed.tcl

hold-classes-bad:
	@reports=$(REPORTS)/cases/$(basename $(notdir $(HOLD_CASE))); \
	log=$$reports.log; \
	expected=$$(sed -n 's/^# expected miss: //p' $(HOLD_CASE)); \
	test -n "$$expected" || { echo "hold-classes-bad: FAIL, $(HOLD_CASE) names no expected miss"; exit 1; }; \
	mkdir -p $$reports; \
	echo "hold-classes-bad: $(CHECK_CASE_STAGE) with $(HOLD_CASE), log in $$log"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-classes CHECK_CASE=$(HOLD_CASE) \
	    CHECK_STAGE=$(CHECK_CASE_STAGE) HOLD_SPEF_DIR= HOLD_REPORTS=$$reports > $$log 2>&1; then \
	    echo "hold-classes-bad: hold-classes passed on $(HOLD_CASE)"; status=1; \
	elif ! grep -Eq '^hold-classes: FAIL, [0-9]+ miss' $$log; then \
	    tail -n 5 $$log; echo "hold-classes-bad: hold-classes could not run on $(HOLD_CASE), see $$log"; status=1; \
	elif ! grep '^MISS: ' $$log | grep -qF -- "$$expected"; then \
	    echo "hold-classes-bad: no miss '$$expected' on $(HOLD_CASE)"; status=1; \
	else \
	    grep -E '^(    .*case:|MISS: )' $$log | sed 's/^ */    /'; \
	    echo "hold-classes-bad: hold-classes failed on $(HOLD_CASE), as it must"; status=0; \
	fi; \
	if [ $$status = 0 ]; then echo "hold-classes-bad: PASS"; else echo "hold-classes-bad: FAIL"; fi; \
	exit $$status

# Run every check whose inputs exist
checks:
	@test -n "$(strip $(CHECK_READY))" || { echo "checks: no stage to check in $(BUILD)"; exit 1; }
	@echo "checks: running $(strip $(CHECK_READY))"
	@echo "checks: not run, since their inputs are missing: $(or $(filter-out $(CHECK_READY),$(CHECK_ALL)),none)"
	@failed=""; \
	for target in $(CHECK_READY); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Run each check on its bad inputs
# A case passes only when its check ends with a FAIL verdict, so that a check that cannot run does not count.
# The timing cases run on the clock-tree stage, whose parasitics are estimated from the placement, because a
# SPEF of a later stage would not follow a moved cell. The outline and density cases run last, in
# check-outline-bad and check-density-bad.
check-cases:
	@mkdir -p $(REPORTS)/cases
	@status=0; \
	for case in $(CHECK_CASE_FILES); do \
	    name=$$(basename $$case); \
	    target=check-$${name%%_*}; \
	    case $$name in revision_ties_*) target=check-revision-ties;; delay_cells_*) target=check-delay-cells;; esac; \
	    log=$(REPORTS)/cases/$${name%.*}.log; \
	    if [ "$${name##*.}" != py ] && [ -z "$$(echo ' $(strip $(CHECK_READY)) ' | grep -- " $$target ")" ]; then \
	        echo "check-cases: $$case not run, since $$target has no input"; \
	        continue; \
	    fi; \
	    stage=; \
	    case $$target in check-ports|check-clocks) stage=CHECK_STAGE=$(CHECK_CASE_STAGE);; esac; \
	    if $(MAKE) --no-print-directory $$target CHECK_CASE=$$case $$stage > $$log 2>&1; then \
	        echo "check-cases: $$target passed on $$case"; status=1; \
	    elif grep -q "^$$target: FAIL" $$log; then \
	        echo "check-cases: $$target failed on $$case, as it must"; \
	        grep "^MISS" $$log | sed 's/^/    /'; \
	    else \
	        echo "check-cases: $$target could not run on $$case, see $$log"; status=1; \
	    fi; \
	done; \
	$(MAKE) --no-print-directory check-outline-bad || status=1; \
	$(MAKE) --no-print-directory check-density-bad || status=1; \
	exit $$status
