# Simulation checks of the project

include tools/sim.mk

SIMS ?= build/sims
SYNTHESIZED_NETLIST ?= $(BUILD)/1_synth.v
STITCHED_NETLIST ?= $(BUILD)/4_place.v
FINAL_NETLIST ?= $(BUILD)/7_final.v
SCAN_CHAIN_REPORT ?= $(REPORTS)/scan_chains.rpt
TEST_PYTHON ?= python3 -B

LATENCY_BENCH = $(SIM_RULES) --top ste_latency_tb tests/ste_latency_tb.sv
XPROP_BENCH = $(SIM_RULES) --top ste_xprop_tb tests/ste_xprop_tb.sv
SCAN_BENCH = --top ste_scan_tb tests/ste_scan_tb.sv
PROBES_BENCH = --top ste_tb model/ste_model.sv tb/ste_tb_pkg.sv tb/ste_tb.sv tests/ste_power_probes.sv
PROBES_TESTS = host workload
PROBES_RUNS = $(addprefix check-probes-,$(PROBES_TESTS))
SHORT_BENCH = --top ste_tb model/ste_model.sv tb/ste_tb_pkg.sv tb/ste_tb.sv
UPDATE_BENCH = --top ste_update_tb +define+UPDATE_UNIT_BENCH model/ste_model.sv tests/ste_update_tb.sv \
    tests/ste_power_probes.sv $(RTL_DIR)/ste_sram_512x32.v +stimulus=tests/cases/update_saturation.txt,tests/cases/update_orders.txt

.PHONY: sims check-latency check-xprop check-scan check-latency-bad check-xprop-bad check-scan-bad
.PHONY: check-latency-rtl check-latency-synth check-latency-final
.PHONY: check-xprop-synth check-xprop-stitched check-xprop-final check-scan-stitched check-scan-final
.PHONY: check-update check-update-bad check-probes check-probes-bad $(PROBES_RUNS)
.PHONY: check-reset-short check-reset-short-bad check-scan-order check-scan-order-bad
.NOTPARALLEL: sims check-latency check-xprop check-scan check-latency-bad check-xprop-bad check-scan-bad check-probes

# Run one bench and judge its exit, its pass line and its report
# $(1) check, $(2) design, $(3) simulator command, $(4) word of the pass line
define sim_check
	@mkdir -p $(SIMS)/$(1) $(REPORTS)
	@rm -f $(REPORTS)/$(1)_$(2).rpt $(SIMS)/$(1)/$(2).status
	@echo "check-$(1): $(2), log in $(SIMS)/$(1)/$(2).log"
	@{ $(3) +report=$(REPORTS)/$(1)_$(2).rpt; echo $$? > $(SIMS)/$(1)/$(2).status; } 2>&1 \
	    | tee $(SIMS)/$(1)/$(2).log | grep --line-buffered '^$(1): '; true
	@test "$$(cat $(SIMS)/$(1)/$(2).status)" = 0 \
	    || { echo "check-$(1): $(2) FAILED, the simulator ended with $$(cat $(SIMS)/$(1)/$(2).status)"; exit 1; }
	@grep -q '^$(4) PASS' $(SIMS)/$(1)/$(2).log || { echo "check-$(1): $(2) FAILED, no pass line in the log"; exit 1; }
	@test -s $(REPORTS)/$(1)_$(2).rpt || { echo "check-$(1): $(2) FAILED, no report"; exit 1; }
	@echo "check-$(1): $(2) passed, report $(REPORTS)/$(1)_$(2).rpt"
endef

# Run one bench on a bad input and require it to fail with a given message
# $(1) check, $(2) case, $(3) simulator command, $(4) word of the pass line, $(5) text of the failure
define sim_bad
	@mkdir -p $(SIMS)/bad
	@rm -f $(SIMS)/bad/$(2).status
	@echo "check-$(1)-bad: $(2), log in $(SIMS)/bad/$(2).log"
	@{ $(3) +report=$(SIMS)/bad/$(2).rpt; echo $$? > $(SIMS)/bad/$(2).status; } 2>&1 \
	    | tee $(SIMS)/bad/$(2).log | grep --line-buffered '^$(1): .*\(FAIL\|unknown\|fails\)'; true
	@if test "$$(cat $(SIMS)/bad/$(2).status)" = 0 && grep -q '^$(4) PASS' $(SIMS)/bad/$(2).log; then \
	    echo "check-$(1)-bad: $(2) PASSED, so the check misses this fault"; exit 1; fi
	@grep -q '$(5)' $(SIMS)/bad/$(2).log || { echo "check-$(1)-bad: $(2) failed without '$(5)'"; exit 1; }
	@echo "check-$(1)-bad: $(2) failed as it must"
endef

# Run the top-level bench with the SRAM access and rule data probes bound in, and keep their last report
# $(1) run name, $(2) RTL files, $(3) test
define probes_run
	@mkdir -p $(SIMS)/probes
	@rm -f $(SIMS)/probes/$(1).status
	@echo "check-probes: $(1), test $(3), log in $(SIMS)/probes/$(1).log"
	@{ $(SIM_RTL_RUN) $(PROBES_BENCH) $(2) +test=$(3); echo $$? > $(SIMS)/probes/$(1).status; } 2>&1 \
	    | tee $(SIMS)/probes/$(1).log | grep --line-buffered 'ERROR\|^BENCH'; true
	@grep '^\(rule data\|update access\): ' $(SIMS)/probes/$(1).log | tail -n 7 > $(SIMS)/probes/$(1).rpt; true
endef

# Trace the chains of a netlist, shift through them and write the scan report
# $(1) run name, $(2) netlist, $(3) report, $(4) chain report if not the flow's
define scan_run
	@mkdir -p $(SIMS)/scan/$(1) $(dir $(3))
	@rm -f $(3) $(SIMS)/scan/$(1)/chains.svh $(SIMS)/scan/$(1)/trace.md $(SIMS)/scan/$(1)/shift.md \
	    $(SIMS)/scan/$(1)/trace.status $(SIMS)/scan/$(1)/shift.status
	@test -f $(2) || { echo "check-scan: $(1) FAILED, no netlist $(2)"; exit 1; }
	@echo "check-scan: $(1), tracing the chains of $(2)"
	@{ $(TEST_PYTHON) tests/scan_chains.py $(2) --flow-report $(or $(4),$(SCAN_CHAIN_REPORT)) --include $(SIMS)/scan/$(1)/chains.svh \
	    --table $(SIMS)/scan/$(1)/trace.md; echo $$? > $(SIMS)/scan/$(1)/trace.status; } 2>&1 \
	    | tee $(SIMS)/scan/$(1)/trace.log | grep --line-buffered '^scan: .*\(fault\|trace \)'; true
	@echo "check-scan: $(1), shifting, log in $(SIMS)/scan/$(1)/shift.log"
	@{ $(SIM_NETLIST_RUN) $(SCAN_BENCH) +incdir+$(SIMS)/scan/$(1) $(2) +netlist=$(2) \
	    +report=$(SIMS)/scan/$(1)/shift.md; echo $$? > $(SIMS)/scan/$(1)/shift.status; } 2>&1 \
	    | tee $(SIMS)/scan/$(1)/shift.log | grep --line-buffered '^scan: '; true
	@{ echo "Scan chains of $(2)"; echo; \
	    echo "Chains traced in the netlist and compared with $(or $(4),$(SCAN_CHAIN_REPORT)):"; echo; \
	    cat $(SIMS)/scan/$(1)/trace.md; echo; \
	    echo "Shift at 25 MHz with scan_mode = scan_en = 1 and core_rst_n, dn_rst_n and up_rst_n held low:"; echo; \
	    cat $(SIMS)/scan/$(1)/shift.md; echo; } > $(3) 2>&1; true
	@if test "$$(cat $(SIMS)/scan/$(1)/trace.status)" = 0 && test "$$(cat $(SIMS)/scan/$(1)/shift.status)" = 0 \
	    && grep -q '^SCAN PASS' $(SIMS)/scan/$(1)/shift.log; then echo "result: PASS" >> $(3); \
	    else echo "result: FAIL" >> $(3); fi
