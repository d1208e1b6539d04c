Egress by lane, the redirect's hold margin and its routing
==========================================================

Work towards release 1.1: the top's setup on
the ``mesh_out`` ready inputs at its cause, the redirect's hold margin and
the redirect's slow detailed routing. The slice does not change.

Trials on early views
---------------------

Each trial top below starts from the same early views: the slice's and
the redirect's abstracts written from their databases after the tree
(``ABSTRACT_STAGE=cts``), the redirect with its egress pins in lane order.
The trial "release 1.0 scripts" instead has the redirect and the top of
commit 4d16b94 (the release 1.0 flow; all egress pins between x = 176 and
250 um of the top), on the same slice. Figures are the worst setup slack
at SS from each ``mesh_out<k>_ready`` input into its egress FIFO (lanes 0
to 3), from ``make egress-report`` (flow/scripts/egress_report.tcl) on
the stage's database with placement parasitics; the placed stage has
ideal clocks. "Stage" is the global-routing stage's own report (global
routing parasitics).

=================================  ==========================  =======================  ==========================  =============
Trial                              Placed (ideal clocks)       After the tree           Global routing              Stage, WNS
=================================  ==========================  =======================  ==========================  =============
release 1.0 scripts                180.0, 242.5, 230.5, 117.2  22.7, 10.0, 7.0, -1.9    39.9, 40.9, 31.2, -8.1      -1.2 ps
E ordered and spread in its box    70.1, 180.7, 71.2, 69.9     22.7, 7.7, 37.7, 22.0    not converged, stopped      
E moved as one block               241.5, 247.6, 233.9, 215.4  35.8, 52.0, 49.0, 26.8   38.7, 53.1, 57.2, 38.4      19.1 ps
as above, hold repair leaves 60    same                        43.7, 52.2, 58.0, 46.5   42.6, 52.6, 61.2, 57.6      22.3 ps
as above, and setup repair to 40   same                        same                     60.8, 70.8, 61.2, 57.6      28.4 ps
=================================  ==========================  =======================  ==========================  =============

The last trial went on through detailed routing (four threads; 5,099
violations in the first pass, 0 after seven): with extracted parasitics the
ready paths read 64.9, 80.9, 47.0 and 48.5 ps, and the routed stage's own
report 46.9 ps of setup at SS and 11.5 ps of hold at FF for the top alone
(the build of release 1.0: -2.8 ps of routed setup before its ECO). The
header paths from the redirect keep 545 ps or more, the ``mesh_in`` paths
154 ps or more and the P and PR registers' paths into the slices 367 ps or
more.

The wire from each ready port to the cells it drives (longest Manhattan
distance): 76.5, 9.8, 20.5 and 119.1 um with the release 1.0 scripts,
9.0, 8.5, 9.3 and 9.2 um with the FIFOs moved as one block.

What the trials showed:

