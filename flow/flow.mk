# LAYOUT STAGES
# Each stage runs again only when the content of one of its inputs changed.
FLOW_DIR := $(BUILD)/flow
PLACED_NETLIST := $(FLOW_DIR)/6_place/$(TOP).v
PLACED_DEF := $(FLOW_DIR)/6_place/$(TOP).def
FLOW_DB = $(FLOW_DIR)/$(1)/$(TOP).odb
FLOW_COMMON := flow/config.tcl flow/load.tcl flow/stage.py $(if $(GRADE),flow/grade_$(GRADE).tcl)
FLOORPLAN_JSON := flow/floorplan$(if $(GRADE),_$(GRADE)).json
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(SYNTH_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS)
STAGE = $(FLOW_ENV) python3 flow/stage.py
OPENROAD ?= openroad

.PHONY: floorplan pdn scan global-place place picture check-floorplan check-floorplan-bad check-stage-bad

floorplan: $(SYNTH_NETLIST)
	$(STAGE) 2_floorplan --dir $(FLOW_DIR)/2_floorplan \
	    --inputs $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan.py $(FLOORPLAN_JSON) \
	    --outputs $(call FLOW_DB,2_floorplan) \
	    -- $(LAYOUT) flow/floorplan.tcl

pdn: floorplan
	FLOW_INPUT_DB=$(call FLOW_DB,2_floorplan) $(STAGE) 3_pdn --dir $(FLOW_DIR)/3_pdn \
	    --inputs $(call FLOW_DB,2_floorplan) $(SYNTH_SDC) $(FLOW_COMMON) flow/pdn.tcl \
	    --outputs $(call FLOW_DB,3_pdn) \
	    -- $(LAYOUT) flow/pdn.tcl

scan: pdn
	FLOW_INPUT_DB=$(call FLOW_DB,3_pdn) $(STAGE) 4_scan --dir $(FLOW_DIR)/4_scan \
	    --inputs $(call FLOW_DB,3_pdn) $(SYNTH_SDC) $(FLOW_COMMON) flow/scan.tcl flow/clock_domains.tcl \
	    --outputs $(call FLOW_DB,4_scan) \
	    -- $(LAYOUT) flow/scan.tcl

global-place: scan
	FLOW_INPUT_DB=$(call FLOW_DB,4_scan) $(STAGE) 5_gpl --dir $(FLOW_DIR)/5_gpl \
	    --inputs $(call FLOW_DB,4_scan) $(SYNTH_SDC) $(FLOW_COMMON) flow/global_place.tcl flow/stitch.tcl \
	        flow/clock_domains.tcl flow/spares.tcl \
	    --outputs $(call FLOW_DB,5_gpl) \
	    -- $(LAYOUT) flow/global_place.tcl

place: global-place
	FLOW_INPUT_DB=$(call FLOW_DB,5_gpl) $(STAGE) 6_place --dir $(FLOW_DIR)/6_place \
	    --inputs $(call FLOW_DB,5_gpl) $(SYNTH_SDC) $(FLOW_COMMON) flow/place.tcl flow/report_timing.tcl \
	    --outputs $(call FLOW_DB,6_place) $(PLACED_DEF) $(PLACED_NETLIST) $(FLOW_DIR)/6_place/timing.txt \
	    -- $(LAYOUT) flow/place.tcl

# PICTURE
# The viewer reads the DEF, since it cannot read the layout database, and it
# only warns when it cannot write the file, so the file is checked.
picture: place
	mkdir -p doc/images
	rm -f doc/images/placed.png
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PICTURE=doc/images/placed.png \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl
	test -s doc/images/placed.png
	python3 flow/png_gray.py doc/images/placed.png "Drawn by make picture from $(PLACED_DEF)"

# FLOORPLAN CHECK
# A grade's own settings and faults come after the common ones
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(PLACED_DEF) --plan $(FLOW_DIR)/2_floorplan/plan.json \
	--outline $(FLOORPLAN_JSON) --config flow/config.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl)
FLOORPLAN_FAULTS := tests/cases/floorplan_faults.json $(if $(GRADE),tests/cases/floorplan_faults_$(GRADE).json)

check-floorplan: place
	$(FLOORPLAN_CHECK)

# The placed design with the faults of the test case must fail the check on
# every rule that a fault names, which the check reports by exit code 1.
check-floorplan-bad: place
	$(FLOORPLAN_CHECK) --inject $(FLOORPLAN_FAULTS); test $$? -eq 1

# A floorplan run with constraints that match nothing must stop
check-stage-bad: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_DIR)/cases
	cat $(SYNTH_SDC) tests/cases/sdc_unmatched.sdc > $(FLOW_DIR)/cases/func_unmatched.sdc
	FLOW_DIR=$(FLOW_DIR)/cases NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FLOW_DIR)/cases/func_unmatched.sdc THREADS=$(THREADS) \
	    python3 flow/stage.py 2_floorplan --dir $(FLOW_DIR)/cases/2_floorplan \
	    --inputs $(SYNTH_NETLIST) $(FLOW_DIR)/cases/func_unmatched.sdc flow/floorplan.tcl \
	    --outputs $(FLOW_DIR)/cases/2_floorplan/$(TOP).odb \
	    -- $(LAYOUT) flow/floorplan.tcl; test $$? -eq 1
	grep -q "no_such_port' not found" $(FLOW_DIR)/cases/2_floorplan/2_floorplan.log

