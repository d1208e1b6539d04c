# The grant loop must keep 60 ps of setup at SS once routed, so that the
# late change fits into it. Repair at global routing aims past that.
set ::grt_setup_margin 75

# Slews in the grant logic rose past the 320 ps limit once routed (56 pins,
# worst 358 ps at SS), so repair at global routing leaves a fifth spare
set ::grt_slew_margin 20
