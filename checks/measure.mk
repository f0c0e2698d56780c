# Hold buffer and power reports of a finished layout and its sign-off run (needs checks/checks.mk)

# Inputs
# The final layout and the sign-off run of this build, unless given on the command line
MEASURE_DEF ?= $(CHECKS_FLOW)/final.def
# Sign-off writes the run of every level to its own default folder, build/signoff/LEVEL.
MEASURE_SIGNOFF ?= build/signoff/$(TOP)
MEASURE_POWER_TSV ?= $(MEASURE_SIGNOFF)/power/instances.tsv
MEASURE_REPORT_JSON ?= $(MEASURE_SIGNOFF)/report.json
MEASURE_CONFIG ?= $(CONFIG)
MEASURE_SS_LEAKAGE ?=
HOLD_BUFFER_LIMIT ?= 1876
# Standard-cell power on the workload: larches_bfe's bar is release 1.4's figure, and larches_bfe6 is reported only.
POWER_LIMIT_larches_bfe := 12.791
POWER_LIMIT ?= $(POWER_LIMIT_$(TOP))

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LEFS = $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(wildcard $(KIT_LEF)/fakeram*.lef)

.PHONY: report-hold-buffers report-power check-measure-faults check-hold-faults check-power-faults

report-hold-buffers:
	$(call run_check,hold_buffers,python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) \
	  --limit $(HOLD_BUFFER_LIMIT))

# SS leakage comes from an OpenROAD session of its own, unless a report of it is given as MEASURE_SS_LEAKAGE
SS_LEAKAGE_REPORT = $(or $(MEASURE_SS_LEAKAGE),$(abspath $(CHECKS_BUILD))/ss_leakage.txt)
SS_LEAKAGE_RUN = rm -f $(SS_LEAKAGE_REPORT) && $(CHECKS_OPENROAD) CHECK_DEF=$(abspath $(MEASURE_DEF)) \
  RUN_SCRIPT=$(CURDIR)/checks/power_groups.tcl RUN_LOG_NAME_STEM=power_groups LEAKAGE_REPORT=$(SS_LEAKAGE_REPORT) run &&

report-power:
	$(call run_check,power_groups,( test -f $(MEASURE_POWER_TSV) || \
	  { echo "power_groups: FAIL no sign-off power at $(MEASURE_POWER_TSV)"; exit 1; } ) && \
	  $(if $(MEASURE_SS_LEAKAGE),,$(SS_LEAKAGE_RUN)) \
	  python3 checks/power_groups.py $(MEASURE_DEF) $(MEASURE_POWER_TSV) $(MEASURE_REPORT_JSON) \
	    --lef $(MEASURE_LEFS) --config $(MEASURE_CONFIG) --ss-leakage $(SS_LEAKAGE_REPORT) \
	    $(if $(POWER_LIMIT),--standard-limit-mw $(POWER_LIMIT)))

# Planted faults
# Each report first runs on its unchanged inputs, where it must pass (the hold buffers with no real limit), and
# then on scratch copies with one fault each.
MEASURE_FAULTS = $(abspath $(CHECKS_BUILD))/measure_faults
NO_LIMIT := 1000000

