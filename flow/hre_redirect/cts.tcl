# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0

# Hold keeps the 10 ps margin here: at 16 ps the repair of the lane buffers'
# input ports reached the buffer cap (4,748 buffers, RSZ-0060).
set ::hold_margin 10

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
