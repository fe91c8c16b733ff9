# RELEASES 1.1.1 AND 1.3.1: THE SWEEP ORDER FIX IN THE LAYOUTS
# Each grade's released layout takes the fix of order/rtl.patch as an ECO on
# its final database, and the synthesis of the fixed sources (tools/order.mk)
# is the reference of the ECO's equivalence.
#
# Without GRADE, release 1.1.1: a functional patch of release 1.1's final
# database, made by the stages of the release 1.1 patch (flow/patch.mk) in
# build/order/flow. flow/eco_patch.py copies the changed register's cone
# from the synthesis, with order/plan.json naming the changed end; the new
# cells are placed with every released cell fixed, the touched nets routed
# again, and the released hold round mends the ends of both modes.
#
# With GRADE=1ghz, release 1.3.1: a metal-only change of release 1.3's final
# database from the sequencer's spare cells, planned in grade/order/plan.json
# and built by the stages of the release 1.3 ECO (flow/metal.mk) in
# build/1ghz/order/flow. The spares that release 1.3 took are refused.
ORDER_FLOW := $(ORDER_DIR)/flow
ORDER_FINAL := $(ORDER_FLOW)/final

.PHONY: order-edits order-layout order-final order-gds order-checks order-paths

ifeq ($(GRADE),1ghz)
ORDER_PLAN := grade/order/plan.json
ORDER_STAGE := $(ORDER_FLOW)/16_metal
ORDER_START_DEF := $(METAL_FINAL)/$(TOP).def
ORDER_START_NETLIST := $(METAL_FINAL)/$(TOP).v
ORDER_STITCH := $(ORDER_STAGE)/scan_chains.txt
ORDER_SIGNOFF_OUT := build/1ghz/signoff/solano_tme_1ghz-order
ORDER_USED_SPARES := grade/eco/plan.json grade/order/plan.json

order-edits: $(ORDER_SYNTH_NETLIST) metal-gds
	mkdir -p $(ORDER_STAGE)
	python3 flow/stage.py 16_metal_edits --dir $(ORDER_FLOW)/16_metal_edits \
	    --inputs $(ORDER_PLAN) grade/eco/plan.json $(ORDER_START_NETLIST) $(ORDER_START_DEF) $(ORDER_SYNTH_NETLIST) \
	        flow/metal_eco.py flow/eco_patch.py $(METAL_STAGE)/scan_chains.txt \
	    --outputs $(ORDER_STAGE)/edits.tcl $(ORDER_STAGE)/metal.json $(ORDER_STAGE)/scan_chains.txt \
	        $(ORDER_STAGE)/used_spares.txt \
	    -- $(PYTHON) flow/metal_eco.py --plan $(ORDER_PLAN) --used-before grade/eco/plan.json \
	        --layout-netlist $(ORDER_START_NETLIST) --layout-def $(ORDER_START_DEF) --netlist $(ORDER_SYNTH_NETLIST) \
	        --lib $(SS_LIBS) $(MACRO_LIBS) --stitch-report $(METAL_STAGE)/scan_chains.txt \
	        --edits $(ORDER_STAGE)/edits.tcl --report $(ORDER_STAGE)/metal.json

order-layout: order-edits
	METAL_STAGE_DIR=$(ORDER_STAGE) METAL_START_DEF=$(ORDER_START_DEF) METAL_EDITS=$(ORDER_STAGE)/edits.tcl \
	    THREADS=$(THREADS) python3 flow/stage.py 16_metal_route --dir $(ORDER_FLOW)/16_metal_route \
	    --inputs $(ORDER_STAGE)/edits.tcl $(ORDER_START_DEF) flow/metal_route.tcl flow/config.tcl flow/grade_1ghz.tcl \
	    --outputs $(ORDER_STAGE)/connected.def $(ORDER_STAGE)/routed.def $(ORDER_STAGE)/routed_nets.txt \
	    -- $(LAYOUT) flow/metal_route.tcl
	python3 flow/metal_splice.py --connected $(ORDER_STAGE)/connected.def --routed $(ORDER_STAGE)/routed.def \
	    --nets $(ORDER_STAGE)/routed_nets.txt --out $(ORDER_STAGE)/solano_tme.def