endef

# Record latency

check-latency: $(SYNTHESIZED_NETLIST) check-latency-rtl check-latency-synth $(if $(wildcard $(FINAL_NETLIST)),check-latency-final)
	@echo "check-latency: passed on rtl synth$(if $(wildcard $(FINAL_NETLIST)), final,, the final netlist is not built yet)"

check-latency-rtl:
	$(call sim_check,latency,rtl,$(SIM_RTL_RUN) $(LATENCY_BENCH) $(RTL_FILES) +netlist=rtl,LATENCY)

check-latency-synth:
	@test -f $(SYNTHESIZED_NETLIST) || { echo "check-latency: FAILED, no netlist $(SYNTHESIZED_NETLIST)"; exit 1; }
	$(call sim_check,latency,synth,$(SIM_NETLIST_RUN) $(LATENCY_BENCH) $(SYNTHESIZED_NETLIST) +netlist=$(SYNTHESIZED_NETLIST),LATENCY)

check-latency-final:
	@test -f $(FINAL_NETLIST) || { echo "check-latency: FAILED, no netlist $(FINAL_NETLIST)"; exit 1; }
	$(call sim_check,latency,final,$(SIM_NETLIST_RUN) $(LATENCY_BENCH) $(FINAL_NETLIST) +netlist=$(FINAL_NETLIST),LATENCY)

# Unknown states after reset

check-xprop: $(SYNTHESIZED_NETLIST) check-xprop-synth $(if $(wildcard $(STITCHED_NETLIST)),check-xprop-stitched) \
    $(if $(wildcard $(FINAL_NETLIST)),check-xprop-final)
	@echo "check-xprop: passed on synth$(if $(wildcard $(STITCHED_NETLIST)), stitched)$(if $(wildcard $(FINAL_NETLIST)), final,, the final netlist is not built yet)"

check-xprop-synth:
	@test -f $(SYNTHESIZED_NETLIST) || { echo "check-xprop: FAILED, no netlist $(SYNTHESIZED_NETLIST)"; exit 1; }
	$(call sim_check,xprop,synth,$(SIM_NETLIST_RUN) $(XPROP_BENCH) $(SYNTHESIZED_NETLIST) +netlist=$(SYNTHESIZED_NETLIST),XPROP)

check-xprop-stitched:
	@test -f $(STITCHED_NETLIST) || { echo "check-xprop: FAILED, no netlist $(STITCHED_NETLIST)"; exit 1; }
	$(call sim_check,xprop,stitched,$(SIM_NETLIST_RUN) $(XPROP_BENCH) $(STITCHED_NETLIST) +netlist=$(STITCHED_NETLIST),XPROP)

check-xprop-final:
	@test -f $(FINAL_NETLIST) || { echo "check-xprop: FAILED, no netlist $(FINAL_NETLIST)"; exit 1; }
	$(call sim_check,xprop,final,$(SIM_NETLIST_RUN) $(XPROP_BENCH) $(FINAL_NETLIST) +netlist=$(FINAL_NETLIST),XPROP)

# Scan shift

check-scan: check-scan-stitched $(if $(wildcard $(FINAL_NETLIST)),check-scan-final)
	@echo "check-scan: passed on stitched$(if $(wildcard $(FINAL_NETLIST)), final,, the final netlist is not built yet)"

check-scan-stitched:
	$(call scan_run,stitched,$(STITCHED_NETLIST),$(REPORTS)/scan_stitched.rpt)
	@grep -q '^result: PASS' $(REPORTS)/scan_stitched.rpt || { echo "check-scan: stitched FAILED, report $(REPORTS)/scan_stitched.rpt"; exit 1; }
	@echo "check-scan: stitched passed, report $(REPORTS)/scan_stitched.rpt"

check-scan-final:
	$(call scan_run,final,$(FINAL_NETLIST),$(REPORTS)/scan_final.rpt)
	@grep -q '^result: PASS' $(REPORTS)/scan_final.rpt || { echo "check-scan: final FAILED, report $(REPORTS)/scan_final.rpt"; exit 1; }
	@echo "check-scan: final passed, report $(REPORTS)/scan_final.rpt"

# Scan order by leaf on a clock tree stage
# The stage's hold cells on scan inputs are taken out, the chains are ordered again as the tree stage orders
# them, and the netlist is shifted through and traced against the placement's chain report. The database is
# only read, so a released build can be named.
SCAN_ORDER_DB ?= $(BUILD)/5_cts.odb
SCAN_ORDER ?= $(SIMS)/scan_order
SCAN_ORDER_CLOCKS ?= core_clk
SCAN_ORDER_BAD_CASE = tests/cases/scan_order_scan_input_open.tcl

# Order the chains of SCAN_ORDER_DB in one session
# $(1) folder, $(2) test case or nothing
define scan_order_run
	@mkdir -p $(1)
	@rm -f $(1)/scan_order.rpt $(1)/ordered.v $(1)/order.status
	@test -f $(SCAN_ORDER_DB) || { echo "check-scan-order: FAILED, no database $(SCAN_ORDER_DB)"; exit 1; }
	@echo "check-scan-order: ordering the chains of $(SCAN_ORDER_DB)$(if $(2), with $(2)), log in $(1)/order.log"
	@{ SCAN_ORDER_DB=$(SCAN_ORDER_DB) SCAN_ORDER_CLOCKS="$(SCAN_ORDER_CLOCKS)" SCAN_ORDER_CASE=$(2) \
	    SCAN_ORDER_REPORT=$(1)/scan_order.rpt SCAN_ORDER_NETLIST=$(1)/ordered.v $(CHECK_RUN) tests/scan_order.tcl; \
	    echo $$? > $(1)/order.status; } > $(1)/order.log 2>&1; true
	@grep '^scan order: \|^expected fault: \|^Error' $(1)/order.log | grep -v '^scan order: chain [0-9]*, '; true
endef

