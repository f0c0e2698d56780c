# Check scripts for the targets that sign-off does not measure (simulator command lines in tools/checks.mk)

CHECKS_BUILD := $(BUILD)/checks

# Levels
# larches_bfe6 is one instance of larches_bfe, u_bfe, so its register and macro paths carry that prefix. The
# testbenches instantiate the level's own top, which reaches larches_bfe at CHECKS_CORE.
CHECKS_PREFIX_larches_bfe :=
CHECKS_PREFIX_larches_bfe6 := u_bfe.
ifeq ($(filter $(TOP),larches_bfe larches_bfe6),)
$(error checks/checks.mk knows no instance prefix for $(TOP))
endif
CHECKS_PREFIX := $(CHECKS_PREFIX_$(TOP))
CHECKS_CORE := dut$(if $(CHECKS_PREFIX),.$(CHECKS_PREFIX:.=))
CHECKS_MACROS = CHECK_TOP=$(TOP)

CHECKS_FLOW := $(or $(FLOW_WORK),$(abspath $(BUILD)/flow))

# Inputs
# The final layout once it exists, else the placed one. Any of these can be given on the command line,
# such as the database after clock tree synthesis, written as DEF, for CHECKS_DEF.
CHECKS_DEF ?= $(firstword $(wildcard $(CHECKS_FLOW)/final.def) $(CHECKS_FLOW)/placed.def)
CHECKS_NETLIST ?= $(firstword $(wildcard $(CHECKS_FLOW)/final.v) $(CHECKS_FLOW)/placed.v)
CHECKS_SPEF ?=
CHECKS_SDC ?= $(FUNC_SDC)
# The chain lengths come from the clock tree stage's restitching.
CHECKS_SCAN_REPORT ?= $(CHECKS_FLOW)/logs/asap7/$(TOP)/base/4_1_cts.log
CHECKS_RTL ?= $(RTL_FILES)
CHECKS_SCHEDULER_RTL ?= rtl/bfe_scheduler.sv
SCAN_CHAINS := 16

.PHONY: checks check-scan-shift check-x-reset check-x-reset-netlist check-scheduler check-slvt check-clock-tree \
  check-fanout check-slack-spread check-faults check-derates check-derates-faults derates

checks: check-scan-shift check-x-reset check-x-reset-netlist check-scheduler check-slvt check-clock-tree check-fanout \
  check-slack-spread

# The pins, outline and macro places frozen since release 1.3 are larches_bfe's alone, so their checks refuse the other
# levels.
larches_bfe_only = $(if $(filter larches_bfe,$(TOP)),,\
  @echo "$(1): FAIL $(TOP) has no pins, outline or macro places frozen by an earlier release"; exit 1)

# A run passes only with exit status 0 and a PASS line under its own key. A third argument names the log where
# two runs share a key.
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@status=0; { $(2); } > $(CHECKS_BUILD)/$(or $(3),$(1)).log 2>&1 || status=$$?; \
	line=$$(grep -E '^$(1): (PASS|FAIL) ' $(CHECKS_BUILD)/$(or $(3),$(1)).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$${line#$(1): PASS }" != "$$line" ]; then \
	  echo "$$line"; \
	else \
	  echo "$${line:-$(1): FAIL no verdict} [exit $$status, log $(CHECKS_BUILD)/$(or $(3),$(1)).log]"; exit 1; \
	fi
endef

# Layout checks
# OpenROAD runs through the flow's own make, which gives it the platform's LEF and Liberty files.
CHECKS_OPENROAD = $(MAKE) --no-print-directory -C $(CHECKS_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CHECKS_BUILD))/flow FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) CHECK_DEF=$(abspath $(CHECKS_DEF)) \
  CHECK_SDC=$(abspath $(CHECKS_SDC)) CHECK_SPEF=$(if $(CHECKS_SPEF),$(abspath $(CHECKS_SPEF))) \
  FAULT_DEF=$(abspath $(FAULT_DEF)) CHECK_PREFIX=$(CHECKS_PREFIX)

