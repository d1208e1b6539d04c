Puno-HRE specification
======================

Puno-HRE is the home remap engine of one quad of last-level cache slices in a
128-core server processor. Every request that enters the quad, from one of the
quad's four cache slices or from the mesh, is sent to its home slice under the
address hash of its epoch. When firmware starts a new remap epoch, the engine
walks every set of each cache slice, sends the cache slice one rehome command
per set, parks requests that hit a set under walk and replays them when the
set is done, and keeps requests to one set in order. The chip holds 32 engines,
one per quad.

The quad is built in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as three levels:
four copies of the slice partition ``hre_slice`` (``u_slice0`` to
``u_slice3``, west to east), one redirect partition ``hre_redirect``
(``u_redirect``) and the top ``hre_top``. Ports, registers and the rules that
a testbench checks are in the interface document (Puno-HRE interface). This
document explains how the design works and why.

Request header
--------------

Requests travel as a 64-bit header on valid/ready links.

========  ==========================================================
Bits      Field
========  ==========================================================
63:24     line address (40 bits); bits 35:24 are the set index
23:20     opcode
19:13     source core
12:1      transaction ID
0         epoch bit
========  ==========================================================

The set index is header bits 35:24 (line address bits 11:0), so there are
4,096 sets per cache slice.

Home hash
---------

The hash gives a 7-bit home, one of the 128 slices of the chip. Home bit *b*
is the parity of the line address ANDed with row *b* of a 7 x 40 bit matrix.
Home bits 6:2 are the home quad and bits 1:0 the slice inside that quad.
Each slice holds two matrices, one per epoch bit value, written over the
register ring. A request with epoch bit *e* is hashed with matrix *e*.

Each slice also holds its own home ID (``HOME_ID``, the 7-bit home that
means "this slice") and a 32-entry route table that gives the mesh egress
port (0 to 3) for each other quad.

Epochs and transitions
----------------------

The quad keeps one current epoch bit *c*, held by the epoch sequencer in the
top and copied into every slice. A transition is started by a write of
``START`` to the sequencer. In one cycle the sequencer flips *c* in all four
slices and raises the transition flag. Each slice's walker then walks sets
0 to 4,095. The transition ends when all four walkers have finished and all
replay stores are empty; the sequencer then clears the transition flag and
sets ``COMPLETE``. Completion does not wait for old-epoch traffic to stop,
because requesters keep sending with the old epoch until every quad of the
chip has reported completion.

``START`` is refused (``START_ERR`` is set and nothing changes) while a
transition runs, or while the quad still holds a request whose epoch bit
equals the new epoch's bit. Such a request is a straggler of the epoch before
the last one, and it would be taken for a current-epoch request after the
flip. The quad is counted empty of epoch bit *e* when the slices' intake
counters, the redirect's drain counter and the top's mesh ingress counter
for *e* have all read zero for four consecutive cycles (see Drain counting).
After a core reset the four cycles are counted from the first cycle in which
the core logic runs, so a ``START`` performed in its first five cycles (a
``START`` that was still waiting in the configuration crossing during the
reset always is) is refused with ``START_ERR``.
The quad sees only its own requests, so firmware must also know that no other
quad and no mesh link still holds a request with that epoch bit before it
writes ``START`` anywhere.

During a transition, requesters send every request with the old epoch to its
old home. The arriving slice's own map then decides where the line lives.
A request that is not at its home under its own epoch (it was redirected
here by another quad, or it is a straggler) is sent to its home under the
current epoch.

Routing decision
~~~~~~~~~~~~~~~~

For a request with epoch bit *E* arriving at slice *me*, with
``h_own = H_E(addr)`` and ``h_cur = H_c(addr)``:

=================================================  =========================
Condition                                          Action
=================================================  =========================
set under walk (an active walk of this slice
holds the set), any epoch and any home             park in the replay store
transition, *E* != *c*, ``h_own`` = *me*,
set not walked                                     deliver to *me*
transition, *E* != *c*, ``h_own`` = *me*,
set walked                                         send to ``h_cur``
any other case                                     send to ``h_cur``
=================================================  =========================

The table governs first arrivals (``tag<i>_req`` and ``mesh_in<i>``). Every
first arrival to a set under walk parks, whatever its epoch and home. A
replayed request is always sent to ``h_cur``. Requests redirected here by
another quad arrive on ``mesh_redirect<i>`` and are never routed again: they
are delivered to cache slice *i* once no walk of their set is waiting for
its completion (section Message classes on the mesh).

"Send to a home" means: if the home's quad (bits 6:2) equals this quad
(bits 6:2 of ``HOME_ID``), the request goes to a local delivery lane of
slice ``home[1:0]``; otherwise it goes to the mesh egress port that the route
table gives for that quad, with ``home`` on ``mesh_out<k>_home``.
The delivery lane is the lane of the slice output that carried it: lane 0
for intake port 0 (``tag<i>_req``), lane 1 for intake port 1
(``mesh_in<i>``) and for replays.

