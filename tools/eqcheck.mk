# Equivalence check of the last netlist against the RTL

EQCHECK_EXE ?= eqcheck
EQCHECK_WALL ?= 1800
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_PYTHON ?= python3 -B
NETLIST ?= $(BUILD)/4_place.v
EQCHECK_STAGES = $(BUILD)/1_synth_stages
EQCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_BAD_CASE = tests/cases/eqcheck_swapped_gate.py

# Quote the libraries for the job file
eqcheck_comma := ,
EQCHECK_LIBERTY = $(subst ' ','$(eqcheck_comma) ',$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))

.PHONY: eqcheck eqcheck-bad

# Prove one netlist against the RTL
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real build
# folder with its inputs in in/. The scan outputs are taken off the reference and off a copy of the netlist,
# since the RTL ties them low, and scan_en is held at 0. Only exit 0 is a pass, and exit 2 (no answer) fails.
# $(1) run name, $(2) netlist
define eqcheck_run
	@build=$$(realpath $(BUILD)) && test -n "$$build" || { echo "eqcheck: FAILED, no folder $(BUILD)"; exit 1; }; \
	test -f $(2) || { echo "eqcheck: $(1) FAILED, no netlist $(2)"; exit 1; }; \
	test -f $(EQCHECK_STAGES)/hints.lec || { echo "eqcheck: $(1) FAILED, no stages in $(EQCHECK_STAGES), run make synth"; exit 1; }; \
	test $(2) -nt $(EQCHECK_STAGES)/hints.lec || { echo "eqcheck: $(1) FAILED, $(2) is older than the synthesis stages"; exit 1; }; \
	folder=$$build/eqcheck/$(1); \
	rm -rf $$folder; \
	mkdir -p $$folder/in; \
	echo "eqcheck: $(1), reference from $(RTL_DIR) at RULES=$(RULES), log in $$folder"; \
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) -G RULES=$(RULES) --remove-port scan_out \
	    --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
	    || { tail -n 20 $$folder/ref.log; echo "eqcheck: $(1) FAILED, no reference"; exit 1; }; \
	$(EQCHECK_PYTHON) tools/remove_ports.py $(2) $$folder/in/netlist.v --top $(DESIGN) --port scan_out \
	    || { echo "eqcheck: $(1) FAILED, no netlist copy"; exit 1; }; \
	cp -r $(EQCHECK_STAGES) $$folder/in/stages; \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" \
	    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck.yaml > $$folder/job.yaml; \
	echo "eqcheck: $(1), proving $(2), at most $(EQCHECK_WALL) s"; \
	start=$$(date +%s); \
	(cd $$folder && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1); \
	status=$$?; \
	echo "eqcheck: $(1), exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict" $$folder/run.log | sed 's/^.*\] //'; \
	grep -h "diagnosis: suspect" $$folder/run.log | head -n 3 | sed 's/^.*\] //'; \
	echo $$status > $$folder/status
endef

eqcheck:
	$(call eqcheck_run,$(basename $(notdir $(NETLIST))),$(NETLIST))
	@folder=$$(realpath $(BUILD))/eqcheck/$(basename $(notdir $(NETLIST))); \
	test "$$(cat $$folder/status)" = 0 || { echo "eqcheck: FAILED on $(NETLIST), log $$folder/run.log"; exit 1; }; \
	echo "eqcheck: PASSED, $(NETLIST) equals the RTL"

# Prove a copy of the netlist with one gate changed
# The check must not pass on it. Without a named reset eqcheck often ends such a run as no answer (exit 2)
# rather than with a difference (exit 1), so exit 2 counts here only when its diagnosis names the changed gate.
eqcheck-bad: EQCHECK_WALL = 600
eqcheck-bad:
	@test -f $(NETLIST) || { echo "eqcheck-bad: FAILED, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(BUILD)/eqcheck
	@rm -f $(BUILD)/eqcheck/swapped_gate.v $(BUILD)/eqcheck/swapped_gate.txt
	@$(EQCHECK_PYTHON) $(EQCHECK_BAD_CASE) $(NETLIST) $(BUILD)/eqcheck/swapped_gate.v | tee $(BUILD)/eqcheck/swapped_gate.txt
	$(call eqcheck_run,swapped_gate,$(BUILD)/eqcheck/swapped_gate.v)
	@folder=$$(realpath $(BUILD))/eqcheck/swapped_gate; \
	status=$$(cat $$folder/status); \
	gate=$$(sed -n 's/^swapped gate: [^ ]* \([^ ]*\) is now .*/\1/p' $(BUILD)/eqcheck/swapped_gate.txt); \
	if [ "$$status" = 0 ]; then echo "eqcheck-bad: PASSED on the changed netlist, so the check misses this fault"; exit 1; \
	elif [ "$$status" = 1 ]; then echo "eqcheck-bad: the changed netlist is not equivalent, as it must be"; \
	elif [ "$$status" = 2 ] && [ -n "$$gate" ] && grep -qF "suspect: $$gate " $$folder/run.log; then \
	    echo "eqcheck-bad: no answer (exit 2), so the check fails, and the diagnosis names the changed gate $$gate"; \
	else echo "eqcheck-bad: exit $$status without naming the changed gate $$gate, log $$folder/run.log"; exit 1; fi

# Prove the final netlist of the flow
.PHONY: equivalence-final
equivalence-final: $(BUILD)/7_final.odb
	@$(MAKE) --no-print-directory eqcheck NETLIST=$(BUILD)/7_final.v