layout_check = $(call run_check,$(1),$(CHECKS_OPENROAD) RUN_SCRIPT=$(CURDIR)/checks/$(1).tcl RUN_LOG_NAME_STEM=$(1) run)

check-slvt:
	$(call layout_check,slvt_share)

check-clock-tree:
	$(call layout_check,clock_tree)

check-fanout:
	$(call layout_check,broadcast_fanout)

check-slack-spread:
	$(call layout_check,stage_slack_spread)

# Memory derates
# The committed derates must be at least as pessimistic as the ratios measured at this layout's operating points,
# which are read at the typical corner from the hand-off parasitics.
DERATES_SDC ?= constraints/$(TOP)_sram_derates.sdc
DERATES_SPEF ?= $(BUILD)/handoff/spef/$(TOP)_tt.spef
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

OPERATING_POINTS = test -f $(DERATES_SPEF) || { echo "corner_derates: FAIL no parasitics at $(DERATES_SPEF) before make handoff"; \
  exit 1; }; mkdir -p $(CHECKS_BUILD) && $(CHECKS_OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/operating_points.tcl \
  RUN_LOG_NAME_STEM=operating_points TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  CHECK_SPEF=$(abspath $(DERATES_SPEF)) POINTS_OUT=$(abspath $(CHECKS_BUILD))/operating_points.tsv run

check-derates:
	$(call run_check,corner_derates,$(OPERATING_POINTS) && \
	  python3 flow/corner_ratios.py $(CHECKS_BUILD)/operating_points.tsv --liberty $(KIT_LIBERTY) \
	    --report $(CHECKS_BUILD)/corner_ratios.txt --compare $(DERATES_SDC))

# The comparison on a copy of the table with the SS late derate eased to the bare 10%, on the points just measured
check-derates-faults:
	@test -f $(CHECKS_BUILD)/operating_points.tsv || { echo "corner_derates: no operating points, run make check-derates"; exit 1; }
	mkdir -p $(FAULTS)
	sed 's/^\(  SS {late\) [0-9.]*/\1 1.10/' $(DERATES_SDC) > $(FAULTS)/sram_derates.sdc
	! cmp -s $(DERATES_SDC) $(FAULTS)/sram_derates.sdc
	@if python3 flow/corner_ratios.py $(CHECKS_BUILD)/operating_points.tsv --liberty $(KIT_LIBERTY) \
	    --compare $(FAULTS)/sram_derates.sdc > $(FAULTS)/corner_derates.log 2>&1; then \
	  echo "corner_derates: fault not caught, see $(FAULTS)/corner_derates.log"; exit 1; \
	fi
	@grep -q '^corner_derates: FAIL SS late 1.10 below measured' $(FAULTS)/corner_derates.log \
	  || { echo "corner_derates: no verdict naming SS late"; exit 1; }
	@echo "corner_derates caught the fault: $$(grep '^corner_derates: FAIL' $(FAULTS)/corner_derates.log)"

# The derates written afresh from the current layout, for a deliberate update of the committed table
derates:
	$(OPERATING_POINTS) > $(CHECKS_BUILD)/operating_points.log 2>&1 || { tail -5 $(CHECKS_BUILD)/operating_points.log; exit 1; }
	python3 flow/corner_ratios.py $(CHECKS_BUILD)/operating_points.tsv --liberty $(KIT_LIBERTY) \
	  --write $(DERATES_SDC) --widen --source "$(DERATES_SOURCE)"

# Simulations
# Cell models are written from the kit's Liberty for the cells that the netlist uses. The macros keep their own models.
CELL_LIBERTY = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*))
MACRO_MODELS = $(wildcard sim/fakeram*.sv)
require_simulation = $(if $(1),,$(error tools/checks.mk gives no simulator command line))

