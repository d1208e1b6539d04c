# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0

# Hold margin of the repair after the tree. The first sign-off kept
# +4.2 ps (slice) and +6.9 ps (redirect) of hold at 10 ps, and flat timing
# reads hold inside a block 4 to 6 ps worse than alone
set ::hold_margin 20
