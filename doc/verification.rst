Puno-HRE verification
=====================

The quad is verified at its top-level ports by one self-checking testbench,
``tb/hre_tb.sv`` (module ``hre_tb``), with a reference model,
``model/hre_ref.sv`` (module ``hre_ref``), instantiated beside the design.
Both were written from the specification and the interface document, not
from the RTL. The bench drives every port of ``hre_top``; the model only
watches them. Neither reaches inside ``dut``, overrides a parameter, uses DPI
or writes a file, so the same runs work on the synthesized and final
netlists.

Bench
-----

``core_clk`` takes its period from ``+period_ns`` (1.176 ns by default) and
``ring_clk`` runs at 10 ns, with phases that never put two edges on the same
picosecond. The bench drives its inputs with non-blocking assignments on the
clock edge, and both the bench and the model sample at the edge, so a
transfer is counted at the edge where ``valid`` and ``ready`` are both high.
Resets are asserted and released at a random phase between edges.

The bench holds these parts:

* a request source per intake port (``tag<i>_req`` and ``mesh_in<i>``) and
  per ``mesh_redirect<i>`` port, fed by the run or by a traffic generator;
  the redirected sources stay idle in every run that does not name them;
* a sink per output (the eight delivery lanes and four mesh egress ports)
  with a ready probability and a stall switch;
* a cache-slice model per slice that accepts rehome commands with a random
  ``ready`` and answers each with a done after a random delay, in random
  order. It can withhold dones for all sets or for sets from a given number
  on, which holds a walk at a chosen point;
* a ring driver that sends the bench's own accesses and, when enabled, flits
  for other quads (requests with hops left and responses), and takes
  ``ring_out`` with a random ``ready``.

Line addresses are solved for the homes a run wants. The bench loads hash
matrices in which row *b* of matrix 0 has one pivot bit at line address bit
12+*b* and row *b* of matrix 1 one at bit 19+*b*, with random bits elsewhere,
so any set and any pair of homes under the two epochs can be reached. The
model does not rely on this structure. Header bits 23:1 carry a serial
number, so every request in a run has its own header.

Every run ends by letting all traffic drain with every ``ready`` high, then
checks that nothing is left inside, prints a summary line and then
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends any run that passes 400,000
core cycles with ``BENCH FAIL``. The plusarg ``+trace`` makes the model print
every intake, output, rehome, done and ring flit.

Reference model
---------------

