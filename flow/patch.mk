# RELEASE 1.1 PATCH
# The functional change of release 1.1 stands in eco/ as patches of the
# frozen RTL, model and testbench, applied to a copy in the build folder.
# A speed grade's own patches of the RTL follow them.
PATCH_FILES := eco/rtl.patch eco/model.patch eco/tb.patch $(GRADE_FILES)

.PHONY: patch-sources

patch-sources: $(PATCH_STAMP)

$(PATCH_STAMP): $(wildcard $(PATCH_FILES)) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py)
	rm -rf $(PATCH_SRC) && mkdir -p $(PATCH_SRC)
	cp -r rtl tb model $(PATCH_SRC)/
	for file in $(PATCH_FILES); do \
	    test -f $$file || { echo "patch-sources: $$file is missing"; exit 1; }; \
	    patch -p1 -d $(PATCH_SRC) --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

# PATCH LAYOUT
# The patch is made on release 1.0.1's final database, which the stages above
# rebuild from the frozen sources. flow/eco_patch.py copies the changed
# registers' cones from the synthesis of the patched RTL, and the layout
# stage places the new cells with every released cell fixed and routes the
# touched nets. Sign-off then times the patched layout, the released hold
# round mends every end of both modes with the released cells locked, and
# the GDS is written.
PATCH_FLOW := $(PATCH_DIR)/flow
PATCH_DB = $(PATCH_FLOW)/$(1)/$(TOP).odb
PATCH_FINAL := $(PATCH_FLOW)/final
PATCH_EDITS := $(PATCH_FLOW)/13_patch/edits.tcl
PATCH_SIGNOFF_DIR := $(BUILD)/signoff/patch-slack
PATCH_SIGNOFF_OUTPUTS := $(PATCH_SIGNOFF_DIR)/parasitics/SS.spef $(PATCH_SIGNOFF_DIR)/parasitics/FF.spef \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(PATCH_SIGNOFF_DIR)/timing/$(mode)/$(corner)/sta.tsv))
PATCH_ENV = FLOW_DIR=$(PATCH_FLOW) NETLIST=$(PATCH_SYNTH_NETLIST) FUNC_SDC=$(SYNTH_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	THREADS=$(THREADS)

.PHONY: patch-edits patch-layout patch-slack patch-final patch-gds

patch-edits: gds $(PATCH_SYNTH_NETLIST)
	mkdir -p $(dir $(PATCH_EDITS))
	$(PYTHON) flow/eco_patch.py --layout-netlist $(FINAL_DIR)/$(TOP).v --layout-def $(FINAL_DEF) \
	    --netlist $(PATCH_SYNTH_NETLIST) --plan eco/plan.json --lib $(SS_LIBS) $(MACRO_LIBS) \
	    --config flow/config.tcl --stitch-report $(FLOW_DIR)/5_gpl/scan_chains.txt \
	    --tcl $(PATCH_EDITS) --report $(PATCH_FLOW)/13_patch/patch.json

patch-layout: patch-edits
	FLOW_INPUT_DB=$(call FLOW_DB,final) PATCH_EDITS=$(PATCH_EDITS) $(PATCH_ENV) \
	    python3 flow/stage.py 13_patch --dir $(PATCH_FLOW)/13_patch \
	    --inputs $(call FLOW_DB,final) $(PATCH_EDITS) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/eco_patch.tcl \
	    --outputs $(call PATCH_DB,13_patch) $(PATCH_FLOW)/13_patch/$(TOP).def $(PATCH_FLOW)/13_patch/$(TOP).v \
	    -- $(LAYOUT) flow/eco_patch.tcl

# A failing verdict is expected here, so only a configuration that cannot be
# read (exit 2) stops the stage.
patch-slack: patch-layout
	python3 flow/stage.py 13_patch_signoff --dir $(PATCH_FLOW)/13_patch_signoff \
	    --inputs $(PATCH_FLOW)/13_patch/$(TOP).def $(PATCH_SYNTH_NETLIST) $(SYNTH_SDC) $(SHIFT_SDC) \
	        signoff/solano_tme_eco.toml signoff/solano_tme.limits.toml signoff/solano_tme.bumps.toml $(PATCH_DESIGN) \
	    --outputs $(PATCH_SIGNOFF_OUTPUTS) \
	    -- bash -c '$(SIGNOFF) run signoff/solano_tme_eco.toml --only slack -D layout=$(PATCH_FLOW)/13_patch \
	        --out $(PATCH_SIGNOFF_DIR) -j $(THREADS); test $$? -le 1'

patch-final: patch-slack
	FLOW_INPUT_DB=$(call PATCH_DB,13_patch) ECO_SIGNOFF_DIR=$(PATCH_SIGNOFF_DIR) $(PATCH_ENV) \
	    python3 flow/stage.py 14_patch_hold --dir $(PATCH_FLOW)/14_patch_hold \
	    --inputs $(call PATCH_DB,13_patch) $(PATCH_SIGNOFF_OUTPUTS) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) \
	        flow/eco_patch_hold.tcl \
	    --outputs $(call PATCH_DB,final) $(PATCH_FINAL)/$(TOP).def $(PATCH_FINAL)/$(TOP).v \
	    -- $(LAYOUT) flow/eco_patch_hold.tcl
	cp $(PATCH_FLOW)/13_patch/scan_chains.txt $(PATCH_FINAL)/scan_chains.txt