check-scan-order:
	$(call scan_order_run,$(SCAN_ORDER))
	@test "$$(cat $(SCAN_ORDER)/order.status)" = 0 && grep -q '^check: PASS' $(SCAN_ORDER)/scan_order.rpt \
	    || { echo "check-scan-order: FAILED in the order, log $(SCAN_ORDER)/order.log"; exit 1; }
	@grep '^| all ' $(SCAN_ORDER)/scan_order.rpt
	$(call scan_run,ordered,$(SCAN_ORDER)/ordered.v,$(SCAN_ORDER)/scan_ordered.rpt)
	@grep -q '^result: PASS' $(SCAN_ORDER)/scan_ordered.rpt \
	    || { echo "check-scan-order: shift FAILED, report $(SCAN_ORDER)/scan_ordered.rpt"; exit 1; }
	@echo "check-scan-order: passed, reports $(SCAN_ORDER)/scan_order.rpt and $(SCAN_ORDER)/scan_ordered.rpt"

# Open one moved scan input after the order, which the order's check must name
check-scan-order-bad:
	$(call scan_order_run,$(SCAN_ORDER)-bad,$(SCAN_ORDER_BAD_CASE))
	@test "$$(cat $(SCAN_ORDER)-bad/order.status)" != 0 \
	    || { echo "check-scan-order-bad: the check PASSED on $(SCAN_ORDER_BAD_CASE)"; exit 1; }
	@grep -q '^check: PASS' $(SCAN_ORDER)-bad/scan_order.rpt \
	    || { echo "check-scan-order-bad: the order failed before the case, log $(SCAN_ORDER)-bad/order.log"; exit 1; }
	@grep -q '^expected fault: ' $(SCAN_ORDER)-bad/order.log \
	    || { echo "check-scan-order-bad: the case named no fault, log $(SCAN_ORDER)-bad/order.log"; exit 1; }
	@status=0; sed -n 's/^expected fault: //p' $(SCAN_ORDER)-bad/order.log > $(SCAN_ORDER)-bad/expected.txt; \
	while read -r expected; do \
	    grep '^scan order: fault: ' $(SCAN_ORDER)-bad/order.log | grep -qF -- "$$expected" \
	        || { echo "check-scan-order-bad: no fault '$$expected'"; status=1; }; \
	done < $(SCAN_ORDER)-bad/expected.txt; \
	test $$status = 0 || exit 1
	@echo "check-scan-order-bad: the check failed on $(SCAN_ORDER_BAD_CASE) as it must"

# Counter update with saturation, forwarding and SRAM access by half

check-update:
	$(call sim_check,update,rtl,$(SIM_RTL_RUN) $(UPDATE_BENCH) $(RTL_DIR)/ste_update.v +design=$(RTL_DIR)/ste_update.v,UPDATE)

# SRAM access and rule data probes in the top-level bench

check-probes: $(PROBES_RUNS)
	@mkdir -p $(REPORTS)
	@cat $(addprefix $(SIMS)/probes/,$(addsuffix .rpt,$(PROBES_TESTS))) > $(REPORTS)/probes.rpt
	@echo "check-probes: passed on $(PROBES_TESTS), report $(REPORTS)/probes.rpt"

$(PROBES_RUNS): check-probes-%:
	$(call probes_run,$*,$(RTL_FILES),$*)
	@test "$$(cat $(SIMS)/probes/$*.status)" = 0 \
	    || { echo "check-probes: $* FAILED, the simulator ended with $$(cat $(SIMS)/probes/$*.status)"; exit 1; }
	@! grep -q '^BENCH FAIL' $(SIMS)/probes/$*.log && grep -q '^BENCH PASS' $(SIMS)/probes/$*.log \
	    || { echo "check-probes: $* FAILED, no pass line in the log"; exit 1; }
	@grep -q '^rule data: .*, [1-9][0-9]* rule writes carried their rule' $(SIMS)/probes/$*.rpt \
	    || { echo "check-probes: $* FAILED, no rule write in the report of the rule data probe"; exit 1; }
	@for unit in 0 1 2; do \
	    grep -q "^update access: .*u_update$$unit\.u_access_checker: [1-9][0-9]* cycles, 512 walk writes, latency half" \
	    $(SIMS)/probes/$*.rpt || { echo "check-probes: $* FAILED, no report from the access probe of u_update$$unit"; exit 1; }; \
	    done
	@sed 's/^/check-probes: $*: /' $(SIMS)/probes/$*.rpt

# Workload from one seed on every simulator, netlist and start, and the offset_mixed run on the RTL in each
# simulator
# The runs of one test must print the same configuration and counter digests, the same profile counts and the
# same port digest, which folds every pin event with its time. A case file (SAME_CASE) gives a named run its own
# plusargs, one run a line.

SAME ?= $(SIMS)/same
SAME_REPORT ?= $(REPORTS)/workload_same.md
SAME_CASE ?=
SAME_PLUSARGS = +test=workload +seed=1
SAME_OFFSET_PLUSARGS = +test=offset_mixed +seed=1
SAME_OFFSET_RUNS = offset-rtl-four-state offset-rtl-verilator offset-rtl-zeros
SAME_TIMEOUT ?= 900
SAME_BENCH_EDIT ?=
SAME_TB = $(if $(SAME_BENCH_EDIT),$(SAME)/bench/ste_tb.sv,tb/ste_tb.sv)
SAME_BENCH = model/ste_model.sv tb/ste_tb_pkg.sv $(SAME_TB)
SAME_NETLIST_STARTS = seed1 seed2 seed3 ones
SAME_TWO_STATE_RUNS = $(addprefix final-,$(SAME_NETLIST_STARTS)) $(addprefix synth-,$(SAME_NETLIST_STARTS)) \
    $(addprefix rtl-,zeros $(SAME_NETLIST_STARTS))
SAME_RUNS ?= rtl-four-state rtl-verilator $(SAME_TWO_STATE_RUNS) $(SAME_OFFSET_RUNS)
SAME_VERILATOR_RUNS = rtl-verilator offset-rtl-verilator
SAME_FOUR_STATE_RUNS = rtl-four-state offset-rtl-four-state
SAME_BUILT = $(sort $(foreach run,$(filter-out $(SAME_FOUR_STATE_RUNS) $(SAME_VERILATOR_RUNS),$(SAME_RUNS:offset-%=%)), \
    $(firstword $(subst -, ,$(run)))))
SAME_BAD_CASE = tests/cases/workload_same_final_seed2.txt
SAME_BAD = $(SIMS)/same-bad
SAME_DRAWS_EDIT = tests/cases/workload_draws_in_one_call.sed
SAME_BAD_DRAWS = $(SIMS)/same-bad-draws
SAME_ORDER_EDIT = tests/cases/offset_delay_per_port.sed
SAME_BAD_ORDER = $(SIMS)/same-bad-order

.PHONY: check-workload-same check-workload-same-bad same-runs same-benches $(addprefix same-run-,$(SAME_RUNS))

