-- Puno-HRE two-quad model: two quads, one slice each, joined by the mesh

const
  QUEUE_DEPTH: 2;
  INTAKE_DEPTH: 1;
  EGRESS_DEPTH: 1;
  MESH_DEPTH: 1;
  REDIRECT_INTAKE_DEPTH: 1;
  REDIRECT_ENTRIES: 1;
  REGION: 1;
  DELIVERY_ROOM: 1;

  -- variants
  ONE_CLASS: false;
  REDIRECT_WAITS_TRACKER: false;
  REDIRECT_WAITS_REPLAY: false;
  REDIRECT_WAITS_ANY_WALK: false;
  REDIRECT_SKIPS_WALK: false;

type
  Quad: 0..1;
  Owner: 0..2;
  Line: 0..1;
  Epoch: 0..1;
  Count: 0..QUEUE_DEPTH;
  EntryCount: 0..REDIRECT_ENTRIES;

  WalkState: enum {FREE, CLEARING, SENT, REPLAY};

  Message: record
    line: Line;
    epoch: Epoch;
    redirected: boolean;
  end;

  Queue: record
    count: Count;
    entry: array[0..QUEUE_DEPTH-1] of Message;
  end;

var
  current: array[Quad] of Epoch;
  transition: array[Quad] of boolean;
  sending: Epoch;
  owner: array[Line] of Owner;

  -- first arrivals
  intake: array[Quad] of Queue;
  grant: array[Quad] of Message;
  grantWaits: array[Quad] of EntryCount;
  egress: array[Quad] of Queue;
  region: array[Quad] of Queue;

  -- redirected path
  mesh: array[Quad] of Queue;
  redirectIntake: array[Quad] of Queue;
  redirectGrant: array[Quad] of Message;
  redirectSawWalk: array[Quad] of boolean;

  delivery: array[Quad] of Queue;

  walkState: array[Quad] of WalkState;
  walkWaits: array[Quad] of EntryCount;
  walked: array[Quad] of array[Epoch] of boolean;

-- Lines and hashes
-- Both lines are in set 0, the only set. Line X (0) has home quad 0 under
-- matrix 0 and quad 1 under matrix 1, line Y (1) the other way round, so in
-- every transition each quad redirects to the other. Owner 2 is a line in
-- transit between the rehome and the completion.

const
  MOVING: 2;

function HashHome(e: Epoch; l: Line): Quad;
begin
  return (e = l) ? 0 : 1;
end;

function Other(q: Quad): Quad;
begin
  return 1 - q;
end;

-- Queues

procedure Push(var queue: Queue; m: Message);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count] := m;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  for k: 0..QUEUE_DEPTH-2 do
    if k + 1 < queue.count then
      queue.entry[k] := queue.entry[k+1];
    endif;
  end;
  undefine queue.entry[queue.count-1];
  queue.count := queue.count - 1;
end;

function Empty(m: Message): boolean;
begin
  return isundefined(m.line);
end;

function Holds(queue: Queue; line: Line; epoch: Epoch): boolean;
begin
  return exists k: 0..QUEUE_DEPTH-1 do
    k < queue.count & queue.entry[k].line = line & queue.entry[k].epoch = epoch
  end;
end;

function ClassCount(queue: Queue; redirected: boolean): Count;
var n: Count;
begin
  n := 0;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue.count then
      if queue.entry[k].redirected = redirected then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- Slice state queries
-- A first arrival holds a tracker entry from its grant until its output
-- handshake, in the egress FIFO or the delivery FIFO. A redirected request
-- holds one from its entry into the redirected grant register until its
-- delivery.

function TrackerHolds(q: Quad): boolean;
begin
  return egress[q].count > 0 | ClassCount(delivery[q], false) > 0;
end;

function RedirectEntries(q: Quad): Count;
begin
  return ClassCount(delivery[q], true) + (Empty(redirectGrant[q]) ? 0 : 1);
end;