A current-epoch request that arrives during a transition at a slice that is
its new home breaks the chip's contract (requesters move only after
completion). It is delivered like any current-epoch request, behind earlier
requests to its set. The message model shows that the line may then not yet
have reached the new home; the cache slice treats it as a miss. Nothing else
in the quad depends on it.

Order
~~~~~

A slice grants a request only when its in-flight set tracker holds no earlier
request to the same set. A request is in flight from its grant until its
output handshake at a delivery lane (``tag<j>_dlv<l>``) or a mesh egress port
(``mesh_out<k>``), plus the cycles its retire takes to come back. So requests
to one set that enter one slice leave the quad in the order in which the
slice granted them, on whatever lanes and ports they leave. This rule also
gives the epoch fence for free: a current-epoch request never passes an
old-epoch request to its set in the same slice. Full rate is required only
without set conflicts.

A first arrival or replay never passes an earlier request to its set that is
parked or waiting. While a set is under walk, every new first arrival to it
parks. Redirected requests follow the rules of section Order between the
classes. Once the
completion of that walk has arrived, its region takes no more requests, and
a new request to the set waits in the grant stage until the region has been
replayed and the walk ID is free. Closing the region this way keeps a stream
of requests to one hot set from holding a walk ID, and so the transition,
for ever.

Between the two intake ports, the older request in the grant stage goes
first: a request also waits while the other port holds an older request to
its set in the grant stage, even one that is stalled for its own lane. Only
when two requests to one set entered the grant stage in the same cycle is
the order free; the port that lost the last such tie then wins (port 0 wins
the first one after reset). The pipeline model shows that a tie rule applied
to requests of different ages lets a younger request pass an older waiting
one. Requests to different sets have no order between them that the ports
see.

Walk
~~~~

The walker of each slice walks sets 0 to 4,095 in order and keeps up to 8
walks outstanding (IDs 0 to 7). For each set it:

1. takes a free walk ID; the set is now *under walk*, and every request to
   the set that reaches the grant stage parks;
2. waits until the tracker holds no request to the set, so that every
   request granted to the old home before the walk is delivered ahead of the
   rehome command;
3. sends the rehome command (``tag_rehome``, set and ID);
4. on the completion (``tag_done`` with the ID), marks the set walked in the
   map slot of the current epoch and clears the set in the other slot, by a
   read-modify-write of one map word;
5. replays the set's parked requests in park order, each one after the
   previous one has left the tracker;
6. frees the ID once its region of the replay store is empty.

Only one walk at a time waits in step 2, so rehome commands leave in set
order. Completions may arrive in any order. A completion with an ID that is
not waiting for one is dropped and sets ``DONE_ERR``.

Progress map
~~~~~~~~~~~~

The map keeps 2 bits per set for each epoch slot: ``00`` not walked, ``10``
walked; the code ``01`` is unused, because the eight walk registers hold the
*under walk* state, and ``11`` is read as walked. It lives in two 256 x 32
SRAMs banked by set parity: bank = set bit 0, row = set bits 11:4, and set
bits 3:1 select a 4-bit group in the word whose bits 1:0 are slot 0 and bits
3:2 slot 1. A transition into epoch *c* uses slot *c*. Marking a set in one
slot clears it in the other, so the slot is clean for the transition after
next.

After every core reset the map is cleared: both banks are written with zero,
row by row, for 256 cycles, and both intake ports stay not ready meanwhile.

The map is read only during a transition. A request reads its bank when it
moves from intake into the grant stage. Two requests of one slice to sets of
the same parity take turns, and the walker takes a bank for its
read-modify-write at least once every 16 cycles, so a walk always progresses
under full traffic.

A request that waits in the grant stage keeps the map bits that it read.
When a walk frees its ID, every request to that set that is held in the
grant stage, or is loaded into it at that edge, has its held bits set to
walked, so a request that waited through a whole walk never decides on stale
bits. A walk ID is freed only in a cycle with no park into its region;
otherwise the request would park into a region that no walk holds and would
never be replayed.

The walk compare of the grant stage is corrected like the tracker compare:
a request that enters the grant stage in the cycle in which the walker takes
its set sees that walk, and parks.

Replay store
~~~~~~~~~~~~

One 128 x 64 SRAM holds parked request headers as 8 regions of 16 entries,
one region per walk ID, so no pointers are needed. A request to a set under
walk whose region is full waits in the grant stage until the walk is done and
its region has been replayed. A parked request holds no tracker entry; it
gets one when it is replayed. Replays are sent on the slice's lane 1, taking
turns with intake port 1.

Message classes on the mesh
---------------------------

The mesh carries two message classes on separate links, each with its own
``valid``/``ready`` pair and a registered ``ready``, so neither class can hold
the other's wires:

* **first arrival** (``mesh_in<k>``): a request sent by a requester to the
  home under the epoch in its header; the slice takes the routing decision
  above, and the request may be delivered, parked or sent on;
* **redirected** (``mesh_redirect<k>``): a request that a remap engine sends
  to the home under its current epoch (a redirect during a transition, a
  straggler or a replay). Every request that leaves a quad by ``mesh_out``
  is of this class, and the chip's mesh delivers it on the home quad's
  ``mesh_redirect`` port of the home slice (``mesh_out<k>_home`` names both).
  The receiving slice delivers it to its own cache slice, even where its own
  hash gives another home, because the sender's walk has already moved the
  line there. It is never sent on and never parked.

