# Spare cell and metal layer reports of a finished layout (needs checks/checks.mk and checks/measure.mk)

# Inputs
# The final layout and the placement stage where the spares were inserted, unless given on the command line
SPARES_DEF ?= $(CHECKS_FLOW)/final.def
SPARES_INSERTED_DEF ?= $(CHECKS_FLOW)/results/asap7/$(TOP)/base/3_1_place_gp_skip_io.def

# The metal-only trial, against the release layout it started from
LAYERS_BASE_DEF ?= $(CHECKS_FLOW)/final.def
LAYERS_DEF ?= $(CHECKS_FLOW)/trial.def
LAYERS_TECH_LEF ?= $(KIT_LEF)/asap7_tech_1x_201209.lef

.PHONY: report-spares check-spare-faults report-layers check-layer-faults check-revision-faults

# The trial of finding R22 finds each lane's registers under the level's instance prefix.
SPARE_LANES_larches_bfe := 8
SPARE_LANES_larches_bfe6 := 6
SPARE_LANES := $(SPARE_LANES_$(TOP))

report-spares:
	$(call run_check,spare_cells,python3 checks/spare_cells.py $(SPARES_DEF) --inserted $(SPARES_INSERTED_DEF) \
	  --lef $(MEASURE_LEFS) --prefix=$(CHECKS_PREFIX) --lanes $(SPARE_LANES))

# Planted faults
# The report first runs on the unchanged final layout, where it must pass, then on scratch copies with one fault
# each, planted on one cluster in the middle of the lattice. Where a change has taken the spare named, the nearest
# unused spare of its kind takes the fault, and the verdict must name that one. The last fault removes the lane
# clusters, which must fail the trial of R22 and nothing else.
SPARE_FAULTS = $(abspath $(CHECKS_BUILD))/spare_faults
SPARE_FAULT_CLUSTER ?= spare_c21

plant_spare = python3 checks/spare_cells.py $(SPARES_DEF) --lef $(MEASURE_LEFS) --plant $(1) \
  --spare $(SPARE_FAULT_CLUSTER)_$(2) --plant-out $(SPARE_FAULTS)/$(1).def > $(SPARE_FAULTS)/$(1).plant \
  && cat $(SPARE_FAULTS)/$(1).plant
report_spares_on = $(MAKE) --no-print-directory report-spares CHECKS_BUILD=$(SPARE_FAULTS)/$(1) \
  SPARES_DEF=$(SPARE_FAULTS)/$(1).def > $(SPARE_FAULTS)/$(1).log 2>&1
planted_spare = $$(sed -n 's/^planted: \([^ ]*\) .*/\1/p' $(SPARE_FAULTS)/$(1).plant)

define expect_spare_failure
	@$(call plant_spare,$(1),$(2))
	@if $(call report_spares_on,$(1)); then \
	  echo "$(1): fault not caught, see $(SPARE_FAULTS)/$(1).log"; exit 1; \
	fi
	@spare=$(call planted_spare,$(1)); test -n "$$spare" && grep -q -E "^spare_cells: FAIL .*$$spare $(3)" \
	  $(SPARE_FAULTS)/$(1).log || { echo "$(1): no verdict naming '$$spare $(3)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^spare_cells: FAIL' $(SPARE_FAULTS)/$(1).log | tail -1)"
endef

check-spare-faults:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)

	@echo "spare_cells: the unchanged layout"
	@$(MAKE) --no-print-directory report-spares CHECKS_BUILD=$(SPARE_FAULTS)/unchanged

	@echo "spare_cells: an unused inverter's input taken off its tie net and left open"
	$(call expect_spare_failure,untied,inv_x1,A unconnected)

	@echo "spare_cells: a NAND's inputs on a functional net and its output left open, so it is used and drives nothing"
	$(call expect_spare_failure,floating,nand2,used, Y drives nothing)

	@echo "spare_cells: an AOI21 taken into the logic with B left on its tie net, which is a constant 0 and passes"
	@$(call plant_spare,held-low,aoi21)
	@$(call report_spares_on,held-low) || { echo "held-low: the report failed, see $(SPARE_FAULTS)/held-low.log"; exit 1; }
	@spare=$(call planted_spare,held-low); \
	  grep -q -E "^$$spare +AOI21x1_\S+ .* B=spare_c[0-9]+_lo_[ab] \(low\) Y=$${spare}_y$$" \
	    $(SPARE_FAULTS)/held-low/spare_cells.log \
	  && grep -q -E "^spare_cells: PASS .* [1-9][0-9]* used" $(SPARE_FAULTS)/held-low.log \
	  || { echo "held-low: $$spare not listed as used with B held low"; exit 1; }
	@echo "held-low passed with the AOI21 listed as used: $$(grep -E '^spare_cells: PASS' $(SPARE_FAULTS)/held-low.log)"

	@echo "spare_cells: a spare NAND removed"
	$(call expect_spare_failure,removed,nand2,removed)

	@echo "spare_cells: a spare inverter moved by three sites"
	$(call expect_spare_failure,moved,inv_x4,moved from)

	@echo "spare_cells: a spare inverter resized to the next drive strength"
	$(call expect_spare_failure,resized,inv_x1,resized from INVx1_ASAP7_75t_[A-Z]+ to INVx2)

	@echo "spare_cells: the lane clusters removed from the layout and its insertion DEF, which fails the trial of R22"
	@python3 checks/spare_cells.py $(SPARES_DEF) --inserted $(SPARES_INSERTED_DEF) --lef $(MEASURE_LEFS) --plant thinned \
	  --plant-out $(SPARE_FAULTS)/thinned.def --plant-inserted-out $(SPARE_FAULTS)/thinned_inserted.def
	@if $(MAKE) --no-print-directory report-spares CHECKS_BUILD=$(SPARE_FAULTS)/thinned \
	    SPARES_DEF=$(SPARE_FAULTS)/thinned.def SPARES_INSERTED_DEF=$(SPARE_FAULTS)/thinned_inserted.def \
	    > $(SPARE_FAULTS)/thinned.log 2>&1; then \
	  echo "thinned: fault not caught, see $(SPARE_FAULTS)/thinned.log"; exit 1; \
	fi
	@grep -q -E '^spare_cells: FAIL after the trial of R22 SDFHx1 reach [0-9.]+ um over 40 ' $(SPARE_FAULTS)/thinned.log \
	  && test -z "$$(grep -E '^problem: ' $(SPARE_FAULTS)/thinned/spare_cells.log \
	    | grep -v -E '^problem: after the trial of R22 ')" \
	  || { echo "thinned: no verdict naming the trial of R22 alone"; exit 1; }
	@echo "thinned caught the fault: $$(grep -E '^spare_cells: FAIL' $(SPARE_FAULTS)/thinned.log | tail -1)"
	@echo "every planted fault of the spare cell report was caught"