- With the FIFOs at their ports but ordered and spread over their boxes
  cell by cell (place_ordered, as the P and PR registers are placed), the
  read logic between the ready input and the clock-gate enables came
  apart: the nets of the NAND3, the two inverters, the AND3 and the AO21s
  on that path carried 2 to 10 times the capacitance (10.2 against 8.1 fF
  at the NAND3, 4.68 against 0.47 fF at the enable's driver), and the
  ready paths read 70 ps at placement against 117 to 242 ps. Global
  routing of that top did not converge in 31 rounds. Moving each FIFO as
  one block, keeping the arrangement that global placement gave it and
  scaling it into the box (move_block in flow/hre_top/place.tcl), keeps
  the logic compact.
- After the tree, the ready path's budget is what the 590 ps input delay
  leaves of the period, less the clock-gate's early clock: the gate of
  entry 3 is clocked about 170 ps before the FIFO's registers, which sit at
  the mean that the input delay counts from, and its setup time with a slow
  enable is about 50 ps. A hold buffer on the ready net (one to three
  BUFx2, 26 to 68 ps at SS) cost the rest. Each ready input also reaches
  the FIFO's registers, where hold needs the delay. With hold repair
  leaving 60 ps of setup on the paths it buffers, one or two a lane remain
  and the paths read 43.7 to 58.0 ps; marking the ready paths' nets
  untouchable made repair buffer each FIFO register's own input instead
  (8,864 hold buffers against 1,202), and was dropped.
- With setup repair at global routing working on every path under 40 ps,
  the top's worst path at global routing is no longer a ready input but
  ``tag2_dlv1_ready`` into slice 2 (28.4 ps, stage report). Its input delay
  counts from a reference register of the top at 666 ps, while the slice's
  registers sit near 605 ps: the top's registers are balanced to the
  partitions' on placement parasitics and come out later on routed wire.

The redirect's hold repair
--------------------------

Hold slack at FF before repair (the hold buffers of the redirect's tree
stage taken out again; placement parasitics), by endpoint:

=====================  ================================  ================================
Endpoints              hre_redirect                      hre_slice
=====================  ================================  ================================
D pins fed from ports  2,091 under 30 ps; median -16.8,  1,279 under 30 ps; median +10.6,
                       1,905 negative, worst -28.9 ps    368 negative, worst -22.7 ps
scan inputs (SI)       3,198 under 30 ps; median +7.5    3,687 under 30 ps; median +11.4
=====================  ================================  ================================

The lane buffers' entry registers capture the lane input ports straight
from their port buffers. The ports' minimum input delay is 0 at the mean
register arrival, the capture clock takes the 5% late derate and 8 ps of
uncertainty, and the entry registers sit on gated leaves that leaf
balancing delayed by two 15 ps steps, 26 to 28 ps after the mean at FF.
The scan shift paths have little slack of their own (QN to the next SI),
so that at 16 ps nearly every one needs a buffer. At 10 ps the tree
stage's repair inserted 4,549 buffers; at 16 ps it reached its cap of 30%
of the cells (RSZ-0060). With a 40% cap it inserts 6,194 and reaches the
16 ps margin of the other levels (14.2 ps after legalization at the tree
stage), for 120 um2 more cell area (2,955.6 against 2,835.7 um2).

Two other ways were tried on the same database and not kept:

- Leaving the leaves of the port registers out of leaf balancing: the
  port registers are over half the redirect's registers, so the mean
  moved with them; repair still reached its cap (4,823 buffers).
- Crediting the input ports 6 ps of minimum input delay during repair
  only, so that they keep 10 ps and the register paths 16 ps: 4,902
  buffers, and the cap was reached.

The cause of the count, then, is that each endpoint short of the margin
took one to three BUFx2 (4,596 endpoints, 6,258 buffers when the repair
was run again on the tree stage of the 16 ps build with its buffers taken
out), and those cells and their nets sat in the lanes that the router
found crowded. The kit has delay cells for this (HB1xp67 to HB4xp67),
which the platform's dont-use list bars with every ``*xp*`` cell. The
flow's hold repair (``repair_hold`` in flow/scripts/open_corners.tcl) now
frees the cells that a level names in ``::hold_delay_cells`` for hold
repair alone, so that no other repair drives a load with them; the
redirect names the four. On the same tree stage the repair then inserted
3,485 HB4xp67, one an endpoint, to the same 16 ps, and in the rebuild
(commit da9846a) 3,457 after the tree, under the default cap of 30%:

=============================  ===================  ===================
hre_redirect, 16 ps margin     BUFx2 (a0f4b3d)      delay cells (da9846a)
=============================  ===================  ===================
Hold cells after the tree      6,194 (cap 40%)      3,457 (cap 30%)
Cells after the tree           22,529               19,792
Cell area after the tree       2,955.6 um2          2,856.9 um2
Hold at FF, global routing     +10.1 ps             +14.3 ps
Setup at SS, global routing    +168.1 ps            +63.0 ps
=============================  ===================  ===================

A delay cell is slower at SS than the buffers it replaces (112 ps for the
HB4xp67 that the repair put on ``slc0_ret0_valid``'s port buffer), and the
worst setup path at global routing became that input through the hub
(+63.0 ps, against +168.1); the hub change below brought it back to
+111.1 ps. The slice and the top keep BUFx2.

The redirect's detailed routing
-------------------------------

The first two passes of detailed routing on the redirect with the egress
pins in lane order (hold margin still 10 ps; 18,417 violations after the
first pass, 9,875 after the second) left their markers in the middle
third of the block (scripts/drc_summary.py on the report of the second
pass):

=================  =======
x (um)             Markers
=================  =======
0 to 40            827
40 to 60           1,299
60 to 80           1,938
80 to 100          3,495
100 to 120         1,360
120 to 140         737
140 to 165         343
=================  =======

Three quarters lie on M2 to M4: end-of-line keep-out (3,183 on M2, 972 on
M4, 772 on M3), shorts (1,244 on M2) and spacing. The nets they name most
are the retire hub's select nets (``u_retire_hub/net3181`` and the like, a
BUFx3 or AND2 driving 28 to 34 AO22, AO32 and AO33 inputs spread over 23 by
14 um). Cell density is lowest there (45 to 53% of the core in 10 um
columns from x = 70 to 100 um, against 78 to 81% at the lane buffers by
the edges), so the crowding is in the wiring: the hub matches every
retire event against every entry, and the lanes cross the middle to reach
it and the egress ports. Padding each of the hub's 2,037 cells by one
site on either side did not change the first pass (15,322 against 15,422
violations at 80% of it). Holding back 40% of M2 for pin access (0.40 in
place of 0.15) left global routing with overflow after its 50 rounds, on
the tree stage's database of the 16 ps build: the block's horizontal
layers are full (M2, M4 and M6 at 70 to 73% after global routing with
0.15, against 47% on M3 and 16% on M5), so its pin access can't be given
more room on M2 without a larger outline, which the locked goal fixes, or
less wiring through the middle, which is the retire hub's logic.

The 16 ps build's detailed routing (eight threads) converges more slowly
than the redirect's did before, with the 10 ps margin and the egress pins
in the middle: 19,981, 10,169, 9,146, 3,503, 2,194, 1,544, 1,182,
1,007, 793, 665, 569 and 525 violations in its first twelve passes
(13.9, 24.1, 20.2, 17.0, 8.9, 6.5, 4.9, 4.8 minutes and about 10, 7, 7
and 15 after), when it was stopped two and a half hours in, against
16,019, 5,602, 5,106, 810, 273, 83, 33, 23, 23 and 0 in the first
sign-off build of the partitions (six threads, 76 minutes,
runs/signoff_partitions.rst).

After nine passes of that build (the router's report of iteration 8),
703 of its 793 markers lay between x = 80 and 100 um and y = 13.5 and
24.3 um, every one on the retire hub's nets: the hub's core is the one
place that the router does not clear.

Two more trials ran on the same placement with the 10 ps margin and the
30% cap (six threads each) and were stopped at the end of the session:

- As built: 18,417, 9,875, 8,680 and 2,932 violations in the first four
  passes, against 19,981, 10,169, 9,146 and 3,503 with 16 ps, and 2,256
  at 80% of the fifth (2,194 after it with 16 ps). The margin costs 5 to
  16% in these passes; the later passes, where the 16 ps build stalled,
  were not reached. Both converge far more slowly than the first sign-off
  build of the partitions did (810 after its fourth pass), so the hold
  margin is not the main cause.
- With a soft placement blockage of 35% density over the hub's core
  (x 72 to 104 um, y 11 to 26 um): global placement moved the whole hub
  west, to x 10 to 40 um, instead of spreading it, and the markers went
  with it (2,103 of 7,933 after the second pass between x = 20 and
  40 um, 320 left between 80 and 100 um). The first two passes gave
  18,217 and 7,747 violations. The trial's scripts are not in the flow.

The retire hub at the cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub matched every retire event against every entry with a six-bit
comparison, so each of its 136 entry cones took index bits from nets that
fed every entry (2,275 cells synthesized, 452 AO32 and 212 AO33, select
nets of 28 to 34 loads). Ways to leave the logic as it was and give its
wiring more room were tried first, on the build with the delay cells
(da9846a), each judged at placement or global routing:

- Padding the hub's cells in placement (``set_placement_padding``, three
  sites a side): global placement ignores it; the hub's cells came out
  where they were without it (the same 5th, 50th and 95th percentiles of
  their positions, to the nanometre).
- Routability-driven placement with a lower congestion target (0.55 and
  0.6, once with a density of 0.70): the placer's own estimate of the
  block's congestion is 0.74, under its default target already, and it
  inflated no cell in any of the runs, since the core has no room left
  to give (minimum feasible density 0.59 at a target of 0.60).
- Global-routing capacity held back over the hub's core (0.5 on M2 and
  0.4 on M3 and M4, x 72 to 102 um, y 10 to 27 um): the first global
  routing still had overflow after 21 rounds, and was stopped.
