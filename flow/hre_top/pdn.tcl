# Top grid: M1 and M2 rails and M5 and M6 straps for the top's own cells,
# M7 straps over everything that land on the partitions' M6 pins, and the
# chip's power on M8 and M9 from the bump array

# M8 and M9 have no resistance in the platform's RC
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.013
# M7 pairs every 5.4 um. Sign-off draws a partition's current at its centre
# along each M6 supply pin, and at 10.8 um the run on those pins to the
# nearest M7 strap (up to 5.9 um, 1.3 ohm/um) was half of the 16.6 mV VDD
# drop at slice 1; at 5.4 um the drop is 12.8 mV (1.83%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 6.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, closer
# than pdngen's default via arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: the top's M7 straps land on their M6 supply pins
set block_masters {}
foreach inst [concat [find_insts hre_slice] [find_insts hre_redirect]] {
  lappend block_masters [[$inst getMaster] getName]
}
# The core grid's straps stop at this halo. At the rows' own keep-out
# (2 um) the M5 straps ended 15 nm below the first VSS rail above the
# redirect (y 44.82 um), too short for a via, so that rail reached the grid
# only at the channel's ends and read 112 mV (16%) at sign-off between
# x 120 and 280 um. At 1.8 um the straps cover the rails at the keep-out's
# edge; no row lies inside the keep-out.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $block_masters] \
  -halo [lrepeat 4 [expr {$macro_halo - 0.2}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
