Two quads on one mesh
=====================

The two-quad bench (``tb/hre_quads_tb.sv``, module ``hre_quads_tb``) joins
two ``hre_top`` instances, quad A and quad B, through a mesh model. Each quad
has its own ring, resets and quad ID, and both run on one ``core_clk``. A
flit that leaves by ``mesh_out<k>`` with home *h* waits in a 4-entry buffer
of its egress link, then in a 4-entry buffer of the redirected class for
slice ``h[1:0]`` of quad ``h[6:2]``. First arrivals from the requester model
wait in their own 4-entry buffer for each ``mesh_in`` port. Every link has
random back-pressure: each ``mesh_out``, delivery lane and rehome ``ready``
and each ``valid`` that the bench drives. Each cache slice answers a rehome
with its done 1 to 40 cycles later, in any order.

Both quads are configured over their rings (both epochs' matrices, home IDs,
route tables and enables), take 300 cycles of traffic in epoch 0, and are
then started into epoch 1 together. Requesters keep to the chip's contract.
Every request carries epoch 0 and enters at its old home, on ``tag<i>_req``
or ``mesh_in<i>``, at up to one request per port and cycle (``+load=90``,
in percent). 30% of requests go to 8 hot sets per slice with 3 lines each.
Of the rest, 60% go to sets that the old home's walker has passed. 70% of
lines have their new home in the other quad, so both quads redirect to each
other. The bench checks that every request is delivered exactly once, to
its old home before the rehome command of its set or to its new home after
that set's done, and in order per line and intake port. It also checks that
every ``mesh_out`` flit carries the new home on the port that the slice's
route table gives, and that no request that came through the mesh is
delivered while a walk of its set runs at the receiving slice. Both
transitions must complete with 4,096 rehome commands per slice. The bench
stops with ``HANG`` and a dump when no request is delivered or sent to the
mesh for 2,000 cycles while requests are outstanding.

Result on the RTL before the change
----------------------------------

The RTL of commit 626d2004eae6dbec2c2bbb4453e5a313bdb6ff70 has one mesh
class, so the bench was built without ``HRE_TWO_CLASSES``
(``make sim-quads-one-class``) and redirected flits enter by ``mesh_in``.
The sources were taken from that commit by ``git archive``, together with
the new bench and Makefile targets, because the RTL in the work tree was
being changed at the time.

With seed 1 the last request moved at cycle 9,109, about 370 cycles after
the bench began the two ``START`` writes at cycle 8,740, and the bench reported the hang at cycle 11,110.
Seeds 2 and 3 stop the same way (last progress at cycles 9,179 and 9,103).
A rerun of seed 1 with ``+hang_cycles=50000`` still shows no delivery or
egress at cycle 59,110. By then six of the eight walkers have stopped short
of set 4,095, so neither transition can complete. An excerpt of the dump
for seed 1 follows. The counts in parentheses are requests whose set the
old home has walked and whose new home is in the other quad.

.. code-block:: text

   HANG at cycle 11110: no request delivered or sent to the mesh since cycle 9109
   outstanding at cycle 11110: 205 requests (4761 entered, 4556 delivered, 284 sent through the mesh)
   quad A (quad ID 30), requests inside by intake port, and how many of them are walked and bound for the mesh:
     slice 0  tag0_req   9 (  6)  mesh_in0  13 (  5)  mesh_redirect0   0
     slice 1  tag1_req  11 (  5)  mesh_in1   8 (  1)  mesh_redirect1   0
     slice 2  tag2_req   4 (  3)  mesh_in2  10 (  4)  mesh_redirect2   0
     slice 3  tag3_req  11 (  6)  mesh_in3  11 (  3)  mesh_redirect3   0
     port 0  mesh_in0 valid 1 ready 0 offering a redirected request  ...  mesh_out0 valid 1 ready 0 home 63
     port 1  mesh_in1 valid 1 ready 0 offering a first arrival  ...  mesh_out1 valid 1 ready 0 home 63
     port 2  mesh_in2 valid 1 ready 0 offering a redirected request  ...  mesh_out2 valid 1 ready 0 home 60
     port 3  mesh_in3 valid 1 ready 0 offering a first arrival  ...  mesh_out3 valid 1 ready 0 home 61
     mesh buffers of quad A: egress links 4 4 4 4 (of 4), redirected for slices 4 0 4 0 (of 4), first arrivals for slices 4 4 4 4 (of 4)
   quad B (quad ID 24), requests inside by intake port, and how many of them are walked and bound for the mesh:
     slice 0  tag0_req  11 (  9)  mesh_in0   7 (  2)  mesh_redirect0   0
     slice 1  tag1_req  11 (  6)  mesh_in1   9 (  4)  mesh_redirect1   0
     slice 2  tag2_req   9 (  6)  mesh_in2   8 (  4)  mesh_redirect2   0
     slice 3  tag3_req   9 (  6)  mesh_in3   8 (  3)  mesh_redirect3   0
     port 0  mesh_in0 valid 1 ready 0 offering a redirected request  ...  mesh_out0 valid 1 ready 0 home 7a
     mesh buffers of quad B: egress links 4 4 4 4 (of 4), redirected for slices 4 4 4 4 (of 4), first arrivals for slices 4 4 4 4 (of 4)
   FIGURE two_quad_requests_per_cycle 0.869 (cycles 8740 to 11110)
   BENCH FAIL: hang