- Each source slice's mask as a module of its own (a mask of 34 entries
  matched against all twelve events, kept apart in synthesis so that
  nothing is shared): 1,000 more cells; the masks of slices 0 and 1 went
  west by themselves, those of slices 2 and 3 stayed in the middle, and
  the first pass left 16,163 violations against 17,688. Moving each mask
  beside its slice's free pins and placing the rest again around them
  added 10% of wire (271.8 against 247.1 mm) through the middle, where
  global routing then kept 5 overflows after its 50 rounds. Dropped.

The hub now decodes each event's index once (commit 65e1e36,
runs/rtl_changes.rst): the upper bits with the event's valid and source
select a group of eight entries, the lower bits an entry in every group,
and each entry ORs one two-input term an event. It has 2,071 cells (20
AO33, 125 BUFx2 against 274), the redirect's setup at global routing went
from +63.0 to +111.1 ps, and the function is proven equal (``make
hub-equiv``).

Detailed routing of the rebuilt redirect (``make`` of commit 65e1e36 in a
build of its own, six threads while a trial top and the function checks
ran beside it), against the build of a0f4b3d (BUFx2 hold buffers, the
hub as before, eight threads) and the build with the delay cells alone
(da9846a, eight threads, stopped in its sixth pass). Counts are the
router's ``Number of violations`` after each pass; times are elapsed
minutes of each pass:

