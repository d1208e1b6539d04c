Rebuild after the configuration crossing change
===============================================

The configuration crossing change (d1be993, runs/rtl_changes.rst) touches
the top alone, but the machine that held the earlier builds was replaced,
so every level of both revisions was built again from a fresh clone of
main with ``build/`` empty, on 15 cores. This build is the first by make of
release 1.1's scripts at every level: egress by lane at the top, delay
cells for the redirect's hold repair and the retire hub's decode
(runs/egress_by_lane.rst).

What ran
--------

The stages were started by make targets in the clone as commits landed,
and the clone was brought forward with ``git pull`` between them. No pull
touched an input of a stage that was running or already built, so each
database is what ``make`` of the last commit would build.

==============================  ===========  ======================================
Step                            Commit       Time (UTC, 2026-12-28)
==============================  ===========  ======================================
slice, synthesis to abstract    fe41b40      16:16 to 17:17
redirect, synthesis to routed   fe41b40      16:16 to 18:25 (detailed routing 2 h 3 min,
                                             10 threads)
ECO slice                       136d99a      17:18 to 18:39 (4 threads)
slice and ECO slice sign-off    e42dbcc      18:40 to 19:11
redirect slew ECO, finishing    b24547c      18:41 to 19:53 (detailed routing 1 h 9 min,
                                             10 threads)
redirect sign-off               b24547c      19:54 to 20:16
top, floorplan to hold ECO      b24547c      19:54 to 20:53
top slew ECO and finishing,     0f30876      20:54 to 21:19
ECO top
==============================  ===========  ======================================

Slice and ECO slice
-------------------

Both repeat release 1.0's figures to the last digit (``signoff run
--record``, build/signoff/hre_slice and hre_slice_eco of the clone):

=============  ============  ======  ==========  =========  ========
Run            Verdict       Checks  Setup (SS)  Hold (FF)  Power
=============  ============  ======  ==========  =========  ========
hre_slice      SIGNOFF PASS  28      +95.6 ps    +6.6 ps    16.65 mW
hre_slice_eco  SIGNOFF PASS  29      +42.3 ps    +6.7 ps    16.66 mW
=============  ============  ======  ==========  =========  ========

The ECO slice adds 92 cells and moves none; its detailed routing went
1,818, 1,034 and on to 0 violations.

Redirect
--------

In the build of 65e1e36 one net failed slew at sign-off (a BUFx5 driving
71 inputs, 375.7 ps against 320 ps), so fe41b40 gives the repair at
global routing a fanout bound of 32 loads (flow/hre_redirect/route.tcl).
The repair then inserted 340 buffers in 203 nets and found 148 fanout and
78 slew violations. Its new buffers on the scan enable's tree took the
flow's worst setup path (scan enable into the SE pins, which the flow
times because it leaves the test controls free) from +111.2 to +0.8 ps at
global routing; in sign-off's functional mode the scan enable is held
low, and its shift mode runs at 10 ns.

================  ==========  =========  =======  ========
Stage             Setup (SS)  Hold (FF)  Cells    Area um2
================  ==========  =========  =======  ========
placed            +217.2      +8.7       15,530   2,387.2
clock tree        +149.4      +13.8      19,796   2,859.3
global route      +0.8        +13.8      20,259   2,903.3
routed            -2.5        +10.3      20,259   2,903.3
================  ==========  =========  =======  ========

The flow's setup figures after the tree are those of the scan enable's
paths. Detailed routing went 20,669, 8,805, 7,771, 1,863, 677, 300, 207
and on to 0 violations after 17 passes, in 2 hours 3 minutes at ten
threads (against 2 hours 48 minutes at six in the build of 65e1e36).

The routed redirect read 74 pins over the slew limit on the extracted
wires, on seven nets, each driven by a BUFx2 (reports/routed_drv.rpt).
Four are placement buffers of the egress candidate buses, 8 loads spread
over up to 89 um (the worst 403.3 ps); three are the fanout bound's own
buffers of 32 loads each. The bound removed the failing net of 65e1e36
but left its new buffers at the smallest size. Sizing the drivers on the
routed wires, with the loads' slews read from the same extraction, cleared
every one (probe on the routed database, before the stage was written):

