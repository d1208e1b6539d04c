Puno-HRE interface
==================

This document gives everything that can be seen at the ports of the quad and
of its partitions: the ports, the registers, the outcome wherever requests
can meet on one set, output or resource, and the behaviour of the resets. It
is written to verify from. How the design reaches it is in the Puno-HRE
specification.

Conventions
-----------

All ``core_clk`` links use valid/ready: a transfer happens at a rising clock
edge at which both ``valid`` and ``ready`` are high. A valid, once raised,
stays high with its data unchanged until the transfer. Every ``ready`` of
the quad comes straight from a register (qualified by the domain's
registered reset), so it never depends on the same cycle's ``valid``.

Links between partitions inside the quad use credits instead (see the
specification, section Flow control): ``valid`` is a one-cycle pulse that the
receiver must take, and ``credit`` is a one-cycle pulse per freed entry.

Top-level ports (``hre_top``)
-----------------------------

Slice *i* is ``u_slice<i>``, 0 to 3 from west to east; mesh port *k* lies
below slice *k*.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==================================================
Port             Dir  Width  Description
===============  ===  =====  ==================================================
``core_clk``     in   1      850 MHz, enters at the southwest corner
``ring_clk``     in   1      100 MHz, asynchronous to ``core_clk``
``core_rst_n``   in   1      core domain reset, asserted low, asynchronous
``ring_rst_n``   in   1      ring domain reset, asserted low, asynchronous
``scan_en``      in   1      scan shift enable
``test_mode``    in   1      test mode (clock gates open, scan), held low in
                             function; with ``test_mode`` or ``scan_en`` high
                             only scan shift and capture are defined
``scan_in``      in   23     scan chain inputs
``scan_out``     out  23     scan chain outputs
===============  ===  =====  ==================================================

Scan chains 0 to 15 are the slices' (``4i`` to ``4i+3`` for slice *i*),
16 to 19 the redirect's, 20 and 21 the top's ``core_clk`` chains and 22 the
top's ``ring_clk`` chain.

Slice tag interface, north edge, ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each slice *i* (0 to 3) and delivery lane *l* (0 or 1):

==========================  ===  =====  =============================================
Port                        Dir  Width  Description
==========================  ===  =====  =============================================
``tag<i>_req_valid``        in   1      request from cache slice *i* (intake port 0)
``tag<i>_req_ready``        out  1
``tag<i>_req_header``       in   64     request header
``tag<i>_dlv<l>_valid``     out  1      delivery lane *l* to cache slice *i*
``tag<i>_dlv<l>_ready``     in   1
``tag<i>_dlv<l>_header``    out  64
``tag<i>_rehome_valid``     out  1      rehome command
``tag<i>_rehome_ready``     in   1
``tag<i>_rehome_set``       out  12     set index
``tag<i>_rehome_id``        out  3      walk ID
``tag<i>_done_valid``       in   1      rehome completion
``tag<i>_done_ready``       out  1
``tag<i>_done_id``          in   3      walk ID of the completed command
==========================  ===  =====  =============================================

Mesh ingress and egress, south edge, ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each mesh port *k* (0 to 3):

============================  ===  =====  =============================================
Port                          Dir  Width  Description
============================  ===  =====  =============================================
``mesh_in<k>_valid``          in   1      request for local slice *k* (intake port 1,
                                          first-arrival class)
``mesh_in<k>_ready``          out  1
``mesh_in<k>_header``         in   64
``mesh_redirect<k>_valid``    in   1      request redirected here by another quad, for
                                          local slice *k* (redirected class)
``mesh_redirect<k>_ready``    out  1
``mesh_redirect<k>_header``   in   64
``mesh_out<k>_valid``         out  1      request leaving the quad (redirected class)
``mesh_out<k>_ready``         in   1
``mesh_out<k>_header``        out  64
``mesh_out<k>_home``          out  7      the request's home slice in the chip
============================  ===  =====  =============================================