The model learns the configuration from the ring writes it sees, follows the
sequencer from the ``SEQ_CTRL`` writes and ``SEQ_STATUS`` reads, and follows
each walker from the rehome and done handshakes. It checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Destination
     - Every output handshake carries a header that is in flight, leaves at a
       port that the routing decision allows, with ``mesh_out<k>_home`` equal
       to the destination home and the header unchanged. A request from
       ``mesh_redirect<i>`` leaves only at ``tag<i>_dlv1``.
   * - Exactly once
     - A header that is not in flight is an error at any output; a request
       still inside after the final drain is an error. Requests inside the
       quad when a core reset takes effect are dropped from the model.
   * - Order per port
     - Requests of one intake port to one set leave in arrival order.
       Requests of one ``mesh_redirect<i>`` port leave in arrival order,
       whatever their sets.
   * - Never in flight together
     - Two first arrivals or replays of one slice to one set leave at least
       4 cycles apart, because the second is granted only after the first has
       retired. Redirected requests are left out, since they wait for no
       first arrival.
   * - Behind a redirected request
     - A first arrival or replay never leaves while a redirected request to
       its set in its slice is still inside that reached the redirected grant
       register before the first arrival could reach the grant stage. That
       cycle is taken as certain, two cycles after the ``mesh_redirect<i>``
       handshake, only when nothing earlier of its port is inside and its
       port's last output is at least 3 cycles old. The first arrival's
       grant stage is taken at its earliest, one cycle after a
       ``tag<i>_req`` handshake and two after ``mesh_in<i>``.
   * - Older first between ports
     - A request that entered the grant stage of its slice before a request
       to the same set on the other port leaves first, even when its own lane
       stalls. The entry cycle is taken as certain when no transition runs and
       nothing earlier of its port is still inside (one cycle after a
       ``tag<i>_req`` handshake, two after ``mesh_in<i>``).
   * - Walk
     - Rehome commands of a slice leave in set order from 0 to 4,095, at most
       8 without a done and never with a walk ID still waiting. No request of
       a slice to set *s* leaves between the first cycle of the rehome command
       for *s* and its done. An old-epoch request at its old home that is
       delivered there must leave before that rehome command; one sent to its
       new home must leave after the done.
   * - Map bank
     - After a ``tag<i>_done`` handshake, a port of slice *i* whose requests
       left in every cycle from 5 cycles after the done, all to sets of the
       completed set's bank, may not lose a cycle to the walker until 19
       cycles after the done; a first lost cycle after that starts the same
       count for the walker's write. It is judged only where nothing else can
       make the lost cycle: no other request inside the quad, every
       ``ready`` of the output high, the request that fills the gap already
       waiting, no same-set conflict, sets away from the walk, and no other
       done of the slice in the 64 cycles before.
   * - Latency
     - No request is faster than 6 cycles from ``tag<i>_req``, 7 from
       ``mesh_in<k>`` or 4 from ``mesh_redirect<k>``. A slower request is an
       error when it met no contention (below); a redirected request and a
       crossbar request for the same ``tag<i>_dlv1`` cycle contend.
   * - Resets
     - From the sixth ``core_clk`` edge after ``core_rst_n`` falls until the
       fifth after it rises, every ``core_clk`` ``ready`` and ``valid`` of the
       quad is low; the same holds for ``ring_in_ready`` and
       ``ring_out_valid`` from the third ``ring_clk`` edge. No intake
       handshake, ``mesh_redirect<i>`` included, happens while
       ``CTRL.ENABLE`` of the slice is known to be clear or within 256
       cycles of the core logic leaving reset.
   * - Handshakes
     - A ``valid`` of the quad stays high with its data unchanged until the
       transfer.
   * - Ring
     - Flits leave in arrival order; a request for another quad leaves with
       hops minus one, a response unchanged; an own access gets one response
       with kind 1, the same write bit and address, hops zero and read data
       (zero for a write). The node takes no new flit while it holds one.
   * - Registers
     - Read values of every register, reserved bits reading zero, unmapped
       addresses reading zero, ``STATUS`` bits, ``DRAIN`` counts and the
       ``SEQ_STATUS`` bits including ``START_ERR``, ``COMPLETE`` and
       ``DONE_ERR``. Redirected requests count as requests of their epoch
       bit for the ``START`` rule.

Where the timing is left open
-----------------------------

The interface fixes where a request goes and the order rules, but not the
cycle of every decision. In these places the model checks at transaction
level and accepts each outcome that the interface allows.

* Arbitration under contention. Round robin at a redirect output, the two
  ports of a map bank, port 1 against the replay on lane 1, and ties between
  the ports on one set are not modelled cycle by cycle. The model checks the
  order rules above instead, and the walker's share of a map bank where the
  ports show it (Map bank above). The first tie after reset, which the
  ``review`` and ``protocol`` runs set up, and the first three turns of each
  map bank after a core reset, which the ``reset_min`` run sets up, are
  checked directly.
* Between the classes. When a redirected request reached its grant register
  and when a first arrival reached the grant stage are not visible. The
  model judges their order only where the redirected request was certainly
  earlier (Behind a redirected request above), and a redirected request may
  always pass a first arrival. When a walk ended its tracker wait, which
  decides whether a redirected request to its set goes before the rehome
  command or after the done, is not visible either, so the model checks only
  that none leaves between the two; the ``review`` run checks a rehome held
  back by a redirected request directly.
* Exact latency is checked only for requests that met no contention: no
  transition or configuration write in flight, no earlier request of the
  slice to the same set within 8 cycles, no other request predicted at the
  same output in the same crossbar cycle, no late request on the same output
  or intake port in the 10 cycles before, and ``ready`` high at the expected
  output cycle. The sustained workload meets these conditions for every
  request, so there the check covers every request.
* Walk state. When a walk takes its ID is not visible, so for an old-epoch
  request at its old home the model allows delivery to that slice before the
  set's rehome command, or delivery to the new home (on its own lane or, as
  a replay, on lane 1) after the set's done.
