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