This is the cycle of review case S3. Every ``mesh_out`` of both quads holds
a flit with ``ready`` low, because every egress link buffer is full. Those
links wait on the redirected buffers of the other quad, and these wait on
``mesh_in`` ports whose ``ready`` is low. Behind each ``mesh_in`` the slice
holds first arrivals that are walked and bound for the mesh, which wait for
that quad's own full egress. Two of quad A's ports and two of quad B's
ports are offering a redirected request at that moment, and each waits
behind those first arrivals. No check failed before the hang.

The bench is not the cause
--------------------------

The same build passes when the cycle cannot close. With redirection in one
direction only (``+mutual=0``, where quad B's lines keep a new home in
quad B), quad A sends about 23,000 requests through the mesh at full load,
and both transitions complete. With redirection both ways at a low load
(``+load=5`` and ``+load=20``), up to 34,560 requests cross the mesh in
both directions and both transitions complete. Every run below was made on
the binary of the hang runs.

=============================  ==========  =========================  ================  ==========
Run                            Result      Delivered (through mesh)    Transitions end   Requests
                                                                      (A, B)            per cycle
=============================  ==========  =========================  ================  ==========
``+seed=1``                    HANG        4,556 of 4,761 (284)       never             0.869
``+seed=2``                    HANG        4,753 of 4,957 (242)       never             0.882
``+seed=3``                    HANG        4,653 of 4,853 (293)       never             0.903
``+seed=1 +mutual=0``          pass        142,509 (23,247)           33,526, 38,628    4.678
``+seed=2 +mutual=0``          pass        144,204 (22,706)           33,228, 38,790    4.715
``+seed=1 +load=20``           pass        69,143 (34,560)            29,802, 30,167    3.180
``+seed=2 +load=20``           pass        68,017 (33,448)            29,912, 29,895    3.175
``+seed=1 +load=5``            pass        15,093 (7,300)             27,285, 27,285    0.801
=============================  ==========  =========================  ================  ==========

The rate is the number of delivered requests per cycle from ``START`` to
the later completion, or to the hang. Passing runs were limited by the
random ``ready`` of each delivery lane (50% to 100%) and each ``mesh_out``
(40% to 100%), so the rate is a figure with no limit.

Each check was seen to fail on a bad input made by the bench itself, with
``+mutual=0`` and seed 1. A mesh that delivers one flit twice
(``+fault=duplicate``) is caught as a redirected flit that is not in the
mesh and a second delivery. A route table entry that differs from the one
the bench expects (``+fault=route``) is caught at ``mesh_out``. A matrix 1
row written with one bit flipped in slice 0 of quad B (``+fault=matrix``)
is caught as deliveries at a slice that is neither home. A mesh that holds
one flit of a hot line back behind the next flit of that line and intake
port (``+fault=order``) is caught by the order check.

Result with the message classes
-------------------------------

On the RTL of commit 2af49e3 (mesh classes), with the bench of commit
79c0183, ``make sim-quads`` passes: seed 1 at 6.120 requests per cycle
(cycles 8,757 to 37,523) and seed 2 at 6.098, both transitions complete, and
no check fails. ``make sim-quads-one-class`` on the same RTL, which joins
``mesh_out`` to the other quad's ``mesh_in`` as a one-class mesh would, hangs
as before (``HANG at cycle 11110``), so that target passes only when it
reports the hang.

ECO revision
------------