=============================================  =======  ===========  ==========
Driver (loads)                                 Before   BUFx6f       BUFx12f
=============================================  =======  ===========  ==========
``place2711`` (8)                              403.3    314.9        295.8
``g_egress[0].u_port/fanout7276`` (32)         391.4    269.9        248.2
``place2882`` (8)                              372.1    284.9        266.9
``place2781`` (7)                              350.3    248.6        229.2
``place2646`` (7)                              333.9    226.3        205.9
``fanout7543`` (32)                            329.8    195.0        175.3
``fanout7546`` (32)                            320.8    160.9        131.2
=============================================  =======  ===========  ==========

The redirect's flow now ends with a scripted slew ECO on its routed
database (flow/scripts/slew_eco.tcl, make stage ``sized.odb`` before
finishing): each driver of a net over its limit takes the smallest larger
buffer or inverter that leaves 20 ps below the limit on every load, with
the rest of the database locked; only the sized cells' nets are routed
again. In this build (reports/slew_eco.txt):

::

    place2711 BUFx2_ASAP7_75t_L to BUFx10_ASAP7_75t_L: 403.3 to 299.9 ps (limit 320.0)
    g_egress[0].u_port/fanout7276 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L: 391.4 to 296.7 ps (limit 320.0)
    place2882 BUFx2_ASAP7_75t_L to BUFx5_ASAP7_75t_L: 372.1 to 292.8 ps (limit 320.0)
    place2781 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 350.3 to 294.2 ps (limit 320.0)
    place2646 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 333.9 to 274.6 ps (limit 320.0)
    fanout7543 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 329.8 to 257.4 ps (limit 320.0)
    fanout7546 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 320.8 to 236.7 ps (limit 320.0)
    drivers sized: 7, still over the limit on the routed wires: 0

The ECO's detailed routing went 1,912, 1,599, 1,571, 130, 30, 18, 9, 9
and 0 violations, in 1 hour 9 minutes at ten threads: for seven sized
cells the router's passes still cover the whole block (6 h 54 min of CPU
time against 13 h 3 min for the first routing), so the ECO adds more than
an hour to the redirect's build. After it, the stage report
(reports/sized_drv.rpt) lists no slew, capacitance or fanout violation;
setup and hold read -2.8 and +10.0 ps, the setup again on the scan
enable's paths.

Sign-off of the redirect (``signoff run --record``, 19:54 to 20:16):

=============  ============  ======  ==========  =========  =======  ========
Run            Verdict       Checks  Setup (SS)  Hold (FF)  Power    IR drop
=============  ============  ======  ==========  =========  =======  ========
hre_redirect   SIGNOFF PASS  27      +113.6 ps   +12.5 ps   4.09 mW  0.16%
=============  ============  ======  ==========  =========  =======  ========

Its outline is 164.862 x 29.70 um (4,896.4 um2, inside the locked goal of
at most 4,909.5 um2) at 64.8% utilization, with 19,743 placed cells.
Electrical passed all 13 items, so the seven nets are under the limit in
sign-off's own extraction too. The picture of this build's routed redirect
is runs/hre_redirect_routed_1_1.png.

Top
---

The top was built on the partitions' final views (the redirect's after its
slew ECO). Its figures are the top alone, with the partitions' timing
views, from its own stage reports:

================  ==========  =========  =======  =========
Stage             Setup (SS)  Hold (FF)  Cells    Area um2
================  ==========  =========  =======  =========
placed            +55.4       +14.3      15,856   42,260.4
clock tree        +45.2       +4.5       26,675   43,115.8
global route      +44.9       +16.6      27,499   43,258.1
routed            +65.0       +3.8       27,499   43,258.1
hold ECO          +65.9       +6.5       27,507   43,258.7
slew ECO          +65.9       +6.3       27,507   43,258.7
================  ==========  =========  =======  =========

Global routing ended with no overflow. Detailed routing went 7,081, 995,
769, 23 and 0 violations in 23 minutes at eight threads.