Why: with one class, two quads that redirect to each other deadlock. A
redirected request would enter by ``mesh_in`` and queue behind first arrivals
that wait for mesh egress, and each quad's egress waits for the other quad's
ingress. With two classes, first arrivals may wait for egress, because
egress waits only on the receiving quad's redirected path, and that path
never waits for the mesh.

Redirected path
~~~~~~~~~~~~~~~

The path of slice *k* lies inside ``u_slice<k>`` and shares no queue,
register, tracker entry, crossbar buffer or replay order with requests that
can leave by the mesh:

============  ==========  ==================================================
Stage         Where       Work
============  ==========  ==================================================
PR            top         ``mesh_redirect`` ingress register, 2-entry skid
                          with registered ready, sent to the slice on 4
                          credits (as P)
IR            slice       redirected intake, 4 entries fed by credits
GR            slice       redirected grant register: takes a redirected
                          tracker entry on entry; leaves into the delivery
                          FIFO of lane 1 when no walk of its set waits for its
                          completion and the FIFO has redirected room
D             slice       delivery FIFO of lane 1, 6 entries: 4 held by the
                          crossbar's credits, 2 for redirected requests
============  ==========  ==================================================

Rules of the path:

1. **Own tracker entries.** The slice has 4 redirected tracker entries
   (set and valid), taken in arrival order when a request enters GR
   and freed in the same order one cycle after its output handshake on
   ``tag<k>_dlv1``. A request enters GR only when an entry is free.
   Four entries cover the entry's life (GR, D, handshake, free
   register), so the class runs at one request per cycle.
2. **Walk only, and only an older one.** A request in GR waits for the
   completion of a walk of its set only if that walk had already ended its
   tracker wait (step 2 of section Walk) when the request entered GR. Any
   other walk of the set is younger and waits for the request instead
   (rule 4). The request does not wait for the replay of the set, for the
   map, for first arrivals or for any tracker entry of the crossbar lanes.
   A walk's tracker wait cannot end at the edge at which a request to its set
   enters GR, so the two are always ordered.
3. **Later requests wait for it.** A first arrival or replay that enters the
   grant stage G while a redirected tracker entry holds its set waits in G
   until that entry is freed; the epoch fence is one case of this. The
   grant stage takes this as a match vector over the 4 entries, captured when
   the request enters G and cleared bit by bit as entries are freed, so it
   adds 4 flop inputs to the grant loop's busy test. The capture leaves out
   entries freed at the same edge, and entries taken at that edge, which are
   younger.
4. **The walk waits for older ones.** A walk's tracker wait (step 2 of
   section Walk) also waits until no redirected entry that was taken before
   the wait ended holds the set. So a redirected request reaches the cache
   slice either before the rehome command of its set or after its
   completion, never between the two.
5. **Delivery.** Lane 1's delivery FIFO takes up to two writes a cycle, one
   from the crossbar and one from GR. When both write in one cycle,
   the crossbar's request is written first: it left its grant stage at least
   three cycles earlier than the redirected one, which left GR in
   the cycle before. An output handshake of a redirected request returns no
   crossbar credit and sends no retire event to the redirect; it frees the
   oldest redirected tracker entry.
6. **Drain.** Each slice's intake counter counts redirected requests from
   the credit flit into IR until their output handshake, and the top
   counts them in PR as it counts requests in P.

Why the wait for a walk is safe: a redirected request waits only for a walk
whose tracker wait is over, and such a walk waits only for its rehome
command and the cache slice's completion, never for the mesh. A walk still
in its tracker wait can depend on the mesh, because a request to its set
that is delivered locally can sit in a lane register or crossbar buffer
behind a request bound for the mesh; that is why a redirected request never
waits for such a walk. PR follows the slice's intake like P, so
``mesh_redirect<k>_ready`` stays low after reset until ``ENABLE`` is set and
the map is clear. The message model with two quads checks deadlock freedom
(models document, section Two quads).

Order between the classes
~~~~~~~~~~~~~~~~~~~~~~~~~

* Within each class, requests of one port keep their arrival order. The
  redirected class never reorders: its path is first in, first out.
* The set order of section Order (no passing of an earlier parked or waiting
  request to the set) applies to first arrivals and replays. A redirected
  request keeps order only per line: it may pass a first arrival to another
  line of its set, whether that request waits for mesh egress, is parked,
  or is on its way to delivery lane 1 through the crossbar.
* One slice never holds a redirected request and an egress-bound request to
  the same line in one epoch: a line arrives redirected only at its home
  under the current epoch, and a first arrival leaves by the mesh only if
  that home is elsewhere. The two-quad message model checks it.
* The older request goes first when both can go: a first arrival never
  passes an older redirected request to its set (rule 3), and when both
  classes write the delivery FIFO in the same cycle the crossbar's request,
  which left its grant stage earlier, is written first (rule 5).
