Build from a clean checkout of 325fb3f: every sign-off passes, flat hold at FF misses by 1.1 ps
=============================================================================================

What ran
--------

``make signoff`` on a fresh clone of commit 325fb3f with ``build/`` an empty
folder and ``HOME`` empty, on 15 cores, from 16:27:39 to 19:59:41 UTC on
2026-12-26 (3 hours 32 minutes), in one uninterrupted run. It built every
level of both revisions from RTL to GDS, ran ``signoff run --record`` on
each, then the project's own checks of both revisions and both revisions'
hand-off views (72 files). Make exited with status 2, because the
project's flat timing check failed at FF in both revisions. The excerpt of
the log is in runs/make_signoff_325fb3f/summary.txt, the sign-off logs
beside it.

=============  =========  ============  ====================================================
Run            Verdict    Checks        Figures
=============  =========  ============  ====================================================
hre_slice      17:35      SIGNOFF PASS  28 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW
hre_redirect   18:08      SIGNOFF PASS  27 checks; setup +107.7 ps, hold +5.8 ps, 3.97 mW
hre_slice_eco  18:39      SIGNOFF PASS  29 checks; setup +42.3 ps, hold +6.7 ps, 92 cells added
hre_top        19:31      SIGNOFF PASS  29 checks; setup +24.5 ps, hold +7.0 ps, 73.09 mW, VDD drop 1.85%
hre_top_eco    19:33      SIGNOFF PASS  30 checks; setup +24.5 ps, hold +7.0 ps, no cell added
=============  =========  ============  ====================================================

Each release run was started separately with the command of ``make release``
as soon as its run of record had written its verdict, into
``build/signoff/<run>.release``. ``make release`` then found all five up
to date and printed them (exit 0):

=============  ============  ======  ========
Configuration  Verdict       Checks  Finished
=============  ============  ======  ========
hre_slice      SIGNOFF PASS  29      17:56
hre_redirect   SIGNOFF PASS  28      18:20
hre_slice_eco  SIGNOFF PASS  30      18:56
hre_top        SIGNOFF PASS  30      20:06
hre_top_eco    SIGNOFF PASS  31      20:09
=============  ============  ======  ========

The project's own checks, from the same log:

==============================  ====================================  ====================================
Check                           Base                                  ECO revision
==============================  ====================================  ====================================
Flat timing, SS                 setup +24.5 ps, hold +18.0 ps: PASS    setup +25.1 ps, hold +18.0 ps: PASS
Flat timing, FF                 **hold -1.1 ps: FAIL**                 **hold -1.1 ps: FAIL**
Flat clock, SS                  insertion 569.2 ps, skew 69.7 ps       the same
Scan shift                      31 chains: PASS                       slice 4, top 23 chains: PASS
Four-state reset                78 control outputs: PASS              52 control outputs: PASS
SLVT share, utilization         0%; 59.2%, 63.4%, 66.5%: PASS          0%; 59.3%, 66.5%: PASS
==============================  ====================================  ====================================

The partitions and the ECO slice give the figures of the build of
runs/release_candidate.rst to the last digit, and their stage logs are the
same line for line. The top differs (setup +24.5 against +5.7 ps, hold
+7.0 against +8.2 ps, 2,035 and 73 hold buffers against 1,999 and 61).

The flat hold miss
------------------

One endpoint misses, in both revisions, by 1.1 ps at FF::

    Startpoint: u_redirect/g_egress[2].u_port/out_payload[53]$_DFF_P_
    Endpoint: u_egress2/u_fifo/g_entry[3].data[53]$_DFF_P_
     4   13.0   36.0   19.4  343.9 v u_redirect/output1011/Y (BUFx2_ASAP7_75t_L)
                41.2    6.8  350.7 v u_egress2/u_fifo/g_entry[3].data[53]$_DFF_P_/D
     1    1.4    7.9   29.3  243.0 ^ u_egress2/u_fifo/g_entry[3].u_gate/clkgate_delay5283/Y
     ...
                16.3    4.1  354.1 ^ u_egress2/u_fifo/g_entry[3].data[53]$_DFF_P_/CLK
                              -1.1   slack (VIOLATED)

