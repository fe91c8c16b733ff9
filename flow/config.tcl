# PLATFORM
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF_FILES [lmap vt {L R SL} { file join $PLATFORM_DIR lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set MACRO_LEF_FILES [list $PLATFORM_DIR/lef/fakeram_256x64.lef $PLATFORM_DIR/lef/fakeram7_256x32.lef]
set MACRO_LIB_FILES [list $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib]
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl

# CORNERS
# Slow is the sign-off corner for setup, fast for hold. The SRAMs have only a
# typical view, which both corners take with the derate in the SDC.
set CORNERS {slow fast}
array set CORNER_TAG {slow SS typical TT fast FF}
set VT_LIST {LVT RVT SLVT}

# CELL CHOICE
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx*}
set TIELO_CELL TIELOx1_ASAP7_75t_R
set TIELO_PORT L

# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set FLOORPLAN_JSON flow/floorplan.json

# TAPS
# Sign-off allows 30 um from a tap along each well, and taps every 25 um keep
# every cell within half of that.
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set ROW_MIN_WIDTH 4.0

# POWER GRID
set PDN_STRAP_PITCH 5.4
set PDN_MESH_PITCH 10.8
set MACRO_GRID_HALO 1.62

# SCAN
set SCAN_CHAINS 16
set SCAN_RING_CHAIN 15

# PLACEMENT
set PLACE_DENSITY 0.62

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# HOLD MARGINS
# The block keeps SOC_HOLD_MARGIN of hold slack at FF in both modes, for flat
# timing at the SoC. The repairs on the tree and on global routes aim 2 ps
# past it. Aiming past it by the full 6 ps that the step to sign-off's
# extracted wires can cost took 1,801 hold buffers at global route and
# overflowed an M2 edge beside TALLY, so the ECO mends the rest by sign-off's
# own figures, again 2 ps past the margin.
set SOC_HOLD_MARGIN 10
set CTS_HOLD_MARGIN 12
set GRT_HOLD_MARGIN 12
set ECO_HOLD_EXTRA 2

# SPEED GRADE
# A grade's own settings follow and replace some of the above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE).tcl
}