check-scan-shift:
	$(call require_simulation,$(SCAN_SHIFT_SIMULATION))
	$(call run_check,scan_shift,\
	  python3 checks/scan_chains.py $(CHECKS_NETLIST) --chains $(SCAN_CHAINS) --report $(CHECKS_SCAN_REPORT) \
	    --plusargs $(CHECKS_BUILD)/scan_chains.f && \
	  python3 checks/cell_models.py $(CHECKS_NETLIST) $(CHECKS_BUILD)/cell_models.v $(CELL_LIBERTY) --models $(MACRO_MODELS) && \
	  $(SCAN_SHIFT_SIMULATION) checks/scan_shift_tb.sv $(CHECKS_BUILD)/cell_models.v $(MACRO_MODELS) $(CHECKS_NETLIST) \
	    -f $(or $(SCAN_SHIFT_PLUSARGS),$(CHECKS_BUILD)/scan_chains.f))

# The reset run watches the same signals in the RTL and in the final netlist, each from a list of its own.
X_RESET_RTL_DIR = $(abspath $(CHECKS_BUILD))/x_reset_rtl
X_RESET_NETLIST_DIR = $(abspath $(CHECKS_BUILD))/x_reset_netlist

check-x-reset:
	$(call require_simulation,$(X_RESET_SIMULATION))
	@mkdir -p $(X_RESET_RTL_DIR)
	$(call run_check,x_after_reset,\
	  python3 checks/x_reset_watch.py $(X_RESET_RTL_DIR)/x_reset_watch.svh --top $(TOP) --core $(CHECKS_CORE) && \
	  $(call X_RESET_SIMULATION,$(X_RESET_RTL_DIR)) checks/x_reset_tb.sv $(CHECKS_RTL) $(MODEL_FILES))

check-x-reset-netlist:
	$(call require_simulation,$(X_RESET_NETLIST_SIMULATION))
	@mkdir -p $(X_RESET_NETLIST_DIR)
	$(call run_check,x_after_reset,\
	  python3 checks/x_reset_watch.py $(X_RESET_NETLIST_DIR)/x_reset_watch.svh --top $(TOP) --netlist $(CHECKS_NETLIST) \
	    --prefix '$(CHECKS_PREFIX)' && \
	  python3 checks/cell_models.py $(CHECKS_NETLIST) $(X_RESET_NETLIST_DIR)/cell_models.v $(CELL_LIBERTY) \
	    --models $(MACRO_MODELS) && \
	  $(call X_RESET_NETLIST_SIMULATION,$(X_RESET_NETLIST_DIR)) checks/x_reset_tb.sv \
	    $(X_RESET_NETLIST_DIR)/cell_models.v $(MACRO_MODELS) $(CHECKS_NETLIST),x_after_reset_netlist)

check-scheduler:
	$(call require_simulation,$(SCHEDULER_SIMULATION))
	$(call run_check,scheduler_unit,$(SCHEDULER_SIMULATION) checks/scheduler_tb.sv $(CHECKS_SCHEDULER_RTL) \
	  rtl/bfe_sram_64x28.sv sim/fakeram7_64x28.sv)