# SCAN SHIFT
# The check takes the newest of the routed and the placed netlist unless
# NETLIST names another, and builds neither.
SCAN_SHIFT_DIR ?= $(BUILD)/scan-shift
STITCH_REPORT ?= $(FLOW_DIR)/5_gpl/scan_chains.txt
SCAN_SHIFT_NETLIST = $(or $(NETLIST),$(firstword $(shell ls -t $(FLOW_DIR)/final/$(TOP).v $(PLACED_NETLIST) 2>/dev/null)),$(PLACED_NETLIST))
SCAN_SHIFT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_SHIFT = $(PYTHON) flow/scan_shift.py --netlist $(SCAN_SHIFT_NETLIST) \
	--simulator '$(call SIM_FOUR_STATE,{top},{files})' --kit-models $(SCAN_SHIFT_MODELS) \
	--models tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	--stitch-report $(STITCH_REPORT)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)/check

# Every fault of the test case, written into a copy of the netlist, must fail
# a chain that passes the same part of the check without it. The check then
# ends with exit code 1, and with 3 where a fault was not shown.
scan-shift-bad:
	$(SCAN_SHIFT) --out $(SCAN_SHIFT_DIR)/bad --fault tests/cases/scan_shift_faults.json; test $$? -eq 1

# CLOCK TREE
CTS_DB := $(call FLOW_DB,7_cts)

.PHONY: cts

cts: place
	FLOW_INPUT_DB=$(call FLOW_DB,6_place) $(STAGE) 7_cts --dir $(FLOW_DIR)/7_cts \
	    --inputs $(call FLOW_DB,6_place) $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/cts.tcl flow/clock_settings.tcl \
	        flow/report_timing.tcl \
	    --outputs $(CTS_DB) $(FLOW_DIR)/7_cts/$(TOP).def $(FLOW_DIR)/7_cts/$(TOP).v $(FLOW_DIR)/7_cts/timing.txt \
	    -- $(LAYOUT) flow/cts.tcl

# CLOCK FIGURES
# CLOCK_DB names another database, such as the routed one. The figures are
# measured in the layout tool and judged against the targets by the script,
# which exits with 1 on a missed target and 2 on a figure it cannot compute.
CLOCK_DB ?= $(CTS_DB)
CLOCK_REPORT_DIR ?= $(FLOW_DIR)/clock-report
CLOCK_TARGETS ?= flow/clock_targets$(if $(GRADE),_$(GRADE)).json
CLOCK_TABLES := sinks.tsv gates.tsv ports.tsv cells.tsv source.txt
CLOCK_JUDGE = $(PYTHON) flow/clock_report.py --plan $(FLOW_DIR)/2_floorplan/plan.json

.PHONY: clock-measure clock-report clock-report-bad

clock-measure: $(if $(filter $(CTS_DB),$(CLOCK_DB)),cts)
	test -f $(CLOCK_DB)
	FLOW_INPUT_DB=$(CLOCK_DB) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) $(STAGE) clock_report --dir $(CLOCK_REPORT_DIR) \
	    --inputs $(CLOCK_DB) $(SYNTH_SDC) $(FLOW_COMMON) flow/clock_report.tcl flow/clock_settings.tcl \
	    --outputs $(addprefix $(CLOCK_REPORT_DIR)/,$(CLOCK_TABLES)) \
	    -- $(LAYOUT) flow/clock_report.tcl

clock-report: clock-measure
	$(CLOCK_JUDGE) $(CLOCK_REPORT_DIR) --targets $(CLOCK_TARGETS)

# The same figures must miss the tighter targets of the test case (exit 1),
# and a measurement without its fast corner must stop the script (exit 2).
clock-report-bad: clock-measure
	rm -rf $(CLOCK_REPORT_DIR)/bad && mkdir -p $(CLOCK_REPORT_DIR)/bad/tight $(CLOCK_REPORT_DIR)/bad/corner
	cp $(addprefix $(CLOCK_REPORT_DIR)/,$(CLOCK_TABLES)) $(CLOCK_REPORT_DIR)/bad/tight
	$(CLOCK_JUDGE) $(CLOCK_REPORT_DIR)/bad/tight --targets tests/cases/clock_targets_tight.json; test $$? -eq 1
	cp $(addprefix $(CLOCK_REPORT_DIR)/,$(CLOCK_TABLES)) $(CLOCK_REPORT_DIR)/bad/corner
	awk -F '\t' '$$7 != "fast"' $(CLOCK_REPORT_DIR)/sinks.tsv > $(CLOCK_REPORT_DIR)/bad/corner/sinks.tsv
	$(CLOCK_JUDGE) $(CLOCK_REPORT_DIR)/bad/corner --targets $(CLOCK_TARGETS); test $$? -eq 2

# ROUTING
ROUTE_COMMON := $(FLOW_COMMON) flow/report_timing.tcl flow/route_markers.tcl
FINISH_DEF := $(FLOW_DIR)/10_finish/$(TOP).def
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

.PHONY: global-route route finish eco-signoff eco gds bumps routed-picture check-route-bad

global-route: cts
	FLOW_INPUT_DB=$(call FLOW_DB,7_cts) $(STAGE) 8_grt --dir $(FLOW_DIR)/8_grt \
	    --inputs $(call FLOW_DB,7_cts) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/global_route.tcl \
	    --outputs $(call FLOW_DB,8_grt) \
	    -- $(LAYOUT) flow/global_route.tcl

route: global-route
	FLOW_INPUT_DB=$(call FLOW_DB,8_grt) $(STAGE) 9_route --dir $(FLOW_DIR)/9_route \
	    --inputs $(call FLOW_DB,8_grt) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/route.tcl \
	    --outputs $(call FLOW_DB,9_route) \
	    -- $(LAYOUT) flow/route.tcl

