# Integrator's check of the hand-off views

VIEWS_STA ?= sta
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_CHIP = checks/views/chip.v
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)
VIEWS_SETTINGS ?= flow/settings.tcl
VIEWS_PORTS_STAGE ?= 7_final
VIEWS_PORTS_REPORTS ?= $(REPORTS)
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast

# Test cases
# A case in tests/cases spoils a copy of the views, and its reports go apart.
VIEWS_CASE ?=
VIEWS_CASE_NAME = $(basename $(notdir $(VIEWS_CASE)))
VIEWS_REPORTS = $(if $(VIEWS_CASE),$(REPORTS)/cases/$(VIEWS_CASE_NAME),$(REPORTS))
VIEWS_SECTIONS = $(VIEWS_REPORTS)/views
VIEWS_CASE_FILES = $(sort $(wildcard tests/cases/views_*.tcl))

.PHONY: check-views check-views-bad

# Place the block and time its ports from the views alone, one mode and corner in each session
# The flat figures are those of the final layout, so the views' GDS must be the final GDS, and the check-ports
# reports must be newer than the final database. The resets' assertion and scan_en are timed on the final
# database itself, one mode and corner in each session.
check-views:
	@mkdir -p $(VIEWS_SECTIONS)
	@rm -f $(VIEWS_SECTIONS)/place.rpt $(VIEWS_SECTIONS)/place_antennas.rpt $(VIEWS_SECTIONS)/ste_chip.def \
	    $(VIEWS_SECTIONS)/antenna.rpt $(VIEWS_SECTIONS)/*.tsv $(VIEWS_REPORTS)/views.rpt
	@views=$(VIEWS_CHECKED); \
	if [ -n "$(VIEWS_CASE)" ]; then \
	    views=$(VIEWS_SECTIONS)/spoiled; \
	    echo "check-views: case $(VIEWS_CASE), spoiled views in $$views"; \
	    tclsh $(VIEWS_CASE) $(VIEWS_CHECKED) $$views || exit 1; \
	fi; \
	echo "check-views: views in $$views, report in $(VIEWS_REPORTS)/views.rpt"; \
	status=0; \
	layout=same; \
	if ! cmp -s $$views/ste.gds $(BUILD)/7_final.gds; then layout="its GDS is not $(BUILD)/7_final.gds"; fi; \
	for corner in $(VIEWS_CORNERS); do \
	    report=$(VIEWS_PORTS_REPORTS)/check_ports_$(VIEWS_PORTS_STAGE)_$$corner.rpt; \
	    if [ ! $$report -nt $(BUILD)/$(VIEWS_PORTS_STAGE).odb ]; then layout="$$report is not newer than the database"; fi; \
	done; \
	log=$(VIEWS_SECTIONS)/place.log; \
	VIEWS_FOLDER=$$views VIEWS_CHIP=$(VIEWS_CHIP) VIEWS_SECTION=$(VIEWS_SECTIONS)/place.rpt \
	    VIEWS_ROUTE_OPTIONS="$(CHECK_ROUTE_OPTIONS)" $(CHECK_RUN) checks/views/place.tcl > $$log 2>&1 || { tail -n 20 $$log; status=1; }; \
	grep '^check-views:' $$log; \
	log=$(VIEWS_SECTIONS)/antenna.log; \
	CHECK_DB=$(BUILD)/$(VIEWS_PORTS_STAGE).odb VIEWS_FOLDER=$$views VIEWS_SECTION=$(VIEWS_SECTIONS)/antenna.rpt \
	    $(CHECK_RUN) checks/views/antenna.tcl > $$log 2>&1 || { tail -n 20 $$log; status=1; }; \
	grep '^check-views:' $$log; \
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        log=$(VIEWS_SECTIONS)/$${mode}_$$corner.log; \
	        VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_FOLDER=$$views VIEWS_CHIP=$(VIEWS_CHIP) \
	            VIEWS_SDC=constraints/integration/$$mode.sdc VIEWS_OUTPUT=$(VIEWS_SECTIONS)/$${mode}_$$corner.tsv \
	            $(VIEWS_STA) -no_splash -exit checks/views/timing.tcl > $$log 2>&1 || { tail -n 20 $$log; status=1; }; \
	        grep '^check-views:' $$log; \
	    done; \
	done; \
	for mode in $(VIEWS_MODES); do \
	    sdc=$(SDC_FILE); \
	    if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	    for corner in $(VIEWS_CORNERS); do \
	        log=$(VIEWS_SECTIONS)/flat_$${mode}_$$corner.log; \
	        CHECK_DB=$(BUILD)/$(VIEWS_PORTS_STAGE).odb CHECK_SPEF=$(BUILD)/$(VIEWS_PORTS_STAGE)_$$corner.spef \
	            CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	            VIEWS_OUTPUT=$(VIEWS_SECTIONS)/flat_$${mode}_$$corner.tsv \
	            $(CHECK_RUN) checks/views/flat.tcl > $$log 2>&1 || { tail -n 20 $$log; status=1; }; \
	        grep '^check-views:' $$log; \
	    done; \
	done; \
	gds_sum=$$(sha256sum $$views/ste.gds 2>/dev/null | cut -d ' ' -f 1); \
	echo "check-views: comparing with the flat figures"; \
	VIEWS_FOLDER=$$views VIEWS_SECTIONS=$(VIEWS_SECTIONS) VIEWS_LAYOUT="$$layout" VIEWS_GDS_SUM=$$gds_sum \
	    VIEWS_PORTS_REPORTS=$(VIEWS_PORTS_REPORTS) VIEWS_PORTS_STAGE=$(VIEWS_PORTS_STAGE) \
	    VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_SETTINGS=$(VIEWS_SETTINGS) CHECK_REPORT=$(VIEWS_REPORTS)/views.rpt \
	    tclsh checks/views/compare.tcl > $(VIEWS_SECTIONS)/compare.log 2>&1 || status=1; \
	grep -E '^(check-views|MISS):' $(VIEWS_SECTIONS)/compare.log | grep -Ev '^check-views: (PASS|FAIL)'; \
	verdict=$$(grep -E '^check-views: (PASS|FAIL)' $(VIEWS_SECTIONS)/compare.log); \
	if [ -z "$$verdict" ]; then tail -n 20 $(VIEWS_SECTIONS)/compare.log; verdict="check-views: FAIL, no verdict"; fi; \
	if [ $$status != 0 ] && [ "$$verdict" = "check-views: PASS" ]; then verdict="check-views: FAIL, a step could not run"; fi; \
	echo "$$verdict"; \
	case "$$verdict" in "check-views: PASS") exit $$status;; *) exit 1;; esac

# Run the check on each spoiled copy of the views
# A case passes only when the check ends with a FAIL verdict and reports every miss that the case expects.
check-views-bad:
	@test -n "$(VIEWS_CASE_FILES)" || { echo "check-views-bad: no case in tests/cases"; exit 1; }
	@mkdir -p $(REPORTS)/cases
	@status=0; \
	for case in $(VIEWS_CASE_FILES); do \
	    name=$$(basename $$case .tcl); \
	    log=$(REPORTS)/cases/$$name.log; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views VIEWS_CASE=$$case > $$log 2>&1; then \
	        echo "check-views-bad: check-views passed on $$case"; status=1; continue; \
	    fi; \
	    if ! grep -q '^check-views: FAIL' $$log; then \
	        echo "check-views-bad: check-views could not run on $$case, see $$log"; status=1; continue; \
	    fi; \
	    expected=$(REPORTS)/cases/$$name/views/spoiled/expected_misses; \
	    test -s $$expected || { echo "check-views-bad: $$case names no expected miss"; status=1; continue; }; \
	    while read -r pattern; do \
	        if grep -E "^MISS: $$pattern" $$log > /dev/null; then \
	            grep -E "^MISS: $$pattern" $$log | sed 's/^/    /'; \
	        else \
	            echo "check-views-bad: no miss '$$pattern' on $$case"; status=1; \
	        fi; \
	    done < $$expected; \
	    echo "check-views-bad: check-views failed on $$case, as it must"; \
	done; \
	if [ $$status = 0 ]; then echo "check-views-bad: PASS"; else echo "check-views-bad: FAIL"; fi; \
	exit $$status

# Chip GDS of the views check
# The chip that check-views routed, with the block's GDS from the views merged in, so that the kit's decks can
# run on the block as the chip sees it. KLayout finds the LEF files relative to the DEF's folder.
VIEWS_CHIP_DEF = $(VIEWS_SECTIONS)/ste_chip.def
VIEWS_CHIP_GDS = $(VIEWS_SECTIONS)/ste_chip.gds

.PHONY: views-chip-gds
views-chip-gds:
	@test -f $(VIEWS_CHIP_DEF) || { echo "views-chip-gds: no $(VIEWS_CHIP_DEF), run make check-views first"; exit 1; }
	@test -f $(VIEWS_CHECKED)/ste.gds || { echo "views-chip-gds: no $(VIEWS_CHECKED)/ste.gds"; exit 1; }
	@echo "views-chip-gds: merging, log in $(VIEWS_SECTIONS)/chip_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $(VIEWS_SECTIONS)/chip.lyt --lef-files $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(realpath $(VIEWS_CHECKED))/ste.lef \
	    --reference-dir $(realpath $(VIEWS_SECTIONS)) --map-files $(PLATFORM)/sg13g2.map \
	    > $(VIEWS_SECTIONS)/chip_gds.log 2>&1 || { tail -n 20 $(VIEWS_SECTIONS)/chip_gds.log; exit 1; }
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd design_name=ste_chip -rd in_def=$(realpath $(VIEWS_CHIP_DEF)) \
	    -rd in_files="$(realpath $(VIEWS_CHECKED))/ste.gds" -rd seal_file="" \
	    -rd out_file=$(realpath $(VIEWS_SECTIONS))/ste_chip.tmp.gds -rd tech_file=$(VIEWS_SECTIONS)/chip.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    >> $(VIEWS_SECTIONS)/chip_gds.log 2>&1 || { tail -n 30 $(VIEWS_SECTIONS)/chip_gds.log; exit 1; }
	@mv $(VIEWS_SECTIONS)/ste_chip.tmp.gds $(VIEWS_CHIP_GDS)
	@ls -l $(VIEWS_CHIP_GDS)
