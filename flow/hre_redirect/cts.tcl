# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0

# Hold keeps the 10 ps margin here: at 16 ps the repair of the lane buffers'
# input ports reached the buffer cap (4,748 buffers, RSZ-0060).
set ::hold_margin 10
