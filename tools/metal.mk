# Metal-only change on the routed base layout, run on laypnr
# Included by the top Makefile after tools/flow.mk, whose flow call, stage folders and thread count it takes. The
# base is the ECO stage's database; the change's outputs stand in build/flow under the sign-off names.

METAL_WORK    = $(abspath $(BUILD)/metal)
METAL_RESULTS = $(FLOW_WORK)/results/asap7/larches_bfe/metal
METAL_CHANGE  = flow/saturation_change.tcl
METAL_FILES   = flow/metal_eco.tcl flow/saturation_change.py $(METAL_CHANGE) $(FINAL_FILES)
FINAL_DEF     = $(FLOW_WORK)/final.def
FINAL_GDS     = $(FLOW_WORK)/final.gds
FINAL_IMAGE   = $(FLOW_WORK)/final.png

.PHONY: metal check-metal-fault

metal: $(FLOW_WORK)/metal.done

$(STAMPS)/metal.sha256: $(FLOW_WORK)/eco.done FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(METAL_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS))

# The committed change must be what its generator writes from the base, so that it names the base's own nets.
$(FLOW_WORK)/metal.done: $(STAMPS)/metal.sha256
	rm -f $@
	rm -rf $(METAL_WORK) $(METAL_RESULTS)
	mkdir -p $(METAL_WORK)
	python3 flow/saturation_change.py $(BASE_VERILOG) $(BASE_DEF) $(METAL_WORK)/change.tcl
	@cmp -s $(METAL_WORK)/change.tcl $(METAL_CHANGE) || { diff $(METAL_CHANGE) $(METAL_WORK)/change.tcl | head -20; \
	  echo "metal: $(METAL_CHANGE) is not what flow/saturation_change.py writes from the base" >&2; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  METAL_START_DB=$(ECO_RESULTS)/6_final.odb METAL_START_SPEF=$(ECO_RESULTS)/6_final.spef \
	  METAL_CHANGE_TCL=$(CURDIR)/$(METAL_CHANGE) METAL_CHANGE_FILE=$(METAL_WORK)/change.tsv \
	  RUN_LOG_NAME_STEM=metal_eco run > $(METAL_WORK)/metal_eco.log 2>&1 \
	  || { grep -E '^Metal ECO|ERROR' $(METAL_WORK)/metal_eco.log; exit 1; }
	grep -E '^(Metal ECO|Scan chain)' $(METAL_WORK)/metal_eco.log
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal do-6_report > $(METAL_WORK)/6_report.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/6_report.log; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal do-gds > $(METAL_WORK)/gds.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/gds.log; exit 1; }
	for mode in func shift; do \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl REPORT_MODE=$$mode \
	    REPORT_DB=$(METAL_RESULTS)/6_final.odb REPORT_SPEF=$(METAL_RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/larches_bfe_$$mode.sdc REPORT_FILE=$(FLOW_WORK)/metal_timing_$$mode.rpt \
	    run > $(FLOW_WORK)/metal_timing_$$mode.log 2>&1 || { tail -20 $(FLOW_WORK)/metal_timing_$$mode.log; exit 1; }; \
	  echo "Mode $$mode, base:"; sed -n 3,5p $(FLOW_WORK)/eco_timing_$$mode.rpt; \
	  echo "Mode $$mode, changed:"; sed -n 3,5p $(FLOW_WORK)/metal_timing_$$mode.rpt; \
	done
	cp $(METAL_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(METAL_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(METAL_RESULTS)/6_final.v $(FLOW_WORK)/final.v
	cp $(METAL_RESULTS)/6_final.spef $(FLOW_WORK)/final.spef
	cp $(METAL_WORK)/change.tsv $(FLOW_WORK)/metal_change.tsv
	grep -E '^Scan chain' $(METAL_WORK)/metal_eco.log > $(FLOW_WORK)/metal_scan_chains.rpt
	$(ORFS) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/final_image.tcl \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(FINAL_IMAGE) QT_QPA_PLATFORM=offscreen \
	  run > $(FLOW_WORK)/final_image.log 2>&1
	date > $@

# Planted fault
# The change runs once more with a filler moved, one removed, one added and one given another master, and the
# script must stop on its metal-only check with each of the four counted.
METAL_FAULT = $(METAL_WORK)_fault

check-metal-fault: $(FLOW_WORK)/eco.done
	rm -rf $(METAL_FAULT) $(FLOW_WORK)/results/asap7/larches_bfe/metal_fault
	mkdir -p $(METAL_FAULT)
	if $(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=metal_fault RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  METAL_START_DB=$(ECO_RESULTS)/6_final.odb METAL_START_SPEF=$(ECO_RESULTS)/6_final.spef \
	  METAL_CHANGE_TCL=$(CURDIR)/$(METAL_CHANGE) METAL_CHANGE_FILE=$(METAL_FAULT)/change.tsv \
	  METAL_PLANT_TCL=$(CURDIR)/checks/plant_metal_change.tcl \
	  RUN_LOG_NAME_STEM=metal_eco run > $(METAL_FAULT)/metal_eco.log 2>&1; then \
	  echo "metal: fault not caught, see $(METAL_FAULT)/metal_eco.log"; exit 1; \
	fi
	@grep -q 'instances added 1, removed 1, moved 1, new master 1' $(METAL_FAULT)/metal_eco.log \
	  && grep -q 'FLW-0962' $(METAL_FAULT)/metal_eco.log \
	  || { echo "metal: the planted run stopped for another reason, see $(METAL_FAULT)/metal_eco.log"; exit 1; }
	@echo "metal caught the fault: $$(grep -E '^Metal ECO: instances' $(METAL_FAULT)/metal_eco.log)"
