# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for
# the top's M7 straps to land on

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end at the core, 1 um inside the die: carried to its edge, they
# shorted the signal pins there that share their layer. The top lands on the
# M6 straps from above, so the supply pins needn't reach the edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across each macro onto its M4 rails, tied to the M6 straps
set ram_masters {}
foreach inst [find_insts fakeram7_*] {
  lappend ram_masters [[$inst getMaster] getName]
}
if {[llength $ram_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
