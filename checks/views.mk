# Agreement of the hand-off views with each other and with the final layout's timing

VIEWS_DIR ?= $(BUILD)/handoff
VIEWS_BUILD ?= $(abspath $(BUILD))/checks/views
VIEWS_LOG ?= $(VIEWS_BUILD)/handoff_views.log
VIEWS_LEF ?= $(VIEWS_DIR)/lef/$(TOP).lef
VIEWS_NETLIST ?= $(VIEWS_DIR)/netlist/$(TOP).v
VIEWS_SUPPLY_NETLIST ?= $(VIEWS_DIR)/netlist/$(TOP)_supply.v
VIEWS_STANDALONE_SDC ?= $(VIEWS_DIR)/sdc/$(TOP)_func_ss.sdc
VIEWS_LIB_SS ?= $(VIEWS_DIR)/lib/$(TOP)_ss.lib
VIEWS_LIB_FF ?= $(VIEWS_DIR)/lib/$(TOP)_ff.lib
VIEWS_LIB_TT ?= $(VIEWS_DIR)/lib/$(TOP)_tt.lib
VIEWS_DEF ?= $(or $(FINAL_DEF),$(BUILD)/flow/final.def)
VIEWS_TOLERANCE := 3
VIEWS_SCAN_CHAINS ?= $(VIEWS_DIR)/scan/$(TOP)_chains.txt
VIEWS_MANIFEST ?= $(VIEWS_DIR)/manifest.sha256
VIEWS_FINAL_NETLIST ?= $(dir $(VIEWS_DEF))final.v
VIEWS_FINAL_GDS ?= $(dir $(VIEWS_DEF))final.gds

# Pins and size of the release whose base layers are made, which a metal-only release must keep. larches_bfe6 has
# no such release.
VIEWS_FROZEN_PINS_larches_bfe := checks/larches_bfe_r13_pins.txt
VIEWS_FROZEN_PINS := $(VIEWS_FROZEN_PINS_$(TOP))

.PHONY: check-views check-views-faults frozen-pins

# Ports without figures
# Every other signal port is a data port, whose setup and hold or clock-to-output figures are compared at each clock.
# These are held only to having an arc in the model exactly where the layout has a path.
VIEWS_CLOCK_PORTS := clk fabric_clk
VIEWS_HELD_PORTS := test_mode scan_en
VIEWS_RESET_PORTS := rst_n fabric_rst_n

