# The grant loop must keep 60 ps of setup at SS once routed, so that the
# late change fits into it. Repair at global routing aims past that.
set ::grt_setup_margin 75
