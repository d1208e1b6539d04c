Puno-HRE protocol models
========================

The remap protocol is checked by two Murphi models before the grant loop,
walker and replay are written in RTL. The message model follows every request
of a small quad through an epoch transition as messages between requesters,
the sequencer, the slices and the cache slices. The pipeline model follows one
slice cycle by cycle through one transition, with the registers of the grant
loop. A third model joins two quads by the mesh to check the two message
classes. All are checked by rumur with ``make model``, which runs every
configuration below and fails if a model that must pass finds an error or if a
variant that must fail does not find its counterexample. Each configuration
runs in well under the five-minute limit.

Message model
-------------

The model (``model/murphi/hre_messages.m``) has two slices of one quad, a
remote quad behind mesh egress port 0, two sets, two walk IDs per slice, a
replay region of one entry per walk ID and two requests that are reissued
without end. Requests are tokens under symmetry reduction. The hashes are
fixed per epoch bit, so four transitions cover every case:

====  ===  ======================  ======================
Line  Set  Home under matrix 0     Home under matrix 1
====  ===  ======================  ======================
A     0    slice 0                 slice 1
B     1    slice 1                 remote quad
C     0    slice 1                 slice 0
D     1    slice 1                 slice 1 (variant only)
====  ===  ======================  ======================

A request enters by ``tag<i>_req`` or ``mesh_in<i>`` at its home under the
requester's epoch, moves from the intake into the grant register of its port,
and is then parked, sent into a crossbar lane or held. Lanes, delivery FIFOs
and the mesh egress FIFO are ordered queues. A request stays in its slice's
tracker until the retire after its output handshake. The walker takes the
lowest free walk ID, waits for its set to leave the tracker, sends the rehome,
and on the completion marks the map slot of the current epoch, clears the
other slot, replays in park order and frees the ID. The cache slice takes a
rehome, puts the moving lines in transit, and returns the completion in any
order. The remote quad delivers what it owns and walks line B back during a
transition into epoch 0, possibly after this quad has completed. Requesters
move to the new hash one by one, and only after this quad and the remote quad
have completed. Firmware writes ``START`` only when every requester has moved
and the mesh holds no request of the new epoch bit.

Any message that its receiver does not expect stops the check: a completion
for a walk that is not waiting, a rehome for a walk that is not outstanding, a
rehome that finds its line elsewhere, or a park on a set that no walk holds.
The properties are:

* ownership: a request is delivered at ``tag<j>_dlv`` only while slice *j*
  owns its line, and at ``mesh_out`` only while the remote quad owns it. A line
  is in transit between the rehome handshake and the completion;
* order: two requests to one set from one slice are delivered in grant order,
  and no request is granted or parked ahead of an earlier request to its set
  that is parked or waiting in its slice;
* no request is lost or duplicated: every request sits in exactly one queue,
  and from every state all requests can leave;
* deadlock freedom: from every state, both epochs can be reached with no
  transition running and the quad empty (rumur liveness, which holds when a
  good state is reachable from every state).

With ``CONTINUOUS`` set, states in which a transition runs while the quad
holds no old-epoch request are discarded, so the liveness check shows that a
transition completes under old-epoch traffic that never stops.

Left out: the cycle timing, credits and buffer depths (the pipeline model
covers them), the map banks, more than one request in an intake port, and
the remote quad's own walker beyond line B. The contract-breaking current-epoch
request is modelled only in its variant.

Pipeline model
--------------

The model (``model/murphi/hre_pipeline.m``) is one slice during a
transition into epoch 1, stepped by one rule per ``core_clk`` cycle with every
combination of inputs: a request to set 0 or 1 or none on each intake port,
an output handshake on each lane, and the rehome completion. It has stages I,
H and G on both ports, lane registers S with two credits each, a downstream
queue of two entries per lane for B, X and D together, the retire register and
the free mask, a tracker of two entries per lane, the map bits of two sets,
one walk register and a replay region of one entry. All requests are
old-epoch requests at their old home. Fields of empty registers are undefined.

