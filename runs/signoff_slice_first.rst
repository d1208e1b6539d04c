First sign-off of the slice
===========================

The slice was routed from the flow as of commit 1f74c7c (global-route
repair aimed at 75 ps of setup, 10 ps of hold margin) and finished to GDS.
Detailed routing took 83 minutes on 5 threads and ended with no violations
(6,508 after the first pass, then 860, 719, 54, 12, 0). The whole
``signoff run signoff/hre_slice.toml`` then failed on six checks:

::

    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ..., scan_out[3]
    FAIL  lvs          fail shorts: 2 shorts: VDD to mesh_header[49] to tag_dlv0_header[45] to tag_dlv0_valid, VSS to ...
    FAIL  routing      fail shorts: 15 shorts: VSS to mesh_header[57] on M5 at 12.120 0.044 um, ...
    FAIL  drc          fail rule/M5.AUX.3: 10 of 'M5 may not bend' at (23.04, 0.08) ...
                       fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple ...' at (46.12, 0.48)
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for hre_slice

Everything else passed, among it slack (36 of 36 items, setup +108.6 ps,
hold +5.4 ps), clocks, crossings, equivalence, the gate-level bench, power
(16.4 mW) and ir (0.28% against 0.6%).

Causes and fixes
----------------

The partition grid carried its M5 and M6 straps to the die edge, where the
signal pins of the north and south edges sit on M5. Every pin that shared
an x with a strap was shorted to it, and the strap ends under the pins
broke M5.AUX.3. The detailed router reported no violation for these, since
it does not check a pin against a supply wire. The straps now end at the
core, about 1 um inside the die. The top lands on the M6 straps from above,
so the supply pins need not reach the edge.

The scan stitch joined each scan-out port straight to its chain's last
flop, whose output also drives functional logic. Each scan-out port now
gets its own buffer.

The clock pin, placed by script, was 0.048 um wide, which the deck's list of
M5 widths does not allow. Scripted pins now take the shape that the pin
placer gives (0.024 by 0.084 um) and sit on an M5 track.

Four mutants of the slice survive the bench (set match of one tracker
entry, the replay store's write enable, the drain counter's reset value,
one delivery FIFO entry's load). They get bench cases of their own; the
design is unchanged.

The record row is written by the first full run that is kept.

All three flow changes move pins or supply wires, so both partitions were
run again from their grids.