* A redirected old-epoch straggler can reach its new home after a current-
  epoch request to the same line that its requester sent later, since the
  straggler's first hop is another quad. The quad cannot see that order;
  the chip's contract (requesters move to the new hash only after every
  quad reports completion) leaves such a straggler only from requests sent
  before the move. The cache slice receives the two in delivery order, and
  their order is free.

Pipeline and latency
--------------------

=====  ===============  ========================================================
Stage  Where            Work
=====  ===============  ========================================================
P      top              mesh ingress register, 2-entry skid with registered ready
I      slice            intake buffer per port (port 0: 2-entry skid with
                        registered ready; port 1: 4 entries fed by credits)
H      slice            dual hash, destination decode, tracker and walk compares,
                        map read issued; result loaded into the grant register
G      slice            grant loop, one cycle; loads lane register S, parks, or
                        waits
B      redirect         3-entry input buffer per lane (8 lanes)
X      redirect         one round-robin arbiter per output; crossbar into the
                        output register
D      slice *j*        delivery FIFO, 4 entries (6 on lane 1, two of them for
                        redirected requests), drives ``tag<j>_dlv<l>``
E      top              mesh egress FIFO, 4 entries, drives ``mesh_out<k>``
=====  ===============  ========================================================

Each stage is one register. Latency is counted from the clock edge of the
intake handshake to the clock edge of the output handshake.

==========================  =============  ======
Path, without contention    Stages         Cycles
==========================  =============  ======
tag to a local slice        I H G B X D    6
tag to the mesh             I H G B X E    6
mesh to a local slice       P I H G B X D  7
mesh to the mesh            P I H G B X E  7
redirected, to the slice    P I G D (own)  4
==========================  =============  ======

The redirected path's stages are its own (section Redirected path). E holds
its head in an output register, so ``mesh_out<k>`` is driven from flops.

The limit is 8 cycles, set by the mesh's request timeout budget.

Grant loop
~~~~~~~~~~

The grant decision of a slice is made in one cycle, because two requests to
one set in successive cycles must see each other. Everything that can be
computed before G is computed in H: both homes, both destinations, the compare
of the set against every tracker entry, against the other port's G request
and against the walk registers. In G the match vector is corrected for the
entries allocated in the last cycle by either port or the replay, and for the
entries freed. Each lane allocates from its own half of the tracker
(entries 0 to N/2-1 for lane 0, N/2 to N-1 for lane 1), so the free test in G
is a plain OR over flops.

Flow control
------------

Every link that crosses a partition boundary is registered on both sides and
uses credits. The sender keeps a credit counter, reset to the receiver's
buffer depth; it sends one flit in a cycle in which it holds a credit, as a
one-cycle valid pulse, and the receiver returns one credit pulse for each
entry it frees.

===================  ===================  =====  ====================================
Link                 From, to             Depth  Credit round trip
===================  ===================  =====  ====================================
mesh intake          top P, slice I       4      P send, I write, I pop, credit
                                                 registers on both sides: 3 cycles
crossbar lanes       slice S, redirect B  3      S send, B write, X pop, credit
                                                 registers on both sides: 3 cycles
local delivery       redirect X, slice D  4      as above, 3 to 4 cycles
mesh egress          redirect X, top E    4      as above, 3 to 4 cycles
redirected intake    top PR, slice IR     4      as the mesh intake: 3 cycles
===================  ===================  =====  ====================================

G loads S when S is empty or sending, both known from slice flops, so no
boundary wire enters the grant loop.

Retire
~~~~~~

D and E carry the source slice and tracker index of each request. At each
output handshake a retire event (source slice, index, epoch bit) goes to the
redirect, which merges the events of all 12 outputs into one mask per source
slice (``TRACKER_ENTRIES`` bits). The slice frees the masked entries when the
mask arrives. Without contention the output handshake comes 3 cycles after
the grant, and the retire event, the free mask and the entry's valid flop
add one register each, so an entry is held for 6 cycles and can be taken
again 7 cycles after its grant. A lane therefore needs 7 entries for full
rate. With ``TRACKER_ENTRIES`` of 34 each lane has 17.

Drain counting
~~~~~~~~~~~~~~

Three kinds of counter, each with one count per epoch bit value, together
cover every request inside the quad. The top counts requests in P, from the
``mesh_in`` or ``mesh_redirect`` handshake until the slice has the flit.
Each slice counts requests from its intake until S hands them to the
redirect, parked requests included, and redirected requests from their flit
into IR until their output handshake on ``tag_dlv1``. The redirect counts them from B until the retire event of their
output handshake. The hand-over between two counters can leave a request
uncounted for at most one cycle, so the sequencer asks for four consecutive
zero cycles.

Partition port budgets
----------------------

Each partition is timed alone, with input and output delays on ``core_clk``
counted from the mean clock arrival at its registers, and with the same 35 ps
setup uncertainty and 5% OCV as the top. The budgets below are those delays.