finish: route
	FLOW_INPUT_DB=$(call FLOW_DB,9_route) $(STAGE) 10_finish --dir $(FLOW_DIR)/10_finish \
	    --inputs $(call FLOW_DB,9_route) $(SYNTH_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/finish.tcl \
	    --outputs $(call FLOW_DB,10_finish) $(FINISH_DEF) \
	    -- $(LAYOUT) flow/finish.tcl

# ECO
# Sign-off times the finished layout first, and the ECO mends every end that
# it found short of the hold margin in either mode. A failing verdict is
# possible here, so only a configuration it cannot read (exit 2) stops the
# stage.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/eco
ECO_SIGNOFF_OUTPUTS := $(ECO_SIGNOFF_DIR)/parasitics/SS.spef $(ECO_SIGNOFF_DIR)/parasitics/FF.spef \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_SIGNOFF_DIR)/timing/$(mode)/$(corner)/sta.tsv))
ECO_COMMON := $(ROUTE_COMMON) flow/eco.tcl

eco-signoff: finish
	$(STAGE) 11_eco_signoff --dir $(FLOW_DIR)/11_eco_signoff \
	    --inputs $(FINISH_DEF) $(SYNTH_SDC) $(SHIFT_SDC) $(CONFIG) $(LIMITS) \
	        signoff/solano_tme.bumps.toml $(DESIGN_JSON) \
	    --outputs $(ECO_SIGNOFF_OUTPUTS) \
	    -- bash -c '$(SIGNOFF) run $(CONFIG) --only slack -D layout=$(FLOW_DIR)/10_finish \
	        --out $(ECO_SIGNOFF_DIR) -j $(THREADS); test $$? -le 1'

eco: eco-signoff
	FLOW_INPUT_DB=$(call FLOW_DB,10_finish) ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	    $(STAGE) 11_eco --dir $(FLOW_DIR)/11_eco \
	    --inputs $(call FLOW_DB,10_finish) $(ECO_SIGNOFF_OUTPUTS) $(SYNTH_SDC) $(SHIFT_SDC) $(ECO_COMMON) \
	    --outputs $(call FLOW_DB,final) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).v \
	    -- $(LAYOUT) flow/eco.tcl

# GDS
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The platform draws no layout for the fakeram macros, which stay empty cells
# as in the stock flow, and sign-off treats them as black boxes.
gds: eco
	$(STAGE) 12_gds --dir $(FLOW_DIR)/12_gds \
	    --inputs $(FINAL_DEF) flow/gds.py \
	    --outputs $(FINAL_GDS) \
	    -- $(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' --out $(FINAL_GDS)

# POWER SOURCES
# The bump sites lie on the M9 straps, which the grid stage fixes, so the
# placed layout serves.
bumps: place
	python3 flow/bumps.py --def $(PLACED_DEF) --out signoff/solano_tme.bumps.toml

# ROUTED PICTURE
# A run record names its run in the caption, for example
# make routed-picture PICTURE_CAPTION="Routed layout of run 14, drawn at commit 53bac91"
PICTURE_CAPTION ?= Routed layout of $(FINAL_DEF), drawn at commit $(shell git rev-parse --short HEAD)
ROUTED_PICTURE := doc/images/routed$(if $(GRADE),_$(GRADE)).png

routed-picture: eco
	mkdir -p doc/images
	$(PYTHON) flow/routed_picture.py --def $(FINAL_DEF) --openroad $(OPENROAD) \
	    --caption "$(PICTURE_CAPTION)" --output $(ROUTED_PICTURE)

# ROUTE MARKER CHECK
# Of the five markers in the test case, three lie between a port and the
# notch and two must be counted.
check-route-bad: route
	ROUTED_DB=$(call FLOW_DB,9_route) MARKER_REPORT=tests/cases/route_markers.rpt \
	    $(LAYOUT) flow/check_route_markers.tcl | tee $(FLOW_DIR)/9_route/check_route_bad.log
	grep -q "route: 2 markers, and 3 between ports and the notch" $(FLOW_DIR)/9_route/check_route_bad.log

# HAND-OFF
# The views come from the final database. Each layout session loads one
# corner, since with several loaded a model writer takes the slow
# clock-to-output at every corner. The two mode sessions write the SDC views
# from the project's constraints. Each mode's SDC view is then cut to its
# port constraints (flow/handoff.py boundary), without the port drivers,
# since OpenROAD's model writer counts a driver's delay into every arc; the
# model sessions write a timing model of their mode and corner from that
# copy, and note the flat slack through each port for the check. A missed
# clock target is written into the trunk plan, and only a figure that cannot
# be computed (exit 2) stops the hand-off.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_FINAL := $(HANDOFF_FLOW)/final
HANDOFF_DB := $(HANDOFF_FINAL)/$(TOP).odb
HANDOFF_DEF := $(HANDOFF_FINAL)/$(TOP).def
HANDOFF_INPUTS := $(HANDOFF_DB) flow/config.tcl flow/stage.py flow/handoff.tcl
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_tt := typical
HANDOFF_CORNER_ff := fast
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(TOP)_ss.spef $(TOP)_ff.spef
HANDOFF_CONSTRAINTS := $(TOP)_func.sdc $(TOP)_shift.sdc
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_CONSTRAINTS) trunk.txt
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(TOP)_$(mode)_$(corner).lib,$(HANDOFF_WORK)/$(mode)_model.sdc,$(HANDOFF_WORK)/$(mode)_$(corner)/ports.txt))
STA ?= sta
HANDOFF_CHECK = python3 flow/handoff.py check --views $(HANDOFF_VIEWS) --liberty $(HANDOFF_LIBERTY) \
	--constraints $(HANDOFF_CONSTRAINTS) --abstract $(TOP).lef --netlist $(TOP).v --gds $(TOP).gds \
	--spef $(HANDOFF_SPEF) --models $(HANDOFF_MODELS) --def $(HANDOFF_DEF) \
	--tech-lef $(TECH_LEF) --site-lef $(CELL_LEF) \
	--tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --cell-libs $(SS_LIBS) $(MACRO_LIBS) \
	--sta $(STA) --openroad $(OPENROAD) --python $(GDS_PYTHON)

