# hre_top, functional mode (ps, fF)

# core_clk at 850 MHz from the chip's spine, ring_clk at 100 MHz
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Test controls are low in functional mode. The flow sets hre_scan_free to
# leave them open, so that the scan paths get hold repair too.
set test_controls [get_ports {scan_en test_mode}]
if {![info exists ::hre_scan_free]} {
  set_case_analysis 0 $test_controls
}

source [file join [file dirname [info script]] hre_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set period 1176

# core_clk: slice tag interface, north edge
set tag_in [get_ports -filter "direction == input" tag*]
set tag_out [get_ports -filter "direction == output" tag*]
set_input_delay -max 420 {*}$core $tag_in
set_input_delay -min 0 {*}$core $tag_in
set_output_delay -max 420 {*}$core $tag_out
set_output_delay -min 0 {*}$core $tag_out

# core_clk: mesh ingress and egress, south edge
set mesh_in [get_ports -filter "direction == input" mesh*]
set mesh_out [get_ports -filter "direction == output" mesh*]
set_input_delay -max 590 {*}$core $mesh_in
set_input_delay -min 0 {*}$core $mesh_in
set_output_delay -max 590 {*}$core $mesh_out
set_output_delay -min 0 {*}$core $mesh_out

# core_clk: scan ports of the partitions' chains (0 to 19) and of the top's
# two core_clk chains (20, 21), which carry no functional data
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend scan_in [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
if {[info exists ::hre_scan_free]} {
  lappend scan_in {*}$test_controls
}
set_input_delay -max [expr {0.40 * $period}] {*}$core $scan_in
set_input_delay -min 0 {*}$core $scan_in
set_output_delay -max [expr {0.40 * $period}] {*}$core $scan_out
set_output_delay -min 0 {*}$core $scan_out

# With the test controls left open in the flow, scan_en would be timed at
# the functional period to every flop of both clocks across the die. It
# settles within a shift cycle (10 ns), so the flow gives it that, and the
# shift paths still get their hold repair.
if {[info exists ::hre_scan_free]} {
  set_max_delay 10000 -from $test_controls
}

# ring_clk: register ring, in on the west edge, out on the east edge
set ring_in [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_out [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay -max 4000 {*}$ring $ring_in
set_input_delay -min 0 {*}$ring $ring_in
set_output_delay -max 4000 {*}$ring $ring_out
set_output_delay -min 0 {*}$ring $ring_out

# ring_clk: scan ports of the top's ring_clk chain (22)
set ring_scan_in [get_ports {scan_in[22]}]
set ring_scan_out [get_ports {scan_out[22]}]
set_input_delay -max 4000 {*}$ring $ring_scan_in
set_input_delay -min 0 {*}$ring $ring_scan_in
set_output_delay -max 4000 {*}$ring $ring_scan_out
set_output_delay -min 0 {*}$ring $ring_scan_out

# Resets: each is asynchronous and enters its domain's reset synchronizer,
# whose two flops retime both edges. It must reach the first flop within one
# period of its clock; hold is left to the synchronizer. In shift the
# tester holds them, and the shift constraints time their hold from the
# same input delay of 0: the flow (hre_scan_free) keeps that hold timed, so
# that its repair covers it (the first flop's clock came 44 ps after the
# mean arrival, -13.9 ps at FF in shift before repair).
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_input_delay 0 {*}$ring [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
if {![info exists ::hre_scan_free]} {
  set_false_path -hold -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
}

# Crossings between core_clk and ring_clk: a four-phase handshake through
# 2-flop synchronizers with the data held. The held data and the request must
# settle within one core_clk period so that they arrive together; the
# synchronizers give the hold, which is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
