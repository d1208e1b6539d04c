Layout after the mesh message classes: third pass
=================================================

The second pass (runs/closure_second_pass.rst) left the top with one miss:
slew on two pins of the configuration bus's read data. This pass fixed it
at its cause, signed off the top and the ECO revision of both changed
levels, and ran ``make signoff`` from a clean checkout.

Top: the configuration bus's read data
--------------------------------------

The bus's read mux (``AO221x2`` in ``u_cfg_bus``, in its box under the
east end of slice 1) drove ``rsp_data`` 163 to 165 um west to the crossing
in the west column, unbuffered. The global route's estimate put
``u_crossing/held_rdata[9]/D`` at 235.6 ps at SS; detailed routing made it
350.1 ps, against the 320 ps limit. The box stays where it is: the bus's
write data fan out to all four slices, and in the southwest region they
missed setup to slices 2 and 3 by up to 606 ps (second pass).

Among the nets that a cell of the top drives, the longest were the bus's
(``cfg_wdata`` up to 203 um, ``rsp_data`` 163 to 165 um) and placement's
buffers on the scan and configuration links (172 to 363 um); every other
is under 150 um. The repair at global routing now bounds wires at 150 um
(flow/hre_top/route.tcl, ``-max_wire_length`` of ``repair_design``). The
top was rebuilt from global routing on the tree of the second pass.

=========================  ====================================  ====================================
Stage                      Second pass (build of 4a60684)        This pass (build of cbc6273)
=========================  ====================================  ====================================
Repair at global routing   126 buffers in 111 nets, 122 hold     241 buffers in 150 nets (94 long
                           buffers                               wires), 6 hold buffers
Global route               setup +7.1 ps, hold +15.9 ps, no      setup +6.7 ps, hold +13.9 ps, no
                           overflow                              overflow
Routed                     setup +12.1 ps, hold +4.2 ps          setup +17.7 ps at SS, hold +10.0 ps
                                                                 at SS and +13.8 ps at FF; 0 DRC
                                                                 after detailed routing (68 min on
                                                                 8 threads, beside two other runs)
Cells placed               26,050                                26,195
=========================  ====================================  ====================================

``signoff run signoff/hre_top.toml --record`` on that build (partitions as
in the second pass): **SIGNOFF PASS**, 29 checks. Setup +13.4 ps at SS,
hold +9.3 ps (+4.2 ps before), every pin within the slew limit, VDD drop
1.85% against the top's 2.4% share (1.57% before; the drop moves with the
repair buffers' places), 73.16 mW, 104,370 cells over all levels. The own
checks on this build (``make checks``): flat setup +17.7 ps at SS and hold
+5.8 ps at FF (+4.2 ps before), flat insertion 558.0 ps at SS with skew
57.4 ps at most, 23 chains flushed at the top, 34 control outputs known
from reset, utilization and SLVT share met, and each check's bad input
fails it.

ECO revision
------------

The ECO stage ran on the routed base slice of the second pass (commit
a96dc1b): 92 cells added by the patch, none moved, removed or resized; the
patch matched the resynthesized patched netlist register by register (4,192
registers and outputs, none differ). Detailed routing stopped twice on a pin
without an access point (DRT-1231) on nets that the ECO had not touched
(``u_intake1/g_entry[0].data[34]/SI`` among them); each such net is routed
anew in the next attempt, and the third attempt routed clean (53 min).
Routed: setup +42.3 ps at SS (the grant loop meets 850 MHz), hold +6.7 ps at
FF.

``signoff run signoff/hre_slice_eco.toml --record`` on that build: **SIGNOFF
PASS**, 29 checks, among them frozen (ports, clock tree, pins, pin order,
outline and placement of the base; the three new flops excepted), equiv
and rtl against the patched RTL, bench (12 runs on the patched RTL, the
skip runs among them), mutants, and the goal of at most 400 cells added or
moved (92).

