RTL changes after the first layouts
===================================

Every RTL change made after the levels were first placed is listed here with
the report line that called for it. Each one was run through the bench
(every run of its time against the reference model) and the top's coverage
and mutants before it landed.

Configuration crossing at power-up
----------------------------------

The four-state reset simulation (``scripts/checks/xprop_sim.py``, Icarus on
the synthesized netlists with the kit's cell functions, both resets asserted
together for their minimum lengths) passed the slice and the redirect and
failed the top:

::

    xprop_sim hre_top: FAIL, 12 of 30 control outputs unknown after reset

``tag0..3_rehome_valid`` were unknown from the first sample, ``tag0..3_req_ready``
from cycle 262 and ``mesh_in0..3_ready`` from cycle 263. Tracing back led to
the ring side's request flop in the configuration crossing. Only the ring
reset clears it, and it does so two ``ring_clk`` edges after the port falls,
about 20 ns, while the core side left its 4-cycle reset after about 5 ns.
The core side synchronized the unknown request and issued an access with the
unreset held address and data, which set the sequencer and every slice's
``CTRL`` and ``HOME_ID`` unknown. The map clear then ended with
``cfg_intake_open`` unknown, hence the readies. In silicon a power-up value
of 1 in that flop gives one spurious access to a random register, against
the specification's rule that both domains start clean when both resets are
asserted together.

The core side now counts a request only while ``ring_rst_n``, synchronized
into ``core_clk``, is released (``u_ring_up_sync`` in ``hre_cfg_crossing``).
The specification's configuration crossing section states the rule.

=====================================  ==============================  ==========================
Check                                  Before                          After
=====================================  ==============================  ==========================
xprop_sim, hre_top synthesized         FAIL, 12 of 30 unknown          PASS, 30 known to cycle 400
bench, 11 runs                         pass                            pass (8.000 req/cycle, latency 7)
top coverage                           pass                            pass, 3 of 3
top mutants                            27 of 30, 18 of 20 control      27 of 30, 18 of 20 control
=====================================  ==============================  ==========================

The bench did not see the hazard. Its reset runs start from a random state,
but a spurious access changes a register only when its random held address
falls on one, so the gate-level four-state run is the test that covers it.
The first figures of the check's run on the old netlist come from a run
whose log was not kept; the line above and the cycles are as it printed
them.

Retire hub: each event's index decoded once
-------------------------------------------

The redirect's detailed routing converged slowly in the rebuild for
release 1.1 (hold margin 16 ps, egress pins in lane order): after twelve
passes 525 violations were left. All 793 left after the ninth pass
(report ``route_drc.rpt-8.rpt``, scripts/drc_summary.py) lay in x = 70 to
110 um, and 24 of the 25 nets that they named most often were nets of the
retire hub, ``u_retire_hub`` (the other was VSS). The hub matched every retire event
against every tracker entry of every slice with a six-bit comparison
(``event_idx == entry``) and a source comparison, so each entry's cone took
the event's index bits straight from nets that fed every entry: the
synthesized hub had 2,275 cells, 274 BUFx2 among them, 452 AO32 and 212
AO33 with five and six inputs, and select nets of 28 to 34 loads spread
over 23 by 14 um.

The hub now decodes each event's index once (``rtl/hre_retire_hub.v``): the
upper three bits with the event's valid and source select one group of
eight entries of one slice (``group_hit``), the lower three bits one entry
within every group (``low_hit``), and each entry ORs a two-input term per
event. The function is the same, and ``make hub-equiv``
(scripts/checks/hub_equiv.sh) proves it by temporal induction against the
direct form of the rule (tests/cases/checks/retire_hub_direct.v, the hub as
it was) at 34 entries a slice; its bad input, an entry matched against the
index one above its own (tests/cases/checks/retire_hub_bad.v), fails it.
Synthesized, the hub has 2,071 cells (125 BUFx2, 318 AO32, 20 AO33) and
242.7 um2 against 255.3, and the redirect 13,266 cells against 13,470.

=====================================  ==============================  ==========================
Check                                  Before                          After
=====================================  ==============================  ==========================
make hub-equiv                         (no check)                      PASS at 34 entries; its bad
                                                                       input fails