=======================================  ==========  ===========  ============
Ports                                    Kind        Input delay  Output delay
=======================================  ==========  ===========  ============
slice ``tag_*``                          through     460 ps       460 ps
slice ``mesh_*``, ``xbr_*``, ``cfg_*``   registered  470 ps       470 ps
redirect ``slc*``, ``egr*``, ``cfg_*``   registered  470 ps       470 ps
``core_rst_n`` of both partitions        registered  470 ps
scan ports of both partitions            registered  470 ps       470 ps
=======================================  ==========  ===========  ============

The tag ports of a slice pass straight through the top to the slice's north
edge. The top adds only its port buffer and a few um of wire, which are allowed
40 ps at the slow corner, so the slice takes the top's 420 ps budget plus
40 ps. That leaves 681 ps inside the slice (1,176 ps less 460 ps and the
35 ps uncertainty) from a tag input to its intake register, and from a
delivery FIFO to a tag output.

Every other link that crosses a partition edge is registered on both sides:
the mesh ingress register P to the intake register I, the lane register S to
the redirect's input buffer B, the crossbar output to the delivery FIFO D and
the mesh egress FIFO E, the retire events and free masks, the configuration
bus and the distributed core reset. Each side gives the other 40% of the
period (470 ps), which leaves 60% less the uncertainty (671 ps) for its own
logic in front of or behind the register. The two budgets of one link are
ceilings for each side, and are not meant to add up to the period. What a
link really uses is the launching register's clock-to-output and port buffer
(about 70 ps at SS), the wire across the top (about 100 um from slice 0 to
the redirect's west edge, about 120 ps buffered) and the capturing side's
input buffer and setup (about 40 ps), about 230 ps in all. Each 470 ps budget
therefore holds with more than 200 ps to spare, which also covers the 80 ps
window in which the partitions' and the top's registers are clocked. The top
checks the real sum, with the partitions' Liberty views.

In scan shift, every port of every level has 40% of the 10 ns shift period
on each side.

Units
-----

hre_slice
~~~~~~~~~

Two intake ports, the dual hash, the tracker, the walker, the progress map
(two ``fakeram7_256x32`` behind ``hre_map_ram``), the replay store (one
``fakeram7_128x64`` behind ``hre_replay_ram``), two delivery FIFOs and the
slice's configuration registers. ``TRACKER_ENTRIES`` is 34 (16 to 48
accepted, each at full rate), chosen to bring the slice nearest its
planned 20,000 cells (see runs/cell_counts.rst).

hre_redirect
~~~~~~~~~~~~

Eight input lanes (two per slice), each with a 3-entry buffer B; one
round-robin arbiter per output; twelve output registers (output ``2j+l`` is
lane *l* of slice *j*, outputs 8 to 11 are mesh egress ports 0 to 3); the
retire hub; and the drain counters.

hre_top
~~~~~~~

The register ring node (``ring_clk``), the configuration crossing to
``core_clk``, the epoch sequencer, the configuration bus to the partitions,
the mesh ingress registers P, the mesh egress FIFOs E, and the reset
synchronizers and distribution registers.

Floorplan
---------

The quad is a rectangle of about 3:1. The four slices sit in a row along the
north edge, all in R0, with their tag pins on their north side right under
the quad's tag ports, and their lane, mesh and retire pins on their south
side. The redirect is centred on the south edge, where its mesh lanes leave
toward the mesh ports, and the top's own logic fills the strips around it.

::

      north edge:   tag0_*        tag1_*        tag2_*        tag3_*
    +------+------------+--+------------+--+------------+--+------------+------+
    |      |  u_slice0  |  |  u_slice1  |  |  u_slice2  |  |  u_slice3  |      |
    |      |            |  |            |  |            |  |            |      |
    | ring +------------+  +------------+  +------------+  +------------+ ring |
    |  in          channel: clock tap, lanes of slices 0 and 3             out |
    |             +-------------------------------------------+               |
    |             |                u_redirect                 |               |
    |             +-------------------------------------------+               |
    |      | P0 PR0  E0 |  | P1 PR1  E1 |  | P2 PR2  E2 |  | P3 PR3  E3 |      |
    +-------------------------------------------------------------------------+
     core_clk (SW)     mesh 0        mesh 1        mesh 2        mesh 3

Under each slice *k*, the south strip holds the mesh ingress registers P
and PR of mesh port *k* in the west 60% of the slice's width, under the
slice's own mesh pins, with the ``mesh_in<k>`` and ``mesh_redirect<k>``
ports below them; and the egress FIFO E of port *k* in the east 40%, with
the ``mesh_out<k>`` ports below it, so that each FIFO's ready input and
its clock-gate enables sit at their port. The redirect's egress lanes
``egr<k>`` leave its south edge in lane order, each as near to its FIFO as
the edge allows; the header from the redirect's egress registers to the
FIFO has a full cycle.

Sizes are derived from the trial synthesis (see runs/cell_counts.rst) as
follows. Cell areas are those of the scan netlist, every flop swapped for its
scan twin.

==============  =====================================================  ==================
Level           Derivation                                             Die (um)
==============  =====================================================  ==================
hre_slice       (about 3,460 um2 of cells + 1,063 um2 of SRAM) / 53%,  97.4 x 91.8
                in the plan's 88:83, plus a 1.08 um margin
