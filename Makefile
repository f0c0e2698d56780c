# Larches-BFE build
# The tool commands stand in tools/tools.mk and the layout flow in tools/flow.mk.

# Levels
# larches_bfe builds in build/ from design.json, and the six-lane derivative larches_bfe6 (make TOP=larches_bfe6) in
# build/larches_bfe6 from larches_bfe6.json. Both read the same constraints.
LEVELS := larches_bfe larches_bfe6
TOP ?= larches_bfe
ifeq ($(filter $(TOP),$(LEVELS)),)
$(error TOP is $(TOP); the levels are $(LEVELS))
endif
DESIGN_JSON := $(if $(filter larches_bfe,$(TOP)),design.json,$(TOP).json)
BUILD := $(if $(filter larches_bfe,$(TOP)),build,build/$(TOP))
CONFIG := signoff/$(TOP).toml
export LEVEL := $(TOP)
FUNC_SDC := constraints/$(TOP)_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MODEL_FILES := $(wildcard sim/*.sv sim/cells/*.sv)
CASE_FILES := $(shell find tests -type f 2>/dev/null)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all lint bench cases synth place equiv early check ci signoff FORCE

all: synth

# Sources
# design.json lists the RTL and the testbench. Until it exists the RTL folder stands in for it.
json_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1) or []))')
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(call json_list,d["files"])
BENCH_FILES := $(call json_list,(d["bench"] or {}).get("files"))
MACROS := $(call json_list,d["macros"])
else
RTL_FILES := $(wildcard rtl/*.sv)
BENCH_FILES := $(wildcard tb/*.sv)
endif

# Release 1.4
# release_1_4/rtl holds release 1.4's copy of each RTL file changed since, and the list leaves out the files added
# since. The scheduler and the timebase are taken as they are now on both sides, since their repairs in releases 3.2 and 3.3
# change what they do, and so are the reset synchronizers and the request FIFO's read-side reset of release 3.4, which
# the copies of bfe_control.sv and larches_bfe.sv carry. The eight-lane RTL with its revision at 1 is held equivalent to
# the rest of release 1.4.
RELEASE_1_4_ADDED := rtl/bfe_revision.sv
RELEASE_1_4_SOURCES := $(wildcard release_1_4/rtl/*.sv)
RELEASE_1_4_RTL_FILES := $(foreach file,$(filter-out $(RELEASE_1_4_ADDED),$(RTL_FILES)),$(or $(filter release_1_4/$(file),$(RELEASE_1_4_SOURCES)),$(file)))

include tools/tools.mk
-include tools/flow.mk
-include eco/eco.mk
-include tools/metal.mk
-include tools/checks.mk
-include checks/checks.mk
-include checks/measure.mk
-include checks/spares.mk
-include checks/digest.mk
-include tools/handoff.mk
-include checks/views.mk
-include flow/paths.mk

# The equivalence check takes the last netlist of the layout flow, else the synthesized one, and holds it to the RTL
# with the synthesis stages as hints. early judges the placed DEF, else the synthesized netlist.
EQUIV_NETLIST ?= $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_SYNTH ?= $(BUILD)/synth
EQUIV_RTL_FILES ?= $(RTL_FILES)
EARLY_INPUT ?= $(or $(PLACED_DEF),$(SYNTH_NETLIST))

# Content stamps
# A stage reruns when the content of its inputs or the words given change, not their dates. The stamp is rewritten
# only when its sum changes, and the stage's output depends on the stamp.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(BUILD)/lint/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(MODEL_FILES),$(TOOL_VERSIONS))

$(BUILD)/bench/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(wildcard tb/*) $(CASE_FILES) tools/bench.py,$(TOOL_VERSIONS))

$(BUILD)/cases/inputs.sha256: FORCE
	$(call stamp,$(wildcard model/*.py),)

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS))

$(BUILD)/equiv/inputs.sha256: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(TOP).v FORCE
	$(call stamp,$(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(TOP).v $(EQUIV_RTL_FILES) $(EQUIV_TOOL_FILES),$(TOOL_VERSIONS))

# Stages
lint: $(BUILD)/lint/lint.log

bench: $(BUILD)/bench/summary.txt

cases: $(BUILD)/cases/done

# Both levels' cases, whichever TOP is given: the eight-lane set in tests/cases and the six-lane set in
# tests/cases/lanes6. The eight-lane set is locked, so a change to it fails the lock check.
$(BUILD)/cases/done: $(BUILD)/cases/inputs.sha256
	python3 model/gen_cases.py
	python3 model/gen_cases.py --lanes 6 --out tests/cases/lanes6
	touch $@

synth: $(SYNTH_NETLIST)

# The layout flow names the netlist by its full path.
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

equiv: $(BUILD)/equiv/pass

ifeq ($(wildcard tools/flow.mk),)
place floorplan-check:
	@echo "make $@: tools/flow.mk, the layout flow, is missing" >&2; exit 1
endif

# Sign-off checks
# These run at every call, because the locked limits that they compare with lie outside the project. early holds the
# constraints and taps to the limits in both modes, and its best verdict is SIGNOFF PARTIAL.
CHECK_GROUPS := lock,design,bench,mutants,coverage

early: $(EARLY_INPUT)
	mkdir -p $(BUILD)/early
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/early/signoff | tee $(BUILD)/early/signoff.log

check:
	mkdir -p $(BUILD)/check
	signoff run $(CONFIG) --only $(CHECK_GROUPS) | tee $(BUILD)/check/signoff.log

# Whole sign-off
# Both levels, each built from its RTL to its final layout and judged in full: every sign-off check with the figures
# recorded, the project's own checks and the floorplan check on the final database, the hold-buffer, power, spare-cell
# and path reports, every planted fault, the hand-off views and memory derates with their faults, and the metal-only
# revision trial with its layer report, its faults and its own sign-off. Once a release has committed its digests, each
# final layout is held to its own. larches_bfe adds the equivalence with release 1.4, its outline and macro places
# against release 1.4's, and the lane-count check. Every
# step runs; the exit status is nonzero when any of them fails.
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVEL_BUILD_larches_bfe := build
SIGNOFF_LEVEL_BUILD_larches_bfe6 := build/larches_bfe6

define signoff_level
	if $(MAKE) TOP=$(1) eco synth; then \
	  mkdir -p $(SIGNOFF_LEVEL_BUILD_$(1))/signoff; \
	  signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LEVEL_BUILD_$(1))/signoff/signoff.log || status=1; \
	  $(MAKE) TOP=$(1) -k checks check-floorplan CHECKS_SPEF=$(abspath $(SIGNOFF_LEVEL_BUILD_$(1)))/flow/final.spef || status=1; \
	  $(MAKE) TOP=$(1) -k report-hold-buffers report-power report-spares paths || status=1; \
	  $(MAKE) TOP=$(1) -k check-faults check-measure-faults check-spare-faults check-bench-faults || status=1; \
	  $(MAKE) TOP=$(1) handoff || status=1; \
	  $(MAKE) TOP=$(1) -k check-derates check-derates-faults || status=1; \
	  $(MAKE) TOP=$(1) -k check-views check-views-faults || status=1; \
	  if test -f digests/$(1).digest; then \
	    $(MAKE) TOP=$(1) -k check-digest check-digest-faults || status=1; \
	  else \
	    echo "layout_digest: no digest of $(1) is committed yet, so its layout is held to none"; \
	  fi; \
	  if $(MAKE) TOP=$(1) trial trial-synth; then \
	    signoff run signoff/$(1)_trial.toml $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LEVEL_BUILD_$(1))/signoff/trial.log || status=1; \
	    $(MAKE) TOP=$(1) -k report-layers check-layer-faults check-revision-faults check-metal-fault || status=1; \
	  else \
	    status=1; \
	  fi; \
	else \
	  status=1; \
	fi;
endef

signoff:
	status=0; \
	$(MAKE) TOP=larches_bfe -k equiv-release-1-4 check-equiv-release-1-4-fault check-lane-count || status=1; \
	$(call signoff_level,larches_bfe) \
	$(MAKE) TOP=larches_bfe -k check-macro-places check-macro-places-fault || status=1; \
	$(call signoff_level,larches_bfe6) \
	exit $$status

# Continuous integration
# larches_bfe runs the sign-off's lock, design, bench, mutation and coverage checks with the scheduler's unit test,
# and its layout through placement with the equivalence check, the early sign-off and the floorplan check.
# larches_bfe6 runs the lock, design and bench checks and its layout through the early sign-off. Once a release has
# committed the digests of its layouts, both levels are then built to their final layouts and held to them, so that no
# change to a shared script moves the masks of a release. The three parts run side by side, each with its own log in
# build/ci, and the two final layouts one after the other, since each takes eight threads.
CI_LOGS := build/ci
ci_final = if test -f digests/$(1).digest; then \
	  flock $(CI_LOGS)/final.lock $(MAKE) TOP=$(1) eco check-digest; \
	else \
	  echo "layout_digest: no digest of $(1) is committed yet, so its layout is held to none"; \
	fi

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	part() { \
	  local name=$$1 start=$$(date +%s); shift; \
	  if ( eval "$$@" ) > $(CI_LOGS)/$$name.log 2>&1; then \
	    echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: $$name FAILED after $$(( $$(date +%s) - start )) s, the end of $(CI_LOGS)/$$name.log:"; \
	    tail -40 $(CI_LOGS)/$$name.log; return 1; \
	  fi; \
	}; \
	part larches_bfe_checks '$(MAKE) check check-scheduler' & checks=$$!; \
	part larches_bfe_layout '$(MAKE) synth place equiv early floorplan-check && $(call ci_final,larches_bfe)' & layout=$$!; \
	part larches_bfe6 '$(MAKE) TOP=larches_bfe6 check CHECK_GROUPS=lock,design,bench && \
	  $(MAKE) TOP=larches_bfe6 place equiv early && $(call ci_final,larches_bfe6)' & derivative=$$!; \
	status=0; \
	for job in $$checks $$layout $$derivative; do wait $$job || status=1; done; \
	exit $$status
