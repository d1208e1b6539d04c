# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0

# Hold repair keeps the 16 ps margin of the other levels, for the 4 to 6 ps
# that flat timing loses inside a block. The redirect is register-dense
# (3,293 registers in about 16,300 cells, against 3,700 in the slice's
# 30,000), and at FF before repair its scan shift paths had a median hold
# slack of 7.5 ps (the slice's 11.4 ps) and the entry registers of the
# lane buffers, which capture the lane input ports straight from their
# port buffers at the ports' minimum input delay of 0, a median of
# -16.8 ps. At 10 ps the repair inserted 4,549 buffers, at 16 ps it
# reached the cap of 30% of the cells (RSZ-0060); it needs
# 6,194, so the cap here is 40%.
set ::hold_buffer_percent 40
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