function WalkActive(q: Quad): boolean;
begin
  return walkState[q] = CLEARING | walkState[q] = SENT;
end;

function Destination(q: Quad; m: Message): Quad;
begin
  if transition[q] & m.epoch != current[q] & HashHome(m.epoch, m.line) = q &
     !walked[q][current[q]] then
    return q;
  endif;
  return HashHome(current[q], m.line);
end;

function QueueEpoch(queue: Queue; e: Epoch): boolean;
begin
  return exists k: 0..QUEUE_DEPTH-1 do k < queue.count & queue.entry[k].epoch = e end;
end;

function ChipHolds(e: Epoch): boolean;
begin
  return exists q: Quad do
    QueueEpoch(intake[q], e) | QueueEpoch(egress[q], e) | QueueEpoch(region[q], e) |
    QueueEpoch(mesh[q], e) | QueueEpoch(redirectIntake[q], e) | QueueEpoch(delivery[q], e) |
    (!Empty(grant[q]) & grant[q].epoch = e) |
    (!Empty(redirectGrant[q]) & redirectGrant[q].epoch = e)
  end;
end;

function QuadEmpty(q: Quad): boolean;
begin
  return intake[q].count = 0 & Empty(grant[q]) & egress[q].count = 0 &
         region[q].count = 0 & mesh[q].count = 0 & redirectIntake[q].count = 0 &
         Empty(redirectGrant[q]) & delivery[q].count = 0;
end;

-- Sending a granted first arrival or replay

function CanSend(q: Quad; m: Message): boolean;
begin
  if Destination(q, m) = q then
    return ClassCount(delivery[q], false) < DELIVERY_ROOM;
  endif;
  return egress[q].count < EGRESS_DEPTH;
end;

procedure Send(q: Quad; m: Message);
var sent: Message;
begin
  sent := m;
  sent.redirected := false;
  if Destination(q, m) = q then
    Push(delivery[q], sent);
  else
    Push(egress[q], sent);
  endif;
end;

-- Requesters
-- Every requester sends with one epoch, the old one during a transition, to
-- its home under that epoch. Requesters move to the new hash together, once
-- both quads have completed.

ruleset l: Line do
  rule "requester sends"
    intake[HashHome(sending, l)].count < INTAKE_DEPTH
  ==>
  var m: Message;
  begin
    m.line := l;
    m.epoch := sending;
    m.redirected := false;
    Push(intake[HashHome(sending, l)], m);
  end;
end;

rule "requesters move to the new hash"
  forall q: Quad do !transition[q] & current[q] != sending end
==>
begin
  sending := 1 - sending;
end;

-- Sequencer
-- Firmware writes START into each quad on its own, once requesters use the
-- quad's current hash and no request of the new epoch bit is left in the chip.

ruleset q: Quad do
  rule "firmware writes START"
    !transition[q] & current[q] = sending & !ChipHolds(1 - current[q])
  ==>
  begin
    current[q] := 1 - current[q];
    transition[q] := true;
  end;

  rule "sequencer completes the transition"
    transition[q] & walked[q][current[q]] & walkState[q] = FREE
  ==>
  begin
    transition[q] := false;
  end;
end;

-- Grant stage of first arrivals
-- The redirected entries that hold the set when a request enters the grant
-- stage are older than it, and it waits for them. They are freed in order,
-- so a count is enough.

ruleset q: Quad do
  rule "intake to grant stage"
    intake[q].count > 0 & Empty(grant[q])
  ==>
  begin
    grant[q] := intake[q].entry[0];
    Pop(intake[q]);
    grantWaits[q] := RedirectEntries(q);
  end;

  rule "grant stage parks"
    !Empty(grant[q]) & WalkActive(q) & region[q].count < REGION
  ==>
  begin
    Push(region[q], grant[q]);
    undefine grant[q];
    grantWaits[q] := 0;
  end;

  rule "grant stage sends"
    !Empty(grant[q]) & walkState[q] = FREE & !TrackerHolds(q) & grantWaits[q] = 0 &
    CanSend(q, grant[q])
  ==>
  begin
    Send(q, grant[q]);
    undefine grant[q];
  end;