Each link has its own ``valid``/``ready`` pair with a registered ``ready``, and
the ``mesh*`` budgets apply to all of them. Every request that leaves by
``mesh_out<k>`` is a redirected request: the chip's mesh must deliver it on
``mesh_redirect<h[1:0]>`` of the quad ``h[6:2]``, where *h* is
``mesh_out<k>_home``, and never on a ``mesh_in`` port. First arrivals come only
on ``mesh_in<k>``. All mesh outputs are driven from flops.

Register ring, ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==================================
Port                 Dir  Width  Description
===================  ===  =====  ==================================
``ring_in_valid``    in   1      west edge
``ring_in_ready``    out  1
``ring_in_flit``     in   64
``ring_out_valid``   out  1      east edge
``ring_out_ready``   in   1
``ring_out_flit``    out  64
===================  ===  =====  ==================================

Ring flits
^^^^^^^^^^

=======  ==========================================================
Bits     Field
=======  ==========================================================
63       kind: 0 request, 1 response
62       write (requests); echoed in the response
61:57    hops: a request is for the quad that receives it with hops
         equal to zero; any other quad forwards it with hops minus one
56:48    reserved, zero
47:32    register address; bits 43:40 (address 11:8) are the unit,
         bits 39:32 (address 7:0) the register
31:0     write data in a request, read data in a response (zero for
         a write)
=======  ==========================================================

A quad forwards responses, and requests that are not its own, unchanged
(requests with hops decremented). For its own request it sends one response
flit on ``ring_out`` with kind 1, the same write bit, hops zero, the same
address and the read data. An access to an address that holds no register
reads zero and writes nothing. The node handles one access at a time;
``ring_in_ready`` is low while it waits for the core side or for
``ring_out``. Flits leave in the order they arrived.

Registers
---------

Addresses are word addresses. Unit 0 to 3 is slice 0 to 3, unit 4 the
redirect and unit 5 the top. Bits not listed read zero and ignore writes.

Slice (unit 0 to 3)
~~~~~~~~~~~~~~~~~~~

=========  ============  =====  ==========================================================
Address    Name          Acc.   Fields
=========  ============  =====  ==========================================================
0x00       ``CTRL``      RW     bit 0 ``ENABLE``: intake ports may accept requests.
                                Clearing it closes the slice's intake ports;
                                requests already taken by ``tag<i>_req`` are
                                delivered, those taken by ``mesh_in<i>`` and
                                ``mesh_redirect<i>``, up to six from each, stay in
                                the quad until ``ENABLE`` is set again;
                                bit 1 ``SKIP_SAME_HOME``: stored and read back, no
                                effect in the base revision; in the ECO revision
                                same-home requests skip, and a write that would
                                change the bit during a transition is refused
                                (section Same-home skip, ECO revision)
0x01       ``HOME_ID``   RW     bits 6:0: this slice's home (quad in 6:2, slice in 1:0)
0x02       ``STATUS``    R/W1C  bit 0 map clear busy (R); bit 1 walk busy (R); bit 2 epoch
                                of the last finished walk (R); bit 3 ``DONE_ERR``
                                (sticky, write 1 to clear)
0x10+2b    ``HASH0_LO``  RW     matrix 0, row *b* (0 to 6), line address bits 31:0
0x11+2b    ``HASH0_HI``  RW     matrix 0, row *b*, bits 7:0 = line address bits 39:32
0x20+2b    ``HASH1_LO``  RW     matrix 1, row *b*, line address bits 31:0
0x21+2b    ``HASH1_HI``  RW     matrix 1, row *b*, bits 7:0 = line address bits 39:32
0x30       ``ROUTE_LO``  RW     route table, 2 bits per quad: bits 2q+1:2q for quad q, 0-15
0x31       ``ROUTE_HI``  RW     the same for quads 16 to 31
=========  ============  =====  ==========================================================

All slice registers reset to zero. A matrix or the route table may be written
at any time; a request that is in the quad while it changes may be hashed
with either value. Firmware loads the next epoch's matrix before ``START``.

