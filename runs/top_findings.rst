Margins of the signed-off top
=============================

Run hre_top-final-3 signs off with three thin margins: the top's hold
repair (about 4,600 buffers, 13,180 placed cells against 5,737
synthesized), the VDD drop at slice 1 (2.37% against the top's 2.4%
share) and hold at FF (+7.1 ps at the top, +5.6 ps flat). Each was
worked on scratch runs from that build's databases. The flow was copied,
no partition was rebuilt, and nothing went past global routing.

Every scratch run of the tree starts from the placed database of
hre_top-final-3. Run hre_top-scratch-base reruns its tree and global
route with the flow of c5ad25a unchanged. It gives exactly the build's
figures (2,593 and 2,056 hold buffers, 13,180 cells), so the other
scratch runs compare with it directly.

Hold repair and the P and E registers
-------------------------------------

The record of the top's early runs put most hold buffers on the mesh
input paths. It blamed P registers clocked up to 64 ps after the mean
at FF, because their branches ran on long wire. That was before the
second build's register tree and compact leaves. On the tree of
hre_top-final-3 the P and E registers sit close to the mean of the top's
registers (group means after the tree, placement parasitics):

==============  =================  =================  =====================
Group           SS                 FF                 Latest register at FF
==============  =================  =================  =====================
u_ingress0      -0.3 ps            +2.4 ps            +4.5 ps
u_ingress1      -8.1 ps            -7.2 ps            +1.1 ps
u_ingress2      -11.5 ps           +0.7 ps            +9.8 ps
u_ingress3      +0.6 ps            +7.3 ps            +15.8 ps
u_egress0 to 3  -0.9 to +6.8 ps    -3.4 to +4.4 ps    +7.9 ps
==============  =================  =================  =====================

The drift from SS to FF is still there. The gates of u_ingress2 and
u_ingress3 hang on one leaf buffer 42 um from each, which the builder's
H-tree fed from 126 um away, and those groups move 7 to 12 ps later
against the mean at FF. But drift is not where most of the buffers go.
Before repair, the hold buffers after the tree go to:

===========================================================  =========
Paths                                                        Buffers
===========================================================  =========
mesh input ports into the P registers                        1,055
scan hops between entries of the egress FIFOs (E registers)  998
tag ports into the slices                                    240
scan hops inside the P registers                             156
other                                                        144
===========================================================  =========

A mesh input path needs its buffers even where its register sits on the
mean. The port's input delay counts from a reference register near the
mean, and no reconvergence credit applies between that register and the
capture register, so the 5% derate falls on both clock paths in full:

::

    mesh_in3_header[5] to u_ingress3/spare[5], FF, before repair
      reference clock (early)     298.94   u_egress3/write_ptr[3]/CLK
      data at D                   328.32   port 13.65, input buffer 15.66
      capture clock (late)        338.19   u_ingress3/spare[5]/CLK
      uncertainty, hold time      +8.00, +4.19
      slack                       -22.06   (before the 15 ps margin)

Of the 39.3 ps between the two clocks, about 31 ps is the derate and 8 ps
is the register's own lateness. The egress scan hops come from the
25 ps window of leaf balancing between the entries' clock gates. Scan
chains cross those entries.

Four changes to the tree were tried, each choosing the P and E registers
by name (``u_ingress*``, ``u_egress*``), so that the new redirect intake
registers and the egress output register would be included:

======================  ===============================================  ==========  ===========  ======  =================
Run                     Change                                           Hold bufs,  Hold bufs,   Cells   Setup / hold at
                                                                         tree        grt.odb              GRT (SS / FF)
======================  ===============================================  ==========  ===========  ======  =================
hre_top-scratch-base    none                                             2,593       4,595        13,180  +94.0 / +22.8 ps
hre_top-scratch-leaf    a leaf buffer beside each P and E gate more      2,776       not run
                        than 25 um from its leaf, fed from the level
                        above
hre_top-scratch-repeat  the same, with repeaters every 50 um back to     3,395       not run
                        the leaf
hre_top-scratch-shared  delay chains common to a gate's leaves moved     2,774       4,965        13,249  +85.2 / +20.2 ps
                        ahead of the gate (437 buffers)
hre_top-scratch-lead    P leaves balanced 15 ps ahead of the rest        2,296       4,986        13,809  +97.2 / -15.1 ps
======================  ===============================================  ==========  ===========  ======  =================