``make eco-sim-quads`` runs the same bench on the ECO revision's patched RTL,
with eco/quads.patch applied to a copy of the bench. ``+skip=1`` writes
``SKIP_SAME_HOME`` with the enable in every slice of both quads. A first
arrival whose homes under both matrices are the delivering slice is then
accepted on its own lane at any time (section Late change: same-home skip
of the specification), rather than only before the rehome command of its
set or after its walk. With the bit set the dones come 40 to 400 cycles
after the rehome command instead of 1 to 40, so that walks stay open, and a
quarter of the requests (``+aim=25``) go to a same-home line of a set that
the walker of their slice holds, from its rehome command to its done, or
takes within the next four sets. We keep two such lines per set and slice,
so requests to one line meet inside the slice. The run fails if fewer than
200 same-home requests leave between their set's rehome command and their
walk's end (figure ``two_quad_skipped_in_walk``). Without the aiming the
figure was 46 to 66 on seeds 1 to 3 (first table below), so the floor is
three times the best of those runs. With the bit clear the bench draws
exactly the random numbers of the base bench, and every check stands as
before.

Before the aiming: ``make ci-quads`` with a temporary ``QUADS_BUILD`` and
``ECO_BUILD``, on the RTL of commit e20d3f2 patched by eco/rtl.patch, with
the bench patch of commit 2a3f1c3:

=====================  ======================  ==========================
Run                    requests per cycle      skipped in walk, verdict
=====================  ======================  ==========================
bit clear, seed 1      6.120 (8,757-37,523)    -, BENCH PASS
bit set, seed 1        5.152 (8,757-129,521)   66, BENCH PASS
bit set, seed 2        5.072 (8,706-128,951)   46, BENCH PASS
bit set, seed 3        4.796 (8,732-129,853)   57, BENCH PASS
base RTL, bit set      5.106 (8,757-129,980)   0, BENCH FAIL (28 errors)
=====================  ======================  ==========================

With the aiming: ``make eco-sim-quads`` with ``ECO_BUILD`` in a scratch
folder and ``ECO_JOBS=2``, on the same RTL (unchanged since e20d3f2),
with the bench patch of the commit that adds the aiming:

=====================  ======================  ===================  ==========================
Run                    requests per cycle      skipped in walk      verdict
=====================  ======================  ===================  ==========================
bit clear, seed 1      6.120 (8,757-37,523)    -                    BENCH PASS
bit set, seed 1        5.540 (8,757-132,761)   107,183              BENCH PASS
bit set, seed 2        5.790 (8,706-133,092)   112,731              BENCH PASS
bit set, seed 3        5.491 (8,732-133,968)   107,055              BENCH PASS
base RTL, bit set      5.409 (8,757-164,495)   0                    BENCH FAIL (69,183 errors)
=====================  ======================  ===================  ==========================

The log with the bit clear is the same as the base run's. With the bit set
the rate is below the bit-clear run's because the dones are slower, and
above the unaimed run's because same-home requests stay in their slice:
seed 1 sends 257,336 requests through the mesh against 309,029 without the
aiming. The last row is the check's bad input. The base RTL ignores the
bit, so its same-home requests park and leave after their walks, never
during one, and the target requires that run to fail. Its floor message is
hidden behind the first 40 lane errors, so the floor itself was seen to
fail with ``+seed=1 +skip=1 +aim=0``, which repeats the unaimed seed 1 run
exactly and fails on the floor alone::

    FIGURE two_quad_skipped_in_walk 66 (same-home requests delivered between their set's rehome command and its walk's end)
    same-home requests aimed at walks: 0 of 624967 sent (+aim=0)
    BENCH ERROR cycle 129583: SKIP_SAME_HOME set, but only 66 same-home requests left during a walk of their set, fewer than 200

With the aiming on, ``+fault=order``, ``duplicate``, ``route`` and
``matrix`` (``+mutual=0``, seed 1) still fail. About 37% of the aimed
requests are not counted in the figure, most of them because they go to a
set ahead of the walker and leave before its rehome command. ``make ci``
runs ``sim-quads``, ``sim-quads-one-class`` and ``eco-sim-quads`` (about 3
minutes; the aiming adds about 10 seconds).

Not covered
-----------

The check for a walk of the set at the
receiving slice was never seen to fail. The bench checks order only per
line and intake port, and it checks neither the order between the two
ports of a slice nor the latency. It runs one transition, from epoch 0 to
epoch 1, with no resets during traffic and no current-epoch requests. A
request that is sent on again after crossing the mesh is reported as an
error. With one class that is only right while both quads are in their
transition, so the bench starts them together and ends traffic when both
have completed.