# SCRATCH TOP
# The abstract at a top as the SoC would take it: the block on an empty die
# with one port per signal pin where its driver or load would sit, routed by
# the router, and globally routed again by OpenROAD with the block where the
# integration notes ask for that router; and a bank of front-end flops
# legalized in the notch. The
# legalizer runs in OpenROAD, whose legalizer reads a block's footprint from
# an overlap layer, once with the abstract as it is and once with the L on
# an overlap layer that the SoC adds to its technology LEF.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TOP_WORK := $(HANDOFF_WORK)/top
TOP_OVERLAP := $(TOP_WORK)/front_end_overlap

# A session in folder $(1) with technology LEF $(2), block LEF $(3) and tool $(4)
define top_session
	TOP_DIR=$(1) TECH_LEF=$(2) CELL_LEF=$(CELL_LEF) BLOCK_LEF=$(3) TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    python3 flow/stage.py top_route --dir $(1) --inputs $(2) $(3) $(CELL_LEF) flow/top_route.tcl \
	    $(1)/setup.tcl $(1)/soc_top.v $(1)/ports.tcl $(1)/front_end.tcl --outputs $(1)/soc_top.def -- $(4) flow/top_route.tcl
endef

# The route of the block's LEF $(2) in folder $(1), judged under label $(3)
define top_route
	python3 flow/top_route.py prepare --lef $(2) --netlist $(HANDOFF_DIR)/$(TOP).v --def $(HANDOFF_DEF) --out $(1)
	-$(call top_session,$(1),$(TECH_LEF),$(2),$(LAYOUT))
	python3 flow/top_route.py judge --dir $(1) --log $(1)/top_route.log --lef $(2) --tech-lef $(TECH_LEF) \
	    --label $(3) --report $(1)/judge.txt
endef

define top_front_end
	python3 flow/top_route.py prepare --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v --def $(HANDOFF_DEF) \
	    --front-end --footprint --tech-lef $(TECH_LEF) --out $(TOP_WORK)/$(1)
	$(call top_session,$(TOP_WORK)/$(1),$(2),$(3),$(OPENROAD) -no_splash -exit)
	python3 flow/top_route.py judge --front-end $(4) --dir $(TOP_WORK)/$(1) --log $(TOP_WORK)/$(1)/top_route.log \
	    --lef $(3) --tech-lef $(TECH_LEF) --label $(1) --report $(TOP_WORK)/$(1)/judge.txt
endef

# The open global router's congestion at the notch's inner corner of the
# scratch top, and the front-end flops legalized in the notch, drawn by
# OpenROAD's viewer for the hand-off note
.PHONY: top-pictures
top-pictures: handoff
	python3 flow/top_route.py prepare --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --def $(HANDOFF_DEF) --out $(TOP_WORK)/picture
	QT_QPA_PLATFORM=offscreen TOP_DIR=$(TOP_WORK)/picture TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    BLOCK_LEF=$(HANDOFF_DIR)/$(TOP).lef TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    CONGESTION_PICTURE=doc/images/top_congestion.png $(OPENROAD) -gui -no_splash -exit flow/top_route.tcl
	python3 flow/top_route.py prepare --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --def $(HANDOFF_DEF) --front-end --footprint --tech-lef $(TECH_LEF) --out $(TOP_WORK)/picture_front_end
	QT_QPA_PLATFORM=offscreen TOP_DIR=$(TOP_WORK)/picture_front_end TECH_LEF=$(TOP_WORK)/picture_front_end/tech_overlap.lef \
	    CELL_LEF=$(CELL_LEF) BLOCK_LEF=$(TOP_WORK)/picture_front_end/block_overlap.lef \
	    TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl FRONT_END_PICTURE=doc/images/top_front_end.png \
	    $(OPENROAD) -gui -no_splash -exit flow/top_route.tcl

# One layout session: its name, corner, the constraints it reads, and the
# files it writes as VARIABLE=PATH
define handoff_session
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) $(4) THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_DB) \
	    python3 flow/stage.py handoff_$(1) --dir $(HANDOFF_WORK)/$(1) --inputs $(HANDOFF_INPUTS) $(3) \
	    --outputs $(foreach file,$(4),$(lastword $(subst =, ,$(file)))) \
	    -- $(LAYOUT) flow/handoff.tcl
endef

# The model session of a mode and corner; the functional SS and FF sessions
# also write the SPEF views, and the functional SS session the raw abstract.
handoff_extra_func_ss := HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_LEF=$(HANDOFF_WORK)/func_ss/abstract.lef
handoff_extra_func_ff := HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ff.spef
define handoff_model
	$(call handoff_session,$(1)_$(2),$(HANDOFF_CORNER_$(2)),$(HANDOFF_WORK)/$(1)_flat.sdc,\
	    $(or $(handoff_extra_$(1)_$(2)),HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)_$(2)/$(TOP).spef) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib HANDOFF_PORTS=$(HANDOFF_WORK)/$(1)_$(2)/ports.txt)

