# Layers below Via1 of a metal fix against its release

GDS_BASE_RELEASE ?= $(ECO_BASE)/7_final.gds
GDS_BASE_FIX ?= $(ECO_OUT)/7_final.gds
GDS_BASE_REPORTS ?= $(ECO_OUT)/reports
GDS_BASE_CASES = tests/cases/gds_base_moved_cell.py tests/cases/gds_base_metal1_shape.py \
    tests/cases/gds_base_metal1_fill.py tests/cases/gds_base_activ_fill.py tests/cases/gds_base_metal3_marker.py

.PHONY: check-gds-base check-gds-base-bad

check-gds-base:
	@mkdir -p $(GDS_BASE_REPORTS)
	@echo "check-gds-base: $(GDS_BASE_FIX) against $(GDS_BASE_RELEASE)"
	@$(PYTHON_EXE) checks/gds_base.py $(GDS_BASE_RELEASE) $(GDS_BASE_FIX) $(GDS_BASE_REPORTS)/check_gds_base.rpt

# Compare spoiled copies of the release
# Each case writes a copy of the release GDS with one fault and the line that the compare must print for it.
# The target passes only when the compare fails on every copy with a difference (exit status 1) and prints
# that line, so that a compare that cannot run does not count.
check-gds-base-bad:
	@mkdir -p $(GDS_BASE_REPORTS)/cases
	@status=0; \
	for case in $(GDS_BASE_CASES); do \
	    name=$$(basename $$case .py); \
	    gds=$(GDS_BASE_REPORTS)/cases/$$name.gds; \
	    log=$(GDS_BASE_REPORTS)/cases/$$name.log; \
	    echo "check-gds-base-bad: $$name, log in $$log"; \
	    if ! $(PYTHON_EXE) $$case $(GDS_BASE_RELEASE) $$gds > $$log 2>&1; then \
	        tail -n 5 $$log; echo "check-gds-base-bad: $$case could not spoil $(GDS_BASE_RELEASE)"; status=1; continue; \
	    fi; \
	    head -n 1 $$log; \
	    $(PYTHON_EXE) checks/gds_base.py $(GDS_BASE_RELEASE) $$gds $(GDS_BASE_REPORTS)/cases/$$name.rpt >> $$log 2>&1; \
	    result=$$?; \
	    if [ $$result = 0 ]; then \
	        echo "check-gds-base-bad: the compare passed on $$name"; status=1; \
	    elif [ $$result != 1 ]; then \
	        tail -n 5 $$log; echo "check-gds-base-bad: the compare could not run on $$name"; status=1; \
	    elif ! grep -E -f $$gds.expected $$log; then \
	        echo "check-gds-base-bad: the compare failed on $$name without '$$(cat $$gds.expected)'"; status=1; \
	    else \
	        grep '^gds_base: FAIL' $$log; \
	        echo "check-gds-base-bad: the compare failed on $$name, as it must"; \
	    fi; \
	    rm -f $$gds; \
	done; \
	if [ $$status = 0 ]; then echo "check-gds-base-bad: PASS"; else echo "check-gds-base-bad: FAIL"; fi; \
	exit $$status