# Run one workload and keep its log, exit status, plusargs and time
# $(1) run name, $(2) simulator command
define same_run
	@echo "check-workload-same: $(1) running, log in $(SAME)/runs/$(1).log"
	@plusargs="$(if $(filter offset-%,$(1)),$(SAME_OFFSET_PLUSARGS),$(SAME_PLUSARGS))"; \
	    if test -n "$(SAME_CASE)"; then \
	    case_plusargs="$$(awk '$$1 == "$(1)" { $$1 = ""; print }' $(SAME_CASE))"; \
	    if test -n "$$case_plusargs"; then plusargs="$$case_plusargs"; \
	    echo "check-workload-same: $(1) takes$$plusargs from $(SAME_CASE)"; fi; fi; \
	    echo "$$plusargs" > $(SAME)/runs/$(1).args; \
	    start=$$(date +%s); \
	    timeout $(SAME_TIMEOUT) $(2) $$plusargs > $(SAME)/runs/$(1).log 2>&1; echo $$? > $(SAME)/runs/$(1).status; \
	    echo $$(($$(date +%s) - start)) > $(SAME)/runs/$(1).seconds; \
	    echo "check-workload-same: $(1) ended with $$(cat $(SAME)/runs/$(1).status) after $$(cat $(SAME)/runs/$(1).seconds) s"
endef

# Build the bench on one design
# $(1) design name, $(2) design files
define same_build
	@echo "check-workload-same: building $(1), log in $(SAME)/$(1).log"
	@$(call SIM_BENCH_BUILD,$(SAME)/$(1),ste_tb) $(2) $(SAME_BENCH) > $(SAME)/$(1).log 2>&1 \
	    || { tail -n 20 $(SAME)/$(1).log; echo "check-workload-same: FAILED, the build of $(1) failed"; exit 1; }
	@test -x $(SAME)/$(1)/bench || { echo "check-workload-same: FAILED, no program $(SAME)/$(1)/bench"; exit 1; }
endef

# Take the bench on the RTL as built with Verilator, which sign-off's bench and netlist runs use
define same_verilator_build
	@$(MAKE) --no-print-directory -s $(SAME_VERILATOR_PROGRAM)
	@test -x $(SAME_VERILATOR_PROGRAM) || { echo "check-workload-same: FAILED, no program $(SAME_VERILATOR_PROGRAM)"; exit 1; }
	@echo "check-workload-same: rtl with Verilator runs $(SAME_VERILATOR_PROGRAM)"
endef

# Verilator builds of the bench as written and with each bench edit
# A build takes most of the check's time and needs no netlist, so it is kept under $(SAME_BENCHES) for every run
# of the check, and CI makes them all beside the flow (same-benches). A build is redone when its stamp changes, a
# hash of the sources, the edit, the simulator settings and the Verilator version. The stamp goes through a file
# named by the shell's process, because the check and its bad case may stamp one build at the same time.
SAME_BENCHES = $(SIMS)/benches
SAME_BENCH_EDITS = $(sort $(SAME_DRAWS_EDIT) $(SAME_ORDER_EDIT) $(SAME_BENCH_EDIT))
same_bench_name = $(if $(1),$(basename $(notdir $(1))),ste_tb)
same_bench_edit = $(firstword $(foreach edit,$(SAME_BENCH_EDITS),$(if $(filter $(1),$(call same_bench_name,$(edit))),$(edit))))
SAME_BENCH_NAMES = ste_tb $(foreach edit,$(SAME_BENCH_EDITS),$(call same_bench_name,$(edit)))
SAME_BENCH_PROGRAMS = $(SAME_BENCH_NAMES:%=$(SAME_BENCHES)/%/bench)
SAME_VERILATOR_PROGRAM = $(SAME_BENCHES)/$(call same_bench_name,$(SAME_BENCH_EDIT))/bench

$(SAME_BENCH_NAMES:%=$(SAME_BENCHES)/%.stamp): $(SAME_BENCHES)/%.stamp: FORCE
	@mkdir -p $(SAME_BENCHES)
	@{ sha256sum $(RTL_FILES) model/ste_model.sv tb/ste_tb_pkg.sv tb/ste_tb.sv $(call same_bench_edit,$*) tools/sim.mk; \
	    echo "$(SIM_VERILATOR) $$($(SIM_VERILATOR) --version)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "check-workload-same: inputs of the $* build changed"; fi

$(SAME_BENCH_PROGRAMS): $(SAME_BENCHES)/%/bench: $(SAME_BENCHES)/%.stamp
	@rm -rf $(SAME_BENCHES)/$*
	@mkdir -p $(SAME_BENCHES)/$*
	$(if $(call same_bench_edit,$*),@sed -f $(call same_bench_edit,$*) tb/ste_tb.sv > $(SAME_BENCHES)/$*/ste_tb.sv)
	@echo "check-workload-same: building rtl with Verilator on bench $*, log in $(SAME_BENCHES)/$*.log"
	@$(call SIM_VERILATOR_BUILD,$(SAME_BENCHES)/$*,ste_tb) $(RTL_FILES) model/ste_model.sv tb/ste_tb_pkg.sv \
	    $(if $(call same_bench_edit,$*),$(SAME_BENCHES)/$*/ste_tb.sv,tb/ste_tb.sv) > $(SAME_BENCHES)/$*.log 2>&1 \
	    || { tail -n 20 $(SAME_BENCHES)/$*.log; echo "check-workload-same: FAILED, the Verilator build of $* failed"; exit 1; }
	@test -x $@ || { echo "check-workload-same: FAILED, no program $@"; exit 1; }

# Build every Verilator program of the check and its bad case side by side, one compile job each
same-benches:
	@$(MAKE) --no-print-directory -s -j $(THREADS) $(SAME_BENCH_PROGRAMS) THREADS=1
	@echo "same-benches: $(words $(SAME_BENCH_PROGRAMS)) Verilator builds of the bench in $(SAME_BENCHES)"

# The builds go one at a time. The runs then go one fewer than THREADS at a time, because the four-state run
# takes two threads.
check-workload-same:
	@test -z "$(SAME_CASE)" || test -f "$(SAME_CASE)" || { echo "check-workload-same: FAILED, no case $(SAME_CASE)"; exit 1; }
	@test -z "$(SAME_CASE)" || awk '!/^#/ && NF { print $$1 }' $(SAME_CASE) | while read -r run; do \
	    case " $(SAME_RUNS) " in *" $$run "*) ;; *) echo "check-workload-same: FAILED, $(SAME_CASE) names no run $$run"; exit 1;; esac; \
	    done
	@test -f $(SYNTHESIZED_NETLIST) || { echo "check-workload-same: FAILED, no netlist $(SYNTHESIZED_NETLIST)"; exit 1; }
	@test -f $(FINAL_NETLIST) || { echo "check-workload-same: FAILED, no netlist $(FINAL_NETLIST)"; exit 1; }
	@rm -rf $(SAME)
	@mkdir -p $(SAME)/runs $(dir $(SAME_REPORT))
	@if test -n "$(SAME_BENCH_EDIT)"; then \
	    mkdir -p $(SAME)/bench && sed -f $(SAME_BENCH_EDIT) tb/ste_tb.sv > $(SAME_TB) && \
	    echo "check-workload-same: bench changed by $(SAME_BENCH_EDIT), $$(diff tb/ste_tb.sv $(SAME_TB) | grep -c '^[<>]') lines"; \
	    ! cmp -s tb/ste_tb.sv $(SAME_TB) || { echo "check-workload-same: FAILED, $(SAME_BENCH_EDIT) changed nothing"; exit 1; }; fi
	$(if $(filter rtl,$(SAME_BUILT)),$(call same_build,rtl,$(RTL_FILES)))
	$(if $(filter synth,$(SAME_BUILT)),$(call same_build,synth,$(SYNTHESIZED_NETLIST)))
	$(if $(filter final,$(SAME_BUILT)),$(call same_build,final,$(FINAL_NETLIST)))
	$(if $(filter $(SAME_VERILATOR_RUNS),$(SAME_RUNS)),$(call same_verilator_build))
	@$(MAKE) --no-print-directory -j $$(($(THREADS) > 2 ? $(THREADS) - 1 : 1)) same-runs
	@$(TEST_PYTHON) tests/workload_same.py --folder $(SAME)/runs --report $(SAME_REPORT) $(SAME_RUNS)

