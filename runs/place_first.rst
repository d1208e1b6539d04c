Placement of the three levels
=============================

All three levels go through the project's own floorplan, power grid and placement
stages (``make flow-place``, with ``ABSTRACT_STAGE=placed`` for the top's
views of the partitions), LVT only. Timing is at SS with the functional SDC
of each level (``scan_en`` and ``test_mode`` at 0): 35 ps setup and 8 ps
hold uncertainty, 5% OCV on cells and nets and 10% on the SRAMs, every flop
a scan flop, the clock gates in place and the clocks still ideal. Parasitics
are the placement estimate. The top places the partitions as hardened blocks
from their abstracts (LEF, and Liberty written from the placed databases).

The first pass was on the first complete RTL at ``TRACKER_ENTRIES`` = 32.
The second followed the next RTL drop, at 34 entries, and two flow fixes:
the top's own scan chains now take scan ports 20 to 22 (the first pass had
stitched them to ports 0 to 2 and cut the slices' chains off), and no chain
ends on the first stage of a synchronizer.

============  ==============  ===========  ========  ========  =====  =========  ======
Level         Die (um)        Utilization  WNS 1     WNS 2     TNS 2  Hold 2     Cells 2
============  ==============  ===========  ========  ========  =====  =========  ======
hre_slice     92.2 x 86.9     52.8%        +108 ps   +194 ps   0      +0.6 ps    20,920
hre_redirect  165.3 x 29.7    52.8%        +191 ps   +209 ps   0      -11.2 ps   15,299
hre_top       408.9 x 136.6   70.1%        +101 ps   +110 ps   0      +32 ps     12,041
============  ==============  ===========  ========  ========  =====  =========  ======

Utilization counts cells, taps and macros over the core (the top's includes
the partitions). Hold is shown for completeness only: with ideal clocks and
before hold repair it says little (the redirect's -11 ps is the path from
the ``scan_in[0]`` port straight into the SI pin of its chain's first flop).

In the first pass the slice's worst path ran from the intake FIFO's fill
count through the map bank arbitration into the G slot's tracker vector, an
H-to-G path of 17 cells with 108 ps to spare. After the RTL change it is the
replay store's address, from the replay bookkeeping through the read pick,
with 194 ps to spare against the SRAM's 50 ps setup::

    Startpoint: u_replay/replayed[0][0]$_SDFFE_PP0P_
    Endpoint: u_replay/u_store/u_ram
      93.13   93.13 v u_replay/replayed[0][0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      24.25  523.03 ^ u_replay/u_read_pick/_244_/Y (XNOR2x1_ASAP7_75t_L)
       5.77  897.43 ^ u_replay/u_store/u_ram/addr_in[0] (fakeram7_128x64)
     -50.00 1091.00   library setup time
             193.57   slack (MET)

The grant loop proper, the paths that start at the G-stage slot registers
(``u_grant/g0_*``, ``g1_*`` and ``gr_*``), had 226 ps to spare in the first
pass and has 371 ps now, worst into ``u_grant/g1_tracker[29]``. That is well
above the 60 ps that the G logic must keep after routing, with the clock
tree and routing still ahead.

At the top the worst path leaves the mesh egress FIFO of port 1 for
``mesh_out1_header[62]`` (590 ps output delay) with 110 ps to spare. In the
redirect the worst path enters from ``slc0_ret1_src[1]`` on its 470 ps
budget and ends in the retire hub with 209 ps to spare. The flow leaves
``scan_en`` free so that its repairs see the scan paths, and those paths
(into the scan enables) are the worst in the flow's own reports, by a few ps. The placer's
weighted routing congestion estimate is 0.65 in the slice, 0.58 in the
redirect and 1.04 at the top, just over the placer's target of 1.01, so the
top's global route is the first thing to look at in the routing stage.

Not checked yet: clock tree, routing, hold repair, the fast corner and the
shift mode, which come with the later stages.
