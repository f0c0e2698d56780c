# Layout flow: OpenROAD-flow-scripts run on laypnr
# Included by the top Makefile, which defines the stamp function. Outputs stand in build/flow.

LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/larches_bfe.v)
FLOW_SDC     ?= $(or $(FUNC_SDC),constraints/larches_bfe_func.sdc)
FLOW_TOP     ?= $(or $(TOP),larches_bfe)
FLOW_WORK    := $(abspath $(or $(FLOW_WORK),$(BUILD)/flow,build/flow))
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/$(FLOW_TOP)/base
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/$(FLOW_TOP)/eco
STAMPS        = $(FLOW_WORK)/stamps
LAYPNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)

# Threads are pinned so that runs repeat: four up to placement, eight from the clock tree on.
PLACE_THREADS := 4
ROUTE_THREADS := 8

# Sign-off's parasitics for the ECO, one SPEF a corner (SS and FF). Without them the ECO times the final report's.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

PLACED_DEF     = $(FLOW_WORK)/placed.def
PLACED_NETLIST = $(FLOW_WORK)/placed.v
CTS_DEF        = $(FLOW_WORK)/cts.def
ROUTED_DEF     = $(FLOW_WORK)/routed.def

# The ECO stage gives the final layout of each level.
LAYOUT_NAME    = final
BASE_DEF       = $(FLOW_WORK)/$(LAYOUT_NAME).def
BASE_GDS       = $(FLOW_WORK)/$(LAYOUT_NAME).gds
BASE_VERILOG   = $(FLOW_WORK)/$(LAYOUT_NAME).v
BASE_SPEF      = $(FLOW_WORK)/$(LAYOUT_NAME).spef
BASE_IMAGE     = $(FLOW_WORK)/$(LAYOUT_NAME).png

# The netlist comes from our own synthesis, so make must never try to remake 1_2_yosys.v or its SDC with the
# stock synthesis (-o). Stages are called by their do- targets, which ignore file dates: our stamps decide.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=$(FLOW_TOP) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_RESULTS)/1_2_yosys.sdc \
	FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) CLOCK_TRUNK_LAYER_HOOK=$(CURDIR)/tools/hooks/clock_trunk_layers.tcl \
	TIMER_SETTINGS=$(CURDIR)/tools/hooks/timer_settings.tcl OPENROAD_EXE=$(LAYPNR) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell

# Corner views of the SRAMs, written from the kit's typical views and the memory derates
SRAM_NAMES = $(or $(MACROS),fakeram_256x128 fakeram7_64x28 fakeram7_64x21)
SRAM_VIEW_FILES = $(foreach name,$(SRAM_NAMES),$(FLOW_WORK)/sram_views/$(name)_ss.lib $(FLOW_WORK)/sram_views/$(name)_ff.lib)