* Crossing. A ring access is performed at some cycle between its ``ring_in``
  and ``ring_out`` handshakes. A ``START`` whose window holds requests of the
  new epoch's bit for only part of the time, and a transition end, are
  settled by the next ``SEQ_STATUS`` read. Requests that pass through the
  ``START`` window are checked against the state before and after the flip.
* Resets in mid-access. A write caught by a ring reset may hold its old or
  new value, one caught by a core reset zero or the new value; a read of a
  register that is ambiguous settles it, and until then requests are checked
  against both configurations. A read caught by a core reset answers with
  the register's value before the reset or with zero, its reset value.

Runs
----

The runs are the plusargs entries of the bench. Run one after another on
the RTL, they take about 36 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it does
     - Findings
   * - ``+test=workload``
     - Configures the quad over the ring, then 3,200 cycles of the
       sustained workload: outside a transition, random sets, no slice with
       two requests to one set in flight, the eight requests that reach the
       crossbar in one cycle sent to eight different outputs, every
       ``ready`` high. The middle 2,000 cycles are measured. Then 500 cycles
       of the redirected class alone, a request on every ``mesh_redirect``
       port in every cycle, measured over 400 cycles. Then a transition
       under the same load as the first with every requester on the old
       epoch, measured over 1,500 cycles, and a short workload in the new
       epoch.
     - R3, R4, A4; the activity for power
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic of current-epoch requests, stragglers and requests
       sent from other quads, with a third of the sets drawn from eight hot
       sets per slice, so that both ports often meet on one set. Every
       output has a ready probability from 30% to 100% that changes every
       450 cycles, and one output at a time is stalled. Each
       ``mesh_redirect`` port offers a request of either epoch bit, to the
       same mix of sets, with a chance from 10% to 60% per cycle that also
       changes every 450 cycles. Halfway through, every slice's route table
       is rewritten under traffic. Flits for other quads and ``DRAIN`` and
       ``STATUS`` reads run alongside.
     - R4, R5, A5 (at random)
   * - ``+test=epoch +seed=1``, ``+seed=2``
     - A transition right after reset, then two more (seed 1) or one more
       (seed 2) back to back, each after loading the next epoch's matrix.
       Requesters follow the chip's contract, with a few current-epoch
       requests at their new home and a few sent from other quads. Sets are
       drawn near each walker's position, from hot sets and at random, so
       requests meet sets not walked, under walk and walked. Dones come
       after 1 to 24 (seed 1) or 60 (seed 2) cycles in any order, and outputs
       are stalled for 100 to 300 cycles three times per transition. Seed 1
       offers a request on every port in every cycle throughout, and a
       ``START`` during the first transition must set ``START_ERR``. Every
       ``mesh_redirect`` port offers requests of the requesters' epoch bit
       with a chance of 30% (seed 1) or 15% (seed 2) per cycle, to the same
       sets, so they meet walks and first arrivals to their sets.
     - R1, R2, R6, S1, S2, A1, A5
   * - ``+test=config``
     - Reads every register at reset, during the map clear; writes every
       register with random data including unused bits, and then with its
       complement, and reads it back each time; writes and reads 18 unmapped
       addresses; forwards flits for other quads throughout with
       ``ring_out`` at 60% ready. Then ``DONE_ERR`` from a done with an idle
       walk ID and its clear, ``DRAIN`` with requests of both epochs held at
       their outputs, ``START`` refused while a straggler is held, ``START``
       again during a transition, and ``STATUS`` after the walk.
     - R8 (ring ``ready``)
   * - ``+test=review``
     - Directed cases: the tie rule on slice 3 (port 0 wins the first tie
       after reset, then the ports alternate); a back-to-back burst of eight
       requests on one port, each one cycle after the one before; the two
       grants of one cycle with a straggler on port 1 and a current-epoch
       request to its set on port 0 behind it; S4 in three forms; grant
       stalled on ``mesh_in2`` while the mesh keeps sending; then in one
       transition: an old-epoch request held in D and one held in E, a
       new-epoch request to the first one's set, and no rehome for either
       set while they wait; old-epoch requests on both ports of slice 1 to a
       walked set, a set under walk (its done withheld) and a set not
       walked; a full replay region, with port 0 waiting and port 1 going
       on; and S5, with nine requests filling the stalled lane 0 of
       slice 0 ahead of the request, while its set is walked. Before the
       transition, every lane of every slice fills its half of the tracker
       against stalled outputs 17 times, with the same sets each time and
       the outputs rotated, so that each of the first 17 entries retires at
       every output the lane reaches. In each round a request on the other
       port to the set of one entry must wait until that entry's request
       has left, and an entry that is never freed holds its set so that the
       run does not drain. This assumes at least 16 entries per lane, as
       planned. Each entry is then probed from its own port as well: the
       port fills entries 0 to *n* of its lane against stalled outputs,
       and a request to the set of entry *n* on the same port, bound for
       the one output left open, must wait until that entry's request has
       left. A second pass repeats this with the sets complemented, so
       that every bit of every entry is compared at both values. After
       the transition, ``START`` is refused while a
       straggler waits in P of each mesh port in turn, behind a full intake
       buffer. A second transition, with every walker stopped after its
       first eight sets, covers the map banks. One port of each slice waits
       in G on a busy set with a request behind it, while the other port
       sends twelve requests to the same bank, which must leave one per
       cycle. Then both ports send twelve requests each to one bank, for
       each bank, and while both still have requests inside, neither port
       may leave three in a row. Then, in each slice and for each bank,
       ``tag<i>_req`` sends 48 requests to sets of that bank while the done
       of one held set of that bank is let through: the stream must leave in
       every cycle from 5 to 19 cycles after the done, and again for 15
       cycles after the first cycle it leaves to the walker, which must come
       while the stream runs. In the same transition and in each slice, a
       redirected request to set 10 held at ``tag<i>_dlv1`` holds back the
       rehome command for set 10 until it leaves; a redirected request to
       set 3, whose done is withheld, waits for that done and then for the
       stalled lane; and the replay of a request parked on set 3 must not
       leave before it. Then, in each slice, a request parks on each of eight
       sets, and a redirected request to the set arrives 0 to 7 cycles after
       the set's done, with its lane stalled; a replay that leaves first must
       have entered the grant stage before the redirected request reached
       its grant register. Outside a transition, before the tracker cases:
       review case A5 on slice 1 (a straggler R0 on ``mesh_in1`` waits for a
       stalled ``mesh_out``, R1 to its set on ``mesh_redirect1`` leaves on
       ``tag1_dlv1`` while R0 waits, and a current-epoch request on
       ``tag1_req`` sent after R1 leaves after both); a first arrival on
       either port of slice 1 behind a redirected request to its set held at
       ``tag1_dlv1``; a burst of eight on ``mesh_redirect0`` that leaves one
       per cycle, the first after 4 cycles; and ``START`` refused while a
       redirected request of the new epoch's bit waits at ``tag2_dlv1``, and
       while one waits behind seven others on ``mesh_redirect3``.
     - R1, R2, R4, R5, S2, S4, S5, A1, A5
   * - ``+test=protocol``
     - The counterexamples of the protocol models (tests/cases), one directed
       case each: an older waiting request against a younger one on the
       other port after a tie (model_tie_by_turn); two grants in one cycle
       with the port 1 request arriving from two cycles early to one cycle
       late (model_one_allocation); a rehome held back by a request in D
       (model_rehome_early); a current-epoch request at its new home while
       the old home's walk waits (model_early_mover); requests that enter the
       grant stage in the cycles around a walk freeing its ID
       (model_no_free_bypass) and around the walker taking the next set
       (model_no_walk_correction), swept over seven cycles; ``START`` refused
       while a straggler waits in E (model_no_straggler_check), and in P of
       each mesh port in turn; a request
       sent from another quad parking behind a parked request
       (model_park_own_only); and a transition that must end while requests
       to set 0 of two slices keep arriving in every cycle, with old-epoch
       requests still inside when ``COMPLETE`` is read
       (model_complete_on_drain).
     - R2, R5, S1, S2, S5
   * - ``+test=reset +seed=1``
     - In mid-traffic: a core reset alone, with a ring write issued while
       the core is in reset, a done and requests waiting at the ports for
       the first cycle after it, and a check that the write was performed
       after the reset; a ring reset alone with a write and a read in the
       node and traffic running on; both resets together; a core reset in
       the middle of a transition, and a full transition after it. The
       ``mesh_redirect`` ports offer requests with a chance of 25% per cycle
       throughout.
     - R8
   * - ``+test=reset_min +seed=1``, ``+seed=2``
     - A ring reset of 3 ``ring_clk`` cycles, a core reset of 4 ``core_clk``
       cycles and both together, each asserted in every core cycle of a
       configuration write from its ``ring_in`` handshake to its response,
       and the register read back. Then three rounds from a random state
       (traffic, flits for other quads and a transition in flight) with a
       minimum core reset, a minimum ring reset followed by a core reset, and
       both together, after which every ``HOME_ID`` and ``SEQ_STATUS`` must
       read zero and traffic must run again. The ``mesh_redirect`` ports
       offer requests with a chance of 30% per cycle in these rounds and
       after them. Right after the last of these
       resets, a transition is started with every walker stopped after its
       first eight sets. In each slice and for each map bank, a
       ``mesh_in<i>`` request and a ``tag<i>_req`` request to two sets of
       that bank then reach intake in the same cycle, three times, 7 and
       then 8 cycles apart. Port 0 takes the bank first after reset and the
       turn passes at each contest, so the tag request must leave exactly one
       cycle before the mesh request in the first and third contests and one
       cycle after it in the second. Because the gaps have both parities, a
       turn that also moves in cycles without a contest fails one of them,
       whatever the cycle at which the reset ended.
     - R9, S6
   * - ``+test=crossing_reset``
     - A ring read of ``ROUTE_LO`` of slice 3, holding a non-zero value
       written just before, with a core reset alone of 4 to 12 ``core_clk``
       cycles asserted in each core cycle from its ``ring_in`` handshake to
       two cycles past its response. The reset edges fall an eighth, three,
       five or seven eighths of a cycle after a ``core_clk`` edge, the phase
       turning with the length and the cycle. The response must come and
       carry the value before the reset or zero. A zero means that the read
       was performed after the reset, so it may leave no sooner than the
       fourth ``ring_clk`` edge after the core logic runs again: the ring
       side takes two edges to see the acknowledge and one to load the
       response. A zero that leaves earlier was loaded from the held read
       data while the core side was writing it. Then a ring reset alone of
       3 or 4 ``ring_clk`` cycles in each core cycle of a write of
       ``ROUTE_LO``, with a write or a read of ``ROUTE_HI`` queued behind
       it. Both registers must then hold their old value or the one written
       by their own access, an answered write must have been performed, and
       the queued read must return ``ROUTE_HI`` unchanged. The held
       registers of the crossing are judged by these port effects, since the
       bench does not reach inside ``dut``.
     - R9