The grant register holds the tracker compare made in H and corrects it each
cycle for both lanes' allocations and for the freed entries. The walk compare
is made in H and corrected for the walk allocation of the same cycle. A
request held in G keeps its map bits, and when the walk frees its ID the held
bits of the set become walked. Lane 1 alternates between port 1 and the
replay. Two same-set requests in G go in age order, and by turn only when they
entered G in the same cycle. The walker sends the rehome when no tracker entry
holds its set.

The properties are: at most one request per set between grant and output
handshake, and each of them held by the tracker; no local delivery after the
rehome of its set and no redirect before its completion (checked at the output
handshake); no rehome while a same-set local request is in S or downstream;
no park on a set that no walk holds; no request granted ahead of a parked or
older waiting request to its set; and, as liveness, the walk ends and the
slice drains. Traffic is limited to four requests per run, so the model ends,
and rumur's stuttering test is off in favour of that liveness property.

The three cases asked of it are covered: two same-set requests on the two
ports in successive cycles, a request held in G across a whole walk of its
set (it waits while the region is full and leaves with the updated bits), and
a rehome while a same-set request waits downstream (the assertion).

Left out: the map banks and their arbitration, the 16-cycle walker slot,
more than one walk ID, the intake skid buffers, epoch-bit stragglers and the
second transition (the message model covers them), and the exact retire
latency, which is free between one and any number of cycles.

Two quads
---------

The model (``model/murphi/hre_quads.m``) checks the two message classes of
the specification's section Message classes on the mesh. It has two quads of
one slice each, joined by the mesh in both directions. Each slice has an
intake of one entry for first arrivals, the grant register, a walker with one
walk ID, a replay region of one entry, an egress FIFO of one entry and a
delivery FIFO with one entry of room for each class. Its redirected path has
an intake of one entry, the redirected grant register and one redirected
tracker entry. The mesh link into each quad holds one redirected request.
Requests are values (line and epoch bit) rather than tokens, and requesters
send without end.

Two lines share set 0, the only set, and move in opposite directions. Line X
has home quad 0 under matrix 0 and quad 1 under matrix 1, line Y the other
way round, so in every transition each quad redirects to the other.
Requesters send with the old epoch to the old home until both quads have
completed, and then move to the new hash together. Firmware writes ``START``
into each quad on its own, once the requesters use that quad's current hash
and no request of the new epoch bit is left anywhere, so one quad may finish
its transition before the other starts.

Inside a slice the model follows the specification. A first arrival to a set
under walk parks, or waits while the region is full, and after the
completion it waits until the walk ID is free. Otherwise it waits while the
tracker holds its set, or while a redirected entry holds it that was already
held when the request entered the grant stage, and then takes the routing
decision. A granted request holds its tracker entry until its output
handshake, in the egress FIFO or the delivery FIFO. The walker waits for the
first-arrival entries of its set and for every redirected entry taken before
its tracker wait ended, sends the rehome, and on the completion moves the
lines, marks the map and replays the region in order. A redirected request
takes its entry when it enters the redirected grant register, waits only for
a walk whose tracker wait had already ended at that moment, until that walk's
completion, and is delivered to its own cache slice.

This is the smallest size at which the cycle of review case S3 appears. The
cycle needs two quads whose egress each waits for the other's ingress, so
each quad must redirect to the other in the same transition, and that takes
two lines that move in opposite directions. One set is enough, because the
tracker keeps one request per set in flight: a first arrival to the set
already waits in the grant stage behind the quad's own egress-bound request
to that set. One entry per buffer then holds each request of the cycle, and
with ``ONE_CLASS`` it closes at this size. A second configuration with two
redirected tracker entries, two replay entries and two delivery entries per
class checks the age rules between walks and redirected requests with more
than one entry in play.

The properties are:

* deadlock freedom, by rumur's deadlock detection (no state in which no rule
  can change the state) and by liveness: from every state, each epoch can be
  reached with both quads out of transition, the requesters moved and both
  quads empty;