Redirect (unit 4)
~~~~~~~~~~~~~~~~~

=========  ============  ====  ======================================================
Address    Name          Acc.  Fields
=========  ============  ====  ======================================================
0x00       ``DRAIN``     R     bits 7:0 requests of epoch bit 0 between B and their
                               retire; bits 15:8 the same for epoch bit 1
=========  ============  ====  ======================================================

Top (unit 5)
~~~~~~~~~~~~

=========  ==============  ===============  ==============================================
Address    Name            Acc.             Fields
=========  ==============  ===============  ==============================================
0x00       ``SEQ_CTRL``    W (reads zero)   bit 0 ``START``: start a transition into the
                                            other epoch
0x01       ``SEQ_STATUS``  R/W1C            bit 0 transition active (R); bit 1 current
                                            epoch (R); bit 2 ``START_ERR`` (sticky, write
                                            1 to clear); bit 3 ``COMPLETE``: the last
                                            transition has ended (R, cleared by the next
                                            accepted ``START``)
=========  ==============  ===============  ==============================================

After reset the current epoch is 0, no transition runs and ``COMPLETE`` is 0.

Request outcomes
----------------

Destinations
~~~~~~~~~~~~

The routing decision is the specification's (section Routing decision). At
the ports it reads as follows, for a request entering at slice *i* (by
``tag<i>_req`` or ``mesh_in<i>``), with this quad *Q* = ``HOME_ID[6:2]`` of
that slice:

* The destination home *h* is ``h_own`` for a request delivered at its old
  home, else ``h_cur``, as the routing decision gives.
* If ``h[6:2]`` = *Q*, the request leaves at ``tag<h[1:0]>_dlv<l>``, where *l*
  is 0 for a request from ``tag<i>_req`` and 1 for one from ``mesh_in<i>`` or
  a replay.
* Otherwise it leaves at ``mesh_out<k>`` with ``home`` = *h*, where *k* is the
  route table entry of quad ``h[6:2]`` in slice *i*.
* The header leaves unchanged.

A request that enters by ``mesh_redirect<i>`` leaves at ``tag<i>_dlv1``, with
its header unchanged, whatever the hash gives for it, as described in
section Walk and rehome below. ``mesh_redirect<i>_ready`` follows the slice's
intake: it is low after reset until ``ENABLE`` is set and the map is clear.

Every request that enters leaves exactly once, unless a reset erases it.

Order
~~~~~

* Two requests to the same set that enter the same slice leave in the order
  in which that slice granted them, at whatever ports they leave. Requests of
  one intake port are granted in arrival order unless they wait behind a
  set: a request to a free set may pass an earlier request of the same port
  to a busy set only by being on the other port.
* A first arrival or replay never passes an earlier request to its set that
  is parked or waiting in its slice.
* Requests to different sets, and requests from different slices, have no
  order between them.
* The order of requests from the two intake ports of one slice to the same
  set in the same cycle is free (the tie rule is in the specification).
* Redirected requests of one ``mesh_redirect<i>`` port leave in arrival order.
  They never wait for a first arrival, so a redirected request may pass an
  earlier first arrival to its set, including one that waits for
  ``mesh_out``.
* A first arrival or replay never passes an earlier redirected request to its
  set in the same slice: it waits in the grant stage until that request has
  had its output handshake. "Earlier" means that the redirected request
  reached the redirected grant register before the first arrival reached the
  grant stage; in the same cycle the first arrival is the older.
* A rehome command for a set waits until every redirected request to the set
  that reached the redirected grant register before it has had its output
  handshake.
* At ``tag<i>_dlv1``, a redirected request and a request from the crossbar
  that are written into the delivery FIFO in the same cycle leave with the
  crossbar's request first. Otherwise they leave in the order they were
  written, and a redirected request may overtake a crossbar request to its
  set, which can only be to another line or a straggler of the same line
  (see the specification, section Order between the classes).

