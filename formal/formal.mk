# EQUIVALENCE PROOFS OF CHANGED RTL
# Each run copies rtl/, applies one patch from tests/cases/, builds a miter of
# the frozen and the changed design and runs ABC's sequential proof on it. A
# proof passes only on "Networks are equivalent"; a counterexample, an
# undecided end or the time limit fails it.
FORMAL_DIR := $(BUILD)/formal
PROOF_SECONDS ?= 3600
RTL_NAMES = $(notdir $(RTL_FILES))
BLOCK_CUTS := formal/cuts.sv formal/macro_cut.sv formal/clock_gate_enable.sv
BLOCK_NAMES = $(filter-out ring_if.sv reset_sync.sv,$(RTL_NAMES))

PROOFS := mutant_103
OPEN_PROOFS := mutant_102
PROOF_FAULTS := mutant_90 tally_gate_late
TRACES := mutant_93 mutant_98
TRACE_FRAMES ?= 40
LANE_CHANGES := mutant_103 mutant_90

.PHONY: formal formal-faults formal-traces
.PHONY: $(addprefix formal-,$(PROOFS) $(OPEN_PROOFS) $(PROOF_FAULTS)) $(addprefix formal-trace-,$(TRACES))

formal: $(addprefix formal-,$(PROOFS))

formal-faults: $(addprefix formal-,$(PROOF_FAULTS))

formal-traces: $(addprefix formal-trace-,$(TRACES))

# MITERS
# A lane change is read as the lane alone. A block change is read with the
# ring interface, the reset synchronisers and the macros cut out, and with
# enable models of the six regional gates.
# A trace also cuts out the register file, so that its outputs change at
# once and a difference shows within a few cycles of a start.
define build_miter
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -d $(1) -p1 < tests/cases/$(2).patch
	$(if $(filter $(2),$(LANE_CHANGES)), \
		TOP=offset_lane RTL_NAMES="$(RTL_NAMES)" CUT_FILES="", \
		TOP=solano_tme RTL_NAMES="$(filter-out $(3),$(BLOCK_NAMES))" CUT_FILES="$(abspath $(BLOCK_CUTS) $(4))") \
		GOLD_DIR=$(abspath rtl) GATE_DIR=$(abspath $(1)/rtl) OUT_DIR=$(abspath $(1)) \
		yosys -q -l $(1)/miter.log -c formal/miter.tcl > /dev/null 2>&1 \
		|| { tail -5 $(1)/miter.log; exit 1; }
	$(if $(filter $(2),$(LANE_CHANGES)),, \
		test $$(cat $(1)/gold.gates.log $(1)/gate.gates.log | grep -c 'found clock gate') -eq 12)
endef

$(FORMAL_DIR)/%/miter.aig: tests/cases/%.patch formal/miter.tcl $(BLOCK_CUTS) $(RTL_FILES)
	$(call build_miter,$(FORMAL_DIR)/$*,$*)

$(FORMAL_DIR)/trace-%/miter.aig: tests/cases/%.patch formal/miter.tcl $(BLOCK_CUTS) formal/register_cut.sv $(RTL_FILES)
	$(call build_miter,$(FORMAL_DIR)/trace-$*,$*,reg_file.sv,formal/register_cut.sv)

# PROOFS
define run_proof
	cd $(FORMAL_DIR)/$(1) && { time timeout $(PROOF_SECONDS) yosys-abc -c 'read_aiger miter.aig; print_stats; dprove -v' \
		> dprove.log 2>&1; } 2> time.log; \
		result=$$(grep -h 'Networks are' dprove.log | tail -1); \
		echo "$(1): $${result:-no answer within $(PROOF_SECONDS) s} ($$(grep real time.log))" | tee result.txt
endef

# A proof in OPEN_PROOFS has not yet ended equal, so make formal leaves it out.
$(addprefix formal-,$(PROOFS) $(OPEN_PROOFS)): formal-%: $(FORMAL_DIR)/%/miter.aig
	$(call run_proof,$*)
	grep -q 'Networks are equivalent' $(FORMAL_DIR)/$*/dprove.log

# Each fault must fail, or the proofs above say nothing.
$(addprefix formal-,$(PROOF_FAULTS)): formal-%: $(FORMAL_DIR)/%/miter.aig
	$(call run_proof,$*)
	! grep -q 'Networks are equivalent' $(FORMAL_DIR)/$*/dprove.log

# TRACES
# A change that is not equal gets its shortest difference from bounded
# checking. The run passes when one is found.
$(addprefix formal-trace-,$(TRACES)): formal-trace-%: $(FORMAL_DIR)/trace-%/miter.aig
	cd $(FORMAL_DIR)/trace-$* && timeout $(PROOF_SECONDS) yosys-abc -c \
		'read_aiger miter.aig; bmc3 -F $(TRACE_FRAMES) -v; write_cex -s -f -n trace.txt' > bmc.log 2>&1; \
		result=$$(grep -h 'was asserted in frame' bmc.log | tail -1); \
		echo "$*: $${result:-no difference in $(TRACE_FRAMES) frames}" | tee result.txt; \
		grep -q 'was asserted in frame' bmc.log