# Files that each stage reads, besides the database of the stage before
FLOW_COMMON = flow/config.mk flow/platform.tcl tools/hooks/timer_settings.tcl flow/$(FLOW_TOP).mk $(if $(filter larches_bfe6,$(FLOW_TOP)),flow/larches_bfe6_outline.mk) \
	$(wildcard constraints/*.sdc) flow/sram_views.py $(SRAM_VIEW_FILES)
FLOORPLAN_FILES = $(FLOW_COMMON) flow/floorplan.mk $(addprefix flow/,floorplan.tcl geometry.tcl pins.tcl \
	macro_place.tcl tapcell.tcl pdn.tcl scan_swap.tcl write_def.tcl)
PLACE_FILES = $(FLOW_COMMON) flow/place.mk $(addprefix flow/,spare_cells.tcl scan_stitch.tcl scan_enable.tcl revision_ties.tcl \
	report_placed.tcl placed_image.tcl)
CTS_FILES = $(FLOW_COMMON) flow/cts.mk $(addprefix flow/,clock_tree.tcl clock_nets.tcl post_cts.tcl scan_restitch.tcl \
	scan_stitch.tcl) \
	tools/hooks/clock_trunk_layers.tcl
ROUTE_FILES = $(FLOW_COMMON) flow/cts.mk flow/route.mk $(addprefix flow/,global_route_pre.tcl global_route_post.tcl \
	hold_slacks.tcl clock_nets.tcl) \
	tools/hooks/clock_trunk_layers.tcl
FINAL_FILES = $(FLOW_COMMON) flow/final.mk $(addprefix flow/,layer_rc.tcl report_final.tcl final_image.tcl)
ECO_FILES = $(FINAL_FILES) flow/cts.mk flow/eco.tcl flow/hold_slacks.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)

# DEF beside each saved database, for OpenROAD and signoff --early
define stage_defs
	for stage in $(2); do \
	  STAGE_DB=$(1)/$$stage.odb STAGE_DEF=$(1)/$$stage.def \
	    $(LAYPNR) -exit -no_splash $(CURDIR)/flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/write_def.log; exit 1; }; \
	done
endef

# Final timing of both modes, a picture, and the layout under its base names
define final_outputs
	for mode in func shift; do \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(3) RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl REPORT_MODE=$$mode \
	    REPORT_DB=$(1)/6_final.odb REPORT_SPEF=$(1)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/$(FLOW_TOP)_$$mode.sdc REPORT_FILE=$(FLOW_WORK)/$(2)_timing_$$mode.rpt \
	    run > $(FLOW_WORK)/$(2)_timing_$$mode.log 2>&1 || { tail -20 $(FLOW_WORK)/$(2)_timing_$$mode.log; exit 1; }; \
	  sed -n 3,5p $(FLOW_WORK)/$(2)_timing_$$mode.rpt; \
	done
	cp $(1)/6_final.def $(BASE_DEF)
	cp $(1)/6_final.gds $(BASE_GDS)
	cp $(1)/6_final.v $(BASE_VERILOG)
	cp $(1)/6_final.spef $(BASE_SPEF)
	$(ORFS) OPENROAD_EXE=$(OPENROAD) TIMER_SETTINGS= RUN_SCRIPT=$(CURDIR)/flow/final_image.tcl \
	  LAYOUT_DEF=$(BASE_DEF) LAYOUT_IMAGE=$(BASE_IMAGE) QT_QPA_PLATFORM=offscreen \
	  run > $(FLOW_WORK)/final_image.log 2>&1
endef

.PHONY: floorplan place cts route final eco check-floorplan floorplan-check clean-flow

floorplan: $(FLOW_WORK)/floorplan.def

place: $(PLACED_DEF) $(PLACED_NETLIST)

cts: $(CTS_DEF)

route: $(ROUTED_DEF)

final: $(FLOW_WORK)/final.done

eco: $(FLOW_WORK)/eco.done

# Stamps
$(STAMPS)/netlist.sha256: $(FLOW_NETLIST) FORCE
	$(call stamp,$(FLOW_NETLIST) $(FLOW_SDC),)

$(STAMPS)/floorplan.sha256: $(FLOW_RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(FLOW_RESULTS)/1_2_yosys.v $(FLOORPLAN_FILES),$(LAYPNR_VERSION) $(PLACE_THREADS))

$(STAMPS)/place.sha256: $(FLOW_WORK)/floorplan.def FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb $(PLACE_FILES),$(LAYPNR_VERSION) $(PLACE_THREADS))

$(STAMPS)/cts.sha256: $(PLACED_DEF) FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb $(CTS_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS))

$(STAMPS)/route.sha256: $(CTS_DEF) FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(ROUTE_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS))

$(STAMPS)/final.sha256: $(ROUTED_DEF) FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route.odb $(FINAL_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS))

$(STAMPS)/eco.sha256: $(FLOW_WORK)/final.done FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(ECO_FILES),$(LAYPNR_VERSION) $(ROUTE_THREADS))

SRAM_DERATES = constraints/$(FLOW_TOP)_sram_derates.sdc

$(SRAM_VIEW_FILES) &: flow/sram_views.py $(SRAM_DERATES)
	python3 flow/sram_views.py --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --derates $(SRAM_DERATES) --out $(FLOW_WORK)/sram_views $(SRAM_NAMES)
	touch $(SRAM_VIEW_FILES)

$(addprefix $(STAMPS)/,floorplan.sha256 place.sha256 cts.sha256 route.sha256 final.sha256 eco.sha256): \
  $(SRAM_VIEW_FILES)

# Netlist and floorplan
# The constraints are read where they stand, so that their own source lines find their neighbours.
$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sha256
	mkdir -p $(FLOW_RESULTS)
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

$(FLOW_WORK)/floorplan.def: $(STAMPS)/floorplan.sha256
	$(ORFS) NUM_CORES=$(PLACE_THREADS) do-1_synth do-floorplan
	@if grep -E 'not found|does nothing' $(FLOW_LOGS)/1_synth.log; then \
	  echo "A constraint matches nothing" >&2; exit 1; fi
	$(call stage_defs,$(FLOW_RESULTS),$(FLOORPLAN_STAGES))
	cp $(FLOW_RESULTS)/2_4_floorplan_pdn.def $@

# Placement
$(PLACED_DEF): $(STAMPS)/place.sha256
	$(ORFS) NUM_CORES=$(PLACE_THREADS) do-place
	$(call stage_defs,$(FLOW_RESULTS),$(PLACE_STAGES))
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_DEF=$@ STAGE_NETLIST=$(PLACED_NETLIST) \
	  $(LAYPNR) -exit -no_splash $(CURDIR)/flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	$(ORFS) NUM_CORES=$(PLACE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  TIMING_REPORT=$(FLOW_WORK)/placed_timing.rpt run > $(FLOW_WORK)/report_placed.log 2>&1 \
	  || { grep -E 'Placement gate|ERROR' $(FLOW_WORK)/report_placed.log; exit 1; }
	head -1 $(FLOW_WORK)/placed_timing.rpt
	$(ORFS) OPENROAD_EXE=$(OPENROAD) TIMER_SETTINGS= RUN_SCRIPT=$(CURDIR)/flow/placed_image.tcl \
	  LAYOUT_DEF=$@ LAYOUT_IMAGE=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  run > $(FLOW_WORK)/placed_image.log 2>&1

$(PLACED_NETLIST): $(PLACED_DEF)

# Clock tree and its repairs
$(CTS_DEF): $(STAMPS)/cts.sha256
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-cts
	$(call stage_defs,$(FLOW_RESULTS),4_1_cts)
	cp $(FLOW_RESULTS)/4_1_cts.def $@
	-grep -E 'Clock trunk|SRAM clock|CTS-0901|CTS-0928|worst slack' $(FLOW_LOGS)/4_1_cts.log

# Global route with its repairs, detailed route and filler cells
$(ROUTED_DEF): $(STAMPS)/route.sha256
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-route
	$(call stage_defs,$(FLOW_RESULTS),$(ROUTE_STAGES))
	cp $(FLOW_RESULTS)/5_3_fillcell.def $@
	-grep -iE 'overflow' $(FLOW_LOGS)/5_1_grt.log | tail -3
	-grep -iE 'violations' $(FLOW_LOGS)/5_2_route.log | tail -2

# Extraction, final report and GDS
$(FLOW_WORK)/final.done: $(STAMPS)/final.sha256
	rm -f $@
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-finish
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-gds
	$(call final_outputs,$(FLOW_RESULTS),final,)
	date > $@

# ECO on the routed layout, which always runs as a stage, and its own final report and GDS
$(FLOW_WORK)/eco.done: $(STAMPS)/eco.sha256
	rm -f $@
	rm -rf $(ECO_RESULTS)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) run > $(FLOW_WORK)/eco.log 2>&1 \
	  || { tail -30 $(FLOW_WORK)/eco.log; exit 1; }
	grep -E '^ECO' $(FLOW_WORK)/eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco do-6_report
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco do-gds
	$(call final_outputs,$(ECO_RESULTS),eco,FLOW_VARIANT=eco)
	date > $@

check-floorplan: $(if $(CHECK_DEF),,$(PLACED_DEF))
	$(ORFS) OPENROAD_EXE=$(OPENROAD) TIMER_SETTINGS= RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  CHECK_NETLIST=$(abspath $(FLOW_NETLIST)) CHECK_DEF=$(abspath $(or $(CHECK_DEF),$(PLACED_DEF))) run

floorplan-check: check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)
