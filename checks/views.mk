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
VIEWS_PORTS := donor_rx_data[0] access_tx_data[5] ctl_in_data[0] ctl_out_valid
VIEWS_TOLERANCE := 3

.PHONY: check-views check-views-faults

# Layout timing
# The functional constraints without their driving cell, as the views were written, and one OpenROAD session a corner.
# The typical corner is not one of the flow's, so its Liberty list is named here.
VIEWS_OPENROAD = $(MAKE) --no-print-directory -C $(VIEWS_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(VIEWS_BUILD)/flow FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/checks/views.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
  VIEWS_TIMING_SDC=$(VIEWS_BUILD)/sdc/$(TOP)_func.sdc VIEWS_PORTS='$(VIEWS_PORTS)'

$(VIEWS_BUILD)/sdc/$(TOP)_func.sdc: $(SDC_FILES)
	mkdir -p $(@D)
	for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -n set_driving_cell $(@D)/*.sdc

# $(1) view corner, $(2) flow corner
define views_timing
$(VIEWS_BUILD)/timing_$(1).rpt: $(VIEWS_BUILD)/sdc/$(TOP)_func.sdc checks/views.tcl \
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

# A run passes only with exit status 0 and a PASS line
check-views: $(VIEWS_REPORTS)
	@mkdir -p $(dir $(VIEWS_LOG))
	@status=0; python3 checks/views.py --lef $(VIEWS_LEF) --netlist $(VIEWS_NETLIST) \
	  --supply-netlist $(VIEWS_SUPPLY_NETLIST) --def $(VIEWS_DEF) --sdc $(VIEWS_STANDALONE_SDC) \
	  --liberty SS=$(VIEWS_LIB_SS) --liberty FF=$(VIEWS_LIB_FF) --liberty TT=$(VIEWS_LIB_TT) \
	  --timing SS=$(VIEWS_BUILD)/timing_ss.rpt --timing FF=$(VIEWS_BUILD)/timing_ff.rpt \
	  --timing TT=$(VIEWS_BUILD)/timing_tt.rpt \
	  --ports $(foreach port,$(VIEWS_PORTS),'$(port)') --tolerance $(VIEWS_TOLERANCE) > $(VIEWS_LOG) 2>&1 || status=$$?; \
	line=$$(grep -E '^handoff_views: (PASS|FAIL) ' $(VIEWS_LOG) | tail -1); \
	if [ $$status -eq 0 ] && [ "$${line#handoff_views: PASS }" != "$$line" ]; then \
	  echo "$$line"; \
	else \
	  echo "$${line:-handoff_views: FAIL no verdict} [exit $$status, log $(VIEWS_LOG)]"; exit 1; \
	fi

# Planted faults
# Each fault goes into a scratch copy of one view, and the check must fail on it naming the port. The layout's
# timing is read once and serves every run.
VIEWS_FAULTS := $(abspath $(BUILD))/checks/views_faults

define views_expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views VIEWS_LOG=$(VIEWS_FAULTS)/$(1).log $(2) > $(VIEWS_FAULTS)/$(1).out 2>&1; then \
	  echo "$(1): fault not caught, see $(VIEWS_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^handoff_views: FAIL .*$(3)' $(VIEWS_FAULTS)/$(1).log || { echo "$(1): no verdict naming '$(3)'"; exit 1; }
	@echo "$(1) caught: $$(grep -E '^handoff_views: FAIL' $(VIEWS_FAULTS)/$(1).log | tail -1)"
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

	@echo "every planted fault was caught"
