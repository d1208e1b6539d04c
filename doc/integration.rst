Puno-HRE integration notes
==========================

These notes are for the chip team that places 32 Puno-HRE quads and writes
their firmware. Ports and registers are in the Puno-HRE interface, and the
reasons behind the rules below in the Puno-HRE specification.

Placement and clocks
--------------------

The quad is a hard macro of 434.59 x 152.01 um (the outline of the
layout described in the README). Its tag ports lie on the north edge above each slice and must face
the cache slices, its mesh ports on the south edge under slice *k* (the
``mesh_in<k>`` and ``mesh_redirect<k>`` ports in the west 60% of the
slice's width, the ``mesh_out<k>`` ports in the east 40%), the
ring input on the west edge and the ring output on the east edge.
``core_clk`` enters at the southwest corner. The quad's ``core_clk``
insertion delay is balanced to at most 595 ps so that it can be matched to
the cache slices' clock. ``ring_clk`` is asynchronous to ``core_clk`` and
used only in the top's ring node.

Port timing is budgeted against the mean clock arrival at the quad's port
registers: 420 ps of input and output delay on the tag ports, 590 ps on the
mesh ports and 4.0 ns on the ring ports, each with a ``BUFx2`` driver and
4 fF of load.

Power
-----

The quad takes chip power on M8 and M9. Its drop analysis assumes a bump
array with VDD and VSS bumps alternating, 50 um apart per rail, modelled
across their pads. The 3% static drop is shared as 2.4% for the top and
0.6% for each partition.

Bring-up
--------

After power-up both resets are asserted for at least their minimum length
(``core_rst_n`` 4 ``core_clk`` cycles, ``ring_rst_n`` 3 ``ring_clk``
cycles). Firmware then configures each slice over the ring:

1. ``HOME_ID`` (this quad's number in bits 6:2, the slice in bits 1:0);
2. the hash matrix of epoch 0 (``HASH0_LO`` and ``HASH0_HI`` for rows 0 to
   6);
3. the route table (``ROUTE_LO``, ``ROUTE_HI``);
4. ``CTRL.ENABLE``.

The intake ports open once ``ENABLE`` is set and the 256-cycle map clear
after the core reset has finished.

Epoch transition
----------------

1. Load the next epoch's matrix into every slice of every quad (``HASH1``
   when moving from epoch 0 to epoch 1).
2. Make sure that no quad and no mesh link still holds a request with the
   next epoch's bit. The quad checks only its own requests, and refuses
   ``START`` (``START_ERR``) while it holds one.
3. Write ``SEQ_CTRL.START`` in every quad.
4. Wait until every quad reads ``SEQ_STATUS.COMPLETE``. Requesters keep
   sending with the old epoch meanwhile; the transition completes under
   continuous traffic.
5. Move the requesters to the new hash and epoch bit.

A quad in transition reports its progress in each slice's ``STATUS``.

Mesh message classes
--------------------

The quad's mesh ports carry two message classes on separate links, each a
``valid``/``ready`` pair with a registered ``ready``:

================  =====================  =====================================
Class             Into the quad          Out of the quad
================  =====================  =====================================
first arrival     ``mesh_in<k>``         never
redirected        ``mesh_redirect<k>``   every request on ``mesh_out<k>``
================  =====================  =====================================

The chip's mesh must deliver every flit from ``mesh_out<k>`` on
``mesh_redirect<h[1:0]>`` of quad ``h[6:2]``, where *h* is
``mesh_out<k>_home``, and must carry the two classes in separate buffers and
virtual channels all the way, so that a redirected flit never waits behind a
first arrival. Requesters send only first arrivals, on ``mesh_in``. Within
each class the mesh must keep the order of flits between one pair of ports.
With these rules two quads that redirect to each other always drain (the
two-quad bench and message model show it).

Revisions
---------

The quad is delivered in two revisions with the same ports, pins, outline,
clock tree and placement:

========  ===================================================================
Revision  What it is
========  ===================================================================
base      the frozen RTL and its layout; ``CTRL`` bit 1 is a stored spare
ECO       the base layout with the same-home skip (Puno-HRE specification,
          section Late change: same-home skip) added to each slice by an
          ECO on the routed slice; the redirect partition is the base's
========  ===================================================================

With ``CTRL.SKIP_SAME_HOME`` clear, the ECO revision behaves at every port
exactly as the base revision, so firmware that never sets the bit runs on
either. The choice between the two waits for the coherence team's ordering
review of the skip: the specification section named above states which
requests skip and which order they give up (per line instead of per set,
within the cases listed there). Take the ECO revision only once that review
accepts the order rule; otherwise take the base.

Configuration of the skip (ECO revision only):

* ``CTRL.SKIP_SAME_HOME`` (bit 1) of each slice enables the skip for first
  arrivals at that slice whose home is the slice under both epochs'
  matrices. Set it during bring-up, after ``HOME_ID`` and the matrices and
  before or with ``CTRL.ENABLE``, or later while no transition runs.
* A ``CTRL`` write that would change the bit is refused from the accepted
  ``START`` until ``SEQ_STATUS`` reports the transition over; it changes
  nothing in ``CTRL`` and sets the sticky ``STATUS.SKIP_ERR`` (bit 4),
  cleared by writing 1 to it. Firmware that changes the bit should read
  ``STATUS`` afterwards.
* A core reset clears the bit and ``SKIP_ERR``; a ring reset alone keeps
  them.
* Rewriting ``HOME_ID`` or the current epoch's matrix under traffic can
  change a line's class between two of its requests, and their order is
  then free. Write them only while the quad is idle.

Views
-----

``make handoff`` builds the views of both revisions from the layout
databases (they are not kept in the repository): for the base revision in
``build/handoff/<level>/`` and for the ECO revision in
``build/handoff/eco/<level>/``, for ``hre_slice``, ``hre_redirect`` and
``hre_top``. Each holds the GDS, the abstract LEF, Liberty at the slow,
typical and fast corners (each written in a session of its own), the final
netlist, SPEF at SS, TT and FF, and the SDC of both modes (``func`` and
``shift``) with their common part. The quad is integrated from the
``hre_top`` views; the partition views are for flat timing and debug.

Known limits
------------

A redirected old-epoch straggler can reach its new home after a
current-epoch request to the same line that its requester sent later; the
quad cannot see that order, so requesters should not reuse a line across the
move to the new hash before their earlier requests have been answered.

Open items
----------

* Release 1.0 is the build of a clean checkout of 8d2939b: one
  uninterrupted ``make signoff`` signed off every level of both revisions,
  the project's own checks passed (flat timing at SS and FF, flat clock
  insertion and skew, scan shift, four-state reset, SLVT share,
  utilization), and ``signoff run --release`` passed on all five configurations in that build. The views of both
  revisions come from that build (runs/clean_build_8d2939b.rst).
* The ECO revision waits for the coherence team's ordering review of the
  skip (see Revisions).
* The quad's setup margin at SS on the ``mesh_out<k>_ready`` inputs is
  the thinnest of the top: +10.6 ps at sign-off in the build of 8d2939b
  (flat +14.4 ps), after the top's ECO sized the drivers of the egress
  FIFOs' clock-gate enables; -4.5 ps before it in the build of c8c14be.
  The chip's mesh should leave the ready inputs their full budget (590 ps
  of the 1,176 ps cycle, as constrained).
* The two-quad bench runs on both revisions. On the ECO revision with the
  bit set, the dones are slowed to 40 to 400 cycles and a quarter of the
  requests are aimed at same-home lines of the sets around each walker, so
  that about 107,000 same-home requests a run leave during walks of their
  sets. The order between the two ports of a slice is not checked there.