patch-gds: patch-final
	python3 flow/stage.py 15_patch_gds --dir $(PATCH_FLOW)/15_patch_gds \
	    --inputs $(PATCH_FINAL)/$(TOP).def flow/gds.py \
	    --outputs $(PATCH_FINAL)/$(TOP).gds \
	    -- $(GDS_PYTHON) flow/gds.py --def $(PATCH_FINAL)/$(TOP).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(PATCH_FINAL)/$(TOP).gds

# OWN CHECKS OF THE PATCHED LAYOUT
# The checks of make signoff, on the patched netlist, database, DEF, RTL and
# testbench: scan shift through the restitched chains, clock figures, the
# floorplan check on the final DEF, four-state runs of the patched bench,
# the offset units' proof, the flow's final timing beside sign-off's, and
# the worst paths through the patch.
PATCH_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; \
	print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(PATCH_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: patch-checks patch-sim

patch-checks:
	status=0; \
	$(MAKE) scan-shift NETLIST=$(PATCH_FINAL)/$(TOP).v STITCH_REPORT=$(PATCH_FINAL)/scan_chains.txt \
	    SCAN_SHIFT_DIR=$(PATCH_DIR)/scan-shift || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(call PATCH_DB,final) CLOCK_REPORT_DIR=$(PATCH_FLOW)/clock-report-final \
	    || status=1; \
	python3 flow/check_floorplan.py --def $(PATCH_FINAL)/$(TOP).def --plan $(FLOW_DIR)/2_floorplan/plan.json \
	    || status=1; \
	$(MAKE) sim-four-state DESIGN_JSON=$(PATCH_DESIGN) TB_DIR=$(PATCH_SRC)/tb BENCH_DIR=$(PATCH_DIR)/tb \
	    BENCH_RUNS="$(PATCH_BENCH_RUNS)" || status=1; \
	$(MAKE) equiv-offset OFFSET_NETLIST=$(PATCH_FINAL)/$(TOP).v OFFSET_DIR=$(PATCH_DIR)/equiv-offset || status=1; \
	$(MAKE) final-timing FLOW_DIR=$(PATCH_FLOW) FINAL_TIMING_SIGNOFF=$(PATCH_SIGNOFF_OUT) || status=1; \
	$(MAKE) patch-paths || status=1; \
	exit $$status

# The patched testbench in the simulator of the bench, run by run
patch-sim: patch-sources
	$(MAKE) sim DESIGN_JSON=$(PATCH_DESIGN) TB_DIR=$(PATCH_SRC)/tb BENCH_DIR=$(PATCH_DIR)/tb \
	    BENCH_RUNS="$(PATCH_BENCH_RUNS)"

# PATHS THROUGH THE PATCH
# The worst setup and hold paths through the copied cells, and from and to
# the added flops, in each mode at SS and FF, from sign-off's extraction of
# the patched layout, for the run record.
PATCH_PATHS_DIR := $(PATCH_FLOW)/patch-paths

.PHONY: patch-paths

patch-paths:
	test -f $(PATCH_SIGNOFF_OUT)/parasitics/SS.spef
	rm -rf $(PATCH_PATHS_DIR) && mkdir -p $(PATCH_PATHS_DIR)
	status=0; for mode in func shift; do for corner in slow fast; do \
	    $(PATCH_ENV) FUNC_SDC=constraints/$$mode.sdc FLOW_CORNERS=$$corner TIMING_MODE=$$mode \
	    FLOW_INPUT_DB=$(call PATCH_DB,final) TIMING_SPEF=$(PATCH_SIGNOFF_OUT)/parasitics/SS.spef \
	    TIMING_DIR=$(PATCH_PATHS_DIR) $(LAYOUT) flow/patch_paths.tcl > $(PATCH_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(PATCH_PATHS_DIR)/*.log; exit 1; fi
	! grep -l -E '^(\[?ERROR|Error:)' $(PATCH_PATHS_DIR)/*.log
	cat $(PATCH_PATHS_DIR)/*_SS.txt $(PATCH_PATHS_DIR)/*_FF.txt

# ECO PICTURE
# The patch's cells over the released layout, for the release notes: copied
# cone cells in red, added flops in purple, scan link buffers in orange, the
# removed cells' places in blue and the three clock leaf nets that were routed
# again in green.
PATCH_PICTURE_CAPTION ?= Release 1.1 ECO on $(PATCH_FINAL)/$(TOP).def, drawn at commit $(shell git rev-parse --short HEAD)

.PHONY: patch-picture

patch-picture: patch-gds
	mkdir -p doc/images
	$(PYTHON) flow/eco_picture.py --released-def $(FINAL_DEF) --patched-def $(PATCH_FINAL)/$(TOP).def \
	    --patch $(PATCH_FLOW)/13_patch/patch.json --macro-size fakeram_256x64 16.72 42.0 \
	    --macro-size fakeram7_256x32 8.36 42.0 \
	    --clock-nets clknet_leaf_12__0981_ clknet_leaf_1__0980_ clknet_leaf_6_clk_free_tally4862 \
	    --caption "$(PATCH_PICTURE_CAPTION)" --output doc/images/eco.png

# FAILING SET AT 1 GHZ
# Release 1.1's final layout, timed at SS from its sign-off extraction with
# clk_smp at the 1 GHz grade's 1,000 ps. Every endpoint within 111 ps of
# failing is grouped by path family, which plans the grade's fixes.
FAILING_SET_DIR := $(BUILD)/failing-set

.PHONY: failing-set

failing-set:
	test -f $(PATCH_SIGNOFF_OUT)/parasitics/SS.spef
	rm -rf $(FAILING_SET_DIR) && mkdir -p $(FAILING_SET_DIR)
	$(PATCH_ENV) CLK_SMP_PERIOD=1000 FLOW_CORNERS=slow FLOW_INPUT_DB=$(call PATCH_DB,final) \
	    TIMING_SPEF=$(PATCH_SIGNOFF_OUT)/parasitics/SS.spef SLACK_BOUND=111 \
	    ENDPOINTS_TSV=$(FAILING_SET_DIR)/endpoints.tsv $(LAYOUT) flow/slack_endpoints.tcl \
	    > $(FAILING_SET_DIR)/endpoints.log 2>&1 || { tail -5 $(FAILING_SET_DIR)/endpoints.log; exit 1; }
	! grep -E '^(\[?ERROR|Error:)' $(FAILING_SET_DIR)/endpoints.log
	python3 flow/path_families.py $(FAILING_SET_DIR)/endpoints.tsv --out $(FAILING_SET_DIR)/families.txt