* ownership: a request is delivered only to a cache slice that owns its line,
  at every delivery of either class. A line is in transit between the rehome
  and the completion;
* a slice never holds a redirected request and an egress-bound request (in
  the egress FIFO, in the grant register with a home in the other quad, or
  parked with its current home in the other quad) to one line with one epoch
  bit;
* the map slot of the next transition is clean.

Cover properties make the check fail unless it reaches each of these states:
both quads in transition with both replay regions full; both quads in
transition with both egress FIFOs and both mesh links full; a walk that waits
for a first-arrival tracker entry; a walk that waits for a redirected entry;
a redirected request that waits for a walk. All five are reached in every
passing configuration.

=====================================  =======  ========  ====================
Configuration                          States   Time (s)  Result
=====================================  =======  ========  ====================
quads                                  486744   13        pass
quads, two entries                     2125296  87        pass
quads, REDIRECT_SKIPS_WALK             491640   12        pass
quads, ONE_CLASS                       17333    0         deadlock
quads, REDIRECT_WAITS_TRACKER          239100   2         deadlock
quads, REDIRECT_WAITS_REPLAY           121752   1         deadlock
quads, REDIRECT_WAITS_ANY_WALK         73479    1         deadlock
=====================================  =======  ========  ====================

The variants:

One class (``ONE_CLASS``). Redirected requests enter by the first-arrival
intake and are routed like first arrivals. Both quads complete the
transition into epoch 1 with old-epoch requests still inside, to line X in
quad 0 and to line Y in quad 1, and send them on by egress. In quad 0 a
request to X waits in the egress FIFO for the link into quad 1 and holds set
0 in the tracker, and the next request to set 0 waits behind it in the grant
stage with the intake full. The link holds the first redirected request to
X, which waits for quad 1's intake. Quad 1 is stuck in the same way on line
Y, and its link into quad 0 waits for quad 0's intake. This is the S3 cycle:
redirected requests queue behind first arrivals that wait for egress. Every
counterexample of five runs had this form. Rumur reports the state from which
no rule moves, which comes after both walks have finished, but the cycle
does not depend on the transition. Bench case ``model_one_class``.

Redirected request waits for the tracker (``REDIRECT_WAITS_TRACKER``, review
A1). A redirected request also waits while a first-arrival entry holds its
set. Each quad holds an old-epoch request to set 0 in its egress FIFO, and
the other quad's redirected requests fill its redirected intake and grant
register behind that entry, with both links full. The wait for a tracker
entry that can wait for the mesh closes the cycle even with two classes.
Bench case ``model_redirect_waits_tracker``.

Redirected request waits for the replay (``REDIRECT_WAITS_REPLAY``). A
redirected request also waits while its set is being replayed. In quad 0 a
redirected request to Y takes its entry after the completion of set 0, and
the parked request to X must wait for that older entry before it is replayed
to quad 1; each waits for the other. The cycle found stays inside one slice
and needs no mesh link, because a replay may wait for older redirected
requests; a cycle through the mesh, in which the replay waits for egress, was
not looked for. Bench case ``model_redirect_waits_replay``.

Redirected request waits for a younger walk (``REDIRECT_WAITS_ANY_WALK``). A
redirected request waits for any walk of its set whose completion has not
arrived, also one that took the set after the request took its entry. Quad 1
completes first and redirects Y to quad 0. The request takes quad 0's
redirected entry, then quad 0 starts, and its walker takes set 0 and waits for
that entry, while the request waits for the walk. Bench case
``model_redirect_waits_any_walk``.

The variant ``REDIRECT_WAITS_ANY_WALK`` follows the first wording of rule 2
of the specification's section Redirected path: a request in the redirected
grant register waits while an active walk holds its set, and the rehome
waits for the redirected entries of its set. Read that way, the two wait for
each other. The rule now in the specification orders them by the end of the
walk's tracker wait: a walk still in its tracker wait waits for every
redirected entry of its set, including those taken during the wait, and a
redirected request waits only for a walk whose tracker wait had ended when
it took its entry. The model passes with this rule. Ordering them by the
moment the walker takes the set instead also passes here, but the design
review's case B2 shows that it deadlocks with a third quad: the request then
waits for a walk that waits for a local request queued in a lane behind an
egress-bound one. The model has two quads and no lanes, so it cannot show B2.