==========  ================  ===============  ==========================
Pass        a0f4b3d           da9846a          65e1e36 (delay cells and
            (BUFx2, hub)      (delay cells)    the hub's index decode)
==========  ================  ===============  ==========================
0           22,215 (13.9)     19,616 (14.5)    19,864 (18.3)
1           10,409 (24.2)     9,437 (25.3)     8,006 (28.9)
2           9,392 (20.2)      8,485 (22.7)     7,383 (29.7)
3           3,517 (17.0)      2,821 (19.4)     1,429 (25.3)
4           2,194 (8.9)       1,787 (9.7)      525 (10.5)
5           1,544 (6.5)       1,434 (7.1)      278 (4.9)
6 to 11     1,182 to 525      stopped          128, 95, 84, 82, 17, 17
                                               (2.3 to 7.3 each)
12          stopped                            0 (22.4)
Total       2.5 h, not done   stopped          2 h 48 min, 13.8 CPU hours
==========  ================  ===============  ==========================

The delay cells cut the count by 10 to 20% a pass, and the hub's decode
by half again from pass 3 on. Of the 525 violations after pass 4
(``route_drc.rpt-4.rpt``) 395 lay in x = 70 to 100 um, and 8 of the 15
nets named most often were still the hub's. The router's first
four passes, over the whole block, take most of the time: the block is
still harder to route than in the first sign-off build of the partitions
(16,019, 5,602, 5,106 and 810 after its first four passes, 76 minutes at
six threads), whose egress pins all lay together (x = 176 to 250 um of
the top). The
egress lanes in lane order spread the egress ports' logic along the
block (``g_egress[0]`` to ``[3]`` at a median x of 41.5, 67.9, 107.9 and
117.4 um), and each gathers the candidates of all eight lanes, so more
wiring runs along the block's horizontal layers (M2, M4 and M6 at 68 to
73% after global routing). make signoff gives the redirect's stages ten
threads (``FLOW_THREADS_hre_redirect`` in flow/flow.mk), since they are
its longest step.