# Lane count
# Elaboration must stop at any lane count but 6 and 8, with a message that names the supported counts. Seven is the
# planted case, and 6 and 8 must elaborate.
LANE_COUNT_SOURCES = $(MODEL_FILES) $(filter-out rtl/larches_bfe6.sv,$(wildcard rtl/*.sv))

.PHONY: check-lane-count
check-lane-count:
	$(call run_check,lane_count,checks/lane_count.sh $(LANE_COUNT_SOURCES))

# Planted faults
# Each check runs once more on a scratch copy of its input with a fault planted, and must fail with its own
# verdict. The clock tree check is given the placed layout, which has no tree.
FAULTS := $(abspath $(CHECKS_BUILD))/faults
FAULT_RTL = $(patsubst rtl/%,$(FAULTS)/rtl/%,$(RTL_FILES))
# The netlist writes a scan flop's QN ahead of its D, which the planted fault relies on.
HELD_FLOP = $(subst .,\.,$(CHECKS_PREFIX))u_sequencer\.send_count_q\[0\]
SPARE_FAULT_NETLIST = $(FAULTS)/spare_si.v
SPARE_CLOCK_FAULT_NETLIST = $(FAULTS)/spare_clock.v

# A fourth argument names the fault's folder and log where a target has more than one fault
define expect_failure
	@if $(MAKE) --no-print-directory $(1) CHECKS_BUILD=$(FAULTS)/$(or $(4),$(1)) $(2) > $(FAULTS)/$(or $(4),$(1)).log 2>&1; then \
	  echo "$(1): fault not caught, see $(FAULTS)/$(or $(4),$(1)).log"; exit 1; \
	fi
	@grep -q -E '^[a-z_]+: FAIL .*$(3)' $(FAULTS)/$(or $(4),$(1)).log || { echo "$(1): no verdict naming '$(3)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^[a-z_]+: FAIL' $(FAULTS)/$(or $(4),$(1)).log | tail -1)"
endef

check-faults:
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)/rtl

	$(MAKE) --no-print-directory check-scan-faults

	@echo "x_after_reset: the sequencer's send count loses its reset"
	cp $(RTL_FILES) $(FAULTS)/rtl/
	sed -i "/send_count_q <= '0;/d" $(FAULTS)/rtl/bfe_sequencer.sv
	! cmp -s rtl/bfe_sequencer.sv $(FAULTS)/rtl/bfe_sequencer.sv
	$(call expect_failure,check-x-reset,CHECKS_RTL="$(FAULT_RTL)",unknown)

	@echo "x_after_reset: the netlist's first send count flop takes its own output as D, so it never leaves X"
	perl -0pe 's/(\\$(HELD_FLOP)\S* +\((?:(?!\);).)*?\.QN\(([^()]*)\)(?:(?!\);).)*?\.D\()[^()]*\)/$$1$$2)/s' \
	  $(CHECKS_NETLIST) > $(FAULTS)/held_count.v
	! cmp -s $(CHECKS_NETLIST) $(FAULTS)/held_count.v
	$(call expect_failure,check-x-reset-netlist,CHECKS_NETLIST=$(FAULTS)/held_count.v,unknown,x_reset_netlist)

	@echo "scheduler_unit: the frame length compare of a head returning from the queue loses its bit 10 term"
	mkdir -p $(FAULTS)/scheduler
	sed '/decide(ram_read_data\[10:0\]/{n;s/frame_syms/frame_syms \& {11{ram_read_data[10] | ~frame_syms[10]}}/;}' \
	  rtl/bfe_scheduler.sv > $(FAULTS)/scheduler/bfe_scheduler.sv
	! cmp -s rtl/bfe_scheduler.sv $(FAULTS)/scheduler/bfe_scheduler.sv
	$(call expect_failure,check-scheduler,CHECKS_SCHEDULER_RTL=$(FAULTS)/scheduler/bfe_scheduler.sv,frame_2047_bit10)

	@echo "slvt_share: every LVT and RVT cell swapped for its SLVT twin"
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(CHECKS_DEF) > $(FAULTS)/slvt.def
	$(call expect_failure,check-slvt,CHECKS_DEF=$(FAULTS)/slvt.def,SLVT)

	@echo "clock_tree: the placed layout, before any tree is built"
	$(call expect_failure,check-clock-tree,CHECKS_DEF=$(CHECKS_FLOW)/placed.def,no clock tree)

	@echo "broadcast_fanout: forty more loads moved onto a trunk register"
	mkdir -p $(FAULTS)/plant
	$(MAKE) --no-print-directory CHECKS_BUILD=$(FAULTS)/plant FAULT_DEF=$(FAULTS)/fanout.def plant-fanout \
	  > $(FAULTS)/plant.log 2>&1 || { tail -5 $(FAULTS)/plant.log; exit 1; }
	$(call expect_failure,check-fanout,CHECKS_DEF=$(FAULTS)/fanout.def,loads at $(CHECKS_PREFIX)u_lane_array.trunk_sample_q)

	@echo "stage_slack_spread: the acc stage held to 400 ps by an added constraint"
	{ echo "source $(abspath $(CHECKS_SDC))"; \
	  echo "set_max_delay 400 -to [get_pins -hierarchical {$(CHECKS_PREFIX)u_lane_array.g_lane*.u_lane.acc_*/D}]"; } > $(FAULTS)/acc.sdc
	$(call expect_failure,check-slack-spread,CHECKS_SDC=$(FAULTS)/acc.sdc,spread)

	$(MAKE) --no-print-directory check-floorplan-faults
	@echo "every planted fault was caught"

