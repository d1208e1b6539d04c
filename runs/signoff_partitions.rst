Sign-off of the partitions
==========================

Both partitions were taken from their grids to GDS again after the first
sign-off of the slice (runs/signoff_slice_first.rst), with the supply straps
ending at the core, a buffer at each scan-out port, scripted pins at the M5
minimum width and the redirect's lanes to slices 1 and 2 under the slice's
pins. Each was then put through the whole ``signoff run`` of its
configuration (``-D build=build/flow``), both modes and all three corners.

Redirect
--------

Built by the flow as of commit 497573c. Later changes to shared scripts
(the top's outline, the routing script's options for other levels) leave
its stages as they were: the lane pin offsets do not depend on the top's
strips, and the options added since default to the values it ran with.

Global routing with the layer adjustment of 0.15 on M2, M4 and M6 had no
overflow (M2 63%, M4 66%, M6 72%), setup +142.1 ps and hold +9.9 ps with
its parasitics. Detailed routing took 78 minutes on 5 threads and ended
clean:

::

    violations by pass: 16290, 5962, 5229, 812, 185, 40, 6, 6, 0

The first full run failed structure and electrical. Structure flagged the
configuration link, whose write data the redirect never reads and whose
read data bits 31:16 are zero, since its one register (DRAIN) is read-only
and 16 bits wide. Those ports are listed under ``[[allow]]`` with that
reason. The second full run failed electrical only:

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 6 pins over; worst g_local[2].u_port/_355_/A2 0.3224 ns (at most 0.32), ...
            fail slew/shift/SS: 6 pins over; ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
    SIGNOFF FAIL hre_redirect (not signed off): 25 passed; failed: electrical

Both misses are in signoff/pending. The third full run, with the rows in
place, ended:

::

    SIGNOFF OPEN hre_redirect (not signed off): 26 passed; open: electrical The scan-in port of chain 2 reaches the first
flop directly, because that chain needed no hold buffer and the stitch
buffers only scan-out ports. The slews are 2.4 ps over on 6 pins at SS and
were under the limit in the flow's own extraction. A scripted ECO on the
routed database (port buffer, slew repair against extracted wires,
incremental routing) was tried and withdrawn: its incremental detailed
routing found guides that missed pins of untouched nets and crashed. The
fix for the next build is in the flow itself: a buffer at each scan-in port
in the stitch and slew margin at global routing, as in the slice.

======================  =================
Figure                  Redirect
======================  =================
Setup WNS (SS)          +132.4 ps
TNS                     0
Hold WNS                +6.9 ps
Power                   3.92 mW
IR drop                 0.19% (1.3 mV), limit 0.6%
Wire length             196,840 um
Cell area               2,800.4 um2
Die                     165.3 x 29.7 um
DRC, LVS, routing       clean
======================  =================

The own checks on the final netlist and database pass: SLVT 0.0% of 20,099
cells, utilization 62.7% of the core without fill, scan shift through 4
chains (1,024 shift cycles), the four-state reset simulation with all 26
control outputs known to cycle 400, and timing of the block alone from
sign-off's netlist and parasitics (SS: setup +132.4 ps, hold +14.2 ps; FF:
setup +365.0 ps, hold +6.9 ps).

Slice
-----

Built by the flow as of commit 398a34a, whose global-route repair leaves
20% of slew spare in the slice: the build before it failed electrical on
56 pins over the slew limit in the grant logic (worst 358 ps against 320).
Global routing had no overflow, setup +102.7 ps and hold +10.0 ps with its
parasitics. Detailed routing ended clean (6,489, 928, 673, then down to 0).

::

    SIGNOFF PASS hre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  =================
Figure                  Slice
======================  =================
Setup WNS (SS)          +120.8 ps
TNS                     0
Hold WNS                +4.2 ps
Power                   16.44 mW
IR drop                 0.28% (1.9 mV), limit 0.6%
Wire length             145,670 um
Cell area               3,307.4 um2
Die                     92.2 x 86.9 um
DRC, LVS, routing       clean
Mutants                 26 of 30, 18 of 20 control
======================  =================

