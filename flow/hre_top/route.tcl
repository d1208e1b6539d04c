# The partitions count in repair's utilization, and the top's own cells
# fill only its strips
set ::grt_utilization 90

# The global router blocks the top routing layer over a macro when the
# layers under it are obstructed (M1 to M6 in the partitions' abstracts), so
# with M7 on top no signal could cross a partition and the top overflowed
# over the redirect (6,979, with M7 at 0.3%). M8 is given to it with no
# capacity, so that M7 counts as a layer between others; detailed routing
# stays on M2 to M7. Overflow fell to 3,397 with M7 at 2.5%.
set ::grt_top_layer M8

# The partitions' edge pins crowd M4 and M6 where the lanes enter them
# (the redirect's west and east edges carry about 370 pins each), and at
# 0.25 the top kept 2,545 overflows on M6 there; 0.15, as in the redirect,
# leaves 1,503 after five rounds
set_global_routing_layer_adjustment M2-M7 0.15

# Repair buffers on the long links land over a partition, further from a
# legal site than the default search reaches (DPL-0036)
set ::grt_placement_options {-max_displacement {4000 400}}

# Hold repair's buffer limit, as after the tree
set ::hold_buffer_percent 60

# Hold margin of 25 ps at global routing. With 10, flat timing at FF read
# -1.9 ps from the redirect's egress outputs into the top's egress
# registers; with 15, the top's own routed hold was +6.9 ps and sign-off's
# -1.1 ps (mesh_in0 header ports into u_ingress0's spare registers).
set ::hold_margin 25

# Setup repair at global routing works on every path under 40 ps, for the
# 30 ps that the top keeps at sign-off, and hold repair leaves 60 ps of
# setup slack on the paths it buffers, as after the tree. With 10 ps for
# both, the worst ready path read 23.1 ps at global routing after repair
# (SS, global routing parasitics); with these, 36.6 ps, and the top's
# worst path is tag2_dlv1_ready into slice 2 at 28.4 ps.
set ::grt_setup_margin 40
set ::hold_setup_margin 60

# Slew margin of 30% at global routing: the routed top had 59 pins over
# the 320 ps limit at SS (up to 436 ps, scan flops' QN driving long wires in
# the ingress, crossing and reset synchroniser cells), where the global
# route's estimate had 3
set ::grt_slew_margin 30

# Wires of 150 um at most after repair. The configuration bus's read-data
# mux (AO221x2) drove rsp_data 165 um to the crossing in the west column
# unbuffered: 235.6 ps at SS by the global route's estimate, 350.1 ps once
# routed (limit 320). The longest nets of the top that a cell drives are the
# configuration bus's (rsp_data 163 to 165 um, cfg_wdata up to 203 um) and
# placement's buffers on the scan and configuration links (172 to 363 um).
set ::grt_max_wire_length 150