R7 belongs to the late change and has no run in the base revision. R10 and
R11 are layout findings. S3 (mesh deadlock between quads) cannot be shown by
one quad whose mesh egress always drains. The two-quad bench
(``tb/hre_quads_tb.sv``, ``make sim-quads``) shows it, as runs/two_quad.rst
describes. ``make eco-sim-quads`` runs it on the ECO revision, with the skip
bit clear and set. With it set, a quarter of the requests are aimed at
same-home lines of the sets around each walker, skipping requests are
accepted at their slice on their own lane during a walk of their set, and
at least 200 must leave so in a run.

The workload prints the figures below. ``requests_per_cycle`` counts output
handshakes per cycle over the measured window, and ``latency_max_cycles`` is
the longest intake-to-output count of a request that entered and left in the
window. The bench fails the run if the rate is below 8.0 or the latency above
8, and likewise if the redirected class alone is below 4.0 or slower than 8
cycles.

=================================  ==================================================
Figure                             Meaning
=================================  ==================================================
``requests_per_cycle``             output handshakes per cycle, steady window
``latency_max_cycles``             longest intake-to-output handshake count
``redirected_requests_per_cycle``  output handshakes per cycle of the redirected class
                                   alone, every ``mesh_redirect`` port sending in every
                                   cycle (at least 4.0, one per slice)
