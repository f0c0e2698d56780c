# Metal-only change on the release layout, run on laypnr
# Included by the top Makefile after tools/flow.mk and eco/eco.mk, whose flow call, stage folders, thread count,
# revision and patched copy it takes. The change starts from the ECO stage's database, runs as the flow variant
# trial and writes build/.../flow/trial.*, so the release's final.* stay as the ECO stage wrote them.

TRIAL_WORK    = $(abspath $(BUILD)/trial)
TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/trial
TRIAL_CHANGE  = $(TRIAL_WORK)/change.tcl
TRIAL_FILES   = flow/metal_eco.tcl flow/revision_change.py $(FINAL_FILES)
TRIAL_LAYOUT  = $(FLOW_WORK)/trial
TRIAL_SYNTH   = $(BUILD)/trial/synth

.PHONY: trial trial-synth check-metal-fault

trial: $(FLOW_WORK)/trial.done

# Synthesis of the patched copy, which the trial's sign-off holds the changed layout to
trial-synth: $(TRIAL_SYNTH)/$(TOP).v

$(TRIAL_SYNTH)/inputs.sha256: $(ECO_COPY)/done FORCE
	$(call stamp,$(TRIAL_RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS))

$(TRIAL_SYNTH)/$(TOP).v: $(TRIAL_SYNTH)/inputs.sha256
	$(call synthesize,$(TRIAL_SYNTH),$(TRIAL_RTL_FILES))

# Change
# The change script names the layout's own nets, so it is written from the release's final netlist and DEF at
# every run and stays in the build.
$(STAMPS)/trial.sha256: $(FLOW_WORK)/eco.done FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(TRIAL_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS) $(TRIAL_REVISION))

metal_eco = $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
  METAL_START_DB=$(ECO_RESULTS)/6_final.odb METAL_START_SPEF=$(ECO_RESULTS)/6_final.spef \
  METAL_CHANGE_TCL=$(2)/change.tcl METAL_CHANGE_FILE=$(2)/change.tsv RUN_LOG_NAME_STEM=metal_eco

$(FLOW_WORK)/trial.done: $(STAMPS)/trial.sha256
	rm -f $@
	rm -rf $(TRIAL_WORK)/change.* $(TRIAL_WORK)/*.log $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_WORK)
	python3 flow/revision_change.py $(BASE_VERILOG) $(BASE_DEF) --revision $(TRIAL_REVISION) --out $(TRIAL_CHANGE)
	$(call metal_eco,trial,$(TRIAL_WORK)) run > $(TRIAL_WORK)/metal_eco.log 2>&1 \
	  || { grep -E '^Metal ECO|ERROR' $(TRIAL_WORK)/metal_eco.log; exit 1; }
	grep -E '^(Metal ECO|Scan chain)' $(TRIAL_WORK)/metal_eco.log
	cp $(TRIAL_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=trial do-6_report > $(TRIAL_WORK)/6_report.log 2>&1 \
	  || { tail -20 $(TRIAL_WORK)/6_report.log; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=trial do-gds > $(TRIAL_WORK)/gds.log 2>&1 \
	  || { tail -20 $(TRIAL_WORK)/gds.log; exit 1; }
	for mode in func shift; do \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=trial RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl \
	    REPORT_MODE=$$mode REPORT_DB=$(TRIAL_RESULTS)/6_final.odb REPORT_SPEF=$(TRIAL_RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/$(FLOW_TOP)_$$mode.sdc REPORT_FILE=$(FLOW_WORK)/trial_timing_$$mode.rpt \
	    run > $(FLOW_WORK)/trial_timing_$$mode.log 2>&1 || { tail -20 $(FLOW_WORK)/trial_timing_$$mode.log; exit 1; }; \
	  echo "Mode $$mode, release:"; sed -n 3,5p $(FLOW_WORK)/eco_timing_$$mode.rpt; \
	  echo "Mode $$mode, trial:"; sed -n 3,5p $(FLOW_WORK)/trial_timing_$$mode.rpt; \
	done
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_LAYOUT).def
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_LAYOUT).gds
	cp $(TRIAL_RESULTS)/6_final.v $(TRIAL_LAYOUT).v
	cp $(TRIAL_RESULTS)/6_final.spef $(TRIAL_LAYOUT).spef
	cp $(TRIAL_WORK)/change.tsv $(TRIAL_LAYOUT)_change.tsv
	grep -E '^Scan chain' $(TRIAL_WORK)/metal_eco.log > $(TRIAL_LAYOUT)_scan_chains.rpt
	$(ORFS) OPENROAD_EXE=$(OPENROAD) TIMER_SETTINGS= RUN_SCRIPT=$(CURDIR)/flow/final_image.tcl \
	  LAYOUT_DEF=$(TRIAL_LAYOUT).def LAYOUT_IMAGE=$(TRIAL_LAYOUT).png QT_QPA_PLATFORM=offscreen \
	  run > $(TRIAL_WORK)/image.log 2>&1
	date > $@

# Planted faults
# The change runs once more with a filler moved, one removed, one added and one given another master, and the
# script must stop on its metal-only check with each of the four counted. A third run has the change take the tie
# cell in use in place of its twin, which the script must refuse.
METAL_FAULT = $(TRIAL_WORK)_fault
TIE_FAULT = $(TRIAL_WORK)_tie_fault

check-metal-fault: $(FLOW_WORK)/eco.done
	rm -rf $(METAL_FAULT) $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/metal_fault
	mkdir -p $(METAL_FAULT)
	python3 flow/revision_change.py $(BASE_VERILOG) $(BASE_DEF) --revision $(TRIAL_REVISION) \
	  --out $(METAL_FAULT)/change.tcl
	if $(call metal_eco,metal_fault,$(METAL_FAULT)) METAL_PLANT_TCL=$(CURDIR)/checks/plant_metal_change.tcl \
	    run > $(METAL_FAULT)/metal_eco.log 2>&1; then \
	  echo "metal: fault not caught, see $(METAL_FAULT)/metal_eco.log"; exit 1; \
	fi
	@grep -q 'instances added 1, removed 1, moved 1, new master 1' $(METAL_FAULT)/metal_eco.log \
	  && grep -q 'FLW-0962' $(METAL_FAULT)/metal_eco.log \
	  || { echo "metal: the planted run stopped for another reason, see $(METAL_FAULT)/metal_eco.log"; exit 1; }
	@echo "metal caught the fault: $$(grep -E '^Metal ECO: instances' $(METAL_FAULT)/metal_eco.log)"
	rm -rf $(TIE_FAULT) $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/tie_fault
	mkdir -p $(TIE_FAULT)
	tie=$$(sed -n 's/^release_tie {\(.*\)}$$/\1/p' $(METAL_FAULT)/change.tcl | head -1); test -n "$$tie" \
	  && sed 's/^take_tie {[^}]*}/take_tie {'"$${tie//\\/\\\\}"'}/' $(METAL_FAULT)/change.tcl > $(TIE_FAULT)/change.tcl
	if $(call metal_eco,tie_fault,$(TIE_FAULT)) run > $(TIE_FAULT)/metal_eco.log 2>&1; then \
	  echo "metal: the tie in use was taken, see $(TIE_FAULT)/metal_eco.log"; exit 1; \
	fi
	@grep -q 'FLW-0980' $(TIE_FAULT)/metal_eco.log \
	  || { echo "metal: the planted run stopped for another reason, see $(TIE_FAULT)/metal_eco.log"; exit 1; }
	@echo "metal refused the tie in use: $$(grep -o 'Metal ECO: tie .*' $(TIE_FAULT)/metal_eco.log | head -1)"