Resources where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever requests, or requests and the walker,
meet on one resource. Where it says that the order is free, the bench must
accept any order, and the order rules above still hold between requests to
one set.

=================================  =============================================
Resource                           Outcome
=================================  =============================================
a redirect output (delivery lane   round robin over the eight input lanes with a
or mesh egress port)               request for it; the lane served first after
                                   reset is free
map bank, during a transition      the rule below
lane 1 of a slice                  intake port 1 and the replay take turns;
                                   which goes first is free
replay store, parks from both      port 0's request parks first, then port 1's,
ports in one cycle                 and they replay in that order
replay store, a park and a         free; a region takes parks only before the
replay in one cycle                completion of its walk and is replayed only
                                   after it, so the two never share a set
tracker half of a lane full        the lane's requests wait in the grant stage
                                   until an entry is freed
replay region full                 the request waits in the grant stage until
                                   its set is replayed
redirected tracker entries of a    the next redirected request waits until the
slice, all four held               oldest entry is freed, one cycle after that
                                   request's output handshake
delivery FIFO of ``tag<i>_dlv1``,  the crossbar's request leaves first (Order
written from the crossbar and      above); the FIFO keeps two entries for
``mesh_redirect<i>`` in one cycle  redirected requests, so neither class waits
                                   for the other's room
=================================  =============================================

Map bank
^^^^^^^^

The map is read only during a transition. Each bank has three requesters:
intake port 0, intake port 1 and the walker of its slice. A request asks for
the bank of its set's parity (set bit 0) in the cycle in which it moves from
intake towards the grant stage. The walker asks for the bank of a completed
set twice, once to read the set's word and once to write it back.
Redirected requests do not read the map. In every cycle each bank is given
as follows.

1. The walker takes the bank if it asks for it and either no port asks for
   it, or the walker has been refused in each of the last 15 cycles.
2. Otherwise a port that asks alone takes the bank. When both ports ask, the
   one whose turn it is takes it. Each bank keeps its own turn, which is port
   0's after a core reset and passes to the other port only in a cycle in
   which both ports asked and one of them took the bank. A cycle that the
   walker takes leaves the turn where it was.
3. A port that is refused keeps its request in intake and asks again in the
   next cycle.

So a walker that asks for a bank that a port wants in every cycle takes it in
the 16th cycle, and the port keeps the bank for 15 cycles after the walker
starts to ask. The walker registers the completion before its
read-modify-write asks for the bank, so it asks at the earliest in the second
cycle after the ``tag<i>_done`` handshake and, against such a port, takes
the bank in the 17th cycle after it. With every ``ready`` high and nothing else in the quad,
the port's requests therefore leave in every cycle up to 21 cycles after the
done, and the cycle that the walker takes shows 22 cycles after the done as a
cycle in which none leaves.

Walk and rehome
~~~~~~~~~~~~~~~

During a transition each slice sends one rehome command per set, 4,096 in
set order, with at most 8 whose completion has not arrived. A rehome command
for set *s* is sent only when every request to *s* granted earlier by the
slice has had its output handshake, and every redirected request to *s*
that reached the redirected grant register before then has had its output
handshake too. Between the command and its completion, every first arrival
to *s* that reaches the slice parks; after the completion, the parked
requests leave in park order towards ``h_cur``, and later first arrivals to
*s* follow them. A redirected request to *s* leaves either before the
command or after the completion, never between the two, and it does not
wait for the parked requests.

Latency
~~~~~~~

Without contention (no set conflict, every ready high, free credits), a
request takes 6 cycles from ``tag<i>_req`` to its output handshake, 7
from ``mesh_in<k>`` and 4 from ``mesh_redirect<k>``, counted between the
clock edges of the two handshakes.