# Longest runs first
same-runs: $(addprefix same-run-,$(filter $(SAME_TWO_STATE_RUNS),$(SAME_RUNS)) \
    $(filter $(SAME_FOUR_STATE_RUNS) $(SAME_VERILATOR_RUNS) offset-rtl-zeros,$(SAME_RUNS)))

same-run-rtl-four-state same-run-offset-rtl-four-state: same-run-%:
	$(call same_run,$*,$(call SIM_BENCH_RUN,ste_tb) $(SAME_BENCH) $(RTL_FILES))

same-run-rtl-verilator same-run-offset-rtl-verilator: same-run-%:
	$(call same_run,$*,$(SAME_VERILATOR_PROGRAM) $(SIM_START_verilator))

same-run-offset-rtl-zeros:
	$(call same_run,offset-rtl-zeros,$(SAME)/rtl/bench $(SIM_START_zeros))

$(addprefix same-run-,$(SAME_TWO_STATE_RUNS)): same-run-%:
	$(call same_run,$*,$(SAME)/$(firstword $(subst -, ,$*))/bench $(SIM_START_$(lastword $(subst -, ,$*))))

# Every check whose inputs exist

sims: check-latency-rtl check-update check-probes check-draws check-reset-short \
    $(if $(and $(wildcard $(SYNTHESIZED_NETLIST)),$(wildcard $(FINAL_NETLIST))),check-workload-same) \
    $(if $(wildcard $(SYNTHESIZED_NETLIST)),check-latency-synth check-xprop-synth) \
    $(if $(wildcard $(STITCHED_NETLIST)),check-xprop-stitched check-scan-stitched) \
    $(if $(wildcard $(FINAL_NETLIST)),check-latency-final check-xprop-final check-scan-final)
	@echo "sims: done$(if $(wildcard $(SYNTHESIZED_NETLIST)),, without $(SYNTHESIZED_NETLIST))$(if $(wildcard $(STITCHED_NETLIST)),, without $(STITCHED_NETLIST))$(if $(wildcard $(FINAL_NETLIST)),, without $(FINAL_NETLIST))"

# Bad inputs, each of which its check must fail

check-latency-bad:
	$(call sim_bad,latency,latency_limit_15,$(SIM_RTL_RUN) $(LATENCY_BENCH) $(RTL_FILES) +netlist=rtl -f tests/cases/latency_limit_15.f,LATENCY,over 15.0 core cycles)

check-xprop-bad: $(SYNTHESIZED_NETLIST)
	@$(TEST_PYTHON) tests/cases/netlist_faults.py no-reset --instances 'u_update*.walk_busy*' $(SYNTHESIZED_NETLIST) $(SIMS)/bad/walk_without_reset.v
	$(call sim_bad,xprop,walk_without_reset,$(SIM_NETLIST_RUN) $(XPROP_BENCH) $(SIMS)/bad/walk_without_reset.v +netlist=$(SIMS)/bad/walk_without_reset.v,XPROP,control output unknown)
	$(call sim_bad,xprop,floating_ready,$(SIM_NETLIST_RUN) $(XPROP_BENCH) $(SYNTHESIZED_NETLIST) +netlist=$(SYNTHESIZED_NETLIST) -f tests/cases/xprop_floating_ready.f,XPROP,input unknown)

check-scan-bad:
	@test -f $(STITCHED_NETLIST) || { echo "check-scan-bad: FAILED, no netlist $(STITCHED_NETLIST)"; exit 1; }
	@echo "check-scan-bad: cutting chain 5 in a copy of $(STITCHED_NETLIST)"
	@$(TEST_PYTHON) tests/cases/netlist_faults.py cut-chain --chain 5 $(STITCHED_NETLIST) $(SIMS)/bad/chain_cut.v | grep '^faults:'
	$(call scan_run,chain_cut,$(SIMS)/bad/chain_cut.v,$(SIMS)/bad/scan_chain_cut.rpt)
	@grep -q '^result: FAIL' $(SIMS)/bad/scan_chain_cut.rpt || { echo "check-scan-bad: the cut chain PASSED"; exit 1; }
	@grep -q '^| 5 | .* FAIL |$$' $(SIMS)/bad/scan_chain_cut.rpt || { echo "check-scan-bad: chain 5 not reported failing"; exit 1; }
	@echo "check-scan-bad: the cut chain failed as it must, report $(SIMS)/bad/scan_chain_cut.rpt"
	@echo "check-scan-bad: clearing one flop of chain 5 from core_rst_n in a copy of $(STITCHED_NETLIST)"
	@$(TEST_PYTHON) tests/cases/netlist_faults.py reset-in-shift --chain 5 $(STITCHED_NETLIST) $(SIMS)/bad/reset_in_shift.v | grep '^faults:'
	$(call scan_run,reset_in_shift,$(SIMS)/bad/reset_in_shift.v,$(SIMS)/bad/scan_reset_in_shift.rpt)
	@grep -q '^result: FAIL' $(SIMS)/bad/scan_reset_in_shift.rpt || { echo "check-scan-bad: the reset in shift PASSED"; exit 1; }
	@grep -q '^| 5 | .* FAIL |$$' $(SIMS)/bad/scan_reset_in_shift.rpt || { echo "check-scan-bad: chain 5 not reported failing"; exit 1; }
	@echo "check-scan-bad: the reset in shift failed as it must, report $(SIMS)/bad/scan_reset_in_shift.rpt"
	@echo "check-scan-bad: swapping the ends of chain 5 in a copy of $(SCAN_CHAIN_REPORT)"
	@sed -f tests/cases/scan_chains_swapped_ends.sed $(SCAN_CHAIN_REPORT) > $(SIMS)/bad/scan_chains_swapped_ends.rpt
	@! cmp -s $(SCAN_CHAIN_REPORT) $(SIMS)/bad/scan_chains_swapped_ends.rpt \
	    || { echo "check-scan-bad: the case changed nothing in $(SCAN_CHAIN_REPORT)"; exit 1; }
	$(call scan_run,swapped_ends,$(STITCHED_NETLIST),$(SIMS)/bad/scan_swapped_ends.rpt,$(SIMS)/bad/scan_chains_swapped_ends.rpt)
	@grep -q '^result: FAIL' $(SIMS)/bad/scan_swapped_ends.rpt || { echo "check-scan-bad: the swapped ends PASSED"; exit 1; }
	@grep -q '^trace fault: chain 5: ends ' $(SIMS)/bad/scan_swapped_ends.rpt \
	    || { echo "check-scan-bad: chain 5 not reported with other ends"; exit 1; }
	@echo "check-scan-bad: the swapped ends failed as they must, report $(SIMS)/bad/scan_swapped_ends.rpt"