endef

define handoff_boundary
	python3 flow/handoff.py boundary --sdc $(HANDOFF_DIR)/$(TOP)_$(1).sdc \
	    --model-sdc $(HANDOFF_WORK)/$(1)_model.sdc --flat-sdc $(HANDOFF_WORK)/$(1)_flat.sdc

endef

.PHONY: handoff handoff-views handoff-bad

# Release 1.1 ships the patched layout's views. Release 1.0.1's views are
# written from the rebuilt release database in the same run, and the
# patched abstract and timing models are held against them
# (flow/view_compare.py), with the model differences that the patch explains
# listed in eco/model_differences.json.
HANDOFF_RELEASED ?= $(BUILD)/handoff-1.0.1
VIEW_COMPARE = python3 flow/view_compare.py --lef $(TOP).lef --liberty $(HANDOFF_LIBERTY) \
	--explained eco/model_differences.json

# The 1 GHz grade's views come from its own final database, written by a
# make with GRADE=1ghz, so that its SDC views carry its clk_smp period and
# its trunk plan is judged against its own targets and floorplan. Its
# abstract must hold release 1.1's size, pins and pin order on every edge
# (flow/pin_compare.py). Its timing models belong to another layout and are
# not compared.
HANDOFF_GRADE_FLOW := build/1ghz/flow
HANDOFF_GRADE ?= build/1ghz/handoff
PIN_COMPARE = python3 flow/pin_compare.py --lef $(TOP).lef

# Release 1.3 is the grade's metal-only ECO (make GRADE=1ghz metal-gds), and
# its views are written by a make of the grade as well. Its cells and their
# places are release 1.2's, so its abstract must equal release 1.2's byte
# for byte, and its timing models are held against release 1.2's with the
# differences that the ECO explains listed in grade/eco/model_differences.json.
HANDOFF_METAL ?= build/1ghz/handoff-1.3
VIEW_COMPARE_METAL = python3 flow/view_compare.py --lef $(TOP).lef --liberty $(HANDOFF_LIBERTY) \
	--explained grade/eco/model_differences.json

handoff: gds patch-gds grade-gds
	$(MAKE) GRADE=1ghz metal-gds
	$(MAKE) handoff-views HANDOFF_FLOW=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_RELEASED)
	$(MAKE) handoff-views HANDOFF_FLOW=$(PATCH_FLOW) HANDOFF_DIR=$(HANDOFF_DIR)
	$(MAKE) GRADE=1ghz handoff-views HANDOFF_FLOW=$(HANDOFF_GRADE_FLOW) HANDOFF_DIR=$(HANDOFF_GRADE)
	$(MAKE) GRADE=1ghz handoff-views HANDOFF_FLOW=$(METAL_FLOW) HANDOFF_DIR=$(HANDOFF_METAL)
	$(VIEW_COMPARE) --released $(HANDOFF_RELEASED) --patched $(HANDOFF_DIR) --report $(HANDOFF_WORK)/compare.txt
	$(PIN_COMPARE) --released $(HANDOFF_DIR) --grade $(HANDOFF_GRADE) --report $(HANDOFF_GRADE)/work/pins.txt
	cmp $(HANDOFF_GRADE)/$(TOP).lef $(HANDOFF_METAL)/$(TOP).lef
	$(VIEW_COMPARE_METAL) --released $(HANDOFF_GRADE) --patched $(HANDOFF_METAL) \
	    --report $(HANDOFF_METAL)/work/compare.txt

# The views of one final database, HANDOFF_FLOW/final, in HANDOFF_DIR. The
# flow must be one of the grade that make builds, since the constraints,
# clock targets and floorplan follow GRADE and not the database. The metal
# ECOs' flows belong to the 1 GHz grade.
handoff-views:
	$(if $(filter $(FLOW_DIR) $(PATCH_FLOW) $(ORDER_FLOW) $(if $(filter 1ghz,$(GRADE)),$(METAL_FLOW)),$(HANDOFF_FLOW)),,\
	    $(error $(HANDOFF_FLOW) is no flow of this grade))
	test -f $(HANDOFF_DB)
	mkdir -p $(HANDOFF_WORK)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).v $(TOP).lef trunk.txt)
	$(call handoff_session,func,slow,$(SYNTH_SDC),HANDOFF_SPEF=$(HANDOFF_WORK)/func/$(TOP).spef \
	    HANDOFF_MODE_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc)
	$(call handoff_session,shift,slow,$(SHIFT_SDC),HANDOFF_SPEF=$(HANDOFF_WORK)/shift/$(TOP).spef \
	    HANDOFF_MODE_SDC=$(HANDOFF_DIR)/$(TOP)_shift.sdc)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_boundary,$(mode)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(mode),$(corner))))
	python3 flow/handoff.py lef --raw $(HANDOFF_WORK)/func_ss/abstract.lef --def $(HANDOFF_DEF) \
	    --tech-lef $(TECH_LEF) --out $(HANDOFF_DIR)/$(TOP).lef
	cp $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).v $(HANDOFF_DIR)/
	$(MAKE) clock-measure CLOCK_DB=$(HANDOFF_DB) CLOCK_REPORT_DIR=$(HANDOFF_WORK)/clock-report
	$(CLOCK_JUDGE) $(HANDOFF_WORK)/clock-report --targets $(CLOCK_TARGETS); test $$? -le 1
	python3 flow/handoff.py trunk --report $(HANDOFF_WORK)/clock-report/clock_report.json \
	    --plan $(FLOW_DIR)/2_floorplan/plan.json --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/trunk.txt \
	    --table $(HANDOFF_WORK)/trunk_table.rst
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check --report $(HANDOFF_WORK)/check.txt
	$(call top_route,$(TOP_WORK)/route,$(HANDOFF_DIR)/$(TOP).lef,route)
	python3 flow/top_route.py prepare --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --def $(HANDOFF_DEF) --open-router-place --out $(TOP_WORK)/open_global
	-GLOBAL_ONLY=1 $(call top_session,$(TOP_WORK)/open_global,$(TECH_LEF),$(HANDOFF_DIR)/$(TOP).lef,$(OPENROAD) -no_splash -exit)
	python3 flow/top_route.py judge --global-only --dir $(TOP_WORK)/open_global --log $(TOP_WORK)/open_global/top_route.log \
	    --lef $(HANDOFF_DIR)/$(TOP).lef --tech-lef $(TECH_LEF) --label open_global --report $(TOP_WORK)/open_global/judge.txt
	$(call top_front_end,front_end_as_read,$(TECH_LEF),$(HANDOFF_DIR)/$(TOP).lef,)
	$(call top_front_end,front_end_overlap,$(TOP_OVERLAP)/tech_overlap.lef,$(TOP_OVERLAP)/block_overlap.lef,--expect-notch)

