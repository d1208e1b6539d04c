# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0

# Hold repair keeps the 16 ps margin of the other levels, for the 4 to 6 ps
# that flat timing loses inside a block. The redirect is register-dense
# (3,293 registers in about 16,300 cells, against 3,700 in the slice's
# 30,000), and at FF before repair its scan shift paths had a median hold
# slack of 7.5 ps (the slice's 11.4 ps) and the entry registers of the
# lane buffers, which capture the lane input ports straight from their
# port buffers at the ports' minimum input delay of 0, a median of
# -16.8 ps. With BUFx2 alone the repair needed 6,258 buffers for 4,596
# endpoints (40% of the cells), most endpoints two or more, and those
# cells and their nets crowded the lanes' routing. The kit's delay cells
# (HB1xp67 to HB4xp67, barred by the platform's dont-use list) are usable
# for hold repair here: on the same tree stage it then inserted 3,485,
# one an endpoint, and the default cap of 30% holds.
set ::hold_delay_cells {*/HB*xp67_ASAP7_75t_L}
set ::hold_margin 16

# Compact leaves (flow/scripts/compact_leaves.tcl) on the nets that the
# builder left with a register more than 30 um from its leaf driver: in the
# build of 2af49e3 one BUFx8 at x 59.5 um also clocked two flops 68 um east
# (85.5 ps of clock slew at TT against 60), and one more net reached 37 um.
# Every other leaf net of that build kept its registers within 28 um.
source $::env(FLOW_DIR)/scripts/compact_leaves.tcl
set ::leaf_span 30.0
set ::leaf_reach 30.0
proc level_tree_built {} {
  compact_leaves
}