order-final: order-layout
	METAL_STAGE_DIR=$(ORDER_STAGE) METAL_FINAL_DIR=$(ORDER_FINAL) \
	    python3 flow/stage.py 17_metal_final --dir $(ORDER_FLOW)/17_metal_final \
	    --inputs $(ORDER_STAGE)/solano_tme.def flow/metal_final.tcl flow/config.tcl \
	    --outputs $(ORDER_FINAL)/solano_tme.odb $(ORDER_FINAL)/solano_tme.def $(ORDER_FINAL)/solano_tme.v \
	    -- $(LAYOUT) flow/metal_final.tcl
	cp $(ORDER_STAGE)/scan_chains.txt $(ORDER_FINAL)/scan_chains.txt

order-gds: order-final
	python3 flow/stage.py 18_metal_gds --dir $(ORDER_FLOW)/18_metal_gds \
	    --inputs $(ORDER_FINAL)/solano_tme.def flow/gds.py \
	    --outputs $(ORDER_FINAL)/solano_tme.gds \
	    -- $(GDS_PYTHON) flow/gds.py --def $(ORDER_FINAL)/solano_tme.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(ORDER_FINAL)/solano_tme.gds

ORDER_FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(ORDER_FINAL)/$(TOP).def \
	--plan $(FLOW_DIR)/2_floorplan/plan.json --outline $(FLOORPLAN_JSON) --config flow/config.tcl flow/grade_1ghz.tcl \
	--used-spares $(ORDER_USED_SPARES)
else
ORDER_PLAN := order/plan.json
ORDER_EDITS := $(ORDER_FLOW)/13_patch/edits.tcl
ORDER_STITCH := $(ORDER_FINAL)/scan_chains.txt
ORDER_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-order
ORDER_SLACK_DIR := $(BUILD)/signoff/order-slack
ORDER_SLACK_OUTPUTS := $(ORDER_SLACK_DIR)/parasitics/SS.spef $(ORDER_SLACK_DIR)/parasitics/FF.spef \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(ORDER_SLACK_DIR)/timing/$(mode)/$(corner)/sta.tsv))
ORDER_DB = $(ORDER_FLOW)/$(1)/$(TOP).odb
ORDER_ENV = FLOW_DIR=$(ORDER_FLOW) NETLIST=$(ORDER_SYNTH_NETLIST) FUNC_SDC=$(SYNTH_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	THREADS=$(THREADS)

order-edits: $(ORDER_SYNTH_NETLIST) patch-gds
	mkdir -p $(dir $(ORDER_EDITS))
	$(PYTHON) flow/eco_patch.py --layout-netlist $(PATCH_FINAL)/$(TOP).v --layout-def $(PATCH_FINAL)/$(TOP).def \
	    --netlist $(ORDER_SYNTH_NETLIST) --plan $(ORDER_PLAN) --lib $(SS_LIBS) $(MACRO_LIBS) \
	    --config flow/config.tcl --stitch-report $(PATCH_FINAL)/scan_chains.txt \
	    --tcl $(ORDER_EDITS) --report $(ORDER_FLOW)/13_patch/patch.json --prefix order_

order-layout: order-edits
	FLOW_INPUT_DB=$(call PATCH_DB,final) PATCH_EDITS=$(ORDER_EDITS) $(ORDER_ENV) \
	    python3 flow/stage.py 13_patch --dir $(ORDER_FLOW)/13_patch \
	    --inputs $(call PATCH_DB,final) $(ORDER_EDITS) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/eco_patch.tcl \
	    --outputs $(call ORDER_DB,13_patch) $(ORDER_FLOW)/13_patch/$(TOP).def $(ORDER_FLOW)/13_patch/$(TOP).v \
	    -- $(LAYOUT) flow/eco_patch.tcl

# A failing verdict is expected here, so only a configuration that cannot be
# read (exit 2) stops the stage.
order-slack: order-layout
	python3 flow/stage.py 13_patch_signoff --dir $(ORDER_FLOW)/13_patch_signoff \
	    --inputs $(ORDER_FLOW)/13_patch/$(TOP).def $(ORDER_SYNTH_NETLIST) $(SYNTH_SDC) $(SHIFT_SDC) \
	        signoff/solano_tme_order.toml signoff/solano_tme.limits.toml signoff/solano_tme.bumps.toml $(ORDER_DESIGN) \
	    --outputs $(ORDER_SLACK_OUTPUTS) \
	    -- bash -c '$(SIGNOFF) run signoff/solano_tme_order.toml --only slack -D layout=$(ORDER_FLOW)/13_patch \
	        --out $(ORDER_SLACK_DIR) -j $(THREADS); test $$? -le 1'

order-final: order-slack
	FLOW_INPUT_DB=$(call ORDER_DB,13_patch) ECO_SIGNOFF_DIR=$(ORDER_SLACK_DIR) $(ORDER_ENV) \
	    python3 flow/stage.py 14_patch_hold --dir $(ORDER_FLOW)/14_patch_hold \
	    --inputs $(call ORDER_DB,13_patch) $(ORDER_SLACK_OUTPUTS) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) \
	        flow/eco_patch_hold.tcl \
	    --outputs $(call ORDER_DB,final) $(ORDER_FINAL)/$(TOP).def $(ORDER_FINAL)/$(TOP).v \
	    -- $(LAYOUT) flow/eco_patch_hold.tcl
	cp $(ORDER_FLOW)/13_patch/scan_chains.txt $(ORDER_FINAL)/scan_chains.txt

