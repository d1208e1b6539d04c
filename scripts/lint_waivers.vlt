`verilator_config
// Lint waivers, each with its reason
//
// The slice's scan inputs stand in the RTL so that its ports, LEF and RTL
// agree; the chains are stitched on the placed database, so nothing in the
// RTL reads them.
lint_off -rule UNUSEDSIGNAL -file "*rtl/hre_slice.v" -match "Signal is not used: 'scan_in'"