Same-home skip (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision adds the late change of the specification (section Late
change: same-home skip). With ``CTRL.SKIP_SAME_HOME`` clear, every port of
that revision behaves as in the base revision.

* A request skips when it enters slice *i* by ``tag<i>_req`` or
  ``mesh_in<i>``, ``SKIP_SAME_HOME`` of slice *i* is set, and its line
  address hashes to ``HOME_ID`` of slice *i* under both matrices. Its epoch
  bit, the current epoch and whether a transition runs do not matter. It
  leaves at ``tag<i>_dlv<l>``, where *l* is its intake port, with its header
  unchanged.
* A skipping request is never parked. It may leave between the rehome
  command for its set and the completion, and before the parked requests to
  its set. The rehome command for a set still waits for every request to the
  set granted earlier, skipping ones included.
* Two requests to one line that enter one slice leave in the order in which
  the slice granted them. A skipping request may pass an earlier request to
  its set of its own intake port, or for port 1 a replay, only when that
  request leaves at another output. Against requests of the other port and
  against earlier redirected requests to its set, the rules of section Order
  hold unchanged, and requests that do not skip keep every rule of that
  section, with skipping requests counted like any other.
* A ``CTRL`` write whose bit 1 differs from the stored bit is refused while
  a transition runs, from the accepted ``START`` until ``SEQ_STATUS`` shows
  it over, and while ``STATUS`` bit 1 (walk busy) of the slice is set. A
  refused write changes neither bit of ``CTRL`` and sets ``SKIP_ERR``,
  bit 4 of ``STATUS`` (sticky, write 1 to clear; it reads zero in the base
  revision). Its ring response is the usual write response. A ``CTRL`` write
  with bit 1 equal to the stored bit is performed at any time.
* A core reset clears ``SKIP_SAME_HOME`` and ``SKIP_ERR``; a ring reset
  alone keeps them.
* The latency without contention is that of section Latency.

Resets
------

=========================  =======================================================
Case                       Behaviour
=========================  =======================================================
``core_rst_n`` asserted    five ``core_clk`` edges later every core flop is reset,
                           and from that edge every ``core_clk`` port's ``ready``
                           and ``valid`` is low; requests inside the quad are lost
``core_rst_n`` released    five ``core_clk`` edges later the core logic runs; the
                           map is cleared for 256 cycles; the intake ports stay
                           not ready until ``CTRL.ENABLE`` is written
``ring_rst_n`` asserted    two ``ring_clk`` edges later the ring node is reset and
                           ``ring_in_ready`` and ``ring_out_valid`` are low; an
                           access being crossed is performed once or not at all
``ring_rst_n`` released    two ``ring_clk`` edges later the ring node runs
core reset alone           the ring keeps its flits; an access waiting for the
                           core is performed after the core reset ends (a
                           ``START`` is then refused with ``START_ERR``, see the
                           specification, section Epochs and transitions), and
                           one whose read data the core had captured completes
                           with that data and is not performed again
ring reset alone           the core keeps running traffic; registers keep their
                           values
both together              both domains start clean
=========================  =======================================================

Minimum lengths: ``core_rst_n`` 4 ``core_clk`` cycles, ``ring_rst_n`` 3
``ring_clk`` cycles. After a core reset, all core registers are zero, so
firmware writes ``HOME_ID``, the matrices, the route table and then
``CTRL.ENABLE`` in each slice.

Partition ports
---------------

``TRACKER_ENTRIES`` is written *N* below; index fields are 6 bits.

hre_slice
~~~~~~~~~

=============================  ===  =====  =================================================
Port                           Dir  Width  Description
=============================  ===  =====  =================================================
``core_clk``                   in   1
``core_rst_n``                 in   1      synchronous, from the top's distribution register
``scan_en``, ``test_mode``     in   1
``scan_in``, ``scan_out``      in,  4      four chains
                               out
``tag_req_*``                  \    \      as ``tag<i>_req_*`` at the top
``tag_dlv<l>_*``               \    \      as ``tag<i>_dlv<l>_*``
``tag_rehome_*``               \    \      as ``tag<i>_rehome_*``
``tag_done_*``                 \    \      as ``tag<i>_done_*``
``mesh_valid``                 in   1      flit from P (credit link, 4 entries)
``mesh_header``                in   64
``mesh_credit``                out  1
``mesh_redirect_valid``        in   1      redirected flit from PR (credit link, 4)
``mesh_redirect_header``       in   64
``mesh_redirect_credit``       out  1
``xbr_lane<l>_valid``          out  1      lane *l* to the redirect (credit link, 3)
``xbr_lane<l>_header``         out  64
``xbr_lane<l>_dest``           out  4      redirect output: ``2j+l`` for lane *l* of
                                           slice *j*, ``8+k`` for mesh port *k*
``xbr_lane<l>_home``           out  7      destination home
``xbr_lane<l>_idx``            out  6      tracker index
``xbr_lane<l>_credit``         in   1
``xbr_dlv<l>_valid``           in   1      into delivery FIFO *l* (credit link, 4)
``xbr_dlv<l>_header``          in   64
``xbr_dlv<l>_src``             in   2      source slice
``xbr_dlv<l>_idx``             in   6      tracker index in the source slice
``xbr_dlv<l>_credit``          out  1
``xbr_ret<l>_valid``           out  1      retire event of a ``tag_dlv<l>`` handshake
``xbr_ret<l>_src``             out  2
``xbr_ret<l>_idx``             out  6
``xbr_ret<l>_epoch``           out  1
``xbr_free``                   in   N      entries to free (one-cycle mask)
``cfg_valid``                  in   1      configuration access
``cfg_write``                  in   1
``cfg_addr``                   in   8
``cfg_wdata``                  in   32
``cfg_rvalid``                 out  1      two cycles after ``cfg_valid``, for writes too
``cfg_rdata``                  out  32
``cfg_epoch``                  in   1      current epoch
``cfg_transition``             in   1      transition active
``cfg_walk_idle``              out  1      no walk in progress, replay store empty
``cfg_walk_epoch``             out  1      epoch of the last finished walk
``cfg_pending_zero``           out  2      bit *e*: no request of epoch bit *e* between
                                           intake and S, parked ones included, and
                                           no redirected one before its handshake
``cfg_intake_open``            out  1      the intake ports accept requests (``ENABLE``
                                           set and map clear done); the top's P follows it
=============================  ===  =====  =================================================

hre_redirect
~~~~~~~~~~~~

===============================  ===  =====  =================================================
Port                             Dir  Width  Description
===============================  ===  =====  =================================================
``core_clk``, ``core_rst_n``,    in   1      as for the slice
``scan_en``, ``test_mode``
``scan_in``, ``scan_out``        in,  4
                                 out
``slc<i>_lane<l>_*``             in          from ``xbr_lane<l>_*`` of slice *i*
                                             (``valid``, ``header``, ``dest``, ``home``,
                                             ``idx``); ``credit`` out
``slc<i>_dlv<l>_*``              out         to ``xbr_dlv<l>_*`` of slice *i* (``valid``,
                                             ``header``, ``src``, ``idx``); ``credit`` in
``slc<i>_ret<l>_*``              in          from ``xbr_ret<l>_*`` of slice *i*
``slc<i>_free``                  out  N      to ``xbr_free`` of slice *i*
``egr<k>_valid``                 out  1      to mesh egress FIFO *k* (credit link, 4)
``egr<k>_header``                out  64
``egr<k>_home``                  out  7
``egr<k>_src``                   out  2
``egr<k>_idx``                   out  6
``egr<k>_credit``                in   1
``egr<k>_ret_valid``             in   1      retire event of a ``mesh_out<k>`` handshake
``egr<k>_ret_src``               in   2
``egr<k>_ret_idx``               in   6
``egr<k>_ret_epoch``             in   1
``cfg_valid`` to ``cfg_rdata``               as for the slice
``cfg_drain_zero``               out  2      bit *e*: drain count of epoch bit *e* is zero
===============================  ===  =====  =================================================