order-gds: order-final
	python3 flow/stage.py 15_patch_gds --dir $(ORDER_FLOW)/15_patch_gds \
	    --inputs $(ORDER_FINAL)/$(TOP).def flow/gds.py \
	    --outputs $(ORDER_FINAL)/$(TOP).gds \
	    -- $(GDS_PYTHON) flow/gds.py --def $(ORDER_FINAL)/$(TOP).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(ORDER_FINAL)/$(TOP).gds

ORDER_FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(ORDER_FINAL)/$(TOP).def --plan $(FLOW_DIR)/2_floorplan/plan.json
endif

# OWN CHECKS OF THE LAYOUT THAT CARRIES THE FIX
# Scan shift through the chains, clock figures, the floorplan check (with
# every used spare listed at 1 GHz), the fixed sources' four-state runs, the
# offset units' proof, the flow's final timing beside sign-off's, and the
# worst paths through the change, from sign-off's extraction of this layout.
ORDER_PATHS_DIR := $(ORDER_FLOW)/order-paths
ORDER_ENV_PATHS = FLOW_DIR=$(ORDER_FLOW) NETLIST=$(ORDER_SYNTH_NETLIST) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS)

order-checks:
	status=0; \
	$(MAKE) scan-shift NETLIST=$(ORDER_FINAL)/$(TOP).v STITCH_REPORT=$(ORDER_STITCH) \
	    SCAN_SHIFT_DIR=$(ORDER_DIR)/scan-shift || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(ORDER_FINAL)/$(TOP).odb CLOCK_REPORT_DIR=$(ORDER_FLOW)/clock-report-final \
	    || status=1; \
	$(ORDER_FLOORPLAN_CHECK) || status=1; \
	$(MAKE) order-four-state || status=1; \
	$(MAKE) equiv-offset OFFSET_NETLIST=$(ORDER_FINAL)/$(TOP).v OFFSET_DIR=$(ORDER_DIR)/equiv-offset || status=1; \
	$(MAKE) final-timing FLOW_DIR=$(ORDER_FLOW) FINAL_TIMING_SIGNOFF=$(ORDER_SIGNOFF_OUT) || status=1; \
	$(MAKE) order-paths || status=1; \
	exit $$status

