# Worst paths by timing group on the final layout, one OpenROAD session for each mode and corner

PATHS_DIR := $(abspath $(BUILD)/paths)
PATHS_FLOW := $(or $(FLOW_WORK),$(abspath $(BUILD)/flow))
PATHS_DEF ?= $(PATHS_FLOW)/final.def
PATHS_SIGNOFF_SPEF := $(abspath build/signoff/$(TOP)/parasitics)
PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF
PATHS_TABLES := $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).tsv)

# OpenROAD runs through the flow's own make, which gives it the platform's LEF and Liberty files.
PATHS_OPENROAD = $(MAKE) --no-print-directory -C $(PATHS_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(PATHS_DIR)/flow FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl \
  PATHS_PREFIX=$(CHECKS_PREFIX)

.PHONY: paths

paths: $(PATHS_DIR)/summary.txt

# Sessions
# Each corner takes sign-off's own SPEF where it is newer than the DEF, else the flow's extraction.
$(PATHS_TABLES): $(PATHS_DIR)/%.tsv: $(PATHS_DEF) flow/report_paths.tcl $(SDC_FILES) \
    $(wildcard $(PATHS_SIGNOFF_SPEF)/*.spef $(PATHS_FLOW)/final.spef)
	mkdir -p $(PATHS_DIR)
	spef=$(PATHS_SIGNOFF_SPEF)/$(word 2,$(subst _, ,$*)).spef; \
	if [ ! $$spef -nt $(PATHS_DEF) ]; then spef=$(PATHS_FLOW)/final.spef; fi; \
	$(PATHS_OPENROAD) PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_DIR=$(PATHS_DIR) PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$$spef \
	  PATHS_SDC=$(CURDIR)/$(FUNC_SDC:_func.sdc=_$(word 1,$(subst _, ,$*)).sdc) RUN_LOG_NAME_STEM=paths_$* run \
	  > $(PATHS_DIR)/$*.log 2>&1 || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }

# One table for every session, then the files read, hold buffers and SRAM view shares
$(PATHS_DIR)/summary.txt: $(PATHS_TABLES)
	{ echo "Worst paths by group on the final layout, slack and delays in ps"; \
	  echo "Cells: delay of the data path's cells, with the launch. Skew: capture less launch clock latency, with the"; \
	  echo "reconvergence credit. A setup check gains from positive skew and a hold check loses by it."; \
	  echo; \
	  { printf 'mode\tcorner\tcheck\tgroup\tslack\tdepth\tcells\twire\tskew\tstartpoint\tendpoint\twhat limits it\n'; \
	    cat $^; } | column -t -s "$$(printf '\t')"; \
	  echo; \
	  cat $(^:.tsv=.notes); } > $@
	cat $@
