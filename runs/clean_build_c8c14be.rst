Build from a clean checkout of c8c14be: flat hold is met, the top misses setup at SS by about 3.6 ps
=====================================================================================================

What changed in c8c14be
-----------------------

The build of 325fb3f (runs/clean_build_325fb3f.rst) missed flat hold at FF
by 1.1 ps, and its top did not repeat between builds. Commit c8c14be
changes the top's flow only:

- the ordered placement of the P, PR and configuration-bus registers sorts
  database objects by name (it sorted handles, whose text holds memory
  addresses);
- hold repair after the tree keeps 25 ps of margin (was 15), and hold
  repair leaves 30 ps of setup slack on the paths it buffers after the tree
  and 10 ps at global routing (a new flow variable whose default, 0, is
  repair's own, so the partitions do not change).

Trials on the way, each on the partitions of the 325fb3f build, judged at
the tree and at global routing (scratch runs, not in the flow):

- Margin 25 after the tree, no setup margin for hold repair: flat hold at
  FF +5.8 ps, flat setup at SS -3.4 ps, from the hold buffer at
  ``mesh_out0_ready`` (51 ps at SS) ahead of the egress FIFO's clock-gate
  enables (runs/clean_build_325fb3f.rst).
- As above, with 30 ps of setup margin for hold repair (c8c14be): no hold
  buffer on the ready inputs; 2,712 hold buffers; setup 0.0 ps before
  repair at global routing, +10.8 ps after it.
- A kept BUFx12f at each ready port: setup -45.9 ps before repair at
  global routing (the wire delay moved onto the next stage), and
  global_connect skipped the kept cells (ODB-0383); withdrawn.
- Margin 35 after the tree: 4,421 hold buffers, setup -86.3 ps before
  repair at global routing; withdrawn.
- 18 ps of hold uncertainty on the egress registers during repair: 3,000
  hold buffers, setup -3.1 ps after repair at global routing; withdrawn.
- Setup margin 25 at global routing (on the c8c14be tree): repair stops at
  +11.5 ps (+10.8 ps with 10); not taken.
- Three calls of hold repair at global routing: the later calls add
  nothing (+16.9 ps each); not taken.
- A timing derate on the redirect's view for hold repair: no effect on the
  view's arcs (probe); not taken.

What ran
--------

``make signoff`` on a fresh clone of c8c14be with ``build/`` empty and
``HOME`` empty, on 15 cores, from 23:51:03 UTC on 2026-12-26, in one
uninterrupted run. The release runs were started from a script as each
run of record wrote its verdict. This record was written while the run
went on (after both tops' verdicts); runs/make_signoff_c8c14be/summary.txt holds the verdict and check
lines that had been written by then, and says what had not.

Partitions and ECO slice: the same figures as the build of 325fb3f to the
last digit (the clock tree, global routing and routed stage figures of both
partitions are the same files):

=============  ============  =============================================  ============================
Run            Verdict       Figures                                        --release
=============  ============  =============================================  ============================
hre_slice      SIGNOFF PASS  28 checks; setup +95.6 ps, hold +6.6 ps        SIGNOFF PASS, 29 checks
hre_redirect   SIGNOFF PASS  27 checks; setup +107.7 ps                     SIGNOFF PASS, 28 checks
hre_slice_eco  SIGNOFF PASS  29 checks; setup +42.3 ps                      SIGNOFF PASS, 30 checks
=============  ============  =============================================  ============================

=============  ==============================================================================
Run            Verdict
=============  ==============================================================================
hre_top        SIGNOFF FAIL: 28 checks pass, ``slack`` fails; setup -4.5 ps, hold +15.7 ps, 73.19 mW
hre_top_eco    SIGNOFF FAIL: 29 checks pass, ``slack`` fails; setup -4.5 ps, hold +15.7 ps, 73.22 mW
=============  ==============================================================================

The top's sign-off fails in both revisions on one check, ``slack``:
setup/func/SS -4.5 ps on ``mesh_out3_ready`` into
``u_egress3/u_fifo/g_entry[1].u_gate/u_icg/ENA``, one endpoint of 7,903.
Every other check of the top passed (LVS and IR among them). The top's
release runs, the project's own checks and the hand-off views had not
finished when this record was committed, and the session's end stops
them: they are not part of this record.

The top of that build is the same as the trial's through global routing
(the clock-tree and global-routing figures are equal), so the top now
repeats. Its routed stage (the flow's own extraction, top alone with the
partitions' views):

========================  ====================  ==========================
Figure                    Build of 325fb3f      Build of c8c14be
========================  ====================  ==========================
Hold buffers after tree   2,035                 2,712
Setup at SS, routed       +26.0 ps              **-2.8 ps**
Hold at FF, routed        +7.0 ps               +13.5 ps
Cells, routed             25,475                26,806
========================  ====================  ==========================

Flat timing of the c8c14be top over all three levels, read with the
project's flat analysis of the hold ECO (flow/scripts/flat_hold.tcl: the
partitions' final netlists and extracted parasitics, the top's final
netlist and an extraction of its final database, which reproduced make's
flat check on the build of 325fb3f to the last digit): **hold at FF +5.78
ps**, the worst on the redirect's own scan path
``u_redirect/g_local[1].u_port/out_payload[10]``, the top's own endpoints
at +7.45 ps and above; **setup at SS -3.59 ps**. The setup miss:

- ``mesh_out3_ready`` into ``u_egress3/u_fifo/g_entry[1].u_gate/u_icg``
  (clock-gate enable): the port drives 25 fF of wire (69 ps), and the last
  gate, an AO21x1, drives 12.8 fF to the clock gate (85 ps, slew 163 ps).
  Global routing's estimate had read the same paths at +10.8 ps after
  repair, and the routed net to the clock gate is longer than estimated.
- The redirect's egress pins of all four lanes lie between x = 176 and
  250 um on its south edge, so each egress sits there, and the ready
  ports of slices 0 and 3 stand up to 113 um away.

Hold ECO stage (new, after this build)
--------------------------------------

Hold into the top's registers reads better at the top than flat, because a
partition's timing view carries one clock-to-output arc per output, the
latest of its paths: the redirect alone at FF gives 181.5 ps from its clock
pin to ``egr2_header[53]`` at 13 fF on its earliest path, where its view
gives about 211 ps. A derate cannot move those arcs, and a larger margin
everywhere costs setup (table above). The flow now ends the top with a hold
ECO on the routed database (route.tcl, ``ROUTE_STEP=hold_eco`` and
``hold_eco_detail``; flow/scripts/flat_hold.tcl): flat timing over every
level at FF lists the endpoints under 10 ps; those on the top's own cells
get BUFx2 delay buffers, as many as 8 ps each would take to 10 ps and as
their flat setup slack at SS allows (20 ps kept, 25 ps a buffer); the rest
of the database is locked; then incremental global routing and detailed
routing in a session of its own, and the finishing stage from that
database.

Tried on the routed top of the 325fb3f build (scratch run): 86
endpoints under 10 ps at FF, 84 of them inside the partitions; 3 buffers on
the 2 endpoints of the top; detailed routing to 0 violations (86 minutes on
3 threads beside the clean build, since the router rebuilt every net from
the new guides); flat hold at FF then +5.78 ps (was -1.15 ps), the top's
own endpoints all above 10 ps; the top's own setup at SS +25.0 ps. The
first try named the buffers and their nets alike, which made the SPEF's
name map ambiguous (``pin hold_eco14203:8 not found``); the nets now take
their own name.

Setup sizing in the same ECO (new, after this build)
----------------------------------------------------

Before the hold buffers, the ECO takes the flat setup at SS too: the x1
driver of each endpoint of the top's own cells under 20 ps goes to x2
where the kit has it. A timing probe on the routed c8c14be top (its final
database and extraction, the top alone with the partitions' views), with
the thirteen x1 drivers of the egress FIFOs' clock-gate enables at x2 and
the wires unchanged, read setup at SS +12.0 ps where it read -2.8 ps
(``u_egress3/u_fifo/g_entry[3]`` then worst, whose driver was AO21x2
already). The ECO's global part on the routed c8c14be top (scratch
run): flat setup endpoints under 20 ps at SS are five clock-gate enables
(-3.59, +3.37, +11.23, +15.83, +18.81 ps); it sized the four AO21x1
drivers among them (``u_egress3/u_fifo/_1522_``, ``_1519_``,
``u_egress0/u_fifo/_1530_``, ``_1519_``), and put one BUFx2 on each of the
three top endpoints under 10 ps of flat hold at FF (+7.45 to +9.50 ps,
egress 2's FIFO data from the redirect).

The ECO routed on the c8c14be top (after this build)
----------------------------------------------------

The ECO's detailed routing (``ROUTE_STEP=hold_eco_detail``, the flow of
8d2939b, 4 threads beside a clean build) then ran on that database in a
scratch run on 2026-12-27, followed by the finishing stage from its
result (``make -o build/flow/hre_top/held.odb build/flow/hre_top/final.odb``
in the c8c14be build after a checkout of 8d2939b) and sign-off's ``slack``
check alone on that final database (``signoff run signoff/hre_top.toml
--only slack``):

- detailed routing: 0 violations after the fourth iteration, 54 minutes;
- the flow's figures from the extracted routed wires (top alone, the
  partitions' views): setup at SS **+12.6 ps** (was -2.8 ps), hold at FF
  +13.6 ps (was +13.5 ps), 26,809 cells (was 26,806);
- sign-off's ``slack``: PASS, 30 of 30 items; setup +10.6 ps, hold
  +14.9 ps (the build's run of record read -4.5 ps and +15.7 ps);
- flat timing over all three levels (flow/scripts/flat_hold.tcl on the
  partitions' final netlists and extracted parasitics and that final
  netlist with the ECO's extraction): **setup at SS +14.39 ps**, the worst
  ``u_egress3/u_fifo/g_entry[3].u_gate/u_icg/ENA`` (the one endpoint under
  20 ps); **hold at FF +5.78 ps**, the worst on the redirect's own scan
  path as before, 86 endpoints under 10 ps, none of them the top's own.

Only ``slack`` of the top's sign-off ran on that database; the full
sign-off of the ECO's result is that of the next clean build.

Not done in this session
------------------------

- The ECO stage has not run inside ``make signoff`` yet (it has been
  routed and checked on this build's top, above).
- The cause of the thin ready paths stays: the egresses sit by the
  redirect's egress pins, up to 113 um from their ready ports. Bringing
  them together (the redirect's egress pins in lane order along its south
  edge) would rebuild the redirect.