# Scan faults
# Three copies of the inputs fail in the trace of the netlist, and one in the simulation itself.
.PHONY: check-scan-faults
check-scan-faults:
	mkdir -p $(FAULTS)

	@echo "scan_shift: chains 3 and 4 reported one flop longer and one shorter than stitched"
	awk '/^Scan chain +3:/ {$$4 = $$4 + 1} /^Scan chain +4:/ {$$4 = $$4 - 1} {print}' \
	  $(CHECKS_SCAN_REPORT) > $(FAULTS)/scan_report.log
	$(call expect_failure,check-scan-shift,CHECKS_SCAN_REPORT=$(FAULTS)/scan_report.log,chain 3 has [0-9]+ flops .* report gives)

	@echo "scan_shift: the first spare flop's SI moved onto scan_in[0]"
	awk '!done && /^ *SDF[A-Za-z0-9_]+ spare_c[0-9]+_dff / {spare = 1} \
	  spare && sub(/\.SI\(spare_c[0-9]+_lo_b\)/, ".SI(scan_in[0])") {spare = 0; done = 1} {print}' \
	  $(CHECKS_NETLIST) > $(SPARE_FAULT_NETLIST)
	! cmp -s $(CHECKS_NETLIST) $(SPARE_FAULT_NETLIST)
	$(call expect_failure,check-scan-shift,CHECKS_NETLIST=$(SPARE_FAULT_NETLIST),chain 0 from scan_in\[0\] reaches .*spare_c[0-9]+_dff,spare_si)

	@echo "scan_shift: the first spare flop's CLK moved onto a leaf clock net, with SE and SI left tied"
	leaf=$$(grep -m1 -o -E '\.CLK\(clknet_leaf_[A-Za-z0-9_]+' $(CHECKS_NETLIST) | cut -c6-); test -n "$$leaf"; \
	awk -v leaf=$$leaf '!done && /^ *SDF[A-Za-z0-9_]+ spare_c[0-9]+_dff \(\.CLK\(spare_c[0-9]+_lo_b\)/ { \
	  sub(/\.CLK\(spare_c[0-9]+_lo_b\)/, ".CLK(" leaf ")"); done = 1} {print}' \
	  $(CHECKS_NETLIST) > $(SPARE_CLOCK_FAULT_NETLIST)
	! cmp -s $(CHECKS_NETLIST) $(SPARE_CLOCK_FAULT_NETLIST)
	$(call expect_failure,check-scan-shift,CHECKS_NETLIST=$(SPARE_CLOCK_FAULT_NETLIST),used spare flop spare_c[0-9]+_dff .CLK off its tie nets. is on no chain,spare_clock)

	@echo "scan_shift: the simulator given the wrong parity for chain 3"
	python3 checks/scan_chains.py $(CHECKS_NETLIST) --chains $(SCAN_CHAINS) --plusargs $(FAULTS)/scan_chains.f \
	  > $(FAULTS)/scan_chains.log
	awk -F= '$$1 == "+parity3" {$$0 = $$1 "=" (1 - $$2)} {print}' $(FAULTS)/scan_chains.f > $(FAULTS)/scan_parity.f
	! cmp -s $(FAULTS)/scan_chains.f $(FAULTS)/scan_parity.f
	$(call expect_failure,check-scan-shift,SCAN_SHIFT_PLUSARGS=$(FAULTS)/scan_parity.f,15 of 16,scan_parity)

