# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which no clock layer has.
# M5 lies between the leaf wiring below it and the trunk on M6 and M7.
set CLOCK_WIRE_LAYER M5
set TRUNK_LAYERS M6:M7
set TRUNK_RULE clock_trunk

# TRUNK CELLS
set TRUNK_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set TRUNK_LEG_BUFFER BUFx12f_ASAP7_75t_L
set TRUNK_TAP_BUFFER BUFx6f_ASAP7_75t_SL
set FREE_BRANCH_BUFFER BUFx4_ASAP7_75t_L
set SRAM_BUFFER BUFx12f_ASAP7_75t_SL

# PADS
# A pad drives one or two clock inputs and adds about PAD_STEP ps at SS,
# wire to the next pad included
set PAD_BUFFER BUFx2_ASAP7_75t_SL
set PAD_STEP 18.0
set PAD_SPACING 1.5

# REGION TREES
# A skew limit of 0 asks the tree builder for no skew on purpose, so each tree
# stays balanced and later repairs keep it as built. Slew is aimed at 45 ps at
# SS, well under the 60 ps that sign-off allows at the typical corner.
set TREE_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL}
set TREE_MAX_SKEW 0
set TREE_MAX_SLEW 45