Sign-off of the rebuilt redirect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hre_redirect.toml`` on that build (``make
build/signoff/hre_redirect.verdict`` with ``FLOW_BUILD`` at the build's
folder) gave **SIGNOFF FAIL**: 26 checks pass and ``electrical`` fails on
slew. 49 pins at SS (46 at TT and FF) exceed the 320 ps limit, worst
375.7 ps, all on one net of egress port 2: ``g_egress[2].u_port/net2427``,
a BUFx5 (``place2427``, from repair at placement) driving 71 AO22 inputs
over x = 95.7 to 115.7 um with the port's grant bit ``egress_grant[18]``.
On placement parasitics that pin reads 152.0 ps and the repair at global
routing (slew margin 30%) left the net alone; routed and extracted it
reads 375.7 ps. The block has 113 nets of more than 40 loads and this is
the only one over the limit.

A repair on the routed database was tried and is not in the flow. On the
routed redirect of this build, ``repair_design -slew_margin 10`` against
the extracted wiring found 6 nets over its bound and buffered them, and
12 nets lost their wires for incremental routing. Extracting in the same
session as the routing that follows drops the router's patches from the
database: the first try's detailed routing rose past 776,000 violations
and was stopped. With the extraction in a session of its own (its SPEF
read back), the first pass still left 1,715 violations at 90% for the 12
nets, and the run was stopped unfinished at the end of the session. A
fanout bound on the redirect's repair before routing, or a repair whose
rerouting is confined to the touched nets, are the next things to judge.

The other figures of that run against release 1.0's redirect (make
signoff of 8d2939b):

==========================  ===================  ===================
hre_redirect                release 1.0          65e1e36 (this build)
==========================  ===================  ===================
Verdict                     SIGNOFF PASS         SIGNOFF FAIL (slew)
Setup at SS                 +107.7 ps            +113.6 ps
Hold at FF                  +5.8 ps              +12.9 ps
Cells synthesized           13,470               13,266
Cell area                   2,831.1 um2          2,876.4 um2
Die                         4,909.2 um2          4,896.4 um2
Power                       3.97 mW              4.07 mW
Wire length                 202,054 um           209,913 um
==========================  ===================  ===================

The outline follows the scan netlist's cell area at 50% of the core
(flow/hre_redirect/floorplan.tcl), so the smaller hub gave a die 0.43 um
narrower (164.86 by 29.70 um), inside the locked goal of at most
4,909.5 um2. This run's figures were not kept in runs/signoff.csv, which
holds the record of release 1.0's make signoff.

A trial top on the rebuilt redirect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top was built from the scripts of commit 65e1e36 on the redirect of
that commit after its tree (its abstracts written from the tree stage,
``ABSTRACT_STAGE=cts``, with its clock figure set to 262 ps, near the
260.1 ps of the routed redirect of release 1.0) and on the slice's final
views, six threads, from floorplan through detailed routing (5,389
violations after the first pass, 0 after the sixth). Its stage reports
(runs.csv rows ``hre_top-hub-decode-trial``): setup at SS +65.2 ps after
the tree and at global routing, +89.6 ps routed with extracted
parasitics; hold at FF +22.3, +23.4 and +11.8 ps. ``make egress-report``
on the routed database (extracted): the ready paths of lanes 0 to 3 read
+98.5, +100.6, +91.0 and +92.3 ps, the headers from the redirect +574.3 ps
or more, the ``mesh_in`` paths +189.5 ps or more, and each ready port's
wire is 1.3 to 4.5 um long.