None of them pays. Feeding the far gates from the level above lengthened
u_ingress3's wire (the level above lies 168 um away) and made its drift
worse (+13.1 ps at FF). Repeaters turn wire into buffer delay at about
28 ps a stage at SS, and the latest leaf rose from 556 to 594 ps. Sharing
the chains cut clock buffers but not the egress scan hops, whose skew
stays. Balancing the P leaves early cut the mesh input paths' buffers
from 1,055 to 849 after the tree, and the tag ports' from 240 to none.
But it raised the latest leaf by 18 ps and the redirect's registers to
565 ps. Global routing then added more than the tree had saved, and it
ended with hold at -15.1 ps on the redirect's outputs into the egress
registers. The flow keeps the tree of hre_top-final-3.

What would cut the count is a shorter insertion at the top (the derate
scales with it), and scan chains that keep each hop inside one egress
entry's leaf. Neither was tried here.

Static drop at the slices
-------------------------

Sign-off's drop analysis draws each partition's current at the
partition's centre, at one node on each of its M6 supply pins. The
current therefore reaches slice 1's centre (x 158.9 um) along its
0.288 um M6 pins (1.3 ohm/um) from the nearest M7 straps, at x 153.9 and
164.7 um. On the worst pin, that 4.9 um run carries 1.2 mA:

::

    M6,153.9200,55.9770,M6,158.8680,55.9770,1.210e-03

That is about 8 mV of the 16.6 mV. By the loss in each layer (VDD, whole
die), the slices' M6 pins take 0.82 mW, M8 0.43, M7 0.17 and M9 0.15.
The 128 V6 vias onto each slice (28 cuts each) take almost nothing, so
more vias would not help. Slice 1 is the worst by a hair (16.6 mV, 16.2
to 16.5 at the others). Its centre lies midway between two columns of
VDD bumps, 25 um from each.

The fix halves the M7 pitch to 5.4 um, so that a strap pair lies over
every second M6 pin pair. No point on a slice's pins is then more than
2.7 um from a strap. The M6 to M7 vias keep their 0.078 um cut pitch,
and M8 and M9, and with them the bump sources, are unchanged
(``make power-sources`` gives the committed file on the new grid).

The drop was compared on hre_top-final-3's final database, with its grid
rebuilt by each version of the top's grid script. The analysis is
OpenROAD's ``analyze_power_grid``, with sign-off's instance powers,
layer resistances and bump sources. On the unchanged grid it gives
sign-off's figures exactly.

===================================  ===========================  ===============
Grid                                 VDD                          VSS
===================================  ===========================  ===============
hre_top-final-3, sign-off            2.37% (16.6 mV), u_slice1    1.82% (12.8 mV)
rebuilt, M7 every 10.8 um            2.37% (16.6 mV), u_slice1    1.82% (12.8 mV)
rebuilt, M7 every 5.4 um             1.83% (12.8 mV), u_slice1    1.11% (7.8 mV)
===================================  ===========================  ===============

Run hre_top-scratch-m7 builds the top with the new grid from its
floorplan to global routing. M7 loses 14% of its routing resource
(623,813 against 724,638), and demand on it is 1.89%. Global routing has
no overflow. After repair, setup is +100.6 ps, hold +22.4 ps (FF) and the
top has 13,155 cells, against +94.0 ps, +22.8 ps and 13,180 in
hre_top-scratch-base.

Hold margin of the partitions
-----------------------------

Flat timing reads hold inside a block 4 to 6 ps worse than the block
alone. The blocks repaired hold to 10 ps after the tree and at global
routing, and kept +3.9 ps (slice) and +6.5 ps (redirect) once routed.
Flat hold at FF then came to +5.6 ps (``tag2_done_id[0]`` into slice 2's
walker, and +5.8 ps inside the slices). The blocks' default is raised
to 16 ps in both stages. The top's own margins (15 ps after the tree,
25 ps at global routing) are its own settings and don't change.

This adds hold buffers in both partitions, and their input pins' hold
requirements in the timing views fall by up to the same 6 ps. The top's
+7.1 ps from ``scan_in[0]`` into slice 0 should gain from that too. It
takes effect only when the partitions, their views and then the top are
rebuilt. That has not been done, so the new partition hold figures and
buffer counts are not known.

Not checked
-----------

- Detailed routing, DRC and LVS with M7 every 5.4 um. The vias are of
  the same kinds and cut pitches as before, but only global routing was
  run.
- The sign-off command's own ``ir`` check on the new grid. The scratch
  analysis matches it on the old grid only.
- Flat timing and clock checks after any of these changes, and the
  partitions with the 16 ps margin.
- Why hre_top-scratch-lead's global routing ended at -15.1 ps of hold,
  and why its database holds 2,715 hold buffers from that stage while
  the log reports 2,085.
