# hre_top: the four slices in a row along the north edge, the redirect
# centred on the south, the top's own logic in the strips and corners left

set slices [find_insts hre_slice]
set redirect [lindex [find_insts hre_redirect] 0]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set redirect_master [$redirect getMaster]
set redirect_width [ord::dbu_to_microns [$redirect_master getWidth]]
set redirect_height [ord::dbu_to_microns [$redirect_master getHeight]]

source $flow_dir/hre_top/outline.tcl
set outline [top_outline $slice_width $slice_height $redirect_width $redirect_height]
set margin [dict get $outline margin]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
puts "hre_top outline: die $die_width x $die_height um, aspect [format %.2f [expr {$die_width / $die_height}]]"

initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Slices 0 to 3 from west to east, all R0, the north strip above them
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [lindex [dict get $outline slice_x] $index] [dict get $outline slice_y]]
}

# Redirect centred, the south strip under it
place_macro -macro_name [$redirect getName] -orientation R0 \
  -location [list [dict get $outline redirect_x] [dict get $outline redirect_y]]
