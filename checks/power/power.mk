# Power at full rate

POWER_OUT ?= build/signoff/power
POWER_SRAM = build/power/sram
POWER_REPORT = $(REPORTS)/power_breakdown.md
POWER_BENCH = model/ste_model.sv tb/ste_tb_pkg.sv tb/ste_tb.sv checks/power/sram_monitor.sv

.PHONY: power power-sram power-breakdown power-breakdown-bad

# Sign-off's power and drop checks on the layout in $(BUILD)
power: $(BUILD)/7_final.def
	@mkdir -p $(dir $(POWER_OUT))
	@echo "power: sign-off of power and ir on $(BUILD), log in $(POWER_OUT).log"
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) -D stage=$(BUILD) --only power,ir --out $(POWER_OUT); \
	    echo $$? > $(POWER_OUT).status; } 2>&1 | tee $(POWER_OUT).log
	@test "$$(cat $(POWER_OUT).status)" = 0 || { echo "power: FAILED, see $(POWER_OUT)/report.json"; exit 1; }

# Count SRAM reads, writes and writes that change the word, on the RTL workload
power-sram:
	@mkdir -p $(POWER_SRAM)
	@echo "power-sram: building the workload with the SRAM access monitor"
	@$(SIM_VERILATE) $(RTL_FILES) $(POWER_BENCH) --Mdir $(POWER_SRAM)/obj --top-module ste_tb -o bench \
	    > $(POWER_SRAM)/build.log 2>&1 || { tail -n 20 $(POWER_SRAM)/build.log; exit 1; }
	@$(POWER_SRAM)/obj/bench $(SIM_VERILATE_SEED) +test=workload +period_ns=8 > $(POWER_SRAM)/workload.log 2>&1 \
	    || { tail -n 20 $(POWER_SRAM)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_SRAM)/workload.log || { echo "power-sram: FAILED, no pass line"; exit 1; }
	@echo "power-sram: $$(grep -c '^SRAM' $(POWER_SRAM)/workload.log) accesses logged in $(POWER_SRAM)/workload.log"

# Tables by unit, cell class, clock gate and SRAM
power-breakdown: power-sram
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) checks/power/breakdown.py --run $(POWER_OUT) --netlist $(BUILD)/7_final.v \
	    --sram-log $(POWER_SRAM)/workload.log > $(POWER_REPORT)
	@echo "power-breakdown: $(POWER_REPORT)"

# A power run with one activity line spoiled must fail
power-breakdown-bad:
	@rm -rf build/power/bad && mkdir -p build/power/bad/power build/power/bad/activity
	@cp $(POWER_OUT)/report.json build/power/bad/
	@cp $(POWER_OUT)/power/power.tcl $(POWER_OUT)/power/instances.tsv build/power/bad/power/
	@sed '100s/{\([0-9.e+-]*\) /{\1,/' $(POWER_OUT)/activity/activity.tcl > build/power/bad/activity/activity.tcl
	@if $(PYTHON_EXE) checks/power/breakdown.py --run build/power/bad --netlist $(BUILD)/7_final.v \
	    > build/power/bad/out.md 2> build/power/bad/err.log; then \
	    echo "power-breakdown-bad: FAILED, a spoiled activity line passed"; exit 1; fi
	@grep -q 'FAIL: unparsed activity line' build/power/bad/err.log \
	    || { echo "power-breakdown-bad: FAILED, wrong reason"; cat build/power/bad/err.log; exit 1; }
	@echo "power-breakdown-bad: $$(grep FAIL build/power/bad/err.log)"