hre_redirect    about 2,370 um2 of cells / 50%, height set by the      165.3 x 29.7
                south strip under it, pins on M4 and M6
hre_top         4 slices + 3 gaps of 5.4 um + two side strips of       435.9 x 150.1
                14.04 um or more; north strip 3.24 um, channel
                11.34 um, redirect, south strip 11.88 um
==============  =====================================================  ==================

The slice's figures are those of the RTL with the redirected path, whose
synthesis gave 23,214 cells (runs/closure_mesh_classes.rst).

The SRAMs of a slice are 1,063 um2: two map banks of 8.36 x 42.0 um and the
replay store of 16.72 x 21.6 um. The map banks sit on the slice's west and
east edges, flush with the core edge (rows under 14 um beside a macro get no
tap), the west one mirrored (MY) so that both banks' pins, which are all on
the macro's west edge on M4, face the grant logic between them. The replay
store sits in the southeast corner with its pins facing west. Every channel
between partitions is under the 12 um limit: 5.4 um between slices and
11.34 um between the slices and the redirect. The top routes over the redirect
on M7 only.

Clock tree, power and layers
----------------------------

``core_clk`` enters at the southwest corner. The top's trunk runs on M6 and
M7 with a double-spacing rule to a tap in the channel at the
die's centre, and branches from there west, east and south to the
partitions' clock pins (slices: centre of their south edge; redirect: centre
of its north edge). The limits are 595 ps of insertion delay and 100 ps of
skew, flat across the hierarchy. They are shared out as follows.

========================================  ======
Share                                     Budget
========================================  ======
trunk, at SS                              250 ps
partition tree, at SS                     280 ps
insertion, total                          530 ps
skew inside a partition                   50 ps
between slice and redirect tree delays    10 ps
between partition clock pins              20 ps
margin                                    20 ps
========================================  ======

The top's own registers, which exchange data with every partition, are
clocked in the same 80 ps window as the partitions' registers. Inside a
partition, SRAM clock pins hang on the register tree, not on a tree of their
own, so that an SRAM is clocked with the flops around it.

Partitions route M1 to M6 and have their supply pins on M6. Their grid is M1
and M2 rails, M5 and M6 straps, and M5 straps over each SRAM onto its M4
pins. The top routes M1 to M7, joins the partitions from M7 straps and
carries chip power on M8 and M9, fed from an assumed bump array (VDD and VSS
bumps alternating, 50 um apart per rail) given to sign-off as power sources.
The 3% static drop is shared as 2.4% for the top, which carries the
bump-to-pin drop, and 0.6% for each partition, because the drops add. Each
SRAM counts 2 mW in the drop analysis. LVT is the first flavour; SLVT is
used only where a path needs it and stays under 35% of the cells of each
level.

Clocks, resets, scan and clock gating
-------------------------------------

``core_clk`` runs at 850 MHz (1.176 ns) and enters at the southwest corner.
``ring_clk`` runs at 100 MHz, asynchronous to ``core_clk``, and enters on the
west edge beside the ring input; it is used in the top only.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asserted low and may change at any
time. Each is synchronized in its own domain by two flops, on assertion and
on release alike, so no flop of the domain sees an edge of the raw reset
inside its setup window. The synchronized ``core_clk`` reset goes through one
distribution register in the top to each partition, where a two-stage
reset register (``hre_reset_sync``) drives all of the partition's logic; the
top's own core logic sees the same number of stages. So every core flop of
the quad enters and leaves reset at the same clock edge, five ``core_clk``
edges after the port changes. The same registered reset gates every
``ready`` and ``valid`` at the ports of its domain, so no port accepts or
offers a transfer while the logic behind it is in reset. A transfer that
completes before that edge is erased with the rest of the domain's state.

Every control flop (valid flags, counters, state, credits) has a synchronous
reset, because ASAP7's scan flops have no asynchronous reset. Payload
registers that are read only together with a valid flag (buffer and FIFO
entries, lane and output registers) have none. Nor do the held address and
data registers of the configuration crossing, so that a reset of one side
never changes data that the other side may be sampling. For the same reason
the crossing's acknowledge and the core side's synchronizer of its request
are outside the core reset (Configuration crossing).

Inside the quad every partition leaves reset at the same edge, and every
valid and credit that crosses a partition edge comes from a flop that the
reset clears, so no gating is needed there.

======================  ==============================================
Reset                   Minimum length
======================  ==============================================
``core_rst_n``          4 ``core_clk`` cycles
``ring_rst_n``          3 ``ring_clk`` cycles
======================  ==============================================

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A configuration access crosses from ``ring_clk`` to ``core_clk`` by a
four-phase request and acknowledge handshake with two-flop synchronizers
(``hre_sync``). The ring side holds address, write flag and data, raises the
request, and raises a new request only when its synchronized acknowledge is
low. The core side performs the access on a rising request, holds the read
data and raises the acknowledge; it drops the acknowledge when the request
falls.