``redirected_latency_max_cycles``  longest ``mesh_redirect`` to ``tag<i>_dlv1`` count
                                   in that window (at most 8)
``transition_requests_per_cycle``  output handshakes per cycle during a transition
``steady_start_ns``                start of the steady window, for the power window
``steady_end_ns``                  end of the steady window
=================================  ==================================================

Points the bench settles
------------------------

The documents leave these open, and the bench takes them as follows.

* An address with bits 15:12 not zero, or a unit from 6 to 15, holds no
  register: it reads zero and writes nothing.
* A read request carries zero data, and flits for other quads carry zero
  reserved bits.
* ``tag<i>_done_ready`` may be low at any time; a done that the slice takes
  in the first cycle after a core reset finds no walk and sets ``DONE_ERR``.
* ``CTRL.ENABLE`` also gates ``mesh_in<k>``, the intake port 1 of slice *k*,
  including the mesh ingress register P in the top.
* The first cycle of a rehome command is the cycle its ``valid`` is first
  seen, and a request to its set that leaves in that cycle has passed it.
* A request of the quad erased by a core reset is never seen again, and the
  bench's cache slices drop their pending dones at a core reset.
* A ``START`` is counted refused for stragglers only when a request of the
  new epoch's bit is inside for the whole access; it is counted accepted
  only when none has been inside for 16 cycles before it.