end;

-- Walker

ruleset q: Quad do
  rule "walker takes the set"
    transition[q] & walkState[q] = FREE & !walked[q][current[q]]
  ==>
  begin
    walkState[q] := CLEARING;
    walkWaits[q] := RedirectEntries(q);
  end;

  -- The rehome and its handshake with the cache slice are one step.
  rule "walker sends rehome"
    walkState[q] = CLEARING & !TrackerHolds(q) &
    walkWaits[q] = 0
  ==>
  begin
    walkState[q] := SENT;
    for l: Line do
      if HashHome(1 - current[q], l) = q & HashHome(current[q], l) != q then
        assert owner[l] = q "rehome finds its line elsewhere";
        owner[l] := MOVING;
      endif;
    end;
  end;

  rule "walker takes the completion"
    walkState[q] = SENT
  ==>
  begin
    for l: Line do
      if owner[l] = MOVING & HashHome(1 - current[q], l) = q then
        owner[l] := HashHome(current[q], l);
      endif;
    end;
    walked[q][current[q]] := true;
    walked[q][1 - current[q]] := false;
    walkState[q] := REPLAY;
    redirectSawWalk[q] := false;
  end;

  -- A replay waits for every redirected entry of its set, a superset of the
  -- entries that it would match on entering the grant stage. Redirected
  -- requests that come after the completion wait for no walk, so they drain.
  rule "walker replays a parked request"
    walkState[q] = REPLAY & region[q].count > 0 & !TrackerHolds(q) &
    RedirectEntries(q) = 0 & CanSend(q, region[q].entry[0])
  ==>
  begin
    Send(q, region[q].entry[0]);
    Pop(region[q]);
  end;

  rule "walker frees the walk ID"
    walkState[q] = REPLAY & region[q].count = 0
  ==>
  begin
    walkState[q] := FREE;
  end;
end;

-- Mesh
-- Everything that leaves by the egress FIFO is a redirected request for the
-- other quad. With one class it joins the first arrivals in their intake.

ruleset q: Quad do
  rule "mesh egress handshake"
    egress[q].count > 0 & mesh[Other(q)].count < MESH_DEPTH
  ==>
  var m: Message;
  begin
    m := egress[q].entry[0];
    m.redirected := true;
    Push(mesh[Other(q)], m);
    Pop(egress[q]);
  end;

  rule "mesh delivers"
    mesh[q].count > 0 &
    (ONE_CLASS ? intake[q].count < INTAKE_DEPTH : redirectIntake[q].count < REDIRECT_INTAKE_DEPTH)
  ==>
  begin
    if ONE_CLASS then
      Push(intake[q], mesh[q].entry[0]);
    else
      Push(redirectIntake[q], mesh[q].entry[0]);
    endif;
    Pop(mesh[q]);
  end;
end;

-- Redirected path
-- A request waits only for a walk whose tracker wait had ended when it took
-- its entry, until that walk's completion. A walk still in its tracker wait
-- waits for every redirected entry, those taken during the wait included.

ruleset q: Quad do
  rule "redirected intake to grant register"
    redirectIntake[q].count > 0 & Empty(redirectGrant[q]) & RedirectEntries(q) < REDIRECT_ENTRIES
  ==>
  begin
    redirectGrant[q] := redirectIntake[q].entry[0];
    Pop(redirectIntake[q]);
    redirectSawWalk[q] := walkState[q] = SENT;
    if walkState[q] = CLEARING then
      walkWaits[q] := walkWaits[q] + 1;
    endif;
  end;

  rule "redirected grant register to delivery"
    !Empty(redirectGrant[q]) &
    ClassCount(delivery[q], true) < DELIVERY_ROOM &
    !(!REDIRECT_SKIPS_WALK & redirectSawWalk[q] & walkState[q] = SENT) &
    !(REDIRECT_WAITS_ANY_WALK & WalkActive(q)) &
    !(REDIRECT_WAITS_TRACKER & TrackerHolds(q)) &
    !(REDIRECT_WAITS_REPLAY & walkState[q] = REPLAY)
  ==>
  begin
    Push(delivery[q], redirectGrant[q]);
    undefine redirectGrant[q];
    redirectSawWalk[q] := false;
  end;
