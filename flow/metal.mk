# RELEASE 1.3 METAL ECO OF THE 1 GHZ GRADE
# Release 1.3 adds FLAGS.clear_done and ID version 3 to the 1 GHz grade as a
# metal-only change on release 1.2's final database, built from its spare
# cells. Its RTL, model and testbench changes are patches in grade/eco/,
# applied after release 1.1's to a copy in build/1ghz/eco/src. These
# targets are made with GRADE=1ghz.
METAL_DIR := build/1ghz/eco
METAL_SRC := $(METAL_DIR)/src
METAL_STAMP := $(METAL_SRC)/applied
METAL_DESIGN := grade/eco/design.json
METAL_PATCH_FILES := eco/rtl.patch eco/model.patch eco/tb.patch \
	grade/eco/rtl.patch grade/eco/model.patch grade/eco/tb.patch

.PHONY: metal-sources metal-synth

metal-sources: $(METAL_STAMP)

$(METAL_STAMP): $(wildcard $(METAL_PATCH_FILES)) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for file in $(METAL_PATCH_FILES); do \
	    test -f $$file || { echo "metal-sources: $$file is missing"; exit 1; }; \
	    patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE 1.3 RTL
# The grade's settings on the patched copy. This netlist is the reference of
# sign-off's equivalence for the ECO, and its changed registers' cones are
# the function that the spare cells are wired to build.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/solano_tme.v
METAL_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_NETLIST): $(METAL_STAMP) $(METAL_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	test "$(GRADE)" = 1ghz || { echo "metal-synth: make with GRADE=1ghz"; exit 1; }
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	printf '%s\n' $(METAL_RTL_FILES) > $(METAL_SYNTH_DIR)/files.txt
	set -o pipefail; $(SYNTH) --run-record $(METAL_SYNTH_DIR)/run.json tools/synth.tcl \
		$(METAL_SYNTH_DIR) $(THREADS) $(METAL_SYNTH_DIR)/files.txt $(SYNTH_SDC) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log

# SPARE-CELL ECO
# flow/metal_eco.py checks the plan in grade/eco/plan.json against the
# released netlist and the synthesis of the 1.3 RTL and writes the edits.
# The routing stage reconnects the spares on release 1.2's final DEF, holds
# every other net as it is, routes the new and joined nets on M1 to M4, and
# the wiring is spliced into the released DEF.
METAL_FLOW := $(METAL_DIR)/flow
METAL_STAGE := $(METAL_FLOW)/16_metal
METAL_FINAL := $(METAL_FLOW)/final
METAL_START_DEF := build/1ghz/flow/final/solano_tme.def
METAL_START_NETLIST := build/1ghz/flow/final/solano_tme.v

.PHONY: metal-edits metal-route metal-final metal-gds

# The ECO starts from release 1.2's final layout exactly as run 28 built it
metal-edits: $(METAL_SYNTH_NETLIST) gds
	sha256sum --check grade/eco/start.sha256
	mkdir -p $(METAL_STAGE)
	python3 flow/stage.py 16_metal_edits --dir $(METAL_FLOW)/16_metal_edits \
	    --inputs grade/eco/plan.json $(METAL_START_NETLIST) $(METAL_START_DEF) $(METAL_SYNTH_NETLIST) flow/metal_eco.py \
	        $(FLOW_DIR)/5_gpl/scan_chains.txt \
	    --outputs $(METAL_STAGE)/edits.tcl $(METAL_STAGE)/metal.json $(METAL_STAGE)/scan_chains.txt \
	        $(METAL_STAGE)/used_spares.txt \
	    -- $(PYTHON) flow/metal_eco.py --plan grade/eco/plan.json --layout-netlist $(METAL_START_NETLIST) \
	        --layout-def $(METAL_START_DEF) --netlist $(METAL_SYNTH_NETLIST) --lib $(SS_LIBS) $(MACRO_LIBS) \
	        --stitch-report $(FLOW_DIR)/5_gpl/scan_chains.txt \
	        --edits $(METAL_STAGE)/edits.tcl --report $(METAL_STAGE)/metal.json

metal-route: metal-edits
	METAL_STAGE_DIR=$(METAL_STAGE) METAL_START_DEF=$(METAL_START_DEF) METAL_EDITS=$(METAL_STAGE)/edits.tcl \
	    THREADS=$(THREADS) python3 flow/stage.py 16_metal_route --dir $(METAL_FLOW)/16_metal_route \
	    --inputs $(METAL_STAGE)/edits.tcl $(METAL_START_DEF) flow/metal_route.tcl flow/config.tcl flow/grade_1ghz.tcl \
	    --outputs $(METAL_STAGE)/connected.def $(METAL_STAGE)/routed.def $(METAL_STAGE)/routed_nets.txt \
	    -- $(LAYOUT) flow/metal_route.tcl
	python3 flow/metal_splice.py --connected $(METAL_STAGE)/connected.def --routed $(METAL_STAGE)/routed.def \
	    --nets $(METAL_STAGE)/routed_nets.txt --out $(METAL_STAGE)/solano_tme.def

metal-final: metal-route
	METAL_STAGE_DIR=$(METAL_STAGE) METAL_FINAL_DIR=$(METAL_FINAL) \
	    python3 flow/stage.py 17_metal_final --dir $(METAL_FLOW)/17_metal_final \
	    --inputs $(METAL_STAGE)/solano_tme.def flow/metal_final.tcl flow/config.tcl \
	    --outputs $(METAL_FINAL)/solano_tme.odb $(METAL_FINAL)/solano_tme.def $(METAL_FINAL)/solano_tme.v \
	    -- $(LAYOUT) flow/metal_final.tcl

metal-gds: metal-final
	python3 flow/stage.py 18_metal_gds --dir $(METAL_FLOW)/18_metal_gds \
	    --inputs $(METAL_FINAL)/solano_tme.def flow/gds.py \
	    --outputs $(METAL_FINAL)/solano_tme.gds \
	    -- $(GDS_PYTHON) flow/gds.py --def $(METAL_FINAL)/solano_tme.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(METAL_FINAL)/solano_tme.gds

# OWN CHECKS OF THE ECO LAYOUT
# Scan shift through the restitched chains, clock figures, the floorplan
# check with the used spares listed, the patched four-state runs, the offset
# units' proof, the flow's final timing beside sign-off's, and the worst
# paths through the change. Sign-off's run of the ECO configuration gives
# the extraction.
METAL_SIGNOFF_OUT := build/1ghz/signoff/solano_tme_1ghz-eco
METAL_PATHS_DIR := $(METAL_FLOW)/metal-paths
METAL_ENV = FLOW_DIR=$(METAL_FLOW) NETLIST=$(METAL_SYNTH_NETLIST) FUNC_SDC=$(SYNTH_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	THREADS=$(THREADS)

.PHONY: metal-checks metal-paths

metal-checks:
	status=0; \
	$(MAKE) scan-shift NETLIST=$(METAL_FINAL)/$(TOP).v STITCH_REPORT=$(METAL_STAGE)/scan_chains.txt \
	    SCAN_SHIFT_DIR=$(METAL_DIR)/scan-shift || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(METAL_FINAL)/$(TOP).odb CLOCK_REPORT_DIR=$(METAL_FLOW)/clock-report-final \
	    || status=1; \
	$(MAKE) metal-check-floorplan || status=1; \
	$(MAKE) metal-four-state || status=1; \
	$(MAKE) equiv-offset OFFSET_NETLIST=$(METAL_FINAL)/$(TOP).v OFFSET_DIR=$(METAL_DIR)/equiv-offset || status=1; \
	$(MAKE) final-timing FLOW_DIR=$(METAL_FLOW) FINAL_TIMING_SIGNOFF=$(METAL_SIGNOFF_OUT) || status=1; \
	$(MAKE) metal-paths || status=1; \
	exit $$status

metal-paths:
	test -f $(METAL_SIGNOFF_OUT)/parasitics/SS.spef
	rm -rf $(METAL_PATHS_DIR) && mkdir -p $(METAL_PATHS_DIR)
	status=0; for mode in func shift; do for corner in slow fast; do \
	    extraction=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	    $(METAL_ENV) FUNC_SDC=constraints/$$mode.sdc FLOW_CORNERS=$$corner TIMING_MODE=$$mode \
	    FLOW_INPUT_DB=$(METAL_FINAL)/$(TOP).odb TIMING_SPEF=$(METAL_SIGNOFF_OUT)/parasitics/$$extraction.spef \
	    METAL_USED_SPARES=$(METAL_STAGE)/used_spares.txt TIMING_DIR=$(METAL_PATHS_DIR) \
	    $(LAYOUT) flow/metal_paths.tcl > $(METAL_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(METAL_PATHS_DIR)/*.log; exit 1; fi
	! grep -l -E '^(\[?ERROR|Error:)' $(METAL_PATHS_DIR)/*.log
	cat $(METAL_PATHS_DIR)/*_SS.txt $(METAL_PATHS_DIR)/*_FF.txt

# FLOORPLAN CHECK OF THE ECO LAYOUT
# The grade's rules, with the spares that the plan uses held to their own
# rules and every other spare still tied. The planted faults leave an
# unused spare input open, use a spare that the plan does not list, and take
# a used spare flop out of its chain.
METAL_FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(METAL_FINAL)/$(TOP).def \
	--plan $(FLOW_DIR)/2_floorplan/plan.json --outline $(FLOORPLAN_JSON) --config flow/config.tcl flow/grade_1ghz.tcl \
	--used-spares grade/eco/plan.json

.PHONY: metal-check-floorplan metal-check-floorplan-bad

metal-check-floorplan:
	$(METAL_FLOORPLAN_CHECK)

metal-check-floorplan-bad:
	$(METAL_FLOORPLAN_CHECK) --inject tests/cases/floorplan_faults_metal.json; test $$? -eq 1

# ECO PICTURE
# The used spare cells in red, the spares left in blue and the new wiring in
# orange, over the released layout, for the release notes
METAL_PICTURE_CAPTION ?= Release 1.3 ECO on $(METAL_FINAL)/$(TOP).def, drawn at commit $(shell git rev-parse --short HEAD)

.PHONY: metal-picture

metal-picture: metal-gds
	mkdir -p doc/images
	$(PYTHON) flow/metal_picture.py --def $(METAL_FINAL)/$(TOP).def --routed $(METAL_STAGE)/routed.def \
	    --nets $(METAL_STAGE)/routed_nets.txt --report $(METAL_STAGE)/metal.json \
	    --macro-size fakeram_256x64 16.72 42.0 --macro-size fakeram7_256x32 8.36 42.0 \
	    --caption "$(METAL_PICTURE_CAPTION)" --output doc/images/eco_1ghz.png
