Layout after the mesh message classes
=====================================

The redirected path (commit 2af49e3) adds an intake FIFO, a grant register,
four tracker entries and two delivery FIFO entries to every slice, and four
PR registers and flop-driven mesh outputs to the top. The redirect's RTL is
unchanged. This pass rebuilt both partitions from synthesis with the flow as
of 9be4789, repaired them on their routed databases (below), and started
the top. It ran
stage by stage, not as one ``make signoff``.

Sizes and outlines
------------------

The outlines follow from the starting utilizations, as the floorplan scripts
derive them.

================  ==================  ==================  ============================
Level             Synthesized cells   Die (um)            Note
================  ==================  ==================  ============================
hre_slice         23,214 (was 19,959) 97.36 x 91.80       53% at the start, 61% after
                                      (was 92.2 x 86.9)   the tree and hold repair
hre_redirect      13,470 (unchanged)  165.29 x 29.70      50% at the start
hre_top           own logic           435.89 x 150.12     2.90:1; channel 11.34 um,
                                      (was 415.4 x 145.3) gaps between slices 5.4 um
================  ==================  ==================  ============================

The quad's synthesized total is now about 112,000 cells against the planned
108,000 (four slices at 23,214, the redirect at 13,470, the top's own logic),
with ``TRACKER_ENTRIES`` still 34. The slice grew by its new function, not by
padding, so the tracker size was left where the throughput needs it.

Grant loop at placement
-----------------------

The redirected entries add four flop inputs to the grant loop's busy test.
The slice's grant-loop report at placement (ideal clocks, SS) reads +382.8 ps
on its worst path (``u_grant/g1_walk[3]`` to ``u_grant/g1_tracker[20]``), far
above the 60 ps reserve; the slice's placed WNS is +106.1 ps. After routing,
sign-off reads the slice's setup at +97.5 ps, which bounds the grant loop from
below.

Hold margin in the blocks
-------------------------

The layout review asked for the 4 to 6 ps that flat timing loses inside a
block to stay in each block's hold repair, so the partitions' margin went
from 10 to 16 ps. In the slice this took 6,322 hold buffers at the tree
(2,917 at 10 ps in the previous build), and the slice's routed hold at FF is
+9.3 ps at sign-off (was +3.9). Detailed routing needed longer (1,795
violations after the second pass, 7 after the fifth, clean at the end). In
the redirect the same margin stopped the tree stage:

::

    [INFO RSZ-0046] Found 4608 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4748 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

So the redirect keeps 10 ps (flow/hre_redirect/cts.tcl, route.tcl). Its
routed hold at FF is +6.5 ps at sign-off.

First sign-off of the partitions
--------------------------------

=================  ============================  ============================
Figure             hre_slice                     hre_redirect
=================  ============================  ============================
Verdict            FAIL: electrical, record      FAIL: clocks, record
Setup, SS          +97.5 ps                      +112.7 ps
Hold, FF           +9.3 ps                       +6.5 ps
Power              16.80 mW                      3.90 mW
Bench figures      8.000 per cycle, latency 7;   as the slice (the bench runs
                   redirected 4.000, latency 4   at the top)
=================  ============================  ============================

* Slice, electrical: 215 pins at SS over the 320 ps slew limit, worst 714 ps,
  all on one TIELO cell that drives 256 loads. Lane 0's delivery FIFO has no
  redirected writes, and its redirected inputs, tied low where the slice
  instantiates it, stay as real inputs under hierarchical synthesis.
* Redirect, clocks: two clock pins at 85.5 ps of slew at TT (limit 60), on
  leaf 12, whose BUFx8 at x = 59.5 um also drives two flops 65 um to the
  east (``g_lane[4].u_buffer/credit``, ``g_local[4].u_port/out_valid``).
* Both, record: the new bench figures (redirected rate and latency) and the
  new sizes are not yet in runs/signoff.csv; a run with ``--record`` writes
  them.

Post-route repair
-----------------

Both misses are local, so they are repaired on the routed database by a new
stage (flow/scripts/repair.tcl, with each level's edits in
flow/<level>/repair.tcl). Cells that were placed stay locked, new cells are
legalized, the nets on new cells lose their wires, and an incremental global
route and a detailed route follow.

* Slice: the tie cells with more than 16 loads are split into columns of 16
  with a tie cell at the middle of each (16 cells for the 256 loads, 3 for
  a tracker tie of 35). The first attempt, one tie cell a load
  (``repair_tie_fanout``, 293 cells), and the second stopped in detailed
  routing with ``[ERROR DRT-1231] Pin u_replay/stage1_header\[49\]$_DFF_P_/SE
  does not have access point``, a pin the edits did not touch; its net is now
  routed again as well.
* Redirect: sinks more than 30 um from their leaf buffer were given a BUFx4
  of their own at their centre (5 buffers for 8 sinks, legalized with at
  most 2.2 um of displacement). The incremental detailed route then reported
  643 violations in its first pass and still 468 after its third (215 M1 and
  252 M2 spacing), although only 5 nets had lost their wires. The cause was
  not found in this pass, so the redirect's repair was withdrawn and its two
  clock pins stay in signoff/pending.

The slice's repair placed its 19 tie cells cleanly and routed again only the
nets on them and the named pin, but the detailed router's first pass reported
1,668 violations at 50% and 2,370 at 70% after 14 minutes: it was rerouting
the whole block. With a full detailed route of the slice taking about 1 hour
45 minutes on this machine, it was stopped, and the repair stage was taken out
of the flow again. Both misses stay in signoff/pending. The fix for the
slice is upstream, in the RTL: a delivery FIFO that takes no redirected
writes now reads no redirected input (commit 253c610, all bench runs pass);
the slice is to be rebuilt with it.

Top
---

The top was built on the partitions' first routed views. Placement reads
+6.2 ps (15,750 cells) and the tree -2.4 / +14.0 ps setup and hold. Global
routing then took 33 rounds to clear its overflow, and the detours landed on
the clock nets:

::

    Net clknet_top_registers3570
     Wire capacitance: 80.98-80.98
     clk_top_registers3570/Y output (BUFx10_ASAP7_75t_L) (195, 45)
     clkbuf_0_clknet_top_registers3570/A input (BUFx12_ASAP7_75t_L) (193, 11)

81 fF on a 34 um hop. Register clock latency reached 1,710 ps and the stage
read -1,128.7 ps setup and -675.2 ps hold, so it was stopped. The first
round's overflow (14,635, 9,818 of it on M6) lies along the channel at y 50
to 60 um from x 200 to 400 um, on the configuration bus (``cfg_wdata[*]``)
and its repair buffers. The channel under slices 1 and 2 now holds both the P
and the PR registers of those slices, and the bus crosses slice 2's box to
reach slices 2 and 3.

A scratch run with the PR registers of slices 1 and 2 in the south strip
under their slice (their credit link crossing the redirect on M7, which global
routing used at 1.4%) needed 16 rounds and read -243.2 ps setup and -32.6 ps
hold at global routing, with clock latency up to 700 ps; better, not closed.
The first round's overflow of that scratch run is almost the same as the
build's (14,461, against 14,635), and lies in the same place: the
configuration bus (``cfg_wdata[*]`` and its repair buffers, about 400
overflowed gcells each) along the top of the channel, y 50 to 54 um, from x
220 to 400 um, where it runs east to slices 2 and 3. Moving the PR registers
does not touch it. The next step is the bus itself: a register stage per
partition near each slice's configuration pins, or a narrower bus per slice.
The top is not routed or signed off in this pass.

Status
------

See the README for what is closed. ``bash .ci/run`` passed on a clean clone
of 2fcca8d in 11 minutes with an empty HOME (mutants at the top: every
item passed, with survivors of kinds already listed in the verification
plan). The ECO revision's bench (``make eco-sim``) passes all 21 runs on the
RTL of 253c610. Not run in this pass: the top's detailed
routing, GDS and sign-off, the flat checks over the three levels, the scan
shift and four-state checks on the new netlists, and ``make signoff`` from a
clean checkout.
