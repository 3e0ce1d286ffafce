# Metal-only fix of a released layout

# ECO_BASE is the folder of the released layout and ECO_CHANGE the change script. The fix is written to ECO_OUT
# under the final stage's names, so that a sign-off configuration reads it as it reads the main flow's folder.
ECO_BASE ?= $(BUILD)
ECO_CHANGE ?=
ECO_OUT ?= build/$(DESIGN)_metal

.PHONY: eco-metal

# The GDS of the fix is compared with the release's below Via1, since the router may let a via's Metal1 stand
# out of its pin, which the stage's own checks of the wiring do not see.
eco-metal: $(ECO_OUT)/7_final.gds
	@$(MAKE) --no-print-directory check-gds-base GDS_BASE_RELEASE=$(ECO_BASE)/7_final.gds GDS_BASE_FIX=$< \
	    GDS_BASE_REPORTS=$(ECO_OUT)/reports

$(ECO_OUT)/stamps/8_metal: STAMPS = $(ECO_OUT)/stamps
$(ECO_OUT)/stamps/8_metal: FORCE
	@test -n "$(ECO_CHANGE)" -a -f "$(ECO_CHANGE)" || { echo "eco-metal: ECO_CHANGE names no change script"; exit 1; }
	@test -f $(ECO_BASE)/7_final.odb || { echo "eco-metal: no released database $(ECO_BASE)/7_final.odb"; exit 1; }
	$(call stamp,$(ECO_BASE)/7_final.odb $(ECO_CHANGE) $(SDC_FILE) $(SHIFT_SDC) $(FLOW_SETUP) flow/steps.tcl flow/eco_metal.tcl,$(PNR_RUN))

# Fix, final database, netlist and parasitics
$(ECO_OUT)/7_final.odb: LOGS = $(ECO_OUT)/logs
$(ECO_OUT)/7_final.odb: REPORTS = $(ECO_OUT)/reports
$(ECO_OUT)/7_final.odb: export FLOW_CHANGE = $(abspath $(ECO_CHANGE))
$(ECO_OUT)/7_final.odb: $(ECO_OUT)/stamps/8_metal
	@echo "eco-metal: $(ECO_CHANGE) on $(ECO_BASE)/7_final.odb into $(ECO_OUT)"
	$(call route_stage,flow/eco_metal.tcl,$(ECO_BASE)/7_final.odb,$(ECO_OUT)/7_final)

$(ECO_OUT)/7_final.def $(ECO_OUT)/7_final.v: $(ECO_OUT)/7_final.odb
	@test -f $@

# GDS merge
# As for the main flow, the technology file names the LEF files relative to the real folder of the DEF.
$(ECO_OUT)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	@mkdir -p $(ECO_OUT)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $$(realpath $(ECO_OUT)) --map-files $(PLATFORM)/sg13g2.map

# The Activ and GatPoly fill and the no-fill markers are taken from the release GDS unchanged, not drawn again.
$(ECO_OUT)/7_final.gds: $(ECO_OUT)/7_final.def $(ECO_OUT)/klayout.lyt flow/fill_gds.py
	@test -f $(ECO_BASE)/7_final.gds || { echo "eco-metal: no released GDS $(ECO_BASE)/7_final.gds"; exit 1; }
	@echo "eco-metal: merging 7_final.gds, log in $(ECO_OUT)/logs/7_final_gds.log"
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $<) \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(realpath $(ECO_OUT))/7_final_merged.tmp.gds \
	    -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(ECO_OUT)/logs/7_final_gds.log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/7_final_gds.log; exit 1; }
	@echo "eco-metal: taking the Activ and GatPoly fill and the markers of $(ECO_BASE)/7_final.gds, log in $(ECO_OUT)/logs/7_final_fill.log"
	@$(PYTHON_EXE) flow/fill_gds.py --reference $(ECO_BASE)/7_final.gds $(ECO_OUT)/7_final_merged.tmp.gds $< \
	    $(ECO_OUT)/7_final.tmp.gds > $(ECO_OUT)/logs/7_final_fill.log 2>&1 \
	    || { rm -f $(ECO_OUT)/7_final.tmp.gds; tail -n 30 $(ECO_OUT)/logs/7_final_fill.log; exit 1; }
	@grep -E '^fill_gds: (took|(Activ|GatPoly) fill [0-9]|no-fill|wrote)' $(ECO_OUT)/logs/7_final_fill.log
	@rm $(ECO_OUT)/7_final_merged.tmp.gds
	@mv $(ECO_OUT)/7_final.tmp.gds $@
	@ls -l $@
