Global routing of the top
=========================

The top is placed and routed against early views of the partitions (their
abstracts after global routing, which have the final pins and outline) so
that its scripts are settled before the partitions' final views exist.
Every figure here comes from such a run and is an estimate.

Overflow
--------

The first global route of the top overflowed by 79,395, inside slices 1 and
2 and the redirect. Its causes, in the order found:

===========================================================  ==============
Change                                                       Overflow after
===========================================================  ==============
none (first run)                                             79,395
redirect's lanes to slices 1 and 2 placed under the slice     12,814
pins (before, 40 to 60 um apart along an 8 um channel)
south strip 6.48 to 11.88 um, channel 8.1 to 9.72 um          6,979
M8 in the global router's range with no capacity              3,397
P registers of slices 1 and 2 in the channel                  (see below)
ring node, crossing, configuration bus and sequencer moved    2,545
to the southwest region
layer adjustment 0.25 to 0.15 on M2 to M7                     1,503 (5 rounds)
===========================================================  ==============

The largest single cause was a property of the global router: it blocks
the top routing layer over a macro whose lower layers are all obstructed,
so with M7 as the top layer no signal could cross a partition, and M7
carried 0.3% of the demand. Given M8 with no capacity, M7 counts as a
layer between others, and it carried 2.5%:

::

    before  M7   371009   756    0.20%   0 / 0 / 0      Total 3414291  463130  6979
    after   M7   662444   16385  2.47%   1 / 1 / 60     Total 3705656  487185  3397

The second was pin alignment. The four slices share one set of pin
positions, so the redirect now places the pins of the lanes of slices 1
and 2 under the slice's own, from the slice's placed pins and the top's
outline, and those lanes cross the channel straight on M5.

Where the placer was left free, it gathered the ring node, the
configuration crossing and bus and the sequencer in the channel under the
gap between slices 1 and 2, next to the clock tap, and their wiring spilled
into M6 around it. Those modules are now moved to the southwest region,
next to the ring ports and the configuration pins of the redirect and
slice 0, after global placement. Small placement regions made the global
placer diverge (GPL-0304), so the cells are laid out in rows and legalized.

Clock trunk
-----------

With a trunk buffer every 50 um, the slice pins saw 339 ps; each stage on
the double-width wires costs about 35 ps of buffer delay. With one every
100 um they see 302 to 304 ps, and the top's registers are brought to the
partitions' mean register arrival (pin plus 270 ps), 582 ps. That leaves
little of the 595 ps flat insertion limit, which is checked on the final
layout.

Placement by connection and a wider channel
-------------------------------------------

Run hre_top-early-6, from commit 98cd64d, against the same early views of
the partitions. Global routing of the top's clock-tree database
(five congestion rounds) had left 2,222 overflows,
1,841 of them on M6, in two places: the channel at x 200 to 240 um and the
corner of the channel and the redirect's west edge at x 120 to 140 um. By
the congestion report's net lists, nine tenths of the overflowing nets were
the P registers' (u_ingress1, u_ingress2) and the configuration bus's own
nets. Those modules had been laid out in their boxes in netlist order, so
each bit's cells lay anywhere in a box 5.3 um tall, and their wiring ran
along the channel.

The cells of each moved module are now placed by their connections (the
mean of each net's other pins, with the pins outside the box fixed, spread
evenly over the box in that order), the mesh input ports of slices 1 and 2
sit under their P registers, and the boxes no longer overlap. Each figure
below is the placed database routed globally with five rounds, except
where stated:

=================================================================  ==========
Change                                                             Overflow
=================================================================  ==========
placement in netlist order (clock-tree database)                   2,222
the same placement, no clock tree                                  2,052
ordered placement, ring modules against the redirect's west edge   1,930
ring modules in a 35 um column by the west edge, P register boxes  1,577
60% of the slice's width (after 22 more rounds: 0)
channel 9.72 to 11.34 um                                           0
the same after the clock tree and its 2,701 hold buffers           0
=================================================================  ==========

