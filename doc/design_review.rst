Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan against the requirements added cases S1 to S6. The message classes on
the mesh were reviewed twice: the plan's change (cases A1 to A5), and the
detailed design of the redirected path, read by a reviewer who had no part
in it and got the requirements, the plan and the specification before the
path's RTL existed (cases B1 to B7); the fixes of B1 to B7 were made before
that RTL was first committed. The table keeps each
finding, its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (see the
verification plan); layout runs are in runs/.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request for set 37 arrives at slice 0 while walker 2 has finished the
       set and walker 0 has not; slice 0 reads its own map and sends the
       request to a slice that has already moved the line.
     - high
     - A request arrives only at its home under its own epoch, and the
       arriving slice's map governs it. Any other request goes to its home
       under the current epoch (specification, section Routing decision).
     - message model (ownership); bench ``test=epoch``, ``test=review``
   * - R2
     - An old-epoch request waits in D after its tracker entry is freed at the
       crossbar output, so a new-epoch request to its set passes it.
     - high
     - A request is in flight until its output handshake at D or E; retires
       come back as one mask per source slice.
     - bench ``test=epoch``, ``test=review`` (delivery lane and egress held
       not ready), ``test=protocol``
   * - R3
     - Map bank conflicts cut random traffic to 6.0 requests per cycle.
     - high
     - The map is read only during a transition; the throughput figure uses
       random sets outside a transition, and the rate during a transition is
       a figure without a limit.
     - bench ``test=workload`` (``requests_per_cycle``)
   * - R4
     - The lane credit loop was one cycle longer than the 3-entry buffer.
     - high
     - The credit is taken when S sends; G loads S when S is empty or
       sending; every boundary link uses credits with a buffer at least as
       deep as its round trip.
     - bench ``test=workload``, ``test=review`` (back-to-back burst)
   * - R5
     - Port 1 grants C (set 9, old epoch) while port 0's next request N2 to
       set 9 is in H and is corrected only for port 0's grant.
     - medium
     - Each H request is compared with both G requests and the replay; G
       corrects for every allocation of the last cycle.
     - pipeline model; bench ``test=review``, ``test=protocol``
   * - R6
     - The map is never cleared, so a first transition reads arbitrary data
       and a later one reads old walked marks.
     - high
     - The map is cleared for 256 cycles after core reset; marking a set in
       one slot clears it in the other.
     - bench ``test=epoch`` (first transition after reset, then two back to
       back); four-state simulation (first full pass)
   * - R7
     - Changing the late change's skip bit during a transition breaks order on
       one line.
     - medium
     - The bit can be written only while no transition runs and the replay
       store is empty; otherwise the write is refused with an error flag.
     - late change bench cases (not built yet)
   * - R8
     - Ports accept transfers in the first cycles of a reset, and two inputs
       cannot refuse at all.
     - high
     - One registered reset per domain gates every ready and valid;
       ``tag_done`` and the ring have ready; intake stays not ready until
       ``ENABLE``.
     - bench ``test=reset``, ``test=config``
   * - R9
     - A core reset clears held crossing data that the ring is sampling.
     - medium
     - Held address and data of the crossing have no reset; a new request is
       raised only when the synchronized acknowledge is low.
     - bench ``test=reset_min``
   * - R10
     - The skew split added up to 110 ps against 100 ps.
     - medium
     - 20 ps between partition pins, 10 ps between partition tree insertions,
       50 ps inside a partition, the top's registers in the same window.
     - flat insertion and skew script (first full pass)
   * - R11
     - The IR drop split gave the top too little.
     - medium
     - 2.4% for the top, 0.6% for each partition; the top's sources model the
       bumps across their pads.
     - ``ir`` at every level (first full pass)
   * - S1
     - Completion waits for old-epoch traffic to stop, which stops only after
       completion, so a transition under continuous traffic never ends.
     - high
     - Completion needs only finished walks and empty replay stores; the
       count of requests with the new epoch's bit gates the next ``START``.
     - message model; bench ``test=epoch`` (a request on every port in
       every cycle), ``test=protocol``
   * - S2
     - A rehome command overtakes a request granted to the old home that
       still waits in D.
     - high
     - The rehome command of a set is sent only when the tracker holds no
       request to the set.
     - message model; pipeline model; bench ``test=review``,
       ``test=protocol``
   * - S3
     - Redirected requests share ``mesh_in`` and the quad's buffers with first
       arrivals, so two quads that redirect to each other can deadlock
       through the mesh.
     - high
     - Redirected requests travel as a second message class on their own
       links (``mesh_redirect<k>``) and take a path inside the receiving
       slice that never waits for the mesh (specification, section Message
       classes on the mesh).
     - two-quad bench (``make sim-quads-one-class`` hangs on the RTL before
       the change, ``make sim-quads`` passes, runs/two_quad.rst); two-quad
       message model and its one-class variant
   * - S4
     - Two requests to one line from the two ports take different delivery
       lanes and are reordered by a stall on one lane.
     - high
     - A request is granted only when the tracker holds no earlier request
       to its set, so same-set requests are never in flight together.
     - pipeline model; bench ``test=review`` (three forms)
   * - S5
     - A request held in G through a whole walk of its set decides on stale
       map bits.
     - medium
     - Held map bits of a G request are set to walked when the walk of its
       set frees its ID; while the walk is active the walk registers park it.
     - pipeline model; bench ``test=review``, ``test=protocol``
   * - S6
     - An asynchronous reset assertion reaches synchronous-reset flops inside
       their setup window and can load a corrupt configuration write.
     - high
     - Reset assertion is synchronized as well as release, and the one
       registered reset drives both state and port gating.
     - bench ``test=reset_min``
   * - A1
     - Redirected requests still wait in the grant stage behind tracker
       entries of egress-bound requests to their set, so both quads stop
       taking redirected flits.
     - high
     - Redirected requests share no queue, register, tracker entry or replay
       order with requests that can leave by the mesh; order is kept per
       line.
     - two-quad bench ``make sim-quads``; two-quad message model
   * - A2
     - An egress reservation held in G starves the replay of a closed region,
       so a walk ID is never freed.
     - high
     - No egress reservation ahead of H; first arrivals may wait for egress.
     - two-quad message model with replay regions full
   * - A3
     - A ready per class on one shared link needs a same-cycle path through
       the mesh.
     - high
     - Each class has its own link with a registered ready and the ``mesh*``
       budgets.
     - top sign-off (port budgets); two-quad bench with random back-pressure
       on every link
   * - A4
     - Splitting the crossbar input buffer between the classes cuts the quad
       to 6.7 requests per cycle.
     - medium
     - Redirected requests do not use the crossbar, and its buffers are not
       split.
     - bench ``test=workload`` (8.000 requests per cycle); the two-quad
       run's rate as a figure
   * - A5
     - A redirected request must pass a first arrival to its set that waits
       for egress, which breaks a per-port order read from the interface.
     - medium
     - Order within each class by arrival, per line between the classes,
       and the older request first when both can go.
     - bench ``test=review`` (case of A5); order checker of the bench
   * - B1
     - A walk of set *s* waits for a redirected entry of *s* while that
       request waits for the walk's completion, when the request enters the
       redirected grant register after the walk starts or while it is
       stalled for delivery room.
     - high
     - The two are ordered by the end of the walk's tracker wait: a
       redirected request waits only for a walk whose tracker wait had ended
       when it entered, and every other walk of its set waits for it; the
       wait cannot end at the edge at which a request to the set enters.
     - two-quad bench ``make sim-quads``; bench ``test=review``
   * - B2
     - With three quads, a redirected request that waits for a walk still in
       its tracker wait waits, through a local request queued behind an
       egress-bound one in a lane register or crossbar buffer, for the mesh.
     - high
     - The fix of B1: a redirected request never waits for a walk in its
       tracker wait.
     - not covered by a run: the two-quad model has no third quad and no
       lanes, so it cannot show the cycle (models document, section Two
       quads); the rule is checked by the cases of B1
   * - B3
     - The set order rule (no passing of an earlier parked request) and the
       redirected path's rules contradict each other.
     - medium
     - The set order rule applies to first arrivals and replays; redirected
       requests keep order per line (specification, section Order between
       the classes).
     - bench order checker; two-quad message model
   * - B4
     - Two order statements were false: a redirected request can overtake a
       crossbar request to its set that was granted earlier, and a straggler
       can reach its new home after a later request to its line.
     - low
     - Reworded: only same-cycle writes into the delivery FIFO are ordered,
       and the straggler case is named, with its order free.
     - specification and interface text
   * - B5
     - An entry freed at the edge at which a first arrival captures its
       redirected match would hold that request until the entry is reused.
     - low
     - The capture leaves out entries freed at the same edge.
     - bench ``test=random`` with redirected traffic
   * - B6
     - ``mesh_redirect`` after reset and before ``ENABLE`` was not specified.
     - low
     - PR follows the slice's intake, like P.
     - bench ``test=reset``
   * - B7
     - The documents claimed a model check that did not exist yet, and the
       integration notes and the pipeline table were out of date.
     - low
     - Documents updated with the model and the tables.
     - review of the documents
   * - L1
     - With the late change's skip bit set, a stream of skipping requests to
       one set keeps the set in the tracker, so the walk of the set never ends
       its tracker wait and the transition never completes.
     - high
     - A skipping request waits in the grant stage while a walk of its set is
       in its tracker wait, until the rehome command is raised (specification,
       section Late change: same-home skip).
     - ECO bench ``test=skip`` (skipping requests to set 610 of slice 0 in
       every cycle while its walk reaches the set)
   * - L2
     - A skipping request that ignores every tracker entry passes an earlier
       request to its own line on the other lane, because the two lanes reach
       the cache slice on different delivery ports.
     - high
     - A skipping request ignores only its own lane's entries, whose path to
       the delivery port is first in, first out.
     - ECO bench ``test=skip`` (one line on both lanes), and the order
       checker of the reference model
   * - L3
     - Refusing every ``CTRL`` write during a transition would also refuse
       ``ENABLE``, so the ECO revision with the bit clear would differ from
       the base revision at the ports.
     - low
     - Only a write that would change ``SKIP_SAME_HOME`` is refused.
     - ECO bench ``test=skip`` (``ENABLE`` written during a transition), and
       every base run on the ECO revision

