# Layout through placement: OpenROAD-flow-scripts run on laypnr
# Included by the top Makefile. Outputs stand in build/flow.

LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/larches_bfe.v)
FLOW_SDC     ?= $(or $(FUNC_SDC),constraints/larches_bfe_func.sdc)
FLOW_WORK    := $(abspath $(or $(FLOW_WORK),build/flow))
FLOW_FILES    = $(wildcard flow/*.tcl flow/*.mk) tools/flow.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/larches_bfe/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/larches_bfe/base

PLACED_DEF     = $(FLOW_WORK)/placed.def
PLACED_NETLIST = $(FLOW_WORK)/placed.v

# The netlist comes from our own synthesis, so make must never try to remake
# 1_2_yosys.v or its SDC with the stock synthesis (-o).
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_RESULTS)/1_2_yosys.sdc NUM_CORES=4 \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# DEF beside each saved database, for OpenROAD and signoff --early
define stage_defs
	for stage in $(1); do \
	  STAGE_DB=$(FLOW_RESULTS)/$$stage.odb STAGE_DEF=$(FLOW_RESULTS)/$$stage.def \
	    $(LAYPNR) -exit -no_splash $(CURDIR)/flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/write_def.log; exit 1; }; \
	done
endef

.PHONY: floorplan place check-floorplan floorplan-check clean-flow

floorplan: $(FLOW_WORK)/floorplan.def

place: $(PLACED_DEF) $(PLACED_NETLIST)

# The constraints are read where they stand, so that their own source lines find their neighbours.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

$(FLOW_WORK)/floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_FILES)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS) OPENROAD_EXE=$(LAYPNR) floorplan
	@if grep -E 'not found|does nothing' $(FLOW_LOGS)/1_synth.log; then \
	  echo "A constraint matches nothing" >&2; exit 1; fi
	$(call stage_defs,$(FLOORPLAN_STAGES))
	cp $(FLOW_RESULTS)/2_4_floorplan_pdn.def $@

$(PLACED_DEF): $(FLOW_WORK)/floorplan.def
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) OPENROAD_EXE=$(LAYPNR) place
	$(call stage_defs,$(PLACE_STAGES))
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_DEF=$@ STAGE_NETLIST=$(PLACED_NETLIST) \
	  $(LAYPNR) -exit -no_splash $(CURDIR)/flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	$(ORFS) OPENROAD_EXE=$(LAYPNR) RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  TIMING_REPORT=$(FLOW_WORK)/placed_timing.rpt run > $(FLOW_WORK)/report_placed.log 2>&1 \
	  || { grep -E 'Placement gate|ERROR' $(FLOW_WORK)/report_placed.log; exit 1; }
	head -1 $(FLOW_WORK)/placed_timing.rpt
	$(ORFS) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/placed_image.tcl \
	  LAYOUT_DEF=$@ LAYOUT_IMAGE=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  run > $(FLOW_WORK)/placed_image.log 2>&1

$(PLACED_NETLIST): $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(ORFS) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  CHECK_FLOORPLAN_DEF=$(or $(CHECK_FLOORPLAN_DEF),$(FLOW_WORK)/floorplan.def) \
	  CHECK_DEF=$(or $(CHECK_DEF),$(PLACED_DEF)) run

floorplan-check: check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)