.PHONY: plant-fanout
plant-fanout:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) RUN_SCRIPT=$(CURDIR)/checks/plant_fanout.tcl RUN_LOG_NAME_STEM=plant_fanout run

# Floorplan faults
# The floorplan check runs in the layout flow, each time in its own FLOW_WORK folder. It must pass on an unchanged
# copy of its input first, so that every failure after that comes from the planted fault.
FLOORPLAN_FAULTS = $(FAULTS)/floorplan
FLOORPLAN_FAULT_INPUT ?= $(CHECKS_FLOW)/placed.def

SPLIT_BANKS := $(filter larches_bfe6,$(TOP))

# Straps are taken off the narrowest macro at larches_bfe and off a fakeram7_256x32 at larches_bfe6
STRAP_FAULT_MACRO_larches_bfe := fakeram7_64x21
STRAP_FAULT_MACRO_larches_bfe6 := fakeram7_256x32

check_floorplan_on = mkdir -p $(FLOORPLAN_FAULTS)/$(1) && $(MAKE) --no-print-directory check-floorplan \
  FLOW_WORK=$(FLOORPLAN_FAULTS)/$(1) CHECK_DEF=$(2) > $(FLOORPLAN_FAULTS)/$(1).log 2>&1

define expect_floorplan_failure
	python3 checks/plant_floorplan.py $(1) $(FLOORPLAN_FAULT_INPUT) $(FLOORPLAN_FAULTS)/$(1).def \
	  --lef-dir $(KIT_LEF) --macro $(STRAP_FAULT_MACRO_$(TOP))
	@if $(call check_floorplan_on,$(1),$(FLOORPLAN_FAULTS)/$(1).def); then \
	  echo "floorplan: fault $(1) not caught, see $(FLOORPLAN_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^floorplan: FAIL .*$(2)' $(FLOORPLAN_FAULTS)/$(1).log \
	  || { echo "floorplan: no verdict naming '$(2)' for $(1), see $(FLOORPLAN_FAULTS)/$(1).log"; exit 1; }
	@echo "floorplan caught $(1): $$(grep -E '^floorplan: FAIL' $(FLOORPLAN_FAULTS)/$(1).log)"
endef

.PHONY: check-floorplan-faults
check-floorplan-faults:
	rm -rf $(FLOORPLAN_FAULTS)
	mkdir -p $(FLOORPLAN_FAULTS)
	$(call check_floorplan_on,unchanged,$(FLOORPLAN_FAULT_INPUT)) \
	  || { grep -E '^floorplan: ' $(FLOORPLAN_FAULTS)/unchanged.log; exit 1; }
	@echo "floorplan on the unchanged layout: $$(grep -E '^floorplan: ' $(FLOORPLAN_FAULTS)/unchanged.log)"

	$(call expect_floorplan_failure,bank-r0,u_bank\.u_[a-z]+ R0. west of the array wants MY)
	$(if $(SPLIT_BANKS),$(call expect_floorplan_failure,halves-swapped,west low halves in the outer column))
	$(call expect_floorplan_failure,donor-east,donor_rx_valid \(east\))
	$(call expect_floorplan_failure,signal-m8,no signal wire above M7 frame_strobe M8)
	$(call expect_floorplan_failure,chain-domains,one domain \((clk fabric_clk|fabric_clk clk)\))
	$(call expect_floorplan_failure,wider-die,die [0-9. x]+ um at [0-9. ]+. frozen)
	$(call expect_floorplan_failure,strap-gap,u_(macro|high) .fakeram7_[0-9x]+. [0-9.]+ um wide. crossed by [01] VDD)
	@echo "the floorplan check caught every planted fault"