The whole slice has +120.8 ps of setup at SS, so the grant loop keeps more
than the 60 ps that the late change needs. The grant logic's region is at
61.6% density, under the 70% it must stay below. The hold margin of the
block alone is 4.2 ps, and flat timing at the top reads hold inside a block
4 to 6 ps worse, so the first flat run may show a few picoseconds of hold
to repair.

The own checks on the final netlist and database pass: SLVT 0.0% of 23,866
cells, utilization 57.6% of the core without fill, scan shift through 4
chains (1,013 shift cycles), the four-state reset simulation with all 17
control outputs known to cycle 400, and timing of the block alone from
sign-off's netlist and parasitics (SS: setup +120.8 ps, hold +23.9 ps; FF:
setup +430.3 ps, hold +4.2 ps).

Second build of both partitions
------------------------------

Both partitions were built again by the flow as of commit 31a098f
(floorplan to GDS for the redirect, global placement to GDS for the slice,
since the redirect's floorplan reads the top's outline file), to take the
fixes for the redirect's two misses into the flow: the scan stitch now puts
a buffer beside the first flop of every chain, fed from the scan-in port,
and the redirect's repair at global routing leaves a fifth of the slew
limit spare, as the slice's does. Each was then put through the whole
``signoff run``, with no pending row.

A first attempt raised the hold margin of both partitions' repair from 10
to 20 ps, against the flat-timing risk below; the redirect's repair after
the tree then stopped at its buffer limit (RSZ-0060, 4,741 buffers,
5,087 endpoints) and the slice's took 6,308 buffers against 2,917. Both
went back to 10 ps (commit 31a098f).

Detailed routing, violations by pass (six threads each, side by side):

::

    hre_slice     6336, 1044, 738, 14, 1, 1, 0                    42 minutes
    hre_redirect  16019, 5602, 5106, 810, 273, 83, 33, 23, 23, 0   76 minutes

======================  ===================  ===================
Figure                  hre_slice            hre_redirect
======================  ===================  ===================
Verdict                 **SIGNOFF PASS**     **SIGNOFF PASS**
Checks passed           28                   27
Setup WNS (SS)          +121.2 ps            +120.3 ps
TNS                     0                    0
Hold WNS (FF)           +3.9 ps              +6.5 ps
Power                   16.44 mW             3.92 mW
IR drop                 0.28%                0.18%
Placed cells            23,863               20,013
Utilization             57.6%                62.5%
Register clock arrival  233 ps               248 ps
(SS, sign-off)
DRC, LVS, routing       clean                clean
Mutants                 26 of 30, 18 of 20   28 of 30, 20 of 20
======================  ===================  ===================

The redirect's two misses are gone: no pin over the slew limit, and every
port meets a buffer.

The project's own checks on the second build's final netlists and
databases pass: SLVT 0.0% of 23,863 (slice) and 20,013 (redirect) cells,
utilization 57.6% and 62.5% (grant region 61.6%, under 70%), scan shift
through 4 chains each (1,013 and 1,024 shift cycles), and the four-state
reset simulation with all 17 and 26 control outputs known to cycle 400.

Two faults in the flow's own timing came out of this build. The abstract
stage and the routed stage's report ran the extraction but never gave its
result to the timer, which needs a SPEF written and read back: the
partitions' timing views had no wire delay, and the routed report showed
setup +280 ps and hold -10.7 ps for the slice where sign-off reads
+121.2 ps and +3.9 ps. Both stages now write and read the SPEF (commit
950bba6; the databases are unchanged, so the partitions' later stages
were not run again). With wire delay, the abstract stage measures the mean
register arrival after the clock pin at SS as 214.9 ps (slice) and
260.1 ps (redirect); the trees were built to 270 ps each on placement
parasitics. The 45 ps between the two partitions is more than the 10 ps
the plan allows between them; the top's tree makes it up at their clock
pins (record of the top's routing).

Checks across the levels
------------------------

The checks that need the top's final layout (flat core_clk insertion and
skew, flat setup and hold across the levels, the top's scan shift through
all 23 chains) and the hand-off views ran on the second build of both
partitions and the top's first routed build; their results are in the
record of the top's routing.
