# Metal-only change trial on a copy of the final layout, run on laypnr
# Included by the top Makefile after tools/flow.mk, whose flow call, stage folders and thread count it takes.

METAL_TRIAL   = $(abspath $(BUILD)/metal_trial)
METAL_RESULTS = $(FLOW_WORK)/results/asap7/larches_bfe/metal

# The ECO stage's database where it wrote one, else the final stage's; each has its own timing reports.
METAL_START = $(firstword $(foreach dir,$(ECO_RESULTS) $(FLOW_RESULTS),$(if $(wildcard $(dir)/6_final.odb),$(dir))))
METAL_START_REPORT = $(if $(filter $(ECO_RESULTS),$(METAL_START)),eco,final)

.PHONY: metal-trial check-metal-trial-fault

metal-trial: $(SRAM_VIEW_FILES)
	@test -n "$(METAL_START)" \
	  || { echo "metal-trial: no 6_final.odb in $(ECO_RESULTS) or $(FLOW_RESULTS), run make eco" >&2; exit 1; }
	rm -rf $(METAL_TRIAL) $(METAL_RESULTS)
	mkdir -p $(METAL_TRIAL)
	@echo "Metal trial: starts from $(METAL_START)/6_final.odb"
	cp $(METAL_START)/6_final.odb $(METAL_TRIAL)/start.odb
	cp $(METAL_START)/6_final.def $(METAL_TRIAL)/start.def
	cp $(METAL_START)/6_final.spef $(METAL_TRIAL)/start.spef
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  METAL_START_DB=$(METAL_TRIAL)/start.odb METAL_START_SPEF=$(METAL_TRIAL)/start.spef \
	  METAL_CHANGE_FILE=$(METAL_TRIAL)/change.tsv RUN_LOG_NAME_STEM=metal_eco run > $(METAL_TRIAL)/metal_eco.log 2>&1 \
	  || { grep -E '^Metal ECO|ERROR' $(METAL_TRIAL)/metal_eco.log; exit 1; }
	grep -E '^Metal ECO' $(METAL_TRIAL)/metal_eco.log
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal do-6_report > $(METAL_TRIAL)/6_report.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL)/6_report.log; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal do-gds > $(METAL_TRIAL)/gds.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL)/gds.log; exit 1; }
	for mode in func shift; do \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl REPORT_MODE=$$mode \
	    REPORT_DB=$(METAL_RESULTS)/6_final.odb REPORT_SPEF=$(METAL_RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/larches_bfe_$$mode.sdc REPORT_FILE=$(METAL_TRIAL)/timing_$$mode.rpt \
	    run > $(METAL_TRIAL)/timing_$$mode.log 2>&1 || { tail -20 $(METAL_TRIAL)/timing_$$mode.log; exit 1; }; \
	  echo "Mode $$mode before:"; sed -n 3,5p $(FLOW_WORK)/$(METAL_START_REPORT)_timing_$$mode.rpt; \
	  echo "Mode $$mode after:"; sed -n 3,5p $(METAL_TRIAL)/timing_$$mode.rpt; \
	done
	cp $(METAL_RESULTS)/6_final.def $(METAL_TRIAL)/final.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_TRIAL)/final.gds
	python3 signoff/metal_variant.py $(CONFIG) --def $(BUILD)/metal_trial/final.def \
	  --gds $(BUILD)/metal_trial/final.gds --start $(BUILD)/metal_trial/start.def \
	  --change $(METAL_TRIAL)/change.tsv --out $(METAL_TRIAL)/$(TOP).toml
	signoff validate $(BUILD)/metal_trial/$(TOP).toml

# Planted fault
# The change runs once more with a filler moved, one removed, one added and one given another master, and the
# script must stop on its metal-only check with each of the four counted.
METAL_FAULT = $(METAL_TRIAL)/fault

check-metal-trial-fault: $(SRAM_VIEW_FILES)
	@test -n "$(METAL_START)" \
	  || { echo "metal-trial: no 6_final.odb in $(ECO_RESULTS) or $(FLOW_RESULTS), run make eco" >&2; exit 1; }
	rm -rf $(METAL_FAULT) $(FLOW_WORK)/results/asap7/larches_bfe/metal_fault
	mkdir -p $(METAL_FAULT)
	if $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal_fault RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  METAL_START_DB=$(METAL_START)/6_final.odb METAL_START_SPEF=$(METAL_START)/6_final.spef \
	  METAL_CHANGE_FILE=$(METAL_FAULT)/change.tsv METAL_PLANT_TCL=$(CURDIR)/checks/plant_metal_change.tcl \
	  RUN_LOG_NAME_STEM=metal_eco run > $(METAL_FAULT)/metal_eco.log 2>&1; then \
	  echo "metal-trial: fault not caught, see $(METAL_FAULT)/metal_eco.log"; exit 1; \
	fi
	@grep -q 'instances added 1, removed 1, moved 1, new master 1' $(METAL_FAULT)/metal_eco.log \
	  && grep -q 'FLW-0962' $(METAL_FAULT)/metal_eco.log \
	  || { echo "metal-trial: the planted run stopped for another reason, see $(METAL_FAULT)/metal_eco.log"; exit 1; }
	@echo "metal-trial caught the fault: $$(grep -E '^Metal ECO: instances' $(METAL_FAULT)/metal_eco.log)"
