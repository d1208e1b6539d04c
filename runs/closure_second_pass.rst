Layout after the mesh message classes: second pass
==================================================

The first pass (runs/closure_mesh_classes.rst) left one miss in each
partition and a top that did not route. This pass rebuilt the slice with
the RTL fix of 253c610, gave the redirect's far clock sinks their own leaf,
rebuilt the redirect against the new slice's pins, and changed the top's
floorplan and clock tree for the PR registers. It ran stage by stage, not as
one ``make signoff``.

Slice
-----

The slice was rebuilt from synthesis on the RTL of 253c610 with the flow of
800ee13 (the flow change of dd5996f does not touch the slice). The delivery
FIFO of lane 0 no longer reads its unused redirected inputs, so the tie cell
with 256 loads is gone, and with it 306 cells: 22,908 synthesized (23,214
before). At the 53% starting utilization the outline shrinks to
97.04 x 91.53 um (97.36 x 91.80 before), and the slice's pins move with it.

``signoff run signoff/hre_slice.toml --record``: **SIGNOFF PASS**, 27 checks,
setup +95.6 ps at SS, hold +6.6 ps at FF, 16.65 mW. The grant loop is bounded
from below by the slice's setup, +95.6 ps against the 60 ps it must keep.

Redirect
--------

The builder left two of the redirect's flops 68 um from their leaf buffer
(85.5 ps of clock slew at TT against 60). The leaf splitting that the top
already used is now shared (flow/scripts/compact_leaves.tcl), and the
redirect applies it to the nets whose farthest register lies more than
30 um from the driver. On the placement of 2af49e3 that split 6 nets into
20 leaf buffers (farthest register before: 68.4 um); on the rebuilt
placement, 5 nets into 11 (farthest 26.3 um from the driver's origin, where
the split counts from the cell's corner).

The redirect's pins for slices 1 and 2 are placed under the slice's pins, so
the redirect was rebuilt from its floorplan on the new slice's pin file. Its
first sign-off on that build cleared the clock slew, but one net missed the
data slew limit after detailed routing: a retire hub flop's QN (SDFHx1)
drives the next flop's scan input 26 um west and an inverter 72 um east, and
the router took it round the crowded hub (338.4 ps at SS, limit 320; the
global route's estimate had been under the 20% margin). With a 30% slew
margin at global routing (25 nets repaired, 40 buffers) the redirect was
routed again from its tree.

``signoff run signoff/hre_redirect.toml --record``: **SIGNOFF PASS**, 26
checks, setup +107.7 ps at SS, hold +5.8 ps at FF, 3.97 mW, 13,470
synthesized cells, die 165.29 x 29.70 um. Its views for the top were
written again from this build; the LEF is unchanged and the mean register
arrival at SS moved from 263.4 to 263.0 ps.

Top
---

The first round of global routing overflows on the configuration bus: its
nets to slices 2 and 3 run east along the slices' south edge, where the
partitions leave no horizontal track, because the channel below is full. A
cut across the channel at x = 150 and 250 um (guides of the first pass)
crosses about 400 nets, most of them the P and PR registers' own nets and
their hold buffers; the bus is about a tenth.

Three scratch runs on the first pass's slice views, each from the floorplan
to the end of global routing with repair (4 threads):

======================================  ======  ====================  ====================
Run                                     Rounds  Before repair (SS /   After repair (SS /
                                                FF)                   FF)
======================================  ======  ====================  ====================
PR registers of slices 1 and 2 in the   33      -1,128.7 / -675.2 ps  not run
channel (first pass, build)
PR registers in the south strip, clock  18      -237.7 / -109.5 ps    -128.3 / -70.1 ps
from the channel's root
the same, with a clock root of their    30      -957.2 / -18.5 ps     -53.1 / +16.7 ps
own and the strip at 14.04 um
======================================  ======  ====================  ====================

In the second run one leaf's first delay buffer read 108.6 ps at FF behind
a 4 um wire: global routing had taken the clock from the channel round the
redirect to the south strip, and hold between two bits of one credit counter
was -70.1 ps. The third run gives the strip's 93 clock pins their own root,
fed from the tap straight across the redirect on M7, and hold is met. Its
worst setup after repair (-53.1 ps) is ``mesh_out3_ready`` into the enables
of u_egress3's clock gates, whose clock arrives one leaf ahead of the
registers; the first-round -957.2 ps was the reset synchroniser's fanout to
the port gates of slice 0's P registers, which repair buffered.

The flow keeps the third run's floorplan and tree (commit dd5996f): the
south strip at 14.04 um (die 435.89 x 152.28 um on the first pass's slice,
434.59 x 152.01 um on the rebuilt one, 2.86:1; the channel and the
gaps between slices are unchanged at 11.34 and 5.4 um), the PR registers of
slices 1 and 2 in the strip under their slice, and the strip's own clock
root.

The build with both rebuilt partitions (flow of dd5996f, 8 threads) read at
global routing, after repair, -158.2 ps setup at SS and -65.8 ps hold at FF,
with 1,505 hold buffers inserted there and 33,680 cells; the clock of
``u_ingress1/head[34]`` arrived at 1,097 ps (SS), against a register target
of about 600 ps. The clock leaf nets of the P registers in the channel under
slices 1 and 2 were detoured by global routing, as the strip's had been in
the second scratch run. The worst setup paths are ``mesh_in2_header`` into
``u_ingress2/head``, the worst hold is inside the top's reset synchroniser.

The same flow on the new slice view with the redirect view of the first
pass (its lanes up to 13 um off the slices' pins) had read -8.2 / +5.3 ps
(10 rounds), so the outcome swings by 150 ps between runs that differ in
little: the channel is at its capacity, and wherever global routing
overflows first, a clock net loses. The top build was stopped at global
routing.

The cause is the channel's load, so the P registers of slices 1 and 2 left
it as well, into the south strip beside their PR registers and their ports,
on the strip's clock root; their outputs cross the redirect on M7 to the
slices' pins, as the PR registers' do (commit f41c0e0). A scratch run of
that flow on both rebuilt partitions' views (4 threads, from the floorplan):

=========================  ===============================================
Stage                      Figures
=========================  ===============================================
Placement                  +3.4 ps setup (ideal clocks), 15,800 cells
Tree                       -48.1 / +9.9 ps, 3,417 hold buffers, 24,195 cells
Global routing             6 rounds; after repair -76.3 ps at SS, +13.8 ps
                           at FF, 27,463 cells; latest register clock 671 ps
=========================  ===============================================

Every setup miss that remains after repair runs from ``mesh_out*_ready``
into the enables of the egress FIFOs' clock gates (-76.3 ps on slice 3's,
-22.3 to -43.4 ps on slices 0 and 2). The port has half the cycle as input
delay, and the ready reaches the gates' enables through the FIFO's pop
logic, while leaf balancing puts the delay of a gate's branch below the
gate, so the gate's clock pin arrives one branch (about 65 ps at SS) ahead
of its registers. The next step moves the delay that all leaves of a gate
have in common ahead of the gate's clock pin.

That step is in the top's tree (commit 4a60684): after leaf balancing, the
clkdelay buffers that every leaf below a clock gate has in common are taken
out below the gate and put ahead of its clock pin. On the same placement the
tree stage went from -48.1 to +9.3 ps setup and from 3,417 to 1,457 hold
buffers (166 delay buffers ahead of 34 gates), and global routing with
repair met setup (0.0 ps worst) with +13.5 ps of hold.

The top build with that flow (8 threads, on the rebuilt slice's views and
the redirect's views of its build at 01:59; the redirect's routing was being
repeated for its slew miss, which leaves its outline and pins as they are):

=========================  ===============================================
Stage                      Figures
=========================  ===============================================
Placement                  +3.4 ps setup (ideal clocks)
Tree                       +3.4 / +12.1 ps, 170 delay buffers ahead of 34
                           gates, 1,542 hold buffers, 22,782 cells
Global routing             3 rounds; after repair +7.1 ps at SS, +15.9 ps
                           at FF, 122 more hold buffers, 26,055 cells
=========================  ===============================================

Detailed routing of that build was clean after its fifth pass (9,683
violations after the first), and the routed stage read +12.1 ps setup at SS
and +4.2 ps hold at FF. Against the top of the RTL before the change
(hre_top-final-3: 2,593 hold buffers at the tree and 2,056 at global
routing, 13,180 placed cells), this top inserts 1,542 and 122 hold buffers
and places 26,050 cells; the new PR registers, the flop-driven mesh outputs
and their hold buffers account for the growth. The die is now
434.59 x 152.01 um, so the bump sources of the drop analysis were generated
again from its grid (``make power-sources``, signoff/hre_top.power.toml).

Sign-off of the top
-------------------

``signoff run signoff/hre_top.toml --record`` on that build (partitions as
above, both SIGNOFF PASS on the GDS that the top places): **SIGNOFF FAIL**,
28 checks pass, one fails (electrical); setup +14.2 ps, hold +4.2 ps,
73.16 mW, 8,442 synthesized cells of its own, die area 66,062 um2.
Setup and hold are met at every corner in both modes (the slack check), the
VDD drop is 1.57% against the top's 2.4% share (2.37% on hre_top-final-3),
and every other check passed except one: slew on two pins at SS, in both
modes:

::

    u_crossing/held_rdata[9]$_DFF_P_/D      0.320000    0.350086   -0.030086 (VIOLATED)
    u_crossing/held_rdata[14]$_DFF_P_/D     0.320000    0.325057   -0.005057 (VIOLATED)

Both are bits of the configuration bus's read data (``rsp_data``): the
AO221x2 of the bus's read mux at x = 199 um in the channel drives the
crossing's held register in the west column, 160 um away, with no buffer.
Global routing's repair estimated those nets inside its 30% slew margin;
after detailed routing they are not. The fix goes in the top's repair (a
bound on unbuffered wire length) or in the floorplan (the bus's box next to
the crossing); both rows are in signoff/pending until a build carries it.

The project's own checks on this build's netlists (``make checks-util
checks-slvt checks-scan checks-xprop checks-clock checks-timing``, and
``checks-cases`` for the bad inputs) all pass:

==================  ==========================================================
Check               Result
==================  ==========================================================
Scan shift          slice 4 chains (1,153 shift cycles), redirect 4 (1,024),
                    top 23 (1,472), all flushed
Four-state reset    slice 18, redirect 26, top 34 control outputs known to
                    cycle 400
Flat clock          insertion 547.3 / 421.9 / 351.7 ps (SS / TT / FF) against
                    595; skew 55.8 / 54.2 / 56.6 ps against 100; 21,105 sinks
Flat timing         SS setup +17.4 ps, hold +4.8 ps; FF setup +242.0 ps,
                    hold +4.2 ps; no unconstrained endpoint
Utilization         slice 59.2% (grant region 64.7%, limit 70%), redirect
                    63.4%, top 66.5%
SLVT share          0.0% at every level (limit 35%)
==================  ==========================================================

Flat hold is thin: +4.2 ps at FF, against the 4 to 6 ps that flat timing
reads worse inside a block than the block alone.

Not run in this pass: ``make signoff`` from a clean checkout with build/
empty (each level ran stage by stage), and the hand-off views.