define expect_measure_failure
	@if $(MAKE) --no-print-directory $(2) CHECKS_BUILD=$(MEASURE_FAULTS)/$(1) $(3) > $(MEASURE_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): fault not caught, see $(MEASURE_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^[a-z_]+: FAIL .*$(4)' $(MEASURE_FAULTS)/$(1).log || { echo "$(1): no verdict naming '$(4)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^[a-z_]+: FAIL' $(MEASURE_FAULTS)/$(1).log | tail -1)"
endef

# The scan link row and both scan link lines, as one list of numbers
scan_link_figures = sed -n -e 's/^scan link  *//p' \
  -e 's/^scan links, [a-z]*: \([0-9]*\) QN to SI, \([0-9]*\) with hold buffers/\1 \2/p' $(1) | tr -s ' ' '\n'

# A planted use of a spare must pass and move the figures below by the given steps, in this order: hold buffers,
# used spares, scan links strict and wide, and SI pins of unused spare flops
spare_use_figures = sed -n -e 's/^\([0-9]*\) hold buffers in .*/\1/p' -e 's/^used spares  *\([0-9]*\).*/\1/p' \
  -e 's/^scan links, [a-z]*: \([0-9]*\) QN to SI.*/\1/p' -e 's/.* of unused spare flops \([0-9]*\)$$/\1/p' $(1)

define expect_measure_use
	@$(MAKE) --no-print-directory report-hold-buffers CHECKS_BUILD=$(MEASURE_FAULTS)/$(1) \
	  MEASURE_DEF=$(MEASURE_FAULTS)/$(1).def HOLD_BUFFER_LIMIT=$(NO_LIMIT) > $(MEASURE_FAULTS)/$(1).log 2>&1 \
	  || { echo "$(1): the report failed, see $(MEASURE_FAULTS)/$(1).log"; exit 1; }
	@paste <($(call spare_use_figures,$(MEASURE_FAULTS)/unchanged/hold_buffers.log)) \
	  <($(call spare_use_figures,$(MEASURE_FAULTS)/$(1)/hold_buffers.log)) \
	  | awk -v expected="$(2)" '{change = change " " $$2 - $$1} \
	    END {print "$(1): hold buffers, used spares, scan links strict and wide, SI of unused spare flops changed by" \
	      change ", expected" " " expected; exit substr(change " ", 2, length(expected) + 1) != expected " "}'
endef

# Any combinational cell with a plain name, spares left out, whose power is far below the 0.01 mW that the sum can see
DROPPED_INSTANCE = $(shell awk -F'\t' '$$2 ~ /^INVx1_/ && $$1 ~ /^[A-Za-z0-9_]+$$/ && $$1 !~ /^spare_/ {print $$1; exit}' \
  $(MEASURE_POWER_TSV))

# The power faults need the level's sign-off power run, so each report's faults can also run alone.
check-measure-faults:
	rm -rf $(MEASURE_FAULTS)
	$(MAKE) --no-print-directory check-hold-faults
	$(MAKE) --no-print-directory check-power-faults
	@echo "every planted fault of the measurement reports was caught"

check-hold-faults:
	mkdir -p $(MEASURE_FAULTS)

	@echo "hold_buffers: the unchanged layout"
	@$(MAKE) --no-print-directory report-hold-buffers CHECKS_BUILD=$(MEASURE_FAULTS)/unchanged \
	  HOLD_BUFFER_LIMIT=$(NO_LIMIT)

	@echo "hold_buffers: one more hold buffer in a scan link that had none, with the unchanged count as the limit"
	@python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) --plant scan-link \
	  --plant-out $(MEASURE_FAULTS)/scan_link.def
	$(call expect_measure_failure,scan_link,report-hold-buffers,MEASURE_DEF=$(MEASURE_FAULTS)/scan_link.def \
	  HOLD_BUFFER_LIMIT=$$(sed -n 's/^\([0-9]*\) hold buffers in .*/\1/p' $(MEASURE_FAULTS)/unchanged/hold_buffers.log),over the limit)
	@paste <($(call scan_link_figures,$(MEASURE_FAULTS)/unchanged/hold_buffers.log)) \
	  <($(call scan_link_figures,$(MEASURE_FAULTS)/scan_link/hold_buffers.log)) \
	  | awk '{change = change " " $$2 - $$1} \
	    END {print "scan_link: buffers, chains, strict then wide, links and links with hold buffers, strict then wide," \
	      " changed by" change; exit change != " 1 1 1 1 0 1 0 1"}'

	@echo "hold_buffers: one more hold buffer, whose output drives nothing"
	@python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) --plant dangling \
	  --plant-out $(MEASURE_FAULTS)/dangling.def
	$(call expect_measure_failure,dangling,report-hold-buffers,MEASURE_DEF=$(MEASURE_FAULTS)/dangling.def \
	  HOLD_BUFFER_LIMIT=$(NO_LIMIT),1 untraced. hold[0-9]+ output net hold[0-9]+_net has no load)

	@echo "hold_buffers: a spare buffer renamed as a hold buffer"
	@python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) --plant spare-named \
	  --plant-out $(MEASURE_FAULTS)/spare_named.def
	$(call expect_measure_failure,spare_named,report-hold-buffers,MEASURE_DEF=$(MEASURE_FAULTS)/spare_named.def \
	  HOLD_BUFFER_LIMIT=$(NO_LIMIT),spares named or classed as hold buffers. hold[0-9]+ on spare_c[0-9]+_lo_a named)

	@echo "hold_buffers: a spare buffer taken in ahead of a chain of hold buffers, which is a functional cell and passes"
	@python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) --plant spare-chain \
	  --plant-out $(MEASURE_FAULTS)/spare_chain.def
	$(call expect_measure_use,spare_chain,0 1)

	@echo "hold_buffers: a spare flop stitched into a scan link, which must count as one more link and passes"
	@python3 checks/hold_buffers.py $(MEASURE_DEF) --lef $(MEASURE_LEFS) --plant spare-link \
	  --plant-out $(MEASURE_FAULTS)/spare_link.def
	$(call expect_measure_use,spare_link,0 1 1 1 -1)