# Run the workload check with the final netlist from seed 2 on bench seed 2, which it must name
check-workload-same-bad:
	@mkdir -p $(SAME_BAD)
	@rm -f $(SAME_BAD).status
	@echo "check-workload-same-bad: check-workload-same with $(SAME_BAD_CASE), log in $(SAME_BAD).log"
	@{ $(MAKE) --no-print-directory check-workload-same SAME=$(SAME_BAD) SAME_REPORT=$(SAME_BAD)/workload_same.md \
	    SAME_CASE=$(SAME_BAD_CASE); echo $$? > $(SAME_BAD).status; } 2>&1 | tee $(SAME_BAD).log \
	    | grep --line-buffered '^check-workload-same: \(building\|.* takes\|.* ended\|FAILED\|passed\|[a-z0-9-]*: \)'; true
	@test "$$(cat $(SAME_BAD).status)" != 0 \
	    || { echo "check-workload-same-bad: the check PASSED, so it misses a run on another seed"; exit 1; }
	@grep -q '^check-workload-same: FAILED in 1 of [0-9]* runs: final-seed2,' $(SAME_BAD).log \
	    || { echo "check-workload-same-bad: the check failed without naming final-seed2 alone"; exit 1; }
	@grep -q '^check-workload-same: final-seed2: differs in configuration digest' $(SAME_BAD).log \
	    || { echo "check-workload-same-bad: final-seed2 not seen to differ in its configuration"; exit 1; }
	@echo "check-workload-same-bad: the check failed as it must, naming final-seed2, report $(SAME_BAD)/workload_same.md"
	@rm -f $(SAME_BAD_DRAWS).status
	@echo "check-workload-same-bad: check-workload-same on the RTL with $(SAME_DRAWS_EDIT), log in $(SAME_BAD_DRAWS).log"
	@{ $(MAKE) --no-print-directory check-workload-same SAME=$(SAME_BAD_DRAWS) \
	    SAME_REPORT=$(SAME_BAD_DRAWS)/workload_same.md SAME_BENCH_EDIT=$(SAME_DRAWS_EDIT) \
	    SAME_RUNS="rtl-four-state rtl-verilator rtl-zeros"; echo $$? > $(SAME_BAD_DRAWS).status; } 2>&1 \
	    | tee $(SAME_BAD_DRAWS).log \
	    | grep --line-buffered '^check-workload-same: \(building\|bench changed\|.* ended\|FAILED\|passed\|[a-z0-9-]*: \)'; true
	@test "$$(cat $(SAME_BAD_DRAWS).status)" != 0 \
	    || { echo "check-workload-same-bad: the check PASSED, so it misses a bench that draws twice in one call"; exit 1; }
	@grep -q '^check-workload-same: FAILED in 1 of 3 runs: rtl-verilator,' $(SAME_BAD_DRAWS).log \
	    || { echo "check-workload-same-bad: the check failed without naming rtl-verilator alone"; exit 1; }
	@echo "check-workload-same-bad: the check failed as it must, naming rtl-verilator, report $(SAME_BAD_DRAWS)/workload_same.md"
	@rm -f $(SAME_BAD_ORDER).status
	@echo "check-workload-same-bad: offset_mixed on the RTL with $(SAME_ORDER_EDIT), log in $(SAME_BAD_ORDER).log"
	@{ $(MAKE) --no-print-directory check-workload-same SAME=$(SAME_BAD_ORDER) \
	    SAME_REPORT=$(SAME_BAD_ORDER)/workload_same.md SAME_BENCH_EDIT=$(SAME_ORDER_EDIT) \
	    SAME_RUNS="offset-rtl-four-state offset-rtl-verilator"; echo $$? > $(SAME_BAD_ORDER).status; } 2>&1 \
	    | tee $(SAME_BAD_ORDER).log \
	    | grep --line-buffered '^check-workload-same: \(building\|bench changed\|.* ended\|FAILED\|passed\|[a-z0-9-]*: \)'; true
	@test "$$(cat $(SAME_BAD_ORDER).status)" != 0 \
	    || { echo "check-workload-same-bad: the check PASSED, so it misses ports that draw in the simulator's order"; exit 1; }
	@grep -q '^check-workload-same: FAILED in 1 of 2 runs: offset-rtl-verilator,' $(SAME_BAD_ORDER).log \
	    || { echo "check-workload-same-bad: the check failed without naming offset-rtl-verilator alone"; exit 1; }
	@grep -q '^check-workload-same: offset-rtl-verilator: differs in port digest' $(SAME_BAD_ORDER).log \
	    || { echo "check-workload-same-bad: offset-rtl-verilator not seen to differ in its port digest"; exit 1; }
	@echo "check-workload-same-bad: the check failed as it must, naming offset-rtl-verilator, report $(SAME_BAD_ORDER)/workload_same.md"

# Run the update bench on a copy of the unit spoiled by one sed case
# $(1) case, $(2) lines that the case changes, $(3) what the case does, $(4) text of the failure
define update_bad
	@mkdir -p $(SIMS)/bad
	@echo "check-update-bad: $(3) in a copy of $(RTL_DIR)/ste_update.v"
	@sed -f tests/cases/$(1).sed $(RTL_DIR)/ste_update.v > $(SIMS)/bad/$(1).v
	@test "$$(diff $(RTL_DIR)/ste_update.v $(SIMS)/bad/$(1).v | grep -c '^>')" = $(2) \
	    || { echo "check-update-bad: FAILED, the $(2) lines of $(1).sed were not all found in $(RTL_DIR)/ste_update.v"; exit 1; }
	$(call sim_bad,update,$(1),$(SIM_RTL_RUN) $(UPDATE_BENCH) $(SIMS)/bad/$(1).v +design=$(SIMS)/bad/$(1).v,UPDATE,$(4))
endef

# Failure lines that each case must give
ENABLES_LATENCY_WRITE = count half port A 0, port B 0, latency half port A 0, port B [1-9]
ENABLES_EVERY_READ = count half port A [1-9][0-9]*, port B 0, latency half port A [1-9][0-9]*, port B 0
LATENCY_WORDS_ONLY = words differ from the model, in count 0, bytes 0, latency_sum [1-9]

