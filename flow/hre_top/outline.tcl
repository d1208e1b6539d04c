# Outline of the quad from the partitions' sizes (um): the four slices in a
# row along the north edge, the redirect centred on the south, the top's own
# logic in the strips and corners left. The redirect's pins to slices 1 and
# 2 are placed from the same figures, so that the lanes cross the channel
# straight.

proc top_outline {slice_width slice_height redirect_width redirect_height} {
  set site_width 0.054
  set row_height 0.270

  # Strips, in um. The north strip holds the tag ports' buffers, the channel
  # under the slices the clock tap, the sides the ring nodes, and the south
  # strip the P and E registers under the redirect. Channels between slices
  # stay under the 12 um limit. The four egress lanes leave the redirect's
  # south edge and fan out along the south strip to their ports under each
  # slice; at 6.48 um the strip overflowed by 12,000 at global routing.
  # The channel holds the P registers of slices 1 and 2 and the
  # configuration bus: at 9.72 um global routing needed 22 extra rounds to
  # clear their overflow (1,577 after five, on M6), at 11.34 none. 11.34
  # keeps the gap between the partitions (11.24 um) under the 12 um limit.
  # The south strip also holds the PR registers of slices 1 and 2 (their
  # boxes in the channel left global routing 33 rounds of overflow there),
  # so it grows by 8 rows to 14.04 um; the aspect is 2.86, within 5% of 3:1.
  set margin 1.08
  set slice_gap 5.4
  set north_strip 3.24
  set channel 11.34
  set south_strip 14.04
  set side [expr {max(14.04, ($redirect_width - 4 * $slice_width - 3 * $slice_gap) / 2 + 2)}]

  set die_width [expr {2 * $margin + 2 * $side + 4 * $slice_width + 3 * $slice_gap}]
  set die_height [expr {2 * $margin + $north_strip + $slice_height + $channel + $redirect_height + $south_strip}]
  set die_width [expr {floor($die_width / $site_width + 1e-6) * $site_width}]
  set die_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height + 2 * $margin}]

  set slice_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_x [expr {$margin + $side + $index * ($slice_width + $slice_gap)}]
  }
  return [dict create margin $margin die_width $die_width die_height $die_height \
    slice_x $slice_x slice_y [expr {$die_height - $margin - $north_strip - $slice_height}] \
    redirect_x [expr {($die_width - $redirect_width) / 2}] redirect_y [expr {$margin + $south_strip}]]
}

# Mesh ports of slice k lie on the south edge under it. The west part
# (::ingress_share of the slice's width) takes the mesh_in and
# mesh_redirect ports with their P and PR registers, under the slice's own
# mesh pins in the west of its south edge; the east part takes the mesh_out
# ports with their egress FIFO E. The E registers thus sit at the ports
# that time their ready input (what is left of the period after its 590 ps
# budget), and the redirect's egress lane k, whose header has a full cycle
# from the redirect's flops to the FIFO, leaves the redirect's south edge
# at the place nearest that part (flow/hre_redirect/pins.tcl).
set ::ingress_share 0.6

# The x spans (um) of each slice's two parts: a dict from slice index to
# {ingress_left ingress_right egress_left egress_right}
proc mesh_spans {outline slice_width} {
  set spans {}
  set index 0
  foreach left [dict get $outline slice_x] {
    set split [expr {$left + $::ingress_share * $slice_width}]
    dict set spans $index [list $left $split $split [expr {$left + $slice_width}]]
    incr index
  }
  return $spans
}