check-power-faults:
	mkdir -p $(MEASURE_FAULTS)
	@test -f $(MEASURE_POWER_TSV) || { echo "power_groups: FAIL no sign-off power at $(MEASURE_POWER_TSV)"; exit 1; }

	@echo "power_groups: the unchanged inputs"
	@$(MAKE) --no-print-directory report-power CHECKS_BUILD=$(MEASURE_FAULTS)/power

	@echo "power_groups: the standard cells held to a bar of 1 uW"
	$(call expect_measure_failure,power_bar,report-power,POWER_LIMIT=0.001 \
	  MEASURE_SS_LEAKAGE=$(MEASURE_FAULTS)/power/ss_leakage.txt,over the bar of 0.001 mW)

	@echo "power_groups: $(DROPPED_INSTANCE) dropped from the sign-off power"
	test -n "$(DROPPED_INSTANCE)"
	awk -F'\t' '$$1 != "$(DROPPED_INSTANCE)"' $(MEASURE_POWER_TSV) > $(MEASURE_FAULTS)/dropped.tsv
	! cmp -s $(MEASURE_POWER_TSV) $(MEASURE_FAULTS)/dropped.tsv
	$(call expect_measure_failure,dropped,report-power,MEASURE_POWER_TSV=$(MEASURE_FAULTS)/dropped.tsv \
	  MEASURE_SS_LEAKAGE=$(MEASURE_FAULTS)/power/ss_leakage.txt,missing from dropped.tsv: $(DROPPED_INSTANCE))

	@echo "power_groups: the last field of line 1000 cut short"
	awk 'NR == 1000 {sub(/\t[^\t]*$$/, "\t1.5e")} {print}' $(MEASURE_POWER_TSV) > $(MEASURE_FAULTS)/cut.tsv
	! cmp -s $(MEASURE_POWER_TSV) $(MEASURE_FAULTS)/cut.tsv
	$(call expect_measure_failure,cut_line,report-power,MEASURE_POWER_TSV=$(MEASURE_FAULTS)/cut.tsv \
	  MEASURE_SS_LEAKAGE=$(MEASURE_FAULTS)/power/ss_leakage.txt,line 1000 of cut.tsv cannot be parsed)

	@echo "power_groups: an unused spare flop with internal power in the SS leakage report, as if its tie net toggled"
	@python3 checks/power_groups.py $(MEASURE_DEF) $(MEASURE_POWER_TSV) $(MEASURE_REPORT_JSON) --lef $(MEASURE_LEFS) \
	  --config $(MEASURE_CONFIG) --ss-leakage $(MEASURE_FAULTS)/power/ss_leakage.txt \
	  --plant-toggling $(MEASURE_FAULTS)/toggling.txt
	! cmp -s $(MEASURE_FAULTS)/power/ss_leakage.txt $(MEASURE_FAULTS)/toggling.txt
	$(call expect_measure_failure,toggling,report-power,MEASURE_SS_LEAKAGE=$(MEASURE_FAULTS)/toggling.txt,\
	  spares toggle in the SS leakage session. such as spare_c[0-9]+_dff)