Without the wait for a walk (``REDIRECT_SKIPS_WALK``) the model still passes:
no property needs it. A line arrives redirected only at its home under the
sender's current epoch, and the walk of that slice moves only lines whose old
home it is, so delivery ahead of the rehome does not break ownership. The
wait stays as the specification states it; it costs latency only.

Left out: the tag and mesh intake ports are one intake, and requesters write
first arrivals straight into it. The mesh's first-arrival buffer, the
crossbar, the lane registers, the credits, the cycle timing and the retire
latency (an entry is freed at the output handshake) are not modelled.
The model has one set, one walk ID and two lines, so the walker's set order,
several outstanding walks, the map banks and the route table are not
checked. Only two quads are modelled; a cycle through three or more quads is
not checked, although the argument that the redirected path never waits for
the mesh does not depend on their number. The design's buffer depths (four
redirected entries, 16-entry regions, 4-entry FIFOs) are not checked; the
second configuration goes to two entries. A replay waits for every redirected
entry of its set, a superset of the entries that its grant-stage match holds.
Order between requests and contract-breaking current-epoch requests are
left to the message model and the bench. Liveness holds when a good state is reachable, so starvation under
traffic that never pauses is not covered.

Results
-------

``make -C model/murphi model`` with rumur 2025.02.02, four threads, ``cc -O2
-mcx16``. Times are the checker's run times; the whole target, with rumur and
the C compiles, took 4 minutes 8 seconds before the two-quad model was added;
the two-quad configurations alone (``make -C model/murphi quads``) take 2
minutes 25 seconds. The two-quad configurations are listed in
their own section. A variant stops at its first counterexample, so its state
count changes from run to run with the thread schedule.

===============================  ======  ========  =====================================
Configuration                    States  Time (s)  Result
===============================  ======  ========  =====================================
messages                         787896  36        pass
messages, CONTINUOUS             782089  36        pass
messages, REHOME_EARLY           6225    0         ownership violated
messages, COMPLETE_ON_DRAIN      241349  19        transition never completes
messages, NO_STRAGGLER_CHECK     240591  4         ownership violated
messages, EARLY_MOVER            277     0         ownership violated
messages, PARK_OWN_ONLY          531679  9         request passes a parked request
pipeline                         91258   11        pass
pipeline, ONE_ALLOCATION         1871    0         two same-set requests in flight
pipeline, TIE_BY_TURN            12247   0         request passes an older waiting one
pipeline, NO_WALK_CORRECTION     3571    0         rehome ahead of a local request
pipeline, NO_FREE_BYPASS         654     0         park on a set that no walk holds
===============================  ======  ========  =====================================

A first message model with three requests and three intake entries reached
15 million states in 6 minutes and did not finish its liveness check, so it
was cut to two requests and one intake entry. Two requests still collide on
one set in one slice, on the two ports of one slice and in one delivery FIFO.

Counterexamples and decisions
-----------------------------

Each variant is a constant at the top of its model. The switches that remove
one of the specification's rules show why the rule is needed. The others
compare the specification's wording with the form that the models pass, and
the decision is stated for the specification.

Rehome while a request to its set is in flight (``REHOME_EARLY``). Just after
``START`` a request to line A is granted for delivery at slice 0, before the
walker of slice 0 takes set 0. The walker then takes set 0 and sends the
rehome at once, the cache slice moves line A, and the
request is then delivered at slice 0, which no longer owns the line. This is
the specification's step 2 of the walk, which stays as written. Bench case
``model_rehome_early``.

Completion waits for old-epoch traffic (``COMPLETE_ON_DRAIN``). Under
continuous old-epoch traffic the quad never holds zero old-epoch requests, so
the transition never completes, and requesters, which move only after
completion, never stop sending. The specification's rule (completion waits
only for the walks and the replay stores) stays. Bench case
``model_complete_on_drain``.

