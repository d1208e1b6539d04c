# Finishing stage: fill, supplies, the final database, its DEF and netlist.
# The GDS is streamed from that DEF by KLayout afterwards.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
# The routed database, or the stage after it that a level names
# (FINISH_INPUT: the top's hold ECO)
open_corners [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "routed.odb"}]

# Fill every row. Decap cells carry M1 inside the cell that can break
# spacing to the routed wires, so only the plain fillers are used.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $work/final.odb
write_def $work/final.def

# A level that merges its partitions' GDS names its own vias after itself:
# the top's VIA56_1_2_66_58 had other shapes than the slice's of that name,
# and the merged slice was then not drawn as in its own GDS (sign-off's
# lvs, gds/cells)
if {[llength $blocks]} {
  exec python3 $::env(FLOW_DIR)/scripts/def_via_prefix.py $work/final.def $level >@ stdout
}

# Netlist without the cells that have no function (taps and fill)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $work/final.v

# GDS from the final DEF with the platform's layer map. KLayout finds the
# LEFs relative to the DEF's folder, where the layer technology is written.
# A partition's GDS is merged in for its abstract at the top.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gds_inputs $::env(GDS_FILES)
foreach block $blocks {
  lappend lefs $::env(FLOW_BUILD)/$block/abstract/$block.lef
  lappend gds_inputs $::env(FLOW_BUILD)/$block/final.gds
}
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $work/klayout.lyt --lef-files {*}$lefs --reference-dir $work >@ stdout
exec klayout -zz -rd design_name=$level -rd in_def=$work/final.def -rd in_files=$gds_inputs \
  -rd seal_file= -rd layer_map= -rd out_file=$work/final.gds -rd tech_file=$work/klayout.lyt \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