Checks on the netlists and layouts
----------------------------------

Sign-off judges most of the layout. The project's own scripts cover what it
leaves out, and ``make checks`` runs them on the final outputs of every
level. Each one has a bad input under tests/cases/checks that it must fail
on, and ``make checks-cases`` runs them; a case passes only when the check
exits with an error and prints its own failure line, so a crash doesn't
count as a caught fault.

=====================  ===============================================  ===========================
Check                  What it does                                     Bad input
=====================  ===============================================  ===========================
scan_shift.py          shifts a pattern through every chain of a        a chain with one SI cut
                       level's final netlist (Verilator, kit cells)
xprop_sim.py           four-state Icarus run of a gate-level netlist    a valid flop without reset
                       from both resets at their minimum length; every
                       control output must be known from 10 cycles
                       after release to cycle 400
timing_flat.tcl        setup and hold at SS and FF over the three       a period the path can't meet
                       levels' final netlists with every partition's
                       SPEF under its instance
clock_flat.tcl         core_clk insertion (595 ps) and skew (100 ps)    a skewed three-flop tree
                       flat over the levels, at every corner
utilization.tcl        core utilization of each final database, and     the grant cells piled up
                       the grant logic's density (below 70%)
slvt_share.py          SLVT share of each level (at most 35%)           40% SLVT cells
=====================  ===============================================  ===========================

The partitions' final outputs pass every check that runs on one level
(runs/signoff_partitions.rst). The flat checks and the top's scan and
four-state runs on its final netlist wait for the top's layout; the top's
synthesized netlist passes the four-state run.

Results on the current RTL
--------------------------

Every run passes on the RTL with the message classes, and they take about
25 s one after another. The workload reads ``requests_per_cycle`` 8.000,
``latency_max_cycles`` 7, ``redirected_requests_per_cycle`` 4.000,
``redirected_latency_max_cycles`` 4 and ``transition_requests_per_cycle``
5.838. Sign-off's coverage check reaches 766 of 766 lines and 340 of 340
branches. The runs from all-ones and random initial states (Verilator with
``--x-initial unique``) were last made on the RTL before the message
classes.

Mutants
-------

Sign-off draws mutants from the RTL and counts one as caught when a run
fails or hangs. Measured by ``signoff run --only mutants``, the runs catch
these mutants. The default draw was made on the current bench and RTL. The
``--seed 2`` draw was last made before the delivery FIFO, the retire hub
and the configuration crossing were changed, and has not been made since.

=============  ==================  =====================
Draw           All modules         Control logic
=============  ==================  =====================
default        28 of 30            18 of 20
``--seed 2``   29 of 30            20 of 20
=============  ==================  =====================

On the RTL before the message classes, the seed 2 draw left the walker of
slice 0 winning its map bank whenever it asks, because the interface asked
only for one win in 16 cycles. The interface now gives the rule exactly
(section Resources where requests meet), and the map bank walker case of
the ``review`` run and the model's map bank check both catch it. With it
that draw read 29 of 30 over all modules and 19 of 20 in control logic.

On the current RTL, the default draw's survivor in the read-back of a hash
row of slice 0 (bit 24 held at zero) is caught by the complement pass of
the ``config`` run. The seed 2 draw's survivor in the replay's compare
against the redirected tracker entries of slice 0 (set bit 4 inverted) is
caught by the replay sweep of the ``review`` run, with the redirected
request arriving in the cycle of the done. The earlier case, with the
redirected request waiting for the done, does not see it, because there the
replay leaves only after the redirected request even with the mutant.