order-paths:
	test -f $(ORDER_SIGNOFF_OUT)/parasitics/SS.spef
	rm -rf $(ORDER_PATHS_DIR) && mkdir -p $(ORDER_PATHS_DIR)
	$(if $(GRADE),grep -v '^$$' $(ORDER_STAGE)/used_spares.txt, \
	    $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ORDER_FLOW)/13_patch/patch.json"))["cells_copied"]))') \
	    > $(ORDER_PATHS_DIR)/cells.txt
	test -s $(ORDER_PATHS_DIR)/cells.txt
	status=0; for mode in func shift; do for corner in slow fast; do \
	    extraction=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	    $(ORDER_ENV_PATHS) FUNC_SDC=constraints/$$mode.sdc FLOW_CORNERS=$$corner TIMING_MODE=$$mode \
	    FLOW_INPUT_DB=$(ORDER_FINAL)/$(TOP).odb TIMING_SPEF=$(ORDER_SIGNOFF_OUT)/parasitics/$$extraction.spef \
	    ORDER_CELLS=$(ORDER_PATHS_DIR)/cells.txt TIMING_DIR=$(ORDER_PATHS_DIR) \
	    $(LAYOUT) flow/order_paths.tcl > $(ORDER_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(ORDER_PATHS_DIR)/*.log; exit 1; fi
	! grep -l -E '^(\[?ERROR|Error:)' $(ORDER_PATHS_DIR)/*.log
	cat $(ORDER_PATHS_DIR)/*_SS.txt $(ORDER_PATHS_DIR)/*_FF.txt

# HAND-OFF VIEWS
# Releases 1.1.1 and 1.3.1 ship the views of their final layouts. Each
# release's views are written by make handoff-order beside the views of the
# release it patches (make handoff), and held against them: the abstract
# byte for byte, since no cell moved and no port changed, and the timing
# models within 1% or 0.5 ps in every table, except for the differences
# that the ECO explains (order/model_differences.json,
# grade/order/model_differences.json).
HANDOFF_ORDER := build/handoff-1.1.1
HANDOFF_METAL_ORDER := build/1ghz/handoff-1.3.1
VIEW_COMPARE_ORDER = python3 flow/view_compare.py --lef $(TOP).lef --liberty $(HANDOFF_LIBERTY)

.PHONY: handoff-order

handoff-order:
	test -z "$(GRADE)" || { echo "make handoff-order writes both grades' views and takes no GRADE"; exit 1; }
	test -f $(HANDOFF_DIR)/$(TOP).lef && test -f $(HANDOFF_METAL)/$(TOP).lef || \
	    { echo "handoff-order: the views of releases 1.1 and 1.3 are missing; make handoff first"; exit 1; }
	status=0; \
	$(MAKE) handoff-views HANDOFF_FLOW=build/order/flow HANDOFF_DIR=$(HANDOFF_ORDER) || status=1; \
	$(MAKE) GRADE=1ghz handoff-views HANDOFF_FLOW=build/1ghz/order/flow HANDOFF_DIR=$(HANDOFF_METAL_ORDER) || status=1; \
	cmp $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_ORDER)/$(TOP).lef || status=1; \
	cmp $(HANDOFF_METAL)/$(TOP).lef $(HANDOFF_METAL_ORDER)/$(TOP).lef || status=1; \
	$(VIEW_COMPARE_ORDER) --explained order/model_differences.json --released $(HANDOFF_DIR) \
	    --patched $(HANDOFF_ORDER) --report $(HANDOFF_ORDER)/work/compare.txt || status=1; \
	$(VIEW_COMPARE_ORDER) --explained grade/order/model_differences.json --released $(HANDOFF_METAL) \
	    --patched $(HANDOFF_METAL_ORDER) --report $(HANDOFF_METAL_ORDER)/work/compare.txt || status=1; \
	exit $$status

# ECO PICTURES
# Release 1.1.1's cells over release 1.1's layout (copied cells in red,
# removed cells' places in blue), and release 1.3.1's used spares over
# release 1.3's (used in red, spares left in blue, new wiring in orange)
ORDER_PICTURE_CAPTION ?= Release $(if $(GRADE),1.3.1,1.1.1) ECO on $(ORDER_FINAL)/$(TOP).def, drawn at commit $(shell git rev-parse --short HEAD)

.PHONY: order-picture

order-picture: order-gds
	mkdir -p doc/images
ifeq ($(GRADE),1ghz)
	$(PYTHON) flow/metal_picture.py --def $(ORDER_FINAL)/$(TOP).def --routed $(ORDER_STAGE)/routed.def \
	    --nets $(ORDER_STAGE)/routed_nets.txt --report $(ORDER_STAGE)/metal.json \
	    --macro-size fakeram_256x64 16.72 42.0 --macro-size fakeram7_256x32 8.36 42.0 \
	    --caption "$(ORDER_PICTURE_CAPTION)" --output doc/images/order_1ghz.png
else
	$(PYTHON) flow/eco_picture.py --released-def $(PATCH_FINAL)/$(TOP).def --patched-def $(ORDER_FINAL)/$(TOP).def \
	    --patch $(ORDER_FLOW)/13_patch/patch.json --macro-size fakeram_256x64 16.72 42.0 \
	    --macro-size fakeram7_256x32 8.36 42.0 --caption "$(ORDER_PICTURE_CAPTION)" --output doc/images/order.png
endif
