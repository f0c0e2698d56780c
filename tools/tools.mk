# Synthesis, simulator and equivalence check commands of the build
# Included by the top Makefile, which sets TOP, BUILD, the source lists and the stamp function.

GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1; $(POPPY) --version 2>&1 | head -1)

# Lint
# Macro and cell models are trusted, and the top must have exactly the ports of the interface.
TOP_PORTS := i:clk i:rst_n i:donor_rx_data:24 i:donor_rx_valid o:donor_tx_data:24 o:donor_tx_valid \
  i:access_rx_data:24 i:access_rx_valid o:access_tx_data:24 o:access_tx_valid i:frame_strobe \
  i:fabric_clk i:fabric_rst_n i:ctl_in_data:32 i:ctl_in_valid i:ctl_in_last o:ctl_in_ready \
  o:ctl_out_data:32 o:ctl_out_valid o:ctl_out_last i:ctl_out_ready i:test_mode i:scan_en \
  i:scan_in:16 o:scan_out:16

$(BUILD)/lint/lint.log: $(BUILD)/lint/inputs.sha256
	$(GATESYN) lint --top $(TOP) --rules chip --ports '$(TOP_PORTS)' \
	  $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	verilator --lint-only --top-module $(TOP) $(MODEL_FILES) $(RTL_FILES) >> $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Testbench
$(BUILD)/bench/summary.txt: $(BUILD)/bench/inputs.sha256
	python3 tools/bench.py $(DESIGN_JSON) $(@D) | tee $@.tmp
	mv $@.tmp $@

# Synthesis
# One job at a time on this machine, at four threads, which the script pins. $(1) output folder, $(2) RTL files
SYNTH_TOOL_FILES := tools/synth.tcl /opt/signoff/sdc.tcl

define synthesize
	rm -rf $(1)/stages
	SYNTH_PARAMETERS='$(3)' $(GATESYN) tools/synth.tcl $(1) $(FUNC_SDC) $(TOP) '$(MACROS)' $(2) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(1)/synth.log || true
	cat $(1)/cells_by_unit.txt
endef

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(BUILD)/synth,$(RTL_FILES))

# Equivalence check
EQUIV_TOOL_FILES := tools/equiv.sh

$(BUILD)/equiv/pass: $(BUILD)/equiv/inputs.sha256
	rm -f $@
	EQUIV_TOP=$(TOP) EQUIV_MACROS='$(MACROS)' tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_SYNTH)/stages $(BUILD)/equiv $(EQUIV_RTL_FILES) \
	  > $(BUILD)/equiv/equiv.log 2>&1 || { tail -20 $(BUILD)/equiv/equiv.log; exit 1; }
	grep 'Verdict' $(BUILD)/equiv/equiv.log | tee $@

# Installed tools
.PHONY: tool-check
tool-check:
	@for command in $(GATESYN) laypnr $(POPPY) $(EQCHECK); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done

# Equivalence with release 1.4
# The eight-lane RTL is synthesized with its revision at 1 and proved equal to release 1.4's RTL.
RELEASE_EQUIV := $(BUILD)/equiv_release_1_4
RELEASE_EQUIV_NETLIST := $(RELEASE_EQUIV)/synth/$(TOP).v

.PHONY: equiv-release-1-4

equiv-release-1-4: $(RELEASE_EQUIV)/pass

$(RELEASE_EQUIV)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES),$(TOOL_VERSIONS) REVISION=1)

$(RELEASE_EQUIV_NETLIST): $(RELEASE_EQUIV)/synth/inputs.sha256
	@test "$(TOP)" = larches_bfe || { echo "equiv-release-1-4: release 1.4 is larches_bfe's" >&2; exit 1; }
	$(call synthesize,$(RELEASE_EQUIV)/synth,$(RTL_FILES),REVISION=1)

$(RELEASE_EQUIV)/inputs.sha256: $(RELEASE_EQUIV_NETLIST) FORCE
	$(call stamp,$(RELEASE_EQUIV_NETLIST) $(RELEASE_1_4_RTL_FILES) $(EQUIV_TOOL_FILES),$(TOOL_VERSIONS))

$(RELEASE_EQUIV)/pass: $(RELEASE_EQUIV)/inputs.sha256
	rm -f $@
	EQUIV_TOP=$(TOP) EQUIV_MACROS='$(MACROS)' tools/equiv.sh $(RELEASE_EQUIV_NETLIST) $(RELEASE_EQUIV)/synth/stages \
	  $(RELEASE_EQUIV)/proof $(RELEASE_1_4_RTL_FILES) > $(RELEASE_EQUIV)/equiv.log 2>&1 \
	  || { tail -20 $(RELEASE_EQUIV)/equiv.log; exit 1; }
	grep 'Verdict' $(RELEASE_EQUIV)/equiv.log | tee $@

# Planted fault
# The same netlist against the current RTL, whose revision is 2, must fail, with the two revision bits that differ
# (bits 8 and 9 of the read data) among the points that the checker names. It finds them within its first minutes but
# cannot close a trace without a reset, so the run is cut at four minutes and ends undecided, which is no pass.
.PHONY: check-equiv-release-1-4-fault

check-equiv-release-1-4-fault: $(RELEASE_EQUIV_NETLIST)
	rm -rf $(RELEASE_EQUIV)/fault
	@if EQUIV_BUDGET=240 EQUIV_TOP=$(TOP) EQUIV_MACROS='$(MACROS)' tools/equiv.sh $(RELEASE_EQUIV_NETLIST) \
	    $(RELEASE_EQUIV)/synth/stages $(RELEASE_EQUIV)/fault $(RTL_FILES) > $(RELEASE_EQUIV)/fault.log 2>&1; then \
	  echo "equiv-release-1-4: revision 1 passed against revision 2, see $(RELEASE_EQUIV)/fault.log"; exit 1; \
	fi
	@grep -E 'diagnosis: points that differ' $(RELEASE_EQUIV)/fault.log | grep -q -E '\[8\]:data.*\[9\]:data' \
	  || { echo "equiv-release-1-4: the planted run did not name bits 8 and 9, see $(RELEASE_EQUIV)/fault.log"; exit 1; }
	@echo "equiv-release-1-4 caught the fault: $$(grep -m1 -o 'points that differ.*' $(RELEASE_EQUIV)/fault.log)"
