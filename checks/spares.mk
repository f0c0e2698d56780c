# Spare cell report of a finished layout (needs checks/checks.mk and checks/measure.mk)

# Inputs
# The final layout and the placement stage where the spares were inserted, unless given on the command line
SPARES_DEF ?= $(CHECKS_FLOW)/final.def
SPARES_INSERTED_DEF ?= $(CHECKS_FLOW)/results/asap7/$(TOP)/base/3_1_place_gp_skip_io.def

.PHONY: report-spares check-spare-faults

report-spares:
	$(call run_check,spare_cells,python3 checks/spare_cells.py $(SPARES_DEF) --inserted $(SPARES_INSERTED_DEF) \
	  --lef $(MEASURE_LEFS))

# Planted faults
# The report first runs on the unchanged final layout, where it must pass, then on scratch copies with one fault
# each, all planted on one cluster in the middle of the lattice.
SPARE_FAULTS = $(abspath $(CHECKS_BUILD))/spare_faults
SPARE_FAULT_CLUSTER ?= spare_c21

define expect_spare_failure
	@python3 checks/spare_cells.py $(SPARES_DEF) --lef $(MEASURE_LEFS) --plant $(1) \
	  --spare $(SPARE_FAULT_CLUSTER)_$(2) --plant-out $(SPARE_FAULTS)/$(1).def
	@if $(MAKE) --no-print-directory report-spares CHECKS_BUILD=$(SPARE_FAULTS)/$(1) \
	    SPARES_DEF=$(SPARE_FAULTS)/$(1).def > $(SPARE_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): fault not caught, see $(SPARE_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^spare_cells: FAIL .*$(SPARE_FAULT_CLUSTER)_$(2) $(3)' $(SPARE_FAULTS)/$(1).log \
	  || { echo "$(1): no verdict naming '$(SPARE_FAULT_CLUSTER)_$(2) $(3)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^spare_cells: FAIL' $(SPARE_FAULTS)/$(1).log | tail -1)"
endef

check-spare-faults:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)

	@echo "spare_cells: the unchanged layout"
	@$(MAKE) --no-print-directory report-spares CHECKS_BUILD=$(SPARE_FAULTS)/unchanged

	@echo "spare_cells: a spare buffer taken into the logic, between a functional net and its nearest load"
	$(call expect_spare_failure,functional,buf_x2,A on functional net)

	@echo "spare_cells: a spare NAND removed"
	$(call expect_spare_failure,removed,nand2,removed)

	@echo "spare_cells: a spare inverter moved by three sites"
	$(call expect_spare_failure,moved,inv_x4,moved from)

	@echo "spare_cells: a spare inverter resized to the next drive strength"
	$(call expect_spare_failure,resized,inv_x1,resized from INVx1_ASAP7_75t_[A-Z]+ to INVx2)
	@echo "every planted fault of the spare cell report was caught"