# A copy of the views with nine faults must fail the check on each of them:
# an empty trunk plan, a missing SPEF, a Liberty file cut short, shift
# constraints that name a pin the netlist lacks, the abstract as written,
# whose obstructions cover the notch, with one pin renamed, a fast model that
# is the slow one renamed, as a session with both corners loaded would write
# it, and a GDS with one pin label renamed and a shape drawn in the notch.
# The scratch top must fail on an abstract whose obstructions close in on one
# pin, and on a routed top with one net's wiring removed. The comparison with
# release 1.0.1's views must fail on an abstract with one pin moved and on a
# fast model with one delay table 5% slower. The grade's pin check must fail
# on its abstract with one pin moved, with two neighbouring pins swapped,
# and without an abstract (exit 2). Release 1.3's abstract with one pin
# moved must differ from release 1.2's, and its comparison with release
# 1.2's views must fail on a fast model with one delay table 5% slower.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_COPIED := trunk.txt $(TOP)_ff.spef $(TOP)_func_tt.lib $(TOP)_func_ff.lib $(TOP)_shift.sdc $(TOP).lef $(TOP).gds

handoff-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for view in $(filter-out $(HANDOFF_BAD_COPIED),$(HANDOFF_VIEWS)); do \
	    ln -s $$(realpath $(HANDOFF_DIR)/$$view) $(HANDOFF_BAD)/$$view; done
	touch $(HANDOFF_BAD)/trunk.txt
	head -c 100000 $(HANDOFF_DIR)/$(TOP)_func_tt.lib > $(HANDOFF_BAD)/$(TOP)_func_tt.lib
	sed 's/^library ($(TOP)_func_ss)/library ($(TOP)_func_ff)/' $(HANDOFF_DIR)/$(TOP)_func_ss.lib > $(HANDOFF_BAD)/$(TOP)_func_ff.lib
	cp $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_BAD)/$(TOP)_shift.sdc
	echo 'set_false_path -to [get_pins no_such_cell/D]' >> $(HANDOFF_BAD)/$(TOP)_shift.sdc
	sed 's/\bclk_ring\b/clk_ringx/' $(HANDOFF_WORK)/func_ss/abstract.lef > $(HANDOFF_BAD)/$(TOP).lef
	$(GDS_PYTHON) tests/cases/rename_gds_label.py $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_BAD)/renamed.gds clk_smp clk_smq
	$(GDS_PYTHON) tests/cases/plant_notch_shape.py $(HANDOFF_BAD)/renamed.gds $(HANDOFF_BAD)/$(TOP).gds
	$(HANDOFF_CHECK) --dir $(HANDOFF_BAD) --work $(HANDOFF_BAD)/check --report $(HANDOFF_BAD)/check.txt; test $$? -eq 1
	grep -q '^FAIL trunk.txt: empty$$' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP)_ff.spef: missing$$' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP)_func_tt.lib: not readable by OpenSTA' $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL $(TOP)_shift.sdc: Warning.*no_such_cell/D' not found" $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP).lef: [0-9]* obstructions reach outside the die outline$$' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP).lef against $(TOP).v: clk_ring is in the netlist only$$' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP)_func_ff.lib: .* hold reads .* in the model against .* flat$$' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP).gds on an empty top: clk_smp has no label of its name' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP).gds on an empty top: M3: 1 drawn shape outside the L' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL $(TOP).gds on an empty top: 30/0: 1 area and 0 texts in the notch' $(HANDOFF_BAD)/check.txt
	python3 tests/cases/plant_pin_obstruction.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_BAD)/planted.lef 'smp_data[40]'
	python3 flow/top_route.py prepare --lef $(HANDOFF_BAD)/planted.lef --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --def $(HANDOFF_DEF) --out $(HANDOFF_BAD)/top_planted
	-$(call top_session,$(HANDOFF_BAD)/top_planted,$(TECH_LEF),$(HANDOFF_BAD)/planted.lef,$(LAYOUT))
	python3 flow/top_route.py judge --dir $(HANDOFF_BAD)/top_planted --log $(HANDOFF_BAD)/top_planted/top_route.log \
	    --lef $(HANDOFF_BAD)/planted.lef --tech-lef $(TECH_LEF) --label planted \
	    --report $(HANDOFF_BAD)/top_planted/judge.txt; test $$? -eq 1
	grep -q '^FAIL detailed route: [1-9][0-9]* violations' $(HANDOFF_BAD)/top_planted/judge.txt
	mkdir -p $(HANDOFF_BAD)/top_cut
	python3 tests/cases/cut_net_route.py $(TOP_WORK)/route/soc_top.def $(HANDOFF_BAD)/top_cut/soc_top.def 'smp_data[40]'
	python3 flow/top_route.py judge --dir $(HANDOFF_BAD)/top_cut --log $(TOP_WORK)/route/top_route.log \
	    --lef $(HANDOFF_DIR)/$(TOP).lef --tech-lef $(TECH_LEF) --label cut --report $(HANDOFF_BAD)/top_cut/judge.txt; \
	    test $$? -eq 1
	grep -q '^FAIL 1 nets not routed from their port to the block.s pin: smp_data\[40\]$$' $(HANDOFF_BAD)/top_cut/judge.txt
	mkdir -p $(HANDOFF_BAD)/compare
	for view in $(filter-out $(TOP)_func_ff.lib,$(HANDOFF_LIBERTY)); do \
	    ln -sf $$(realpath $(HANDOFF_DIR)/$$view) $(HANDOFF_BAD)/compare/$$view; done
	python3 tests/cases/move_lef_pin.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_BAD)/compare/$(TOP).lef 'smp_data[40]'
	python3 tests/cases/change_liberty_arc.py $(HANDOFF_DIR)/$(TOP)_func_ff.lib $(HANDOFF_BAD)/compare/$(TOP)_func_ff.lib \
	    stat_done
	$(VIEW_COMPARE) --released $(HANDOFF_RELEASED) --patched $(HANDOFF_BAD)/compare \
	    --report $(HANDOFF_BAD)/compare/compare.txt; test $$? -eq 1
	grep -q '^FAIL $(TOP).lef: pin smp_data\[40\] differs' $(HANDOFF_BAD)/compare/compare.txt
	grep -q '^FAIL $(TOP)_func_ff.lib: stat_done clk_smp rising_edge ' $(HANDOFF_BAD)/compare/compare.txt
	mkdir -p $(HANDOFF_BAD)/pins_moved $(HANDOFF_BAD)/pins_swapped $(HANDOFF_BAD)/pins_missing
	python3 tests/cases/move_lef_pin.py $(HANDOFF_GRADE)/$(TOP).lef $(HANDOFF_BAD)/pins_moved/$(TOP).lef 'smp_data[40]'
	$(PIN_COMPARE) --released $(HANDOFF_DIR) --grade $(HANDOFF_BAD)/pins_moved \
	    --report $(HANDOFF_BAD)/pins_moved/pins.txt; test $$? -eq 1
	grep -q '^FAIL $(TOP).lef: pin smp_data\[40\] differs' $(HANDOFF_BAD)/pins_moved/pins.txt
	python3 tests/cases/swap_lef_pins.py $(HANDOFF_GRADE)/$(TOP).lef $(HANDOFF_BAD)/pins_swapped/$(TOP).lef \
	    'smp_data[40]' 'smp_data[41]'
	$(PIN_COMPARE) --released $(HANDOFF_DIR) --grade $(HANDOFF_BAD)/pins_swapped \
	    --report $(HANDOFF_BAD)/pins_swapped/pins.txt; test $$? -eq 1
	grep -q '^FAIL $(TOP).lef: pin order on the north-facing edge .*: smp_data\[41\] where .* has smp_data\[40\]$$' \
	    $(HANDOFF_BAD)/pins_swapped/pins.txt
	$(PIN_COMPARE) --released $(HANDOFF_DIR) --grade $(HANDOFF_BAD)/pins_missing \
	    --report $(HANDOFF_BAD)/pins_missing/pins.txt; test $$? -eq 2
	grep -q '^FAIL views: .*pins_missing/$(TOP).lef' $(HANDOFF_BAD)/pins_missing/pins.txt
	mkdir -p $(HANDOFF_BAD)/metal_moved $(HANDOFF_BAD)/metal_compare
	python3 tests/cases/move_lef_pin.py $(HANDOFF_METAL)/$(TOP).lef $(HANDOFF_BAD)/metal_moved/$(TOP).lef 'smp_data[40]'
	cmp $(HANDOFF_GRADE)/$(TOP).lef $(HANDOFF_BAD)/metal_moved/$(TOP).lef > $(HANDOFF_BAD)/metal_moved/cmp.txt; \
	    test $$? -eq 1
	grep -q ' differ: ' $(HANDOFF_BAD)/metal_moved/cmp.txt
	ln -sf $$(realpath $(HANDOFF_METAL)/$(TOP).lef) $(HANDOFF_BAD)/metal_compare/$(TOP).lef
	for view in $(filter-out $(TOP)_func_ff.lib,$(HANDOFF_LIBERTY)); do \
	    ln -sf $$(realpath $(HANDOFF_METAL)/$$view) $(HANDOFF_BAD)/metal_compare/$$view; done
	python3 tests/cases/change_liberty_arc.py $(HANDOFF_METAL)/$(TOP)_func_ff.lib \
	    $(HANDOFF_BAD)/metal_compare/$(TOP)_func_ff.lib stat_overflow
	$(VIEW_COMPARE_METAL) --released $(HANDOFF_GRADE) --patched $(HANDOFF_BAD)/metal_compare \
	    --report $(HANDOFF_BAD)/metal_compare/compare.txt; test $$? -eq 1
	grep -q '^FAIL $(TOP)_func_ff.lib: stat_overflow clk_smp rising_edge ' $(HANDOFF_BAD)/metal_compare/compare.txt

