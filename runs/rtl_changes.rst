RTL changes after the first layouts
===================================

Every RTL change made after the levels were first placed is listed here with
the report line that called for it. Each one was run through the bench (all
11 runs against the reference model) and the top's coverage and mutants
before it landed.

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