Its routed ECO (``ROUTE_STEP=hold_eco``) then ran against the rebuilt
redirect's final views and netlist (the routed redirect of 65e1e36 above)
and the slice's, with flat timing over every level: flat setup at SS
+62.18 ps, no endpoint under 20 ps, so no driver was sized; flat hold at
FF +6.65 ps, on a scan input inside each slice
(``u_delivery0/g_entry[3].data[48]``, the slice's own +6.6 ps of
release 1.0), 12 endpoints under 10 ps, all inside the slices, so no
buffer was added. The redirect no longer holds the worst flat hold
(release 1.0: +5.8 ps on its scan path). The routed redirect's own clock
figure came out at 273.8 ps, 11.8 ps later than the trial assumed.

The ECO's detailed routing found 369 violations in its first pass,
although the ECO changed nothing. The one input that changed is the
redirect's abstract: the top had been routed against the early one, and
the final one's obstructions differ, which is the likely cause; where
the markers lie was not read. make routes the top against the final
views from the start, so this belongs to the trial's order, and the
trial stops there: its finishing and sign-off were not run.

The ECO slice's detailed routing
--------------------------------

The ECO stage reroutes 220 nets of the routed slice around its 92 new
cells (build/eco/reports/eco_touched_nets.txt). Its detailed routing in
this build, four threads as ``ECO_JOBS`` sets: 1,663, 1,034, 988, 6, 1, 1
and 0 violations, 57 minutes, of which the first four passes took 15.0,
15.8, 13.2 and 12.0 minutes and the last three 16 seconds together. The
first pass alone, run again on the same database with its report
(1,818 markers; scripts/drc_summary.py), has its markers where the ECO
works, between x = 10 and 80 um: 903 name a net that the ECO rerouted,
and 471 are M1 spacing between the rails and clock nets of clock gates
that the ECO did not touch (``clknet_0_u_tracker/g_entry[0].entry_clk``
and the like). The time goes into the router's first passes, each of
which visits the whole slice whatever its count, not into the count
itself; the stage's own script holds no cause that a change there would
remove, so the ECO revision stays as built.

Rows in runs/runs.csv
---------------------

``hre_top-lane-trial-r10`` is the trial with the release 1.0 scripts,
``-ordered`` the FIFOs ordered and spread in their boxes, ``-block`` the
FIFOs moved as one block, ``-block60`` with hold repair leaving 60 ps and
``-block60-grt40`` with setup repair at global routing to 40 ps as well
(the scripts of commit a0f4b3d). Their stage figures are the stages' own
reports. ``hre_redirect-lane-1`` is the redirect with its egress pins in
lane order and the 10 ps hold margin, ``hre_redirect-lane-2`` the same
with 16 ps and the 40% cap (a0f4b3d). ``hre_slice-lane-1`` and
``hre_slice_eco-lane-1`` are the sign-off runs of the slice and the ECO
slice in the build of a0f4b3d, which repeat release 1.0's figures (the
slice and the ECO stage do not change). ``hre_redirect-lane-3`` is the
trial with the 10 ps margin on the same placement and
``hre_redirect-lane-hub-blockage`` the one with the hub's blockage, both
stopped; their DRC figure is the count after their last finished pass.

Picture
-------

runs/hre_top_lane_trial_placed.png is the placed trial top with the FIFOs
moved as one block (scripts/layout_picture.tcl and layout_picture.py on
its placed database): the P and PR registers (yellow) in the west part of
the south strip under each slice and the egress FIFOs (green) in the east
part, beside their ports. Compare runs/hre_top_placed.png of release 1.0's
top, where the four FIFOs sit together under the redirect.

runs/hre_redirect_routed_1_1.png is the routed redirect of the build of
65e1e36 (scripts/gds_picture.py on its GDS; it fails sign-off on slew,
above): M6 (magenta) carries most of the wiring along the block.