end;

-- Cache slice

ruleset q: Quad do
  rule "cache slice takes a delivery"
    delivery[q].count > 0
  ==>
  begin
    assert owner[delivery[q].entry[0].line] = q "request delivered to a slice that does not own the line";
    if delivery[q].entry[0].redirected then
      if grantWaits[q] > 0 then grantWaits[q] := grantWaits[q] - 1; endif;
      if walkWaits[q] > 0 then walkWaits[q] := walkWaits[q] - 1; endif;
    endif;
    Pop(delivery[q]);
  end;
end;

-- Reset

startstate
begin
  sending := 0;
  for l: Line do
    owner[l] := HashHome(0, l);
  end;
  for q: Quad do
    current[q] := 0;
    transition[q] := false;
    intake[q].count := 0;
    undefine intake[q].entry;
    undefine grant[q];
    grantWaits[q] := 0;
    egress[q].count := 0;
    undefine egress[q].entry;
    region[q].count := 0;
    undefine region[q].entry;
    mesh[q].count := 0;
    undefine mesh[q].entry;
    redirectIntake[q].count := 0;
    undefine redirectIntake[q].entry;
    undefine redirectGrant[q];
    redirectSawWalk[q] := false;
    delivery[q].count := 0;
    undefine delivery[q].entry;
    walkState[q] := FREE;
    walkWaits[q] := 0;
    for e: Epoch do
      walked[q][e] := false;
    end;
  end;
end;

-- Properties

invariant "a slice never holds a redirected and an egress-bound request to one line in one epoch"
  ONE_CLASS | forall q: Quad do forall l: Line do forall e: Epoch do
    (Holds(redirectIntake[q], l, e) |
     (!Empty(redirectGrant[q]) & redirectGrant[q].line = l & redirectGrant[q].epoch = e) |
     (exists k: 0..QUEUE_DEPTH-1 do
        k < delivery[q].count & delivery[q].entry[k].redirected &
        delivery[q].entry[k].line = l & delivery[q].entry[k].epoch = e end))
    ->
    !(Holds(egress[q], l, e) |
      (Holds(region[q], l, e) & HashHome(current[q], l) != q) |
      (!Empty(grant[q]) & grant[q].line = l & grant[q].epoch = e & Destination(q, grant[q]) != q))
  end end end;

invariant "the map slot of the next transition is clean"
  forall q: Quad do !transition[q] -> !walked[q][1 - current[q]] end;

cover "both quads in transition with both replay regions full"
  transition[0] & transition[1] & region[0].count = REGION & region[1].count = REGION;

cover "both quads in transition with both egress FIFOs and mesh links full"
  transition[0] & transition[1] & egress[0].count = EGRESS_DEPTH & egress[1].count = EGRESS_DEPTH &
  mesh[0].count = MESH_DEPTH & mesh[1].count = MESH_DEPTH;

cover "walk waits for a first-arrival tracker entry"
  exists q: Quad do walkState[q] = CLEARING & TrackerHolds(q) end;

cover "walk waits for a redirected tracker entry"
  exists q: Quad do walkState[q] = CLEARING & walkWaits[q] > 0 end;

cover "redirected request waits for a walk"
  exists q: Quad do !Empty(redirectGrant[q]) & redirectSawWalk[q] & WalkActive(q) end;

liveness "epoch 0 is reached, idle and empty"
  sending = 0 & forall q: Quad do current[q] = 0 & !transition[q] & QuadEmpty(q) end;

liveness "epoch 1 is reached, idle and empty"
  sending = 1 & forall q: Quad do current[q] = 1 & !transition[q] & QuadEmpty(q) end;