# Testbench faults
# The runs of the bench's timed and added checks pass on the RTL, and each fails on a copy of the RTL with one
# fault planted, naming what it caught. The status fault gives FRAME_PARITY and SATURATION one cycle late
# together, which a capture cycle anchored on the parity's own change would not see.
BENCH_FAULTS := $(abspath $(CHECKS_BUILD))/bench_faults
BENCH_TOP = $(call json_list,[d["bench"]["top"]])
BENCH_DEFINES = $(call json_list,d["bench"].get("defines"))
BENCH_TIMESCALE = $(call json_list,[d["bench"]["timescale"]])
BENCH_PERIOD = $(call json_list,[str(d["clocks"][0]["period_ns"])])
BENCH_FAULT_RUNS := saturation ssb boundary resets first_strobe link_reset

# $(1) folder of the RTL, $(2) run
bench_on = $(BENCH_SIMULATION) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) +test=$(2) \
  +period_ns=$(BENCH_PERIOD)

define bench_pass
	@$(call bench_on,rtl,$(1)) > $(BENCH_FAULTS)/$(1).log 2>&1 && grep -qx 'BENCH PASS' $(BENCH_FAULTS)/$(1).log \
	  && ! grep -q 'BENCH FAIL' $(BENCH_FAULTS)/$(1).log || { echo "bench: run $(1) fails on the RTL, see $(BENCH_FAULTS)/$(1).log"; exit 1; }
	@echo "bench: run $(1) passes on the RTL"

endef

# $(1) fault, $(2) file, $(3) sed script, $(4) run, $(5) part of the first failure
define bench_failure
	rm -rf $(BENCH_FAULTS)/$(1)
	mkdir -p $(BENCH_FAULTS)/$(1)
	cp $(RTL_FILES) $(BENCH_FAULTS)/$(1)/
	sed -i $(3) $(BENCH_FAULTS)/$(1)/$(2)
	! cmp -s rtl/$(2) $(BENCH_FAULTS)/$(1)/$(2)
	@if $(call bench_on,$(BENCH_FAULTS)/$(1),$(4)) > $(BENCH_FAULTS)/$(1).log 2>&1 \
	  && ! grep -q 'BENCH FAIL' $(BENCH_FAULTS)/$(1).log; then \
	  echo "bench: fault $(1) not caught by run $(4), see $(BENCH_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^BENCH FAIL $(4): .*($(5))' $(BENCH_FAULTS)/$(1).log \
	  || { echo "bench: fault $(1) failed run $(4) without naming '$(5)', see $(BENCH_FAULTS)/$(1).log"; exit 1; }
	@echo "bench caught $(1): $$(grep -m1 -E '^BENCH FAIL' $(BENCH_FAULTS)/$(1).log)"
endef

# Planted faults, one sed script each
STATUS_LATE_SED = -e 's/^  logic \[5:0\] sticky_q;/&\n  logic frame_parity_q;\n  logic saturation_q;\n\n  always_ff @(posedge clk) begin\n    frame_parity_q <= frame_parity;\n    saturation_q <= saturation;\n  end/' \
  -e 's/assign events = {saturation,/assign events = {saturation_q,/' -e 's/frame_parity, locked};/frame_parity_q, locked};/'
REQUEST_PRELOAD_SED = 's/assign load = ~empty & (~read_valid_q | read_ready);/assign load = ~empty \& read_ready;/'
CLEAR_IN_UPDATE_SED = 's/end else if (update_stage\[4\] & ~cleared) begin/end else if (update_stage[4]) begin/'
HEAD_RECHECK_SED = 's/if (symbol_start | symbol_start_q | pop | read_returning_q) begin/if (symbol_start | ~symbol_start_q | pop | read_returning_q) begin/'
FIRST_HEAD_ONLY_SED = -e 's/^  logic        boundary_restart_q;/&\n  logic        boundary_first_q;\n  logic        locked_before_q;\n\n  always_ff @(posedge clk) begin\n    locked_before_q <= ~reset \& locked;\n  end/' \
  -e 's/if (drop) begin/if (drop \& (sweep_q | ~boundary_first_q)) begin/' \
  -e 's/boundary_restart_q <= unexpected;/boundary_restart_q <= unexpected \& locked_before_q;\n      boundary_first_q <= unexpected \& ~locked_before_q;/'
