# The crossbar's lanes run east and west along a block 29 um tall, so the
# horizontal layers carry most of the demand. At 0.25 they kept 42 overflows
# after five rounds, with M3 and M5 under half full; 0.15 clears them.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}

# Six pins of the egress ports' logic reached 322.4 ps of slew at SS in the
# first sign-off (limit 320 ps), with a fifth spare three pins of one net
# reached 338.4 ps: a retire hub flop's QN (SDFHx1) that drives the next
# flop's scan input 26 um west and an inverter 72 um east, which detailed
# routing took round the crowded hub. Repair at global routing leaves 30%.
set ::grt_slew_margin 30

# Hold margin as after the tree
set ::hold_margin 16
# Delay cells for hold repair, as after the tree
set ::hold_delay_cells {*/HB*xp67_ASAP7_75t_L}