The survivors that remain are of the kinds in the table below, which change
nothing that the ports can show or rest on a point that the documents leave
open: in the default draw, the reset value of ``sent`` in the mesh ingress
register of ``mesh_in0``, the test enable of a clock gate, the head of the
ingress register of ``mesh_in2`` loaded whenever it is free, and the shift
of entry 5 of the lane 1 delivery FIFO of slice 0; in the seed 2 draw, the
drain-zero flags of slice 2 without reset. They were not simulated one by
one against the outputs of the quad, as the earlier ones were.

The default draw's mutant in the turn of map bank 0 of slice 3 inverts the
value that the turn holds, so the turn flips in every cycle without a
contest. Sign-off names it at the line that gives the turn back to port 0.
Which port wins the first contest after a core reset then depends on the
parity of the number of cycles from the end of the reset to the contest,
which the bench does not control. The first-turn case of the
``reset_min`` run follows the first contest on each bank with two more, 7
and then 8 cycles later, and one of the two gaps always shows the flipping
turn. Both ``reset_min`` runs fail with the mutant.

The slice partition's own draw runs through the same bench, with the
mutant in all four slices. On the RTL before the message classes, its
survivor in the tracker compare of port 0 (one set bit of entry 10 held at
one) is caught by the same-port tracker probes of the ``review`` run, which
bring the draw to 26 of 30 over all modules and 18 of 20 in control logic.
Three of its other survivors are in the table below. Every run was made
with and without each of them: with the first two, every port of the quad
carries the same values in every cycle, and with the third only a header
whose valid is low differs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run sees it
   * - ``sent`` of a mesh ingress register P held at zero
     - The slice counts a mesh request from the clock edge that ends P's
       send cycle, the edge at which ``sent`` would start to count it in P.
       The sequencer therefore sees the same empty flags in every cycle.
   * - Head of P loaded whenever it is free
     - The head then takes a word that is never sent, because the flit
       valid to the slice still comes from the head's valid flag.
   * - Shift of the last entry of a delivery FIFO
     - The last entry (entry 3 of lane 0, entry 5 of lane 1) has another
       behind it only when the FIFO holds more words than it has entries.
       The redirect's output port starts with 4 credits and gets one back
       for each output handshake of a crossbar request, and lane 1 takes a
       redirected request only into one of its two entries kept for them, so
       that never happens, and the shift is held at zero in the real design
       too.
   * - Reset of a slice's drain-zero flags dropped
     - The first edge of the reset clears the counts, the lane registers
       and P's valid, and the intake ready is already low, so from the
       second edge the flags read both counts as zero, which is the value
       the reset would give them. The sequencer's copy of the flags is
       cleared by the same reset, which lasts at least 4 edges, so nothing
       outside the flags ever differs.
   * - Test enable of a clock gate held at zero
     - It acts only with ``scan_en`` or ``test_mode`` high. The documents
       give no function at the ports in test mode, so the bench holds both
       low. Only the scan shift simulation of the netlist can show it.
   * - Write enable of a slice's replay store held high
     - A replay read then also writes a stale park header into the entry
       that it reads. The store returns the old word on a write, so the
       replay still gets its parked header. Each entry is read once between
       two walk starts of its region, and the next read of it follows a new
       park, so the overwritten word is never read.
   * - Drain-zero flag of epoch bit 0 reset to zero in a slice
     - The flag is right again from the first edge after the reset, so the
       sequencer's registered copy, which the reset clears anyway, differs
       for one cycle at most. The sequencer looks only at the flags of the
       new epoch's bit, which is bit 1 after every core reset, and bit 0
       takes that role only once a transition has run.
   * - Entry 0 of a slice's delivery FIFO for lane 0 loaded whenever the
       FIFO is empty or empties
     - The entry then takes the redirect's output register, which holds
       the last header pushed into the FIFO, and that is the header the
       entry would have kept. Only after a core reset in mid-traffic do the
       two differ, and then ``tag<j>_dlv0_header`` shows another old header
       while ``tag<j>_dlv0_valid`` is low. The interface leaves the header
       open while valid is low.