check-update-bad:
	$(call update_bad,update_no_saturation,3,taking the saturation off the three sums,words differ from the model)
	@grep -q '^update: FAIL: .* in count [1-9][0-9]*, bytes [1-9][0-9]*, latency_sum [1-9]' $(SIMS)/bad/update_no_saturation.log \
	    || { echo "check-update-bad: FAILED, a sum without saturation was not seen"; exit 1; }
	@echo "check-update-bad: count, bytes and latency_sum each differ without saturation"
	$(call update_bad,update_latency_every_slot,1,writing the latency half for every slot,written for a record without a latency)
	@grep -q '^update: wrong enables in SRAM cycles: $(ENABLES_LATENCY_WRITE)' $(SIMS)/bad/update_latency_every_slot.log \
	    || { echo "check-update-bad: FAILED, the access probe did not fault the latency-half writes alone"; exit 1; }
	@echo "check-update-bad: the write check and the access probe fault the latency-half writes of records without a latency"
	$(call update_bad,update_read_every_slot,2,reading both halves for every slot,port A enable 1)
	@grep -q '^update: wrong enables in SRAM cycles: $(ENABLES_EVERY_READ)' $(SIMS)/bad/update_read_every_slot.log \
	    || { echo "check-update-bad: FAILED, the access probe did not fault the reads of both halves alone"; exit 1; }
	@echo "check-update-bad: the access probe faults the reads that the rule skips, in both halves"
	$(call update_bad,update_latency_count_selects,5,forwarding the latency half by the count half's selects,latency half of write)
	@grep -q '^update: FAIL: .* $(LATENCY_WORDS_ONLY)' $(SIMS)/bad/update_latency_count_selects.log \
	    || { echo "check-update-bad: FAILED, latency words alone were not seen to differ"; exit 1; }
	@echo "check-update-bad: the latency half differs from the model where it follows the count half's selects"
	$(call update_bad,update_latency_count_matches,5,loading the latency-half selects from the count half's bin matches,latency half of bin .* took its word from the)
	@grep -q '^update: 0 write faults, [1-9][0-9]* forwarding faults, 0 access faults' $(SIMS)/bad/update_latency_count_matches.log \
	    || { echo "check-update-bad: FAILED, the forwarding check did not fault the latency-half selects alone"; exit 1; }
	@echo "check-update-bad: the forwarding check faults latency-half selects that follow the count half's matches"

# The top-level bench with a classifier that lets records reach the rule data, and with an update unit that
# reads every slot
check-probes-bad: PROBES_OTHER_RTL = $(filter-out $(RTL_DIR)/ste_classifier.v $(RTL_DIR)/ste_update.v,$(RTL_FILES))
check-probes-bad:
	@mkdir -p $(SIMS)/bad
	@echo "check-probes-bad: taking the rule data hold off a copy of $(RTL_DIR)/ste_classifier.v"
	@sed -f tests/cases/classifier_no_hold.sed $(RTL_DIR)/ste_classifier.v > $(SIMS)/bad/classifier_no_hold.v
	@test "$$(diff $(RTL_DIR)/ste_classifier.v $(SIMS)/bad/classifier_no_hold.v | grep -c '^>')" = 1 \
	    || { echo "check-probes-bad: FAILED, the held mask was not found in $(RTL_DIR)/ste_classifier.v"; exit 1; }
	$(call sim_bad,probes,classifier_no_hold,$(SIM_RTL_RUN) $(PROBES_BENCH) $(PROBES_OTHER_RTL) $(RTL_DIR)/ste_update.v \
	    $(SIMS)/bad/classifier_no_hold.v +test=host,BENCH,outside a rule write (record))
	@grep -m 1 'outside a rule write (record)' $(SIMS)/bad/classifier_no_hold.log | sed 's/^/check-probes-bad: /'
	@echo "check-probes-bad: reading every slot in a copy of $(RTL_DIR)/ste_update.v"
	@sed -f tests/cases/update_read_every_slot.sed $(RTL_DIR)/ste_update.v > $(SIMS)/bad/update_read_every_slot.v
	$(call sim_bad,probes,top_read_every_slot,$(SIM_RTL_RUN) $(PROBES_BENCH) $(PROBES_OTHER_RTL) $(RTL_DIR)/ste_classifier.v \
	    $(SIMS)/bad/update_read_every_slot.v +test=workload,BENCH,port A enable 1)
	@grep -m 1 'port A enable 1' $(SIMS)/bad/top_read_every_slot.log | sed 's/^/check-probes-bad: /'

# Port reset pulses shorter than the minimum length, in the top-level bench

check-reset-short:
	@mkdir -p $(SIMS)/reset_short
	@rm -f $(SIMS)/reset_short/rtl.status
	@echo "check-reset-short: rtl, log in $(SIMS)/reset_short/rtl.log"
	@{ $(SIM_RTL_RUN) $(SHORT_BENCH) $(RTL_FILES) +test=reset_short; echo $$? > $(SIMS)/reset_short/rtl.status; } 2>&1 \
	    | tee $(SIMS)/reset_short/rtl.log | grep --line-buffered 'ERROR\|^\[.*\] reset_short: [0-9]* pulses'; true
	@test "$$(cat $(SIMS)/reset_short/rtl.status)" = 0 \
	    || { echo "check-reset-short: rtl FAILED, the simulator ended with $$(cat $(SIMS)/reset_short/rtl.status)"; exit 1; }
	@! grep -q '^BENCH FAIL' $(SIMS)/reset_short/rtl.log && grep -q '^BENCH PASS' $(SIMS)/reset_short/rtl.log \
	    || { echo "check-reset-short: rtl FAILED, no pass line in the log"; exit 1; }
	@echo "check-reset-short: rtl passed"

# The same run with the first flop of the port reset synchronizer sampling the pin, so that a pulse between two
# core edges passes the read side by
check-reset-short-bad: SHORT_OTHER_RTL = $(filter-out $(RTL_DIR)/ste_port_reset_sync.v,$(RTL_FILES))
check-reset-short-bad:
	@mkdir -p $(SIMS)/bad
	@echo "check-reset-short-bad: sampling the pin in a copy of $(RTL_DIR)/ste_port_reset_sync.v"
	@sed -f tests/cases/port_reset_sampled.sed $(RTL_DIR)/ste_port_reset_sync.v > $(SIMS)/bad/port_reset_sampled.v
	@test "$$(diff $(RTL_DIR)/ste_port_reset_sync.v $(SIMS)/bad/port_reset_sampled.v | grep -c '^>')" = 2 \
	    || { echo "check-reset-short-bad: FAILED, the 2 lines of port_reset_sampled.sed were not all found in $(RTL_DIR)/ste_port_reset_sync.v"; exit 1; }
	$(call sim_bad,reset-short,port_reset_sampled,$(SIM_RTL_RUN) $(SHORT_BENCH) $(SHORT_OTHER_RTL) \
	    $(SIMS)/bad/port_reset_sampled.v +test=reset_short,BENCH,ERROR status register 0: [0-9]* records)
	@grep -m 1 'ERROR status register 0: ' $(SIMS)/bad/port_reset_sampled.log | sed 's/^/check-reset-short-bad: /'

# Identity register of a copy of the RTL whose revision wrapper is set to release 1.6's value

REVISION_BAD = revision_release_1_6
REVISION_EXPECTED = 04
REVISION_OTHER = 03

.PHONY: check-revision-bad

check-revision-bad: REVISION_OTHER_RTL = $(filter-out $(RTL_DIR)/ste_command.v,$(RTL_FILES))
check-revision-bad:
	@mkdir -p $(SIMS)/bad
	@echo "check-revision-bad: setting revision 0x$(REVISION_OTHER) in a copy of $(RTL_DIR)/ste_command.v"
	@sed -f tests/cases/$(REVISION_BAD).sed $(RTL_DIR)/ste_command.v > $(SIMS)/bad/$(REVISION_BAD).v
	@test "$$(diff $(RTL_DIR)/ste_command.v $(SIMS)/bad/$(REVISION_BAD).v | grep -c '^>')" = 1 \
	    || { echo "check-revision-bad: FAILED, the revision value 8'h$(REVISION_EXPECTED) was not found in $(RTL_DIR)/ste_command.v"; exit 1; }
	$(call sim_bad,revision,revision_top_host,$(SIM_RTL_RUN) $(SHORT_BENCH) $(REVISION_OTHER_RTL) \
	    $(SIMS)/bad/$(REVISION_BAD).v +test=host,BENCH,revision $(REVISION_OTHER). expected $(REVISION_EXPECTED))
	@reads=$$(sed -n 's/^.* identity register: \([0-9]*\) reads, .*$$/\1/p' $(SIMS)/bad/revision_top_host.log); \
	    failed=$$(grep -c 'ERROR identity register .*: revision $(REVISION_OTHER), expected $(REVISION_EXPECTED)' $(SIMS)/bad/revision_top_host.log); \
	    test -n "$$reads" && test "$$reads" -gt 0 && test "$$failed" = "$$reads" \
	    || { echo "check-revision-bad: FAILED, $$failed of $${reads:-no} identity reads failed on the revision"; exit 1; }; \
	    echo "check-revision-bad: the top-level bench failed each of its $$reads identity reads"
	$(call sim_bad,revision,revision_latency,$(SIM_RTL_RUN) $(LATENCY_BENCH) $(REVISION_OTHER_RTL) \
	    $(SIMS)/bad/$(REVISION_BAD).v +netlist=rtl,LATENCY,identity read gave)
	@grep -m 1 'identity read gave' $(SIMS)/bad/revision_latency.log | sed 's/^/check-revision-bad: /'

# Random draws, one a statement, in every bench

DRAW_FILES = $(sort $(wildcard tb/*.sv tests/*.sv))

.PHONY: check-draws check-draws-bad

check-draws:
	@$(TEST_PYTHON) tests/check_draws.py $(DRAW_FILES)

# Draws sharing a statement in four ways, and a file whose blocks do not close
check-draws-bad:
	@mkdir -p $(SIMS)/bad
	@echo "check-draws-bad: tests/cases/draws_in_one_statement.sv"
	@if $(TEST_PYTHON) tests/check_draws.py tb/ste_tb_pkg.sv tests/cases/draws_in_one_statement.sv \
	    > $(SIMS)/bad/draws_in_one_statement.log; then \
	    echo "check-draws-bad: draws_in_one_statement PASSED, so the check misses shared draws"; exit 1; fi
	@sed 's/^check-draws: /check-draws-bad: /' $(SIMS)/bad/draws_in_one_statement.log
	@test "$$(grep -c 'draws_in_one_statement.sv:\(14\|26\|27\|28\): [0-9]* draws in one statement' \
	    $(SIMS)/bad/draws_in_one_statement.log)" = 4 && grep -q '^check-draws: FAIL: 4 statements' \
	    $(SIMS)/bad/draws_in_one_statement.log \
	    || { echo "check-draws-bad: FAILED, the four shared draws were not reported alone"; exit 1; }
	@echo "check-draws-bad: tests/cases/draws_unbalanced.sv"
	@if $(TEST_PYTHON) tests/check_draws.py tb/ste_tb_pkg.sv tests/cases/draws_unbalanced.sv \
	    > $(SIMS)/bad/draws_unbalanced.log; then \
	    echo "check-draws-bad: draws_unbalanced PASSED, so the check passes a file it cannot parse"; exit 1; fi
	@sed 's/^check-draws: /check-draws-bad: /' $(SIMS)/bad/draws_unbalanced.log
	@grep -q '^check-draws: FAIL: cannot parse tests/cases/draws_unbalanced.sv:15: endmodule closes the begin of line 9' \
	    $(SIMS)/bad/draws_unbalanced.log || { echo "check-draws-bad: FAILED, not stopped at the open block"; exit 1; }
	@echo "check-draws-bad: both cases failed as they must"

# Workload on a copy of the RTL whose update unit 2 drops one record

WORKLOAD_BENCH = --top ste_tb model/ste_model.sv tb/ste_tb_pkg.sv tb/ste_tb.sv
WORKLOAD_BAD_RTL = $(SIMS)/bad/workload_rtl

.PHONY: check-workload-bad

check-workload-bad: WORKLOAD_BAD_FILES = $(addprefix $(WORKLOAD_BAD_RTL)/,$(notdir $(RTL_FILES)))
check-workload-bad:
	@rm -rf $(WORKLOAD_BAD_RTL)
	@mkdir -p $(WORKLOAD_BAD_RTL)
	@echo "check-workload-bad: dropping one record of update unit 2 in a copy of $(RTL_DIR) in $(WORKLOAD_BAD_RTL)"
	@cp $(RTL_FILES) $(WORKLOAD_BAD_RTL)/
	@sed -f tests/cases/workload_drop_record.sed $(RTL_DIR)/ste.v > $(WORKLOAD_BAD_RTL)/ste.v
	@test "$$(diff $(RTL_DIR)/ste.v $(WORKLOAD_BAD_RTL)/ste.v | grep -c '^>')" = 9 \
	    || { echo "check-workload-bad: FAILED, the connection of u_update2 was not found in $(RTL_DIR)/ste.v"; exit 1; }
	$(call sim_bad,workload,workload_drop_record,$(SIM_RTL_RUN) $(WORKLOAD_BENCH) \
	    $(WORKLOAD_BAD_FILES) +test=workload,BENCH,ERROR workload: profile 2 bin [0-9]* read back)
	@grep 'ERROR workload: ' $(SIMS)/bad/workload_drop_record.log | sed 's/^.*ERROR /check-workload-bad: /'
	@grep -q 'workload: profile 2: 1 of 512 bins differ' $(SIMS)/bad/workload_drop_record.log \
	    && ! grep -q 'ERROR workload: profile [01] ' $(SIMS)/bad/workload_drop_record.log \
	    || { echo "check-workload-bad: FAILED, the lost record did not show in one bin of profile 2 alone"; exit 1; }
	@echo "check-workload-bad: the readback found the lost record in profile 2 alone"
