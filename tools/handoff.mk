# Hand-off views of the final layout: laypnr writes them from the database that sign-off judges
# Included by the top Makefile after tools/flow.mk. The views stand in build/handoff, scratch files in build/handoff_work.

LAYPNR ?= /usr/local/bin/laypnr
HANDOFF := $(BUILD)/handoff
HANDOFF_OUT = $(abspath $(HANDOFF))
HANDOFF_WORK = $(abspath $(BUILD)/handoff_work)
HANDOFF_THREADS := 4

# The database that sign-off judges, and the files that the level's sign-off configuration names for it: the ECO
# stage's, which is the release layout. The metal-only revision trial is no release and hands off nothing.
HANDOFF_ECO_RESULTS = $(or $(ECO_RESULTS),$(abspath $(BUILD)/flow/results/asap7/$(TOP)/eco))
HANDOFF_RESULTS ?= $(HANDOFF_ECO_RESULTS)
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
signoff_file = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["files"]["$(1)"])')
HANDOFF_GDS = $(call signoff_file,gds)
HANDOFF_DEF = $(call signoff_file,def)
HANDOFF_NETLIST = $(dir $(HANDOFF_DEF))final.v

HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_DOCS := doc/spec.rst doc/spec_ssb.rst doc/interface.rst doc/integration.rst
HANDOFF_MODEL := model/larches_model.py model/ssb_fixed.py model/pss.py model/test_model.py

# Sessions run through the flow's make, which gives them the platform's files. The typical corner is not one of
# the flow's, so its Liberty list is named here. Each session loads exactly one corner (CORNERS).
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(HANDOFF_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(HANDOFF_WORK)/flow FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(HANDOFF_THREADS) OPENROAD_EXE=$(LAYPNR) HANDOFF_DB=$(HANDOFF_DB) \
	TIMER_SETTINGS=$(CURDIR)/tools/hooks/timer_settings.tcl \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Both levels read the same constraints, one file a mode beside the functional one
mode_sdc = $(FUNC_SDC:_func.sdc=_$(1).sdc)

# $(1) log name, $(2) script in flow/, $(3) its variables
define handoff_run
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(1) $(3) run \
	  > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# $(1) view corner, $(2) flow corner: its parasitics, and its timing model from the constraints without a driving cell
define corner_views
	$(call handoff_run,corner_$(1),handoff_corner.tcl,CORNERS=$(2) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(TOP)_$(1).spef HANDOFF_LIB=$(HANDOFF_OUT)/lib/$(TOP)_$(1).lib \
	  HANDOFF_LIBRARY=$(TOP)_$(1) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(notdir $(FUNC_SDC)))
endef

# $(1) mode, $(2) view corner, $(3) flow corner: the clock arrivals that the mode's own constraints take
define arrivals
	$(call handoff_run,arrivals_$(1)_$(2),handoff_arrivals.tcl,CORNERS=$(3) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(TOP)_$(2).spef HANDOFF_SDC=$(CURDIR)/$(call mode_sdc,$(1)) \
	  HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).json)
	grep -E '^(clk|fabric_clk) ' $(HANDOFF_WORK)/arrivals_$(1)_$(2).log | sed 's/^/$(1) $(2): /'
endef

.PHONY: handoff

# Written anew at every call, in about half a minute. The database is taken as it stands and never rebuilt here.
handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: no final database at $(HANDOFF_DB), run make eco" >&2; exit 1; }
	@for pair in $(HANDOFF_GDS):6_final.gds $(HANDOFF_DEF):6_final.def $(HANDOFF_NETLIST):6_final.v; do \
	  cmp -s $${pair%%:*} $(HANDOFF_RESULTS)/$${pair##*:} || { \
	    echo "handoff: $${pair%%:*} is not $(HANDOFF_RESULTS)/$${pair##*:}, set HANDOFF_RESULTS to the stage" \
	      "that wrote the sign-off files" >&2; exit 1; }; \
	done
	@echo "Views of $(HANDOFF_DB)"
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc scan doc model) $(HANDOFF_WORK)/sdc

	@echo "Constraints without the driving cell, for the timing models"
	for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_WORK)/sdc/$$(basename $$file); done
	! grep -n set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc

	@echo "Abstract and supply netlist"
	$(call handoff_run,abstract,handoff_abstract.tcl,HANDOFF_RAW_LEF=$(HANDOFF_WORK)/$(TOP)_raw.lef \
	  HANDOFF_LEF=$(HANDOFF_OUT)/lef/$(TOP).lef HANDOFF_SUPPLY_NETLIST=$(HANDOFF_OUT)/netlist/$(TOP)_supply.v)

	@echo "Parasitics and timing models, one session a corner"
	$(call corner_views,ss,slow)
	$(call corner_views,ff,fast)
	$(call corner_views,tt,typ)
	-grep -h 'LPN-0006' $(HANDOFF_WORK)/corner_ss.log
	@echo "Cell area of the models set to the die, which the writer gives as the sum of the cells"
	area=$$(awk '/^ *SIZE /{printf "%.3f", $$2 * $$4}' $(HANDOFF)/lef/$(TOP).lef); \
	  sed -i -E "0,/^( *area : )[0-9.]+;/s//\1$$area;/" $(HANDOFF)/lib/$(TOP)_*.lib
	grep -h -m1 'area :' $(HANDOFF)/lib/$(TOP)_*.lib

	@echo "Standalone constraints of both modes, one copy a corner"
	$(call arrivals,func,ss,slow)
	$(call arrivals,func,ff,fast)
	$(call arrivals,func,tt,typ)
	$(call arrivals,shift,ss,slow)
	$(call arrivals,shift,ff,fast)
	$(call arrivals,shift,tt,typ)
	for mode in func shift; do for corner in ss ff tt; do \
	  python3 flow/standalone_sdc.py $(call mode_sdc,$$mode) $(HANDOFF)/sdc/$(TOP)_$${mode}_$$corner.sdc \
	    --corner $$(echo $$corner | tr a-z A-Z) --arrivals $(HANDOFF_WORK)/arrivals_$${mode}_$$corner.json \
	    --helper $(HANDOFF_SDC_HELPER) || exit 1; \
	done; done

	@echo "Layout, netlist, documents and model"
	cp $(HANDOFF_GDS) $(HANDOFF)/gds/$(TOP).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/netlist/$(TOP).v
	cp $(HANDOFF_DOCS) $(HANDOFF)/doc/
	cp $(HANDOFF_MODEL) $(HANDOFF)/model/
	cd $(HANDOFF)/model && python3 -B test_model.py | tail -1

	@echo "Scan chain order of the netlist"
	python3 checks/scan_chains.py $(HANDOFF)/netlist/$(TOP).v --chains $(SCAN_CHAINS) --key handoff \
	  --write $(HANDOFF)/scan/$(TOP)_chains.txt

	python3 flow/manifest.py $(HANDOFF) --layout $(notdir $(HANDOFF_RESULTS))/6_final.odb \
	  --require netlist/$(TOP).v lef/$(TOP).lef scan/$(TOP)_chains.txt
	@cd $(HANDOFF) && find . -type f -printf '%10s  %P\n' | sort -k2
