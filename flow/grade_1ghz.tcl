# FLOORPLAN
set FLOORPLAN_JSON flow/floorplan_1ghz.json

# SPARES
# One group in each clock region, on the region's gated clock, and one in SEQ
# on the free-running clk_smp. Every spare cell gets its own tie cell.
set SPARE_CLOCKS {
    CAP   u_cg_cap
    LANE0 u_lane[0].u_cg_lane
    LANE1 u_lane[1].u_cg_lane
    LANE2 u_lane[2].u_cg_lane
    TALLY u_cg_tally
    RING  u_cg_ring
    SEQ   clk_smp
}
set SPARE_GROUP {
    flop     SDFHx1_ASAP7_75t_R  4
    nand2    NAND2x1_ASAP7_75t_R 2
    nand2    NAND2x2_ASAP7_75t_R 1
    nor2     NOR2x1_ASAP7_75t_R  2
    nor2     NOR2x2_ASAP7_75t_R  1
    inverter INVx1_ASAP7_75t_R   2
    inverter INVx4_ASAP7_75t_R   1
    aoi21    AOI21x1_ASAP7_75t_R 1
    oai21    OAI21x1_ASAP7_75t_R 1
    ao22     AO22x1_ASAP7_75t_R  1
    xor2     XOR2x1_ASAP7_75t_R  1
    buffer   BUFx4_ASAP7_75t_R   1
}

# HOLD ECO
# In the layout with spares, the delay buffers that the hold ECO put before
# one SRAM write-data pin lightened the net and took its neighbour in the
# next bank from 10.1 to 9.6 ps and from 11.3 to 9.5 ps at FF. The other
# loads of each mended net within 5 ps above the margin are mended too.
set ECO_HOLD_SIBLING_BAND 5