# Layout timing
# The functional constraints without their driving cell, as the views were written, and one OpenROAD session a corner,
# two and a half to three minutes each. The typical corner is not one of the flow's, so its Liberty list is named here.
VIEWS_TIMING_SDC = $(VIEWS_BUILD)/sdc/$(notdir $(FUNC_SDC))
VIEWS_OPENROAD = $(MAKE) --no-print-directory -C $(VIEWS_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(VIEWS_BUILD)/flow FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/checks/views.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
  VIEWS_TIMING_SDC=$(VIEWS_TIMING_SDC)

$(VIEWS_TIMING_SDC): $(SDC_FILES)
	mkdir -p $(@D)
	for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -n set_driving_cell $(@D)/*.sdc

# $(1) view corner, $(2) flow corner
define views_timing
$(VIEWS_BUILD)/timing_$(1).rpt: $(VIEWS_TIMING_SDC) checks/views.tcl \
    $(wildcard $(VIEWS_DEF) $(VIEWS_DIR)/spef/$(TOP)_$(1).spef)
	@test -f $(VIEWS_DIR)/spef/$(TOP)_$(1).spef || { \
	  echo "handoff_views: FAIL no parasitics at $(VIEWS_DIR)/spef/$(TOP)_$(1).spef, run make handoff"; exit 1; }
	$$(VIEWS_OPENROAD) VIEWS_CORNER=$(2) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/$(TOP)_$(1).spef) \
	  VIEWS_REPORT=$$@.new RUN_LOG_NAME_STEM=timing_$(1) run > $(VIEWS_BUILD)/timing_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS_BUILD)/timing_$(1).log; echo "handoff_views: FAIL the $(1) timing did not run"; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call views_timing,ss,slow))
$(eval $(call views_timing,ff,fast))
$(eval $(call views_timing,tt,typ))

VIEWS_REPORTS = $(addprefix $(VIEWS_BUILD)/timing_,ss.rpt ff.rpt tt.rpt)

# A run passes only with exit status 0 and a PASS line. The full table of figures stays in the log, and the
# worst difference per port kind, the problems and the verdict are printed.
check-views: $(VIEWS_REPORTS)
	@mkdir -p $(dir $(VIEWS_LOG))
	@status=0; python3 checks/views.py --lef $(VIEWS_LEF) --netlist $(VIEWS_NETLIST) \
	  --supply-netlist $(VIEWS_SUPPLY_NETLIST) --def $(VIEWS_DEF) --sdc $(VIEWS_STANDALONE_SDC) \
	  --liberty SS=$(VIEWS_LIB_SS) --liberty FF=$(VIEWS_LIB_FF) --liberty TT=$(VIEWS_LIB_TT) \
	  --timing SS=$(VIEWS_BUILD)/timing_ss.rpt --timing FF=$(VIEWS_BUILD)/timing_ff.rpt \
	  --timing TT=$(VIEWS_BUILD)/timing_tt.rpt \
	  --clock-ports $(VIEWS_CLOCK_PORTS) --held-ports $(VIEWS_HELD_PORTS) --reset-ports $(VIEWS_RESET_PORTS) \
	  --tolerance $(VIEWS_TOLERANCE) \
	  --top $(TOP) $(if $(VIEWS_FROZEN_PINS),--frozen-pins $(VIEWS_FROZEN_PINS),--own-pins) --scan-chains $(VIEWS_SCAN_CHAINS) --chains $(SCAN_CHAINS) \
	  --manifest $(VIEWS_MANIFEST) --listed scan/$(TOP)_chains.txt \
	  --same $(VIEWS_DIR)/netlist/$(TOP).v=$(VIEWS_FINAL_NETLIST) --same $(VIEWS_DIR)/gds/$(TOP).gds=$(VIEWS_FINAL_GDS) \
	  > $(VIEWS_LOG) 2>&1 || status=$$?; \
	line=$$(grep -E '^handoff_views: (PASS|FAIL) ' $(VIEWS_LOG) | tail -1); \
	sed -n '/^Ports without figures/,/^handoff_views: /{/^handoff_views: /!p}' $(VIEWS_LOG); \
	if [ $$status -eq 0 ] && [ "$${line#handoff_views: PASS }" != "$$line" ]; then \
	  echo "$$line"; \
	else \
	  echo "$${line:-handoff_views: FAIL no verdict} [exit $$status, log $(VIEWS_LOG)]"; exit 1; \
	fi

# Planted faults
# Each fault goes into a scratch copy of one view, and the check must fail on it naming the port. The layout's
# timing is read once and serves every run.
VIEWS_FAULTS := $(abspath $(BUILD))/checks/views_faults
VIEWS_OTHER_LEVEL := $(if $(filter larches_bfe,$(TOP)),larches_bfe6,larches_bfe)

define views_expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views VIEWS_LOG=$(VIEWS_FAULTS)/$(1).log $(2) > $(VIEWS_FAULTS)/$(1).out 2>&1; then \
	  echo "$(1): fault not caught, see $(VIEWS_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^handoff_views: FAIL ' $(VIEWS_FAULTS)/$(1).log || { echo "$(1): no FAIL verdict"; exit 1; }
	@grep -q -E '^(handoff_views: FAIL|problem:) .*$(3)' $(VIEWS_FAULTS)/$(1).log \
	  || { echo "$(1): no problem naming '$(3)'"; exit 1; }
	@echo "$(1) caught: $$(grep -E '^(handoff_views: FAIL|problem:) .*$(3)' $(VIEWS_FAULTS)/$(1).log | head -1)"
endef

check-views-faults: $(VIEWS_REPORTS)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)

	@echo "LEF without the pin ctl_out_valid"
	awk '/^  PIN ctl_out_valid$$/ {skip = 1} !skip {print} /^  END ctl_out_valid$$/ {skip = 0}' $(VIEWS_LEF) \
	  > $(VIEWS_FAULTS)/no_pin.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_FAULTS)/no_pin.lef
	$(call views_expect_failure,lef_pin,VIEWS_LEF=$(VIEWS_FAULTS)/no_pin.lef,lacks port ctl_out_valid)

	@echo "SS Liberty with the setup of donor_rx_data[0] 20 ps longer at the first index"
	awk 'index($$0, "pin(\"donor_rx_data[0]\")") {inside = 1} \
	  inside && /timing_type : setup_rising/ {left = 2} \
	  left && match($$0, /values\("-?[0-9.]+/) { \
	    $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) + 20) substr($$0, RSTART + RLENGTH); \
	    if (--left == 0) inside = 0 } \
	  {print}' $(VIEWS_LIB_SS) > $(VIEWS_FAULTS)/setup.lib
	! cmp -s $(VIEWS_LIB_SS) $(VIEWS_FAULTS)/setup.lib
	$(call views_expect_failure,liberty_setup,VIEWS_LIB_SS=$(VIEWS_FAULTS)/setup.lib,SS donor_rx_data\[0\] setup)

	@echo "SS Liberty with the early clock-to-output arcs of ctl_out_data[3] 15 ps lower"
	awk 'function lower(line, out) { \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) - 15); line = substr(line, RSTART + RLENGTH) } \
	    return out line } \
	  /^ *pin\(/ {inside = index($$0, "pin(\"ctl_out_data[3]\")") > 0} \
	  inside && /^ *timing\(\)/ {early = 0} inside && /sdf_cond/ {early = 1} \
	  table && /}/ {table = 0} \
	  table && /"/ {$$0 = lower($$0)} \
	  inside && early && /^ *cell_(rise|fall)\(/ {table = 1} \
	  {print}' $(VIEWS_LIB_SS) > $(VIEWS_FAULTS)/early.lib
	! cmp -s $(VIEWS_LIB_SS) $(VIEWS_FAULTS)/early.lib
	$(call views_expect_failure,liberty_early,VIEWS_LIB_SS=$(VIEWS_FAULTS)/early.lib,SS ctl_out_data\[3\] clock to output, early)

	@echo "FF Liberty with the hold of access_rx_data[17] 10 ps shorter at the first index"
	awk 'index($$0, "pin(\"access_rx_data[17]\")") {inside = 1} \
	  inside && /timing_type : hold_rising/ {left = 2} \
	  left && match($$0, /values\("-?[0-9.]+/) { \
	    $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) - 10) substr($$0, RSTART + RLENGTH); \
	    if (--left == 0) inside = 0 } \
	  {print}' $(VIEWS_LIB_FF) > $(VIEWS_FAULTS)/hold.lib
	! cmp -s $(VIEWS_LIB_FF) $(VIEWS_FAULTS)/hold.lib
	$(call views_expect_failure,liberty_hold,VIEWS_LIB_FF=$(VIEWS_FAULTS)/hold.lib,FF access_rx_data\[17\] hold)

	@echo "TT Liberty with the arcs of scan_in[7] related to fabric_clk instead of clk"
	awk '/^ *pin\(/ {inside = index($$0, "pin(\"scan_in[7]\")") > 0} \
	  inside {sub(/related_pin : "clk"/, "related_pin : \"fabric_clk\"")} {print}' $(VIEWS_LIB_TT) > $(VIEWS_FAULTS)/clock.lib
	! cmp -s $(VIEWS_LIB_TT) $(VIEWS_FAULTS)/clock.lib
	$(call views_expect_failure,liberty_clock,VIEWS_LIB_TT=$(VIEWS_FAULTS)/clock.lib,TT scan_in\[7\] setup at clk: a path in the layout, no arc)

ifneq ($(VIEWS_FROZEN_PINS),)
	@echo "LEF with scan_in[3] moved by one pin pitch along its edge"
	awk '/^  PIN scan_in\[3\]$$/ {inside = 1} inside && $$1 == "RECT" {$$2 += 0.96; $$4 += 0.96; $$0 = "        " $$0} \
	  /^  END scan_in\[3\]$$/ {inside = 0} {print}' $(VIEWS_LEF) > $(VIEWS_FAULTS)/moved_pin.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_FAULTS)/moved_pin.lef
	$(call views_expect_failure,moved_pin,VIEWS_LEF=$(VIEWS_FAULTS)/moved_pin.lef,pin scan_in\[3\] differs from release)
endif

	@echo "LEF naming the block $(VIEWS_OTHER_LEVEL), the other level"
	sed -e 's/^MACRO $(TOP)$$/MACRO $(VIEWS_OTHER_LEVEL)/' -e 's/^END $(TOP)$$/END $(VIEWS_OTHER_LEVEL)/' $(VIEWS_LEF) \
	  > $(VIEWS_FAULTS)/renamed.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_FAULTS)/renamed.lef
	$(call views_expect_failure,block_name,VIEWS_LEF=$(VIEWS_FAULTS)/renamed.lef,block names differ: $(VIEWS_OTHER_LEVEL) in the LEF)

	@echo "Scan chain order with flops 10 and 11 of chain 5 swapped"
	awk '$$1 == "flop" && $$2 == 5 && $$3 == 10 {held = $$0; next} {print} \
	  $$1 == "flop" && $$2 == 5 && $$3 == 11 {print held}' $(VIEWS_SCAN_CHAINS) > $(VIEWS_FAULTS)/swapped_chains.txt
	! cmp -s $(VIEWS_SCAN_CHAINS) $(VIEWS_FAULTS)/swapped_chains.txt
	$(call views_expect_failure,scan_order,VIEWS_SCAN_CHAINS=$(VIEWS_FAULTS)/swapped_chains.txt,flop line [0-9]+ of)

	@echo "every planted fault was caught"

# Frozen pins
# Written only on purpose, from the hand-off abstract of the release whose pins a metal-only release keeps, given as
# FROZEN_LEF with its release and commit as FROZEN_RELEASE.
frozen-pins:
	$(call larches_bfe_only,frozen-pins)
	@test -f "$(FROZEN_LEF)" && test -n "$(FROZEN_RELEASE)" \
	  || { echo "frozen-pins: give FROZEN_LEF, the release's abstract, and FROZEN_RELEASE" >&2; exit 1; }
	python3 checks/lef_pins.py $(FROZEN_LEF) --release "$(FROZEN_RELEASE)" --write $(VIEWS_FROZEN_PINS)