# FINAL TIMING
# Each mode at each corner is timed in a session of its own, as sign-off
# times them, from sign-off's extraction of the same final layout, and the
# worst slacks are set beside sign-off's own figures. Each mode is also timed
# at FF from the router's own extraction.
FINAL_TIMING_DIR := $(FLOW_DIR)/final-timing
FINAL_TIMING_SIGNOFF ?= $(BUILD)/signoff/$(TOP)

.PHONY: final-timing

final-timing:
	test -f $(FINAL_TIMING_SIGNOFF)/parasitics/SS.spef
	test -f $(FINAL_TIMING_SIGNOFF)/report.json
	rm -rf $(FINAL_TIMING_DIR) && mkdir -p $(FINAL_TIMING_DIR)
	status=0; for mode in func shift; do for corner in slow typical fast; do \
	    $(FLOW_ENV) FUNC_SDC=constraints/$$mode.sdc FLOW_CORNERS=$$corner TIMING_MODE=$$mode \
	    FLOW_INPUT_DB=$(call FLOW_DB,final) TIMING_SPEF=$(FINAL_TIMING_SIGNOFF)/parasitics/SS.spef \
	    TIMING_DIR=$(FINAL_TIMING_DIR) $(LAYOUT) flow/final_timing.tcl > $(FINAL_TIMING_DIR)/$$mode.$$corner.log 2>&1 & \
	done; \
	    $(FLOW_ENV) FUNC_SDC=constraints/$$mode.sdc FLOW_CORNERS=fast TIMING_MODE=$$mode \
	    FLOW_INPUT_DB=$(call FLOW_DB,final) TIMING_SPEF=own \
	    TIMING_DIR=$(FINAL_TIMING_DIR) $(LAYOUT) flow/final_timing.tcl > $(FINAL_TIMING_DIR)/$$mode.own.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(FINAL_TIMING_DIR)/*.log; exit 1; fi
	! grep -l -E '^(\[?ERROR|Error:)' $(FINAL_TIMING_DIR)/*.log
	python3 flow/timing_compare.py --flow $(FINAL_TIMING_DIR) --signoff $(FINAL_TIMING_SIGNOFF)/report.json \
	    --explained $(TIMING_EXPLAINED) --out $(FINAL_TIMING_DIR)/compare.txt

# The comparison fails on a figure that differs from sign-off's by more than
# 3 ps, unless it is a setup figure that the grade's file of explained
# differences bounds. tests/cases/timing_compare holds one sound layout's
# figures, which must pass, and timing-compare-bad plants a fault in each
# copy, which must fail: the known setup difference unexplained or bounded
# too tightly, hold differences of 3.5 ps in the flow's and in the router's
# own timing, a hold difference offered as explained, and a line that cannot
# be read.
TIMING_EXPLAINED := flow/timing_explained$(if $(GRADE),_$(GRADE)).json
COMPARE_CASES := tests/cases/timing_compare
COMPARE_BAD := $(BUILD)/timing-compare-bad

.PHONY: timing-compare-bad

timing-compare-bad:
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)
	python3 flow/timing_compare.py --flow $(COMPARE_CASES)/flow --signoff $(COMPARE_CASES)/report.json \
	    --explained $(COMPARE_CASES)/explained.json --out $(COMPARE_BAD)/sound.txt > /dev/null
	@echo "sound figures: passed"
	@caught=1; \
	for fault in unexplained tight hold own_hold hold_explained unreadable; do \
	    dir=$(COMPARE_BAD)/$$fault; cp -r $(COMPARE_CASES)/flow $$dir; \
	    explained=$(COMPARE_CASES)/explained.json; want=OVER; \
	    case $$fault in \
	    unexplained) explained=$(COMPARE_BAD)/none.json; echo '[]' > $$explained ;; \
	    tight) explained=$(COMPARE_CASES)/explained_tight.json ;; \
	    hold) sed -i 's/^func FF hold 11.0 /func FF hold 14.0 /' $$dir/func_FF.txt ;; \
	    own_hold) sed -i 's/^shift FF_own hold 10.6 /shift FF_own hold 14.0 /' $$dir/shift_FF_own.txt ;; \
	    hold_explained) explained=$(COMPARE_CASES)/explained_hold.json; want='only setup differences' ;; \
	    unreadable) sed -i 's/^func SS setup 43.0 /func SS setup 43.0ps /' $$dir/func_SS.txt; want='cannot read' ;; \
	    esac; \
	    if cmp -s $$dir/func_FF.txt $(COMPARE_CASES)/flow/func_FF.txt && [ $$fault = hold ]; then \
	        echo "fault $$fault was not planted"; caught=0; continue; fi; \
	    if python3 flow/timing_compare.py --flow $$dir --signoff $(COMPARE_CASES)/report.json \
	        --explained $$explained --out $$dir.txt > $$dir.log 2>&1; then \
	        echo "not caught: $$fault"; caught=0; \
	    elif grep -q "$$want" $$dir.log; then \
	        echo "caught: $$fault ($$want)"; \
	    else \
	        echo "failed without '$$want': $$fault"; tail -3 $$dir.log; caught=0; \
	    fi; \
	done; \
	test $$caught = 1