The core side counts a request only while ``ring_rst_n`` is released, as
seen through a third synchronizer in ``core_clk``. The ring side's request
flop is cleared only once its own synchronized reset has taken effect, two
``ring_clk`` edges after the port falls, and until then it holds its
power-up value. When both resets are asserted together, the core side leaves
reset after a few nanoseconds, long before that, and without the gate it
would perform an access with an unreset address and data. Since
``ring_rst_n`` lasts at least 3 ``ring_clk`` cycles, the request flop is
clear by the time the gate opens.

A ring reset alone during an access drops the request: the access is then
performed once with its full data, or not at all. The held address and data
change only when the ring node starts an access, never during its reset, and
the core side samples them only when it issues an access on the synchronized
request. Since ``ring_rst_n`` lasts at least 3 ``ring_clk`` cycles, the core
side has seen the request fall long before the next access can start.

A core reset alone leaves the acknowledge and the core side's request
synchronizer running. If the core side had captured the read data before
the reset, the acknowledge stays high until the request falls, so the ring
node takes the value from before the reset and the access is not performed
again. An access that had not yet been captured is performed after the
reset ends, a second time if it had been issued before, and a read then
returns the reset value. Either way the held
read data do not change between the ring side's first sample of the
acknowledge and the fall of the request. At power-up the acknowledge is
unknown until the ring reset has cleared the request, and it falls three
``core_clk`` edges later, long before the ring reset ends.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every level has ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
Each partition has 4 chains on ``core_clk``; the top has 2 chains on
``core_clk`` and 1 on ``ring_clk`` of its own and brings out the partitions'
16 + 4, so 23 in all. Scan flops are swapped in and chains are stitched by
location by the project's scripts on the database. In RTL the scan outputs
are tied low. Clock gates are ICG cells behind ``hre_clock_gate``, with the
test enable on ``scan_en`` or ``test_mode``. Synchronizers are behind
``hre_sync``.

Late change: same-home skip
---------------------------

Many lines have the same home under both epochs' hashes, and they never
move during a transition. The late change lets requests to such lines skip
the walk check and most of the set order, so a transition costs them
nothing. It is built as a second revision, the ECO revision, on the routed
database of the base revision. The base RTL stays as it is; the change to
it is a patch applied to a copy (``make eco-sim`` runs the bench on that
copy). Both revisions are delivered, because the change waits for an
ordering review by the coherence team.

The change is enabled per slice by ``CTRL.SKIP_SAME_HOME``, the bit that
the base revision keeps as a stored spare. With the bit clear, every port
of the ECO revision behaves exactly as in the base revision.

Which requests skip
~~~~~~~~~~~~~~~~~~~

A request skips when all of the following hold:

* it is a first arrival at slice *me* (``tag<i>_req`` or ``mesh_in<i>``);
* ``SKIP_SAME_HOME`` of that slice is set;
* ``H_0(addr)`` = ``H_1(addr)`` = ``HOME_ID`` of that slice, where ``H_0``
  and ``H_1`` are the homes under matrix 0 and matrix 1.

Both matrices are used whatever the header's epoch bit *E* and the current
epoch *c* are, and whether or not a transition runs. So ``h_own`` =
``h_cur`` = *me* for a request of either epoch, every row of the routing
decision sends it to its own cache slice, and it leaves at
``tag<i>_dlv<l>``, with *l* the lane of its port, as it would in the base
revision. Only its timing and order change. Replays and redirected requests
never skip.

H compares both homes with ``HOME_ID`` and the grant slot holds the result
with the request; the grant stage adds the bit, as it stands in that cycle.
For example, with ``HOME_ID`` = 0x25, a line that both
matrices hash to 0x25 skips in slice 1 of quad 9, whereas a line hashed to
0x25 and 0x26 does not, and neither does one hashed to 0x24 under both.

What a skipping request does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grant stage a skipping request differs from the base revision in
two ways.

1. **Walk.** It never parks, and it does not wait for a walk of its set,
   for the walk's completion or for the replay of its region. It waits only
   while a walk of its set is in its tracker wait (step 2 of section Walk),
   that is until the walk's rehome command is raised. Without that wait, a
   stream of skipping requests to one set would keep the set in the tracker,
   so the walk, and with it the transition, would wait for as long as the
   stream lasts.
2. **Own lane.** It does not wait for the tracker entries of its own lane
   (entries of lane 0 for port 0, of lane 1 for port 1, replays included).
   A lane is first in, first out from its lane register S through the
   crossbar buffer B and the crossbar output to the delivery FIFO, and every
   earlier request to its line on that lane went to the same output, so the
   skipping request cannot pass one of them.

It still waits for the tracker entries of the other lane, for an earlier
redirected request to its set (rule 3 of section Redirected path) and for
an older request to its set in the other port's grant slot (section Order).
The tracker keeps only sets, and the two lanes reach the cache slice on two
delivery ports, so requests to one line on both lanes can only be kept in
order through the set.

With the bit set, the order rule for skipping requests is per line: two
requests to one line that enter a slice leave in the order in which the
slice granted them. A skipping request may pass earlier requests to other
lines of its set in two cases only: requests of its own lane that leave at
another output (another slice or a mesh egress port), and parked requests of
its set. A replay of its set granted in the same cycle is not earlier, and
the two have no order. It may leave between the rehome command of its set and the
completion. A current-epoch skipping request is therefore not held by the
epoch fence behind an old-epoch request to its set on its own lane.
Requests that do not skip keep every rule of section Order, and they wait
for skipping requests to their set as for any other.