# Layers of a metal-only change
# Both layouts are needed, so the report fails until the trial has written trial.def.
report-layers:
	$(call run_check,metal_layers,python3 checks/metal_layers.py $(LAYERS_BASE_DEF) $(LAYERS_DEF) \
	  --tech-lef $(LAYERS_TECH_LEF) --lef $(MEASURE_LEFS) --out $(abspath $(CHECKS_BUILD)))

LAYER_FAULTS = $(abspath $(CHECKS_BUILD))/layer_faults

define expect_layer_failure
	@python3 checks/metal_layers.py $(LAYERS_BASE_DEF) $(LAYERS_DEF) --tech-lef $(LAYERS_TECH_LEF) --plant $(1) \
	  --plant-out $(LAYER_FAULTS)/$(1).def
	@if $(MAKE) --no-print-directory report-layers CHECKS_BUILD=$(LAYER_FAULTS)/$(1) LAYERS_DEF=$(LAYER_FAULTS)/$(1).def \
	    > $(LAYER_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): fault not caught, see $(LAYER_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^metal_layers: FAIL .*$(2)' $(LAYER_FAULTS)/$(1).log || { echo "$(1): no verdict naming '$(2)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^metal_layers: FAIL' $(LAYER_FAULTS)/$(1).log | tail -1)"
endef

check-layer-faults:
	rm -rf $(LAYER_FAULTS)
	mkdir -p $(LAYER_FAULTS)

	@echo "metal_layers: the unchanged layouts"
	@$(MAKE) --no-print-directory report-layers CHECKS_BUILD=$(LAYER_FAULTS)/unchanged

	@echo "metal_layers: a filler moved by one site in the changed layout"
	$(call expect_layer_failure,filler-moved,1 components differ. FILLER[^ ]* moved from)

	@echo "metal_layers: a via down to V0 added under a V1 via"
	$(call expect_layer_failure,v0-via,V0 changed. below M1)

	@echo "metal_layers: the changed layout cut off in the middle of its nets"
	$(call expect_layer_failure,truncated,cannot parse: NETS in truncated.def has no END NETS)
	@echo "every planted fault of the layer report was caught"

# Revision change
# The generator runs on copies of the release layout in which the twin that the change takes is missing, drives a
# load or stands 3 um from its tie, and must refuse each.
REVISION_FAULTS = $(abspath $(CHECKS_BUILD))/revision_faults
REVISION_INPUTS = $(CHECKS_FLOW)/final.v $(CHECKS_FLOW)/final.def --revision $(TRIAL_REVISION)

define expect_revision_failure
	@python3 flow/revision_change.py $(REVISION_INPUTS) --out $(REVISION_FAULTS)/$(1).tcl --plant $(1) \
	  --plant-out $(REVISION_FAULTS)/$(1)
	@if python3 flow/revision_change.py $(REVISION_FAULTS)/$(1).v $(REVISION_FAULTS)/$(1).def \
	    --revision $(TRIAL_REVISION) --out $(REVISION_FAULTS)/$(1).tcl > $(REVISION_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): fault not caught, see $(REVISION_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q -E '^revision_change: FAIL .*$(2)' $(REVISION_FAULTS)/$(1).log \
	  || { echo "$(1): no verdict naming '$(2)'"; exit 1; }
	@echo "$(1) caught the fault: $$(grep -E '^revision_change: FAIL' $(REVISION_FAULTS)/$(1).log)"
endef

check-revision-faults:
	rm -rf $(REVISION_FAULTS)
	mkdir -p $(REVISION_FAULTS)

	@echo "revision_change: the release layout"
	python3 flow/revision_change.py $(REVISION_INPUTS) --out $(REVISION_FAULTS)/unchanged.tcl

	@echo "revision_change: the twin taken out of both files"
	$(call expect_revision_failure,twin-missing,has no TIE(HI|LO) tie cell)

	@echo "revision_change: the twin's output on the net of the tie in use"
	$(call expect_revision_failure,twin-used,both tie cells in use)

	@echo "revision_change: the twin moved 3 um away"
	$(call expect_revision_failure,twin-far,the twin .* stands [0-9.]+ um from)
	@echo "every planted fault of the revision change was caught"