The hold ECO on the routed top (flat timing over every level, with the
partitions' netlists and extracted wires) found 20 endpoints under 10 ps
of hold at FF, worst +3.83 ps: 12 inside the partitions, and 8 of the
top's own, the scan inputs of ``u_ingress1``'s spare registers
(+3.83 to +9.27 ps), which took one BUFx2 each. No top endpoint was under
20 ps of flat setup at SS, so no driver was sized, where release 1.0's top
needed four (the egress lanes in lane order keep the ready paths short).
Its detailed routing went 517, 407, 402, 7 and 0 violations in 20
minutes.

After routing, one pin of the top was over the slew limit: the INVx1
``u_ingress_redirect1/_368_`` driving ``redirect1_header[13]`` to the
redirect, at 328.1 ps (327.9 ps after the hold ECO), where global routing
had read none. The top's flow now ends with the same slew ECO as the
redirect's (0f30876), run on the hold ECO's database:

::

    u_ingress_redirect1/_368_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L: 335.6 to 186.3 ps (limit 320.0)
    drivers sized: 1, still over the limit on the routed wires: 0

Its detailed routing went 250, 238, 236, 1 and 0 violations in 20
minutes, and the stage report after it lists no slew, capacitance or
fanout violation. The top's outline is 434.592 x 152.010 um, as in release
1.0. The ECO top (the base top finished again with the ECO slices merged
in) was built from it. The picture of this build's routed top is
runs/hre_top_routed_1_1.png.

Sign-off of the top (``signoff run --record`` by make's verdict target,
21:20 to 21:48, twelve jobs):

=============  ============  ======  ==========  =========  ========  ========
Run            Verdict       Checks  Setup (SS)  Hold (FF)  Power     VDD drop
=============  ============  ======  ==========  =========  ========  ========
hre_top        SIGNOFF PASS  29      +51.9 ps    +10.5 ps   73.71 mW  1.85%
=============  ============  ======  ==========  =========  ========  ========

Sign-off reads setup 14 ps below the flow's own report (+65.9 ps), with
the partitions timed by their Liberty views in both. The quad has 104,305
cells at all levels (release 1.0: 104,370), and the top's utilization is
66.8%. Its DRC ran on 141 of the die's 704 windows in 28 minutes. The ECO
top's sign-off was started at 21:21 and was still in DRC when the build
stopped, so it has no verdict here.

One make signoff on a clean checkout
------------------------------------

Every level of both revisions was then signed off again in one ``make
signoff`` on a fresh clone of b217db3 (the build's last commit, whose later
changes to 0f30876 are records and documents only), with its ``build/``
the folder of this build, kept, and its sign-off, checks and hand-off
folders removed first. A dry run of make on the clone's final databases first
compared every source's content with what the folder had seen
(scripts/source_times.py: "264 unchanged files take their times from
build/source_times.json") and found every database up to date; the ``make
signoff`` that followed rebuilt no stage: the run was the
five sign-offs (three at a time, six jobs each), the project's own checks
of both revisions and the hand-off views of both. It ran from 22:08 to
23:41 UTC on 2026-12-28, 1 hour 33 minutes, and its exit status, written
to a file, was 0. The logs are in runs/make_signoff_b217db3/, with an
excerpt of make's output in its summary.txt.

=============  ============  ======  ==========  =========  ========  ========
Run            Verdict       Checks  Setup (SS)  Hold (FF)  Power     IR drop
=============  ============  ======  ==========  =========  ========  ========
hre_slice      SIGNOFF PASS  28      +95.6 ps    +6.6 ps    16.65 mW  0.41%
hre_slice_eco  SIGNOFF PASS  29      +42.3 ps    +6.7 ps    16.66 mW  0.41%
hre_redirect   SIGNOFF PASS  27      +113.6 ps   +12.5 ps   4.09 mW   0.16%
hre_top        SIGNOFF PASS  29      +51.9 ps    +10.5 ps   73.71 mW  1.85%
hre_top_eco    SIGNOFF PASS  30      +51.9 ps    +10.5 ps   73.75 mW  1.85%
=============  ============  ======  ==========  =========  ========  ========

Every figure of the four runs made before equals that run's. The ECO
top adds and moves no cell at the top (``eco_cells`` 0) and holds the ECO
slices (104,889 cells at all levels, against the base's 104,305). In the
top's run the bench passed all twelve runs, ``crossing_reset`` among them;
coverage was 774 of 774 lines and 342 of 342 branches (ECO top: 783 of 783
and 349 of 349), and 28 of 30 mutants were caught, 18 of 20 in control
(both revisions).

The project's own checks (``make checks``, ``make eco-checks``) all passed:

=====================  ======================================  ==============================
Check                  Base                                    ECO revision
=====================  ======================================  ==============================
Flat timing, SS        setup +49.1 ps, hold +32.0 ps           setup +46.5 ps, hold +32.1 ps
Flat timing, FF        setup +274.0 ps, hold +6.6 ps           setup +273.1 ps, hold +6.7 ps
Flat clock, SS         insertion 591.7 ps, skew 62.8 ps        the same (21,117 sinks)
Flat clock, TT         insertion 445.7 ps, skew 45.1 ps        the same
Flat clock, FF         insertion 361.7 ps, skew 38.1 ps        the same
Scan shift             slice 4, redirect 4, top 23 chains      slice 4, top 23 chains
Four-state reset       control outputs known: slice 18,        slice 18, top 34
                       redirect 26, top 34
SLVT share             0% at every level                       0%
Utilization            slice 59.2% (grant region 64.7%),       slice 59.3% (grant region
                       redirect 64.8%, top 66.8%               65.0%), top 66.8%
=====================  ======================================  ==============================

Each check also failed once on its bad input, as it does in every run
(expected failures in summary.txt). The four-state reset simulation of the
top is the first on a netlist with the crossing change, whose acknowledge
has no reset: all 34 control outputs were known to cycle 400. ``make
handoff`` wrote both revisions' views (72 files).

The flat clock insertion at SS, 591.7 ps at the redirect's egress port
register ``g_egress[0].u_port/out_payload[36]``, is 3.3 ps inside the
limit of 595 ps (release 1.0: 563.9 ps, at an egress FIFO of the top).
The redirect's own tree is deeper in this build: its egress lanes in lane
order stretch the egress registers along the block, and the fanout bound
of fe41b40 added buffers in it. The check passes, with less margin than
any other figure in it.

``make release`` then ran in the same clone and build folder, from 23:57
to 01:14 UTC (1 hour 17 minutes), and its exit status was 0. Every
configuration passed ``signoff run --release`` (goals, its figures within
2% of the record that ``make signoff`` wrote to runs/signoff.csv, nothing
open):

=============  ============  ======
Run            Verdict       Checks
=============  ============  ======
hre_slice      SIGNOFF PASS  29
hre_slice_eco  SIGNOFF PASS  30
hre_redirect   SIGNOFF PASS  28
hre_top        SIGNOFF PASS  30
hre_top_eco    SIGNOFF PASS  31
=============  ============  ======

ECO scripts and patches in this layout: each one in the tree changed it,
so all stay in the build. The ECO revision's patch and stage add 92 cells
to each slice; the redirect's slew ECO sized seven drivers and the top's
one; the top's routed ECO (flow/scripts/flat_hold.tcl) added 8 hold
buffers. That ECO's sizing rule (x1 drivers of top endpoints under 20 ps
of flat setup at SS) found no endpoint and changed nothing here; it runs
in every build as a rule. The tree holds no metal-only change.

ECO access pins
---------------

The ECO slice's stage starts its detailed routing by routing anew the nets
of the pins in eco/access_pins.txt, on which routing had stopped (DRT-1231,
no access point) on release 1.0's base of record. Whether this build
still needs the list was tried: the ECO's detailed routing of this build
was run again in a scratch folder from its
``eco_global.odb``, with the list empty (eco/eco_route.tcl, eight threads,
01:31 to 01:48 UTC on 2026-12-29). It stopped after its second pass (1,817 and 1,037
violations) on two of the three listed pins:

::

    [ERROR DRT-1231] Pin u_grant/u_track_replay/_0829_/B does not have access point
    [ERROR DRT-1231] Pin u_tracker/g_entry\[23\].entry_set\[9\]$_DFF_P_/SE does not have access point

So this layout still needs the list, and it stays in the build. In the
build itself, with the list, the first attempt routed to 0 violations.