Under fixed matrices and ``HOME_ID`` a line either always skips or never
does, so a skipping and a non-skipping request never share a line. A write
of ``HOME_ID`` or of the current epoch's matrix under traffic can change a
line's class between two of its requests. The order of those two is then
free, as their homes may differ anyway. Writing the next epoch's matrix
outside a transition keeps the order, because a line can become skipping
only if its current home is this slice already, and then both requests go
to the same delivery lane or wait for each other.

Cases where the two kinds meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the table, S skips and N does not, both are to set *s* of one slice,
and N is the earlier unless the case says otherwise.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
N in flight on S's lane, at another output     S is granted without waiting for N; their order
(other line)                                   is free
N in flight on S's lane, at S's output         S is granted without waiting; N leaves first
(other line)                                   (lane order)
N in flight on the other lane                  S waits until N's entry is freed after N's
                                               output handshake; N leaves first
S in flight, N arrives later                   N waits for S's entry, as in the base revision
earlier S1 to line L on S2's lane, S2 to L     S2 is granted at once; S1 leaves first (lane
                                               order)
earlier S1 to line L on the other lane         S2 waits until S1's entry is freed
N parked on *s* (walk under way)               S is not parked and may leave before N's replay,
                                               also between the rehome command and completion
walk of *s* in its tracker wait                S waits in G until the rehome command of *s* is
                                               raised, then is granted
region of *s* closed (completion arrived,      S does not wait; N waits in G as in the base
not yet replayed)                              revision
older N in the other port's grant slot         S waits until N leaves the slot (granted or
                                               parked), then as the rows above
S and N enter the grant stage together         the tie rule of section Order
older S in the other port's grant slot         N waits until S is granted, then for S's entry
earlier redirected request to *s* in flight    S waits until its entry is freed (rule 3)
replay of *s* on lane 1, S on port 1           S does not wait for the replay's entry; the
                                               replay waits for S's entry
replay of *s* in flight, S on port 0           S waits until the replay's entry is freed
replay of *s* granted in the cycle that S on   both are granted; their order is free (they
port 0 is                                      are to different lines)
=============================================  =================================================

Writing the bit
~~~~~~~~~~~~~~~

``SKIP_SAME_HOME`` can change only while no transition runs and the replay
store is empty. Otherwise a request parked on line L before the bit is set
could be passed by a later skipping request to L, which is review case R7.
A ``CTRL`` write whose bit 1 differs from the stored bit is refused while
the slice's transition flag is set or its walk is busy (``STATUS`` bit 1).
The walk stays busy until every walk ID is free, and an ID is freed only
once its replay region is empty, so this also covers the replay store.
Seen from the ports, a write that would change the bit is refused from the
accepted ``START`` until ``SEQ_STATUS`` reports the transition over.

A refused write changes nothing in ``CTRL`` (``ENABLE`` keeps its value too)
and sets ``SKIP_ERR``, bit 4 of ``STATUS``. ``SKIP_ERR`` is sticky and is
cleared by writing 1 to it. The ring response of a refused write is the
usual write response. A ``CTRL`` write whose bit 1 equals the stored bit is
performed at any time, as in the base revision, so ``ENABLE`` can still be
written during a transition. A core reset clears both ``SKIP_SAME_HOME``
and ``SKIP_ERR``. A ring reset alone leaves them as they are.

Implementation
~~~~~~~~~~~~~~

The change adds no stage and no port. Each grant slot holds one more flag,
loaded with the request: both homes equal to ``HOME_ID``, compared in H.
In the grant stage the skip flag is that flag and the bit. The flag masks
the own lane's half of the tracker match, swaps the slot's walk test for a
test against the walks still in their tracker wait (the walker's
``walk_cleared`` vector, already used by the redirected path), and blocks
the park. The configuration registers gain the refusal test and
``SKIP_ERR``. The bit's own flop is in the base revision already, so the
change adds three flops: the two slot flags and ``SKIP_ERR``. Comparing the
homes in H keeps that compare out of the grant loop, where only one gate
level joins each busy and walk input. That level is what the base revision's
60 ps of routed slack in the loop is kept for.

Synthesis restructures most of the grant module for this small change, so
the routed base database can't take the resynthesized logic cone by cone.
The patch on the database instead feeds the base logic the signals that the
change alters. Each of the 17 entries of a slot's own lane is masked with
the skip flag where the busy test reads it, each of the 8 walk bits that the
walk test reads drops the walks past their tracker wait, and the park's
single-input term takes the flag. With the home compare, the refusal and
``SKIP_ERR``, that comes to 89 gates and three flops. The patch is checked
against the resynthesized netlist by simulation, register by register,
before the database is routed.

Open items
----------

The cases below are known and not yet closed in the design.

* None in the protocol. The mesh deadlock between quads (review case S3)
  is closed by the message classes above.
