# TOOL COMMANDS
SYNTH := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy
SIM_FOUR_STATE = $(SIM) sim -f $(2) --top $(1) --seed 1 --threads $(THREADS)
EQUIV := eqcheck
SIGNOFF := signoff
PYTHON ?= python3

# LIBRARIES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SHARED RESULTS
DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/solano_tme.v
SYNTH_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_HINTS := $(SYNTH_DIR)/hints
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/signoff-early

# SYNTHESIS
synth: $(SYNTH_NETLIST)

SYNTH_SOURCES ?= design.json $(wildcard rtl/*.sv)

$(SYNTH_NETLIST): $(SYNTH_SOURCES) tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	set -o pipefail; $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
		$(SYNTH_DIR) $(THREADS) $(SYNTH_DIR)/files.txt $(SYNTH_SDC) 2>&1 | tee $(SYNTH_DIR)/synth.log

# SYNTHESIS OF THE PATCHED RTL
# The released settings, on the copy that flow/patch.mk patches
PATCH_SYNTH_DIR := $(PATCH_DIR)/synth
PATCH_SYNTH_NETLIST := $(PATCH_SYNTH_DIR)/solano_tme.v
PATCH_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PATCH_DESIGN)"))["files"]))')

$(PATCH_SYNTH_NETLIST): $(PATCH_STAMP) $(PATCH_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(PATCH_SYNTH_DIR) && mkdir -p $(PATCH_SYNTH_DIR)
	printf '%s\n' $(PATCH_RTL_FILES) > $(PATCH_SYNTH_DIR)/files.txt
	set -o pipefail; $(SYNTH) --run-record $(PATCH_SYNTH_DIR)/run.json tools/synth.tcl \
		$(PATCH_SYNTH_DIR) $(THREADS) $(PATCH_SYNTH_DIR)/files.txt $(SYNTH_SDC) 2>&1 | tee $(PATCH_SYNTH_DIR)/synth.log

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MACRO_LIBS)))

# The checker refuses inputs in its own folder and paths through links, so each
# job runs in the real folder behind build/, with its inputs one level down.
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(RTL_FILES)
	$(PYTHON) tools/drop_outputs.py $(2) $(1)/inputs/netlist.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_HINTS) $(1)/inputs/hints
	sed -e 's|@LIBERTY@|$(LIBERTY_LIST)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef

equiv: $(SYNTH_NETLIST)
	$(call equiv_job,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST))

equiv-placed: $(SYNTH_NETLIST)
	test -f "$(PLACED_NETLIST)"
	$(call equiv_job,$(EQUIV_DIR)/placed,$(PLACED_NETLIST))

# EQUIVALENCE OF THE OFFSET UNITS
# Each lane's offset unit is cut out of a netlist at its registers and proved
# against offset_inject register by register. The whole-block check of the
# final netlist left the product registers of this unit undecided.
OFFSET_NETLIST ?= $(BUILD)/flow/final/$(TOP).v
OFFSET_DIR ?= $(BUILD)/equiv-offset
OFFSET_BAD_DIR := $(BUILD)/equiv-offset-bad
OFFSET_LANES := 0 1 2
OFFSET_RTL ?= rtl/offset_inject.sv

define offset_reference
	rm -rf $(1) && mkdir -p $(1)
	$(SYNTH) ref --top offset_inject $(addprefix --lib ,$(SS_LIBS)) \
		--findings $(1)/reference.findings -o $(1)/reference.v $(OFFSET_RTL)
endef

offset_summary = $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	parts = ["%s (exit %d)" % (r["verdict"].lower(), r["exit_code"])]; \
	parts += ["%d registers paired" % r["registers"]["paired"]] if "registers" in r else []; \
	parts += ["%d outputs" % r["counted"]["outputs_compared"], "%.1f s" % r["resources"]["wall_s"]]; \
	failing = [point["candidate"] for point in r.get("diagnosis", {}).get("failing", [])]; \
	parts += ["differs at " + " ".join(failing[:4])] if failing else []; \
	print("equiv-offset: lane %s: %s" % (sys.argv[2], ", ".join(parts)))' $(1)/report.json $(2)

offset_cut = mkdir -p $(1)/inputs && cp $(dir $(1))reference.v $(dir $(1))reference.v.boxes $(1)/inputs/ && \
	$(PYTHON) flow/cut_offset.py $(2) $(1)/inputs/netlist.v --lane $(3) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) && \
	sed -e 's|@LIBERTY@|$(LIBERTY_LIST)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv_offset.yaml > $(1)/job.yaml

equiv-offset:
	test -f "$(OFFSET_NETLIST)"
	$(call offset_reference,$(OFFSET_DIR))
	status=0; for lane in $(OFFSET_LANES); do \
		$(call offset_cut,$(OFFSET_DIR)/lane$$lane,$(OFFSET_NETLIST),$$lane) || exit 1; \
		(cd $$(realpath $(OFFSET_DIR)/lane$$lane) && $(EQUIV) --config job.yaml) || status=1; \
		$(call offset_summary,$(OFFSET_DIR)/lane$$lane,$$lane) || status=1; \
	done; exit $$status

# One AND2 of lane 0's partial products becomes an OR2 in a copy of the
# netlist, and the lane's check must then answer not equivalent (exit 1).
equiv-offset-bad:
	test -f "$(OFFSET_NETLIST)"
	$(call offset_reference,$(OFFSET_BAD_DIR))
	sed -E 's/^( *)AND2(x[0-9]+_ASAP7_75t_[A-Z]+ \\u_lane\[0\]\.u_path\.u_offset\._0848_ )/\1OR2\2/' \
		$(OFFSET_NETLIST) > $(OFFSET_BAD_DIR)/$(TOP).v
	test "$$(diff $(OFFSET_NETLIST) $(OFFSET_BAD_DIR)/$(TOP).v | grep -c '^>')" = 1
	$(call offset_cut,$(OFFSET_BAD_DIR)/lane0,$(OFFSET_BAD_DIR)/$(TOP).v,0)
	cd $$(realpath $(OFFSET_BAD_DIR)/lane0) || exit 2; \
		$(EQUIV) --config job.yaml; status=$$?; \
		$(call offset_summary,.,0); \
		echo "equiv-offset-bad: the checker exited $$status on the changed netlist, 1 expected"; \
		test $$status = 1

# EARLY SIGN-OFF
# The placed layout is judged once it exists, else the synthesized netlist.
# EARLY_INPUT on the command line names another database or DEF.
early: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(or $(EARLY_INPUT),$(wildcard $(PLACED_DEF)),$(SYNTH_NETLIST)) \
		--out $(EARLY_DIR) -j $(THREADS)

.PHONY: equiv-placed equiv-offset equiv-offset-bad