With the clock tree, global routing of the stage took 5 minutes. Its
first timing at SS was -188.2 ps, from the configuration bus (under slice
1's configuration pins) to the sequencer's status registers in the west
column; repair at global routing left +23.3 ps of setup and +9.8 ps of
hold, on 16,612 cells.

The top's hold repair inserts about 2,700 buffers (1,505 endpoints after
the tree). Most are on the mesh input ports' paths into the P registers:
at FF the clock reaches those registers up to 64 ps after the mean of the
top's registers, from which the ports' input delay counts, because their
branches run further on wire, whose delay falls less than the buffers'
from SS to FF, while the tree is balanced at SS.

Final views of the partitions and the top's tree
------------------------------------------------

Run hre_top-final-1, built by the flow as of commit 8cab29d against the
views of the partitions' second build; the figures before it come from the
stopped runs of commits 31a098f to d360d7e. On these views the top's hold repair after the
tree met 3,074 misses and stopped at its limit of 30% new buffers
(RSZ-0060). The worst was on the redirect's outputs into the egress
registers:

::

    u_redirect/core_clk (hre_redirect)                 176.86   (FF)
    u_redirect/egr2_header[48] (hre_redirect)   144.30 321.16
    u_egress2/g_entry[3].data[48]$_DFF_P_/CLK          348.46
    slack (VIOLATED)                                   -27.71

The top had brought its registers to the partitions' pins plus 270 ps, the
target of the partitions' own trees on placement parasitics. The views
themselves were at fault too: the abstract stage ran the extraction but
never handed it to the timer, so the views had no wire delay. With the SPEF
read back, the abstract stage measures the mean register arrival after
each partition's clock pin (SS): 214.9 ps in the slice and 260.1 ps in the
redirect. The top's tree now balances the partitions by their registers
(pin arrival plus that figure) and its own registers to the latest of
them, one delay buffer at a time:

=============================  ===============  ===============  ===============
Figure (SS, placement RC)      views without    pins balanced    registers
                               wire delay,      on measured      balanced
                               270 ps assumed   means            (final)
=============================  ===============  ===============  ===============
Slice registers                not recorded     512 ps           542 to 544 ps
Redirect registers             not recorded     557 ps           552 ps
Top registers (mean)           567.4 ps         548.8 ps         530.5 ps
Hold misses after the tree     3,074            1,580            1,860
Hold buffers after the tree    4,104 (stopped)  2,686            3,024
=============================  ===============  ===============  ===============

The first delay buffer in front of a partition's clock pin drives the
pin's load and costs 30 to 48 ps, so the partitions land 12 to 22 ps after
the top's registers rather than on them. Hold repair may now add buffers
up to 60% of the top's cells.

Global routing of the top had no overflow. Its first timing at SS was
-326.5 ps, again from the configuration bus to the sequencer's status
registers in the west column; repair at global routing left +14.9 ps of
setup (the egress read pointer to the mesh output ports) and +9.5 ps of
hold, on 17,074 cells.

Routing and first sign-off of the top
-------------------------------------

Run hre_top-final-1 (commit b158ce3). The first detailed route of these
views stalled at 76 violations after three rounds: all but two were
"Rect Only" markers on M4 and M5 on the trunk, tap, branch and pin delay
nets, where the double-width wires met their vias in shapes that break the
layers' rectangle-only rule (the router now writes its markers every fourth
round, which showed them). The trunk's rule keeps double spacing at the
default width, and the next detailed route ended clean in 22 minutes on
eight threads:

::

    violations by pass: 6039, 863, 776, 13, 0