START with a straggler inside (``NO_STRAGGLER_CHECK``). A request to line B
with epoch bit 0 waits in the quad through the whole transition into epoch 1;
the next ``START`` flips the current epoch back to 0, and the request is then
taken for a current-epoch request and delivered at slice 1, while line B lives
in the remote quad. The specification's ``START`` check stays. The check only
sees this quad, so firmware must also know that no quad and no mesh link holds
a request of the new epoch bit before it writes ``START`` anywhere; the model
assumes this. Bench case ``model_no_straggler_check``.

Current-epoch request during a transition (``EARLY_MOVER``). A requester that
moves before completion sends a request to line B with epoch bit 1, which
reaches the remote quad before slice 1 has walked set 1. This confirms the
specification's statement that the line may not yet be at the new home. Bench
case ``model_early_mover``.

Only own-home old-epoch requests park (``PARK_OWN_ONLY``). The routing table
parks only an old-epoch request at its old home. In a transition into epoch 0
a request to line D (stays at slice 1) parks on set 1 of slice 1, and a
request to line B that the remote quad redirects to slice 1 reaches the same
set, is not parked and leaves first. This breaks the rule that no request
passes a parked request to its set. Decision: while a set is under walk in a
slice, every request to that set that reaches the grant stage of that slice
parks, whatever its epoch bit and home, and is replayed to ``h_cur``. The
routing table's "set under walk" row should read so; the walk section already
does. Bench case ``model_park_own_only``.

One allocation corrected (``ONE_ALLOCATION``, review R5). In one cycle port
0 grants a request to set 1 and port 1 a request to set 0, while port 0's
next request, to set 0, is in H. With only its own lane's allocation
corrected, that request is granted in the next cycle and two set-0 requests
are in flight. The specification's correction for both
allocations and the replay stays. Bench case ``model_one_allocation``.

Tie by turn against an older waiting request (``TIE_BY_TURN``). Port 0's
request to set 1 enters G one cycle before port 1's request to set 1, both
wait on the tracker, and when the entry frees the turn gives the grant to port
1, because port 0 won the last tie. The younger request passes the older
waiting one. Decision: of two same-set requests in G the one that entered G
first goes first, and the turn decides only between requests that entered G
in the same cycle; a request is also held while the other port's G holds an
older request to its set that is stalled for its own lane. Bench case
``model_tie_by_turn``.

Walk compare not corrected (``NO_WALK_CORRECTION``). A request to set 1
enters G in the cycle in which the walker moves from set 0 to set 1. Its H
compare saw no walk, the tracker holds nothing for set 1, so in the next
cycle G grants it to the local slice while the walker sends the rehome of set
1. The request reaches the cache slice after its line has left. Decision: the
walk compare is corrected in G for the walk ID taken in the last cycle, in
the same way as the tracker compare, and a request held in G that sees its set
taken parks. The grant loop gains one 12-bit compare against the set taken in
the last cycle. Bench case ``model_no_walk_correction``.

Free update only in G (``NO_FREE_BYPASS``). A request to set 0 moves from H
into G in the cycle in which the walk of set 0 frees its ID. It carries the
under-walk result of H and parks into a region that no walk holds any more, so
it is never replayed. Decision: the update of the held bits when a walk frees
its ID also applies to the request loaded into G in that cycle, and a walk
frees its ID only in a cycle without a park into its region. Bench case
``model_no_free_bypass``.

Open item
---------

The specification lets new requests park while a set's parked requests are
replayed, and the walk ID is freed only when the region is empty. Under
continuous traffic to one set that arrives faster than one replay per retire
(an entry is taken again 7 cycles after its grant), the region may never empty, the ID is never freed, and once
all 8 IDs are held the transition stops. The models cannot show this, because
rumur's liveness check holds when a good state is reachable, and traffic may
always pause. Closing the region on the completion (new requests to the set
wait in G until the ID is free, where they take the walked bits) removes the
case and keeps the order.
