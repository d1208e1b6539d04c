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

# Fanout bound for the repair at global routing. In the build of 65e1e36
# the placement's buffer of one egress grant input (BUFx5) drove 71 AO22
# inputs over 20 um; its slew was 152 ps on the placement's estimate and
# passed the repair's 30% margin at global routing, but reached 375.7 ps
# routed at SS (limit 320 ps) on all 71 pins, since the router spread the
# net's tree over the crowded egress columns. No other net of that build
# missed, but 113 nets drove more than 40 loads. With at most 32 loads a
# net, repair splits such trees before detailed routing.
set_max_fanout 32 [current_design]