The top's own sign-off reads the same endpoint at +8.4 ps. There the
redirect's timing view at FF gives 198.1 ps from its clock pin
(arriving at 156.7 ps) to ``egr2_header[53]``, so the data arrives at
360.4 ps; in the flat netlist the same stretch ends at 343.9 ps at the
redirect's output buffer and 350.7 ps at the D pin, about 10 ps earlier.
The capture clock is late because the tree put four delay buffers ahead of
the entry's clock gate. The top's hold repair aims at 25 ps at global
routing, but it stopped at "Unable to repair all hold checks within
margin" with 3,536 endpoints under the margin, so the view's 10 ps of
optimism was not covered. Flat hold had read 4 to 6 ps worse than a level
alone in the earlier builds; on this port it reads 9.5 ps worse.

Trials on this build's databases (scratch runs of the top's global routing
stage with reports added, not part of the flow) show why the repair stops.
With the global route's parasitics it starts at +2.6 ps, reaches +6.1 ps on
this endpoint after its first pass (73 buffers), and every later pass is
taken back because the worst endpoint does not improve, so the other 3,535
endpoints under 25 ps keep their margin too. With this endpoint's hold
check removed (trial only), it stops the same way at the next one (+16.8 ps
on the scan input of ``u_ingress_redirect2/head[39]``), again with 73
buffers. With placement parasitics on the same database the repair reaches
the 25 ps margin (645 buffers, this endpoint at +33.1 ps). The endpoint's
setup slack at SS is 940 ps, so setup does not hold the repair back.

This is not signed off: ``make signoff`` must exit 0, and release 1.0 waits
for that. The fix belongs in the top's hold repair (margin on the paths
from the partitions' outputs that covers the views' optimism, or a
scripted hold ECO on the routed top judged by the flat timing at FF), then
one more ``make signoff`` from a clean checkout.

Why the top does not repeat
---------------------------

The stage logs of the top in this build and in the build of
runs/release_candidate.rst are the same up to the first pin placement of
the global placement stage (``PPL-0012 I/O nets HPWL`` 28,821.23 um here,
28,820.81 um there). Before it, ``place_ordered`` in flow/hre_top/place.tcl
places the P, PR and configuration bus registers by their connections. It
sorts the port buffers and each cell's nets with ``lsort -unique`` on the
database handles, whose text holds the object's memory address, so the
order in which cells are moved, and the order of the sums, change from run
to run. The partitions do not use that procedure and repeat exactly.
Sorting by name would make the top repeat; it changes the top's layout, so
it is not built in this release's flow.

A trial of the fixes
--------------------

A scratch build of the top (not part of the flow of any commit), from this
build's floorplan and power grid and with the partitions' views of this
build, ran the top's stages with two changes: ``place_ordered`` sorting by
name, and the hold margin of the repair after the tree raised from 15 to
25 ps, where repair against placement parasitics reaches its margin. The
flat checks ran on its final netlist and its own extraction, which gives
this build's figures exactly when run on this build's top.

======================================  ==================  ==================
Figure                                  Build of 325fb3f    Trial
======================================  ==================  ==================
Global placement stage, run twice       databases differ    same database
Hold buffers after the tree             2,035               2,820
Hold at global routing (FF)             +3.0 ps             +18.2 ps
Flat hold at FF                         -1.1 ps             +5.8 ps
Flat setup at SS                        +24.5 ps            **-3.4 ps**
======================================  ==================  ==================

The trial's setup miss is on the known thin path, ``mesh_out0_ready`` to
the clock-gate enable of ``u_egress0``'s entry 3 (in the build of
runs/release_candidate.rst that port stood 68 um from its first cell; the
trial's placement was not measured). So the two changes fix the hold miss and make
the top repeat, but they go in only with the fix of the ``ready`` ports
(a buffer at each port, or the ports beside their egress logic). None of
the three is in the flow yet.

What is still open
------------------

* Flat hold at FF, -1.1 ps on one endpoint in both revisions (above); so
  release 1.0 is not made.
* The top's worst setup path is again from ``mesh_out3_ready`` to the
  clock-gate enables of ``u_egress3`` (+24.5 ps at SS), and the trial above
  misses setup on the same kind of path.
* Next: the three changes to the top's flow above, a build of the top, its
  sign-off and the flat checks, then ``make signoff`` from a clean
  checkout (about 3.5 hours) and ``make release``.
