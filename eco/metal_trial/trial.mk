# Trial metal fix on release 1.7

# TRIAL_BASE is the folder of the release layout, never written. TRIAL_OUT gets the patched sources, their
# synthesis, the fixed layout and the sign-off run.
TRIAL_BASE ?= $(BUILD)
TRIAL_OUT ?= build/metal_trial
TRIAL_SOURCE = $(TRIAL_OUT)/source
TRIAL_PATCH = eco/metal_trial/trial.patch
TRIAL_SIGNOFF ?= $(TRIAL_OUT)/signoff

.PHONY: metal-trial metal-trial-source metal-trial-synth metal-trial-signoff

metal-trial: metal-trial-synth
	@$(MAKE) --no-print-directory eco-metal ECO_BASE=$(TRIAL_BASE) ECO_CHANGE=eco/metal_trial/change.tcl \
	    ECO_OUT=$(TRIAL_OUT)/layout

# Patch a copy of the RTL, model and bench
metal-trial-source:
	@rm -rf $(TRIAL_SOURCE)
	@mkdir -p $(TRIAL_SOURCE)
	@cp -r rtl model tb $(TRIAL_SOURCE)/
	@echo "metal-trial-source: applying $(TRIAL_PATCH) in $(TRIAL_SOURCE)"
	@cd $(TRIAL_SOURCE) && patch -p1 --no-backup-if-mismatch < $(abspath $(TRIAL_PATCH))
	@$(PYTHON_EXE) eco/metal_trial/design.py design.json $(TRIAL_SOURCE) $(TRIAL_SOURCE)/design.json

# Synthesize the patched RTL for the equivalence check
metal-trial-synth: metal-trial-source
	@$(MAKE) --no-print-directory synth RTL_DIR=$(TRIAL_SOURCE)/rtl BUILD=$(TRIAL_OUT)/synth

# Sign off the fixed layout against the release
# SIGNOFF_FLAGS passes --record, which the trial's first run needs for its rows in runs/signoff.csv.
metal-trial-signoff:
	@echo "metal-trial-signoff: sign-off of $(TRIAL_OUT)/layout, log in $(TRIAL_SIGNOFF).log"
	@{ signoff run signoff/metal_trial.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D trial=$(TRIAL_OUT) \
	    -D release=$(TRIAL_BASE) --out $(TRIAL_SIGNOFF); echo $$? > $(TRIAL_SIGNOFF).status; } 2>&1 \
	    | tee $(TRIAL_SIGNOFF).log
	@test "$$(cat $(TRIAL_SIGNOFF).status)" = 0 || { echo "metal-trial-signoff: FAILED"; exit 1; }