The full ``signoff run`` of the top (both modes, three corners, with the
bump power sources and the partitions' own runs) fails three checks:

::

    FAIL  clocks  slew/func/TT: 299.33 ps (at most 60), redirect_rst_n$_DFF_P_/CLK; 200 of 2154 pins over
    FAIL  ir      drop/VSS: 6.6839 % (at most 2.4), 46.8 mV at clk_top_registers3154 (185.868, 44.82)
    shift SS hold -29.3 ps: core_rst_n to u_core_reset_sync/stage1 (clock at 296 ps slew)

The clock slew and the hold miss have one cause. The top's tree balances
its leaves by putting one BUFx2 at a time in front of a leaf's registers,
and the last of them drives every register of the leaf: up to 77 clock
pins spread over 40 um (clkdelay3735 in front of the redirect's reset
register, clkdelay3174 in front of 55 pins including the core reset
synchronizer). These need a buffer sized for their load, or a delay placed
ahead of the leaf buffer as in the partitions.

The VSS drop sits in the channel above the redirect (up to 47 mV at x 120
to 280 um), while VDD is under 17 mV everywhere. The M6 straps come in
VDD/VSS pairs every 5.4 um; in the channel the VDD straps at y 45.0 and
50.4 um run the full width, but the lower VSS strap (y 44.65 um) falls
inside the redirect's 2.2 um keep-out and is cut between x 121 and 293 um,
so the channel's cells reach VSS through one M6 strap and half the M6 to
M7 vias (16 against 30 for VDD). The strap offset has to put both nets'
straps clear of the keep-outs in the 11.24 um channel.

Func-mode timing of the top passes at every corner: setup +6.4 ps at SS
(egress read pointer to the mesh output ports), hold +0.3 ps at FF.

The project's own checks on the final netlists pass at the top: scan shift
through all 23 chains (1,216 shift cycles), the four-state reset
simulation with all 30 control outputs known to cycle 400, SLVT 0.0% of
11,854 cells, and utilization 65.6% of the core with the partitions.

Flat checks across the levels
-----------------------------

From sign-off's final netlists and extracted parasitics of all three levels
(``make checks-clock checks-timing``):

=======  =================  ======================  =======================
Corner   core_clk insertion  Skew (limit 100 ps)     Setup / hold, flat
         (limit 595 ps)
=======  =================  ======================  =======================
SS       500.2 ps            88.0 ps                 +20.5 ps / +8.7 ps
TT       385.8 ps            92.4 ps                 not run
FF       323.7 ps            94.4 ps                 +252.7 ps / **-1.9 ps**
=======  =================  ======================  =======================

Flat hold at FF misses by 1.9 ps (TNS -5.1 ps) on the redirect's egress
ports into the top's egress registers
(``u_redirect/g_egress[3].u_port/out_payload[64]`` to
``u_egress3/g_entry[0].data[73]``), where the top's own timing through the
redirect's view reads +0.3 ps. The earliest sinks at every corner are the
mesh P registers of slice 2 (``u_ingress2/sent``), 88 to 94 ps before the
latest, which leaves little of the skew limit.

The first sign-off also failed the crossings check, because the top's
configuration listed no crossing; the entries (the configuration
crossing's request and acknowledge synchronizers, its held data as
qualified, the two resets, and the redirect's read-data bits 31:16, which
are tied low and have no clock in its view) are now in signoff/hre_top.toml,
and the failures above stand as rows in signoff/pending for the second run.

Two of the fixes were tried on scratch copies of the top, not in the flow:

- M6 strap offset 0.513 to 1.013 um: the channel then holds two full-width
  straps of each net (VDD at y 45.5 and 50.9 um, VSS at 45.1 and 50.5 um),
  where the grid of this run has one full-width VSS strap. Drop not yet
  analysed on it.
- A BUFx8 in place of the BUFx2 for the delay buffers at a leaf's
  registers: the worst clock-pin slew after the tree (SS, placement
  parasitics) falls from 357.7 to 194.6 ps, and the pins over 60 ps from 667
  to 177. That is not enough: the worst pins are then the sequencer's
  registers along the west column, whose leaves span most of its height.

The second full run, with the crossings listed and the five rows in
signoff/pending, ends OPEN; the crossings check now passes:

::

    SIGNOFF OPEN hre_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

Its figures are recorded in runs/signoff.csv (``--record``). The hand-off
views of every level (``make handoff``) were written from these runs.

Second build of the top
-----------------------

Run hre_top-final-2: the flow of commit c09ecb1 with the partition pins'
default rule of commit a350ebe. It takes up the causes found above:

- The register branch's root was a BUFx12, one of the tree builder's own
  buffers, and the builder skips a net whose driver is one of them
  (CTS-0105: "already has clock buffer"). It had built no tree for the
  top's ungated registers, which hung on the resizer's wire buffers and
  on the leaf delay buffers. The root is now a BUFx10, which the builder
  doesn't count as its own, and it builds a tree of 183 registers and 26
  clock gates there.
- The builder's H-tree puts its leaf buffers at points of its topology,
  which at the top lie over the partitions: legalisation left them up to
  66 um from their registers' centre. Every net that clocks registers is
  now split into groups of at most 16 sinks within 25 um, each with a
  BUFx4f at its centre (22 nets, 53 buffers).
- Leaf delay goes ahead of a leaf buffer, and only a leaf that also clocks
  gates gets one buffer of its own cell in front of its registers.
- Each partition pin has a BUFx12 beside it, and its delay goes ahead of
  that buffer (a BUFx2 at the pin cost 30 to 48 ps a step).
- The sequencer's 28 constant read-data bits left it through BUFx2s from
  one tie cell: these buffers are taken out and each load has its own tie.
- The resets' hold is timed in the flow (the shift mode times it), and the
  top's hold margin is 15 ps.
- M6 straps at an offset of 1.013 um.

In a scratch tree on the placed top the worst clock-pin slew fell from
357.7 ps (BUFx2 delay buffers) to 39.2 ps at SS on placement parasitics,
with no pin over 60 ps. In the build the partitions' registers land at
550.6 to 552.6 ps (slices) and 544.3 ps (redirect), and the top's at a
mean of 543.0 ps (SS, placement parasitics).

Its first global route spent 47 rounds before it dropped the double
spacing of one net at a slice's clock pin: insert_buffer had given the
branch's rule to the new nets at the partition pins, which the crowded pin
edges cannot hold. Those rounds detoured other nets (a 0.3 um clock net
read 543 ps at FF), hold repair buffered against the detour, and setup
after repair was -316 ps (the configuration crossing's acknowledge through
50 hold buffers). That run was stopped before detailed routing, and the
pin nets now have the default rule. Global routing then had no overflow
after 4 rounds, with +88.2 ps of setup and +14.7 ps of hold after repair.
Detailed routing ended clean after nine passes, about 50 minutes on eight
threads (the last three in "stubborn tiles" rounds of about 13 minutes):

::

    violations by pass: 6502, 1252, 829, 33, 10, 5, 5, 1, 0

The flow's own routed figures: setup +89.8 ps (SS), hold +6.9 ps (FF).
The full ``signoff run`` ended FAIL, with the clock slew now passing (16
of 16 clock items) and five checks failing:

::

    FAIL  ir     drop/VSS: 15.973 % (at most 2.4), 112 mV at clkbuf_1_1_0_clknet_top_registers3166_regs (200.016, 44.82)
    FAIL  lvs    gds/cells: 1 cells differ between the GDS and the database: hre_slice is not drawn as in its library
    FAIL  drc    gds/cells (the same), and rule/M6.AUX.3: 4 of 'M6 may not bend' at (119.29, 120.63) in hre_top and 3 more
    FAIL  slack  hold/func/FF -0.001127 ns, mesh_in0_header[54] to u_ingress0/spare[54]; 10 of 6568 endpoints miss, by 0.00396 ns in all
    FAIL  electrical  slew/func/SS 58 pins over; worst u_ring_reset_sync/stage1$_DFF_P_/SI 0.4364 ns (at most 0.32); 1 at TT, 9 at FF

Setup at sign-off was +74.1 ps. The causes:

- IR: the drop sits on one row, the first above the redirect (y 44.82 um,
  x 120 to 280 um); the rows above it read 3 to 4 mV. The core grid's M5
  straps stopped at the rows' 2 um keep-out around the redirect, 15 nm
  short of that row's VSS rail, so the rail had no via to the grid between
  the channel's ends. The old strap offset had hidden this behind an M6
  strap in the keep-out.
- LVS and DRC: the top's router via ``VIA56_1_2_66_58`` had other shapes
  than the slice's via of the same name, and the merged GDS kept one
  definition for both, so the slice was no longer drawn as in its own GDS
  and its M6 pins met via enclosures of the wrong size (the M6 bends lie
  over slice 1).
- Hold: the top's routed hold was +6.9 ps and sign-off's -1.1 ps, on input
  ports into the ingress registers.
- Slew: the global route's estimate saw 3 pins over the limit, the routed
  database 59: scan flops' QN outputs (SDFHx1) driving long wires in the
  ingress, crossing and reset synchroniser cells.

The project's own checks on its final netlists pass: utilization, SLVT
0.0% of 11,084 cells, scan shift through all 23 chains (1,216 shift
cycles), and the four-state reset simulation (30 control outputs known to
cycle 400).

Third build of the top: sign-off passes
---------------------------------------

Run hre_top-final-3, the flow of commit c5ad25a, which adds to the second
build:

- The partitions' grid halo is 1.8 um, so that the core grid's M5 straps
  reach the first rail above the redirect (30 via stacks on that rail
  between x 120 and 280 um, where it had none).
- The top's own vias are named after it in its DEF before streaming
  (``flow/scripts/def_via_prefix.py``, 12 vias), so that no partition's via
  of the same name takes their shapes. A stream of the second build's DEF
  so renamed matched both partitions' GDS cell for cell, and its M6 had no
  bend at the markers' places.
- At global routing a slew margin of 30% (repair_design found 141 nets
  and put in 222 buffers) and a hold margin of 25 ps (2,056 hold
  buffers).

Global routing had no overflow after 3 rounds, with setup +94.0 ps and hold
+22.8 ps (FF) after repair. Detailed routing ended clean after nine passes
in about 80 minutes on eight threads:

::

    violations by pass: 6948, 1192, 976, 56, 30, 14, 12, 12, 0

The flow's routed figures: setup +60.1 ps (SS), hold +10.6 ps (FF), no
slew or capacitance miss. The full ``signoff run`` of the top, with
signoff/pending empty for it:

::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1216 s
    SIGNOFF PASS hre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =====================================
Figure                                 hre_top-final-3
=====================================  =====================================
Setup (worst, all modes and corners)   +46.8 ps, func SS: u_egress0/read_ptr[0] to mesh_out0_header[5]
Setup inside the top                   +146.6 ps, func SS: mesh_in1_valid to u_ingress1's spare clock gate
Hold (worst)                           +7.1 ps, FF: scan_in[0] to u_slice0/scan_in[0]
Clock slew at TT                       25.9 ps (limit 60), 0 of 2,154 pins over
Port skew, core_clk                    19.4 ps at SS (limit 58.8), 0 of 1,697 port registers over
Data slew                              worst 0.314 ns at SS (limit 0.32), 0 pins over
Static IR drop                         VDD 2.37% (16.6 mV), VSS 1.82% (12.8 mV), limit 2.4%, both at u_slice1
Power (TT, test=workload)              71.86 mW, of which the partitions 69.68 mW
DRC, LVS                               clean (258 rules; 16,425 nets, no open or short)
Cells, utilization                     13,180 placed, 65.8% of the core with the partitions
=====================================  =====================================

The worst setup path ends at a mesh output port, whose budget in the
constraints is 590 ps of output delay:

::

    Startpoint: u_egress0/read_ptr[0]$_SDFFE_PN1P_
    Endpoint: mesh_out0_header[5] (output port clocked by core_clk)
         3   11.2830    0.1489    0.1249    0.6415 ^ u_egress0/read_ptr[0]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0265    0.0004    1.0195 v mesh_out0_header[5] (out)
                                 -0.5900    1.0663   output external delay
                                            0.0468   slack (MET)

The VDD drop is 0.03 points under its limit, at slice 1 (158.9, 96.5 um):
little margin is left there for activity denser than the workload's.

The project's own checks on the final netlists and sign-off's extracted
parasitics of all three levels:

=======  ==================  ======================  ========================
Corner   core_clk insertion  Skew (limit 100 ps)     Setup / hold, flat
         (limit 595 ps)
=======  ==================  ======================  ========================
SS       526.5 ps            55.9 ps                 +61.6 ps / +24.6 ps
TT       402.0 ps            44.0 ps                 not run
FF       330.3 ps            40.6 ps                 +244.3 ps / +5.6 ps
=======  ==================  ======================  ========================

The latest sinks are slice 1's SRAM clock pins; the skew fell from 88 to
94 ps to 41 to 56 ps with the top's register tree built. The flat FF hold
miss of the first build (-1.9 ps) is gone. Scan shift through all 23
chains (1,216 shift cycles), the four-state reset simulation (30 control
outputs known to cycle 400), SLVT (0.0% of 13,180 cells) and utilization
pass. ``make handoff`` wrote the views of every level from these runs.

The partitions were not rebuilt for these builds. The shared scripts that
changed (the tree stage's leaf balancing, the finishing stage's via names,
the Makefile's grid dependency) change nothing at a level without
partitions, and the partitions' stage outputs had their dates brought
forward outside make so that make would not rebuild them; their databases,
views and sign-off runs are those of commit 31a098f.