LINK_RESET_PASSED_SED = -e 's/^  assign request_read_reset = clk_link_reset | ~&fabric_running_seen;/  logic fabric_link_reset_q;\n  logic fabric_reset_seen;\n  logic fabric_reset_passed_q;\n\n  always_ff @(posedge fabric_clk) begin\n    fabric_link_reset_q <= fabric_link_reset;\n  end\n\n  bfe_sync \#(.WIDTH(1), .STAGES(3)) u_fabric_reset_sync (\n    .clk      (clk),\n    .async_in (fabric_link_reset_q),\n    .sync_out (fabric_reset_seen)\n  );\n\n  always_ff @(posedge clk) begin\n    fabric_reset_passed_q <= fabric_reset_seen | (fabric_reset_passed_q \& ~clk_link_reset);\n  end\n\n  assign request_read_reset = clk_link_reset | fabric_reset_seen | ~fabric_reset_passed_q;/'
CLK_BYPASS_SED = '/u_clk_compute/,/);/s/\.test_mode     (test_mode)/.test_mode     (1'"'"'b0)/'

.PHONY: check-bench-faults
check-bench-faults:
	$(call require_simulation,$(BENCH_SIMULATION))
	rm -rf $(BENCH_FAULTS)
	mkdir -p $(BENCH_FAULTS)
	$(foreach run,$(BENCH_FAULT_RUNS),$(call bench_pass,$(run)))

	@echo "saturation: FRAME_PARITY and SATURATION one cycle late in the status word"
	$(call bench_failure,status_late,bfe_status.sv,$(STATUS_LATE_SED),saturation,capture 1 cycles after an expected strobe: old parity)
	grep -q 'frame_parity_q, locked}' $(BENCH_FAULTS)/status_late/bfe_status.sv
	grep -q 'events = {saturation_q,' $(BENCH_FAULTS)/status_late/bfe_status.sv

	@echo "saturation: the request FIFO loads its output register only when the decoder is ready"
	$(call bench_failure,request_preload,bfe_async_fifo.sv,$(REQUEST_PRELOAD_SED),saturation,queued capture)

	@echo "ssb: a clear inside the update of a closing window is lost"
	$(call bench_failure,clear_in_update,bfe_ssb_average.sv,$(CLEAR_IN_UPDATE_SED),ssb,SSB_CLEAR 0 cycles before the closing cycle)

	@echo "boundary: the scheduler checks the queue head again in every cycle"
	$(call bench_failure,head_recheck,bfe_scheduler.sv,$(HEAD_RECHECK_SED),boundary,FRAME_SYMS lowered below the waiting head)

	@echo "first_strobe: the first strobe after reset examines the head alone"
	$(call bench_failure,first_head_only,bfe_scheduler.sv,$(FIRST_HEAD_ONLY_SED),first_strobe,tx mismatch: expected access_tx valid 1)

	@echo "link_reset: the request FIFO's read side waits for the fabric link reset to be seen to come and go"
	$(call bench_failure,link_reset_passed,bfe_control.sv,$(LINK_RESET_PASSED_SED),link_reset,response to a request taken as the fabric reset reached the logic)

	@echo "resets: the clk side of the compute reset keeps its synchronizer in test mode"
	$(call bench_failure,clk_bypass,bfe_resets.sv,$(CLK_BYPASS_SED),resets,release in test mode|no response to request)
	@echo "every planted bench fault was caught"