bench, 11 runs                         pass                            pass (8.000 req/cycle,
                                                                       latency 7)
top coverage                           pass, 3 of 3                    pass, 3 of 3
top mutants (default draw)             28 of 30, 18 of 20 control      28 of 30, 18 of 20 control,
                                                                       the same four survivors
=====================================  ==============================  ==========================

The bench, coverage and mutant figures are from ``signoff run
signoff/hre_top.toml --only design,bench,coverage,mutants`` on the changed
RTL, and the redirect's bench from its own ``--only design,bench`` run.
What the change gave the redirect's routing is in the run record
(runs/egress_by_lane.rst, The redirect's detailed routing).

Configuration crossing after a core reset alone
-----------------------------------------------

A simulation that swept a core reset over every phase of a ring read, at
every length from 4 to 12 cycles, showed the core side of the configuration
crossing performing a finished read a second time and writing
``held_rdata`` while the ring node loaded it into the response flit. The
second capture came 28 ps before the loading ``ring_clk`` edge in one case
and 0.9 to 1.9 ns before it in others. In silicon the flit could then carry
a mix of the value before the reset and zero, or a metastable bit.

The core reset cleared ``ack``, ``busy`` and the request synchronizer
``u_req_sync``. When ``core_rst_n`` fell just after the ring side's
acknowledge synchronizer had sampled ``ack`` high, the ring side finished
the access on that acknowledge and loaded the flit two ``ring_clk`` edges
later. Meanwhile the core side came out of a short reset with ``req`` still
high and issued the read again, capturing the reset value. This is the
hazard of review case R9 by another path, and it also made the crossing
entry of the top's sign-off configurations ("read by the ring node only with
the synchronized acknowledge") untrue.

In commit d1be993 the core side's request synchronizer and acknowledge left
the core reset, so an acknowledge that the ring side may have seen stays
high until the request falls. A read already captured is then not performed
again, and one not yet captured is performed once after the reset. The
reference model now expects a read caught by a core reset to answer with
the register's value before the reset or zero, where it used to take any
value (3565e17).

The new bench run ``crossing_reset`` (4e6ed4b, described in the
verification plan, section Runs) checks the result at the ports. A zero
answer means the read was performed after the reset, and it may not leave
before the fourth ``ring_clk`` edge after the core logic runs again. On the
RTL before the change (the old ``rtl/hre_cfg_crossing.v`` put back in the
tree for one build) it fails 36 of its 405 reads, at reset lengths of 4 to
11 cycles, and the other 11 runs pass:

::

    BENCH ERROR cycle 9240 (10867000): read of bca2e7f1 with a core reset of 4 cycles from 11 cycles after ring_in answered zero 3 ring_clk edges after the core logic ran again, fewer than 4
    BENCH ERROR cycle 9955 (11708000): read of 42500d57 with a core reset of 4 cycles from 17 cycles after ring_in answered zero 2 ring_clk edges after the core logic ran again, fewer than 4
    BENCH ERROR cycle 49011 (57638000): read of 5b9d3b5b with a core reset of 11 cycles from 11 cycles after ring_in answered zero 2 ring_clk edges after the core logic ran again, fewer than 4
    BENCH FAIL: 36 bench errors, 0 model errors

The bench does not reach inside ``dut``, so we checked the port rule
against the crossing itself once, with a probe of ``u_crossing`` in a local
copy of the bench that was not kept. On the old RTL the probe saw
``held_rdata`` change between the ring side's first sample of the
acknowledge and the fall of ``req`` in exactly the 36 failing reads (for
example ``held_rdata bca2e7f1 -> 00000000 at 10848000 ps``, 19 ns before
the first error above), and on the new RTL never. On both RTLs it saw no
change of ``held_addr``, ``held_wdata`` or ``held_write`` between the rise
of ``req`` and the issue, over 1,225 requests of which 12 (13 on the old
RTL) were dropped by the run's ring resets. Those registers change only when
the ring node takes a new flit, which it cannot do before its reset of at
least 3 ``ring_clk`` cycles has ended, while the core side stops issuing
within a few ``core_clk`` edges of ``ring_rst_n`` falling.

=====================================  ==============================  ==========================
Check                                  Before                          After (4e6ed4b)
=====================================  ==============================  ==========================
bench, ``crossing_reset``              FAIL, 36 of 405 reads           pass, 74 reads performed
                                                                       again, none early
bench, other 11 runs                   pass                            pass (8.000 req/cycle,
                                                                       latency 7)
``make eco-sim``, 22 runs              (not run)                       pass
top coverage                           775 of 775 lines,               774 of 774 lines,
                                       342 of 342 branches             342 of 342 branches
top mutants (default draw)             28 of 30, 18 of 20 control      27 of 30, 18 of 20 control
=====================================  ==============================  ==========================

The After figures for the bench, coverage and mutants come from ``signoff
run signoff/hre_top.toml --only lock,design,bench,coverage,mutants`` on
4e6ed4b (the 12 runs took 36.2 s together). The Before coverage and
mutants are from the same checks run on fe41b40, the commit before the
change.

The mutant figure fell with the RTL change itself, and d1be993 alone gives
the same 27 of 30. One mutant left the draw (the reset value of
``u_req_sync``, which no longer has a reset) and one joined it (a flag of
the sequencer's empty check, caught). The new survivor is the turn of map
bank 0 of slice 3, inverted in the branch of its reset. On fe41b40 the
first-turn case of ``reset_min +seed=2`` caught it, but with the crossing's
new timing after a reset that case passes with the mutant. It is a miss of
the bench and stays listed.

Not run here: the four-state reset simulation and the gate-level runs on a
netlist with the change, and any layout; those are in the build of the
change's release (runs/rebuild_crossing.rst). The specification's sentence
on a core reset alone during an access, the interface's Resets table and
the crossing entry's reason in the top's two sign-off configurations were
brought into line in 136d99a.

Bench for the map's turn after the change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The survivor is not a change of the reset value. In sign-off's mutated
netlist the turn of map bank 0 of slice 3 holds its inverted value in every
cycle without a contest (sign-off names the line that gives the turn back
to port 0), so it flips in each such cycle. Port 0 then wins the first
contest after a core reset only when the number of cycles since the reset
is of one parity. With the same mutant written by hand into a copy of the
RTL, the old first-turn case failed ``reset_min +seed=1`` from Verilator's
default initial state and passed it from all ones, which is how sign-off
runs the bench. Seed 2 passed from both.

In 20997f6 the case holds three contests on each bank of each slice after
the reset, 7 and then 8 cycles apart (both gaps are checked at intake),
and expects port 0, port 1 and port 0 to win them, as the interface's Map
bank rule gives. One of the two gaps always shows a turn that flips
without a contest. With the hand-written mutant both ``reset_min`` runs now
fail from both initial states, and in sign-off's draw the mutant is caught
by ``reset_min +seed=2``:

::

    BENCH ERROR cycle 86001 (101138000): contest 3 of map bank 0 in slice 3 after a core reset: port 0 left at cycle 86001 and port 1 at 86000, expected port 0 one cycle earlier

=====================================  ==============================  ==========================
Check                                  Before (01088bc)                After (20997f6)
=====================================  ==============================  ==========================
``reset_min`` with the mutant          pass, both seeds                FAIL, both seeds
bench, 12 runs                         pass                            pass; ``reset_min`` 121 and
                                                                       118 cycles longer
``make eco-sim``, 22 runs              pass                            pass
top mutants (default draw)             27 of 30, 18 of 20 control      28 of 30, 18 of 20 control
=====================================  ==============================  ==========================

The 12 runs took 34.5 s one after another (``make sim``). Sign-off's bench
check, with four runs at once on a machine busy with layout runs, read 57 s
for them, against 56 s for the bench of 01088bc timed in the same way in
the mutant check. The four survivors left are those of the verification
plan's section Mutants. ``make sim-quads`` passes,
``make sim-quads-one-class`` ends in its hang as before, and ``make lint``
passes. Coverage and the seed 2 draw were not run again.