The top's ECO revision takes the ECO slice's views. Its netlist is the
base's (synthesis of the patched copy gives the base netlist but for source
attributes, which make checks), and its database is the routed base top,
finished again with the ECO slice's GDS merged in: no fix was needed at the
top. Its sign-off reads the ECO slice's Liberty and report, and its frozen
table is taken against the base top's DEF.

``signoff run signoff/hre_top_eco.toml --record`` on the ECO top of the
build above: **SIGNOFF PASS**, 30 checks; no cell added or moved, frozen
met against the base top, setup +13.4 ps, hold +9.3 ps, 73.19 mW. The own
checks on the ECO revision (``make eco-checks``): scan shift through the
ECO slice's 4 chains and the top's 23, four-state from reset at both levels,
SLVT share and utilization, flat timing and flat clock from the ECO runs'
netlists and parasitics (figures in the README's table). ``make handoff``
then wrote the views of both revisions (12 files a level: GDS, LEF,
Liberty at three corners, netlist, SPEF at three corners, SDC).

The redirect does not change in the ECO revision; its base sign-off stands
for both revisions.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran once on a clean clone of cbc6273 with ``build/``
empty (the folder a link to an empty one), with an empty ``HOME``: from
06:10:54 to 10:42:25, 271.5 minutes of wall time on 15 cores, beside the
stage-by-stage top runs above and an ECO top run. It exited 0. Its log's
verdict and check lines are in runs/make_signoff/summary.txt, and each
sign-off run's output in runs/make_signoff/. It recorded its figures
(``--record``), which runs/signoff.csv now holds for ``hre_slice``,
``hre_redirect``, ``hre_top`` and ``hre_slice_eco``.

==================  ==========================================================
Run                 Result
==================  ==========================================================
hre_slice           **SIGNOFF PASS**, 27 checks; setup +95.6 ps, hold +6.6 ps
hre_redirect        **SIGNOFF PASS**, 26 checks; setup +107.7 ps, hold +5.8 ps
hre_top             **SIGNOFF PASS**, 29 checks; setup +6.5 ps, hold +8.9 ps,
                    VDD drop 1.85%, 73.16 mW
hre_slice_eco       **SIGNOFF PASS**, 29 checks; setup +42.3 ps, hold +6.7 ps,
                    92 cells added, none moved
Flat timing         setup +6.8 ps at SS, hold +5.8 ps at FF
Flat clock          insertion 561.2 / 426.9 / 355.2 ps at SS / TT / FF, skew
                    55.8 ps at most
Scan shift          31 chains flushed (slice 4, redirect 4, top 23); the ECO
                    slice's 4
Four-state reset    18, 26 and 34 control outputs known from reset; the ECO
                    slice's 18
Utilization, SLVT   59.2%, 63.4% and 66.5% (grant region 64.7%), 0% SLVT
Bad-input cases     each own check fails on its case
Hand-off views      the base revision's, 12 files a level
==================  ==========================================================

The partitions came out as in the stage-by-stage builds, figure for
figure: their flow repeats. The top did not: its placement in the
stage-by-stage build was made on an earlier redirect build's views, and
the clean run's tree took 2,533 hold buffers where that build's took 1,542.
Its routed setup was +0.3 ps in the flow's own report and +6.5 ps at
sign-off, against +17.7 and +13.4 ps in the stage-by-stage build. The
margin is thin; the ECO stage's routing lost about 100 minutes in two
attempts that stopped on DRT-1231 before the third routed clean, and the
pins of those stops now seed its first attempt (eco/access_pins.txt).

This run's commit had the targets of the ECO slice but not yet those of the
ECO top, whose sign-off above ran stage by stage on the stage-by-stage
base top. ``make signoff`` covers both revisions from commit 3e79af5 on,
and has not yet run from a clean checkout in that form.

Release runs
------------

``signoff run signoff/hre_slice.toml --release`` on the slice of the
stage-by-stage build (the same figures as the clean run's slice, which the
record check confirms): **SIGNOFF PASS**, 29 checks, among them the goal on
``die_area_um2`` and the record (21 figures). The release runs of
``hre_redirect``, ``hre_top`` and both ECO configurations have not run.
