Release candidate: both revisions from a clean checkout, and the release runs
===========================================================================

What ran
--------

1. ``make signoff`` on a fresh clone of commit e20d3f2 with ``build/`` an
   empty folder, ``HOME`` empty, on 15 cores, from 11:32 UTC on
   2026-12-26. It synthesized, placed, routed and finished every level of
   the base, the partitions' abstracts at each corner, and the ECO slice
   (the ECO stage on the routed base slice, its routing in one attempt,
   finishing), and ran ``signoff run --record`` on the base levels:

   ============  ============  =====================================
   Run           Verdict       Figures
   ============  ============  =====================================
   hre_slice     SIGNOFF PASS  28 checks; setup +95.6 ps, hold +6.6 ps
   hre_redirect  SIGNOFF PASS  27 checks; setup +107.7 ps, hold +5.8 ps
   hre_top       SIGNOFF PASS  29 checks; setup +5.7 ps, hold +8.2 ps
   ============  ============  =====================================

   The partitions' figures equal those of the run of cbc6273 to the last
   digit; the top's differ a little (setup +5.7 against +6.5 ps, 1,999
   hold buffers inserted after the tree). The ECO revision did not get its
   sign-off in that run, for two faults in the make rules:

   * The ECO slice's finishing stage was written as two separate targets
     (``final.odb`` and ``final.gds``), so ``make -j`` ran the stage twice
     at once; the copy of its script failed in one of them ("File exists"),
     make counted ``final.gds`` as failed, and the ECO slice's sign-off
     never started. The other run of the stage finished normally and wrote
     all four files.
   * The ECO top's start copies the base top's DEF, which no rule named as
     a target ("No rule to make target build/flow/hre_top/final.def"), so
     make dropped the ECO top at the start of the run.

   The stage-by-stage build had not shown either: its files were there
   before those rules were written.

2. Commit bf2298e makes the ECO slice's finishing stage one grouped target,
   names the DEF and netlist as targets of the base levels' finishing
   stage, and makes the ECO top's variables follow the top's synthesis,
   which writes them (a third missing rule that ``make -n signoff`` on an
   empty ``build/`` showed). After it, ``make -n signoff`` on an empty
   ``build/`` lists every step with no missing rule.

3. In the same build, with the clone moved to bf2298e (a fast-forward;
   the RTL, constraints, flow scripts, ECO stage, eco/rtl.patch,
   eco/bench.patch and configurations are unchanged):
   the make rule of the base top's sign-off was stopped, but its run went
   on to its verdict; ``make -k -j3 build/signoff/hre_slice_eco.verdict
   build/signoff/hre_top_eco.verdict`` (14:20 to 15:10) used the ECO slice
   as built and ran the ECO top's stages and both ECO sign-offs:

   =============  ============  ====================================================
   Run            Verdict       Figures
   =============  ============  ====================================================
   hre_slice_eco  SIGNOFF PASS  29 checks; setup +42.3 ps, hold +6.7 ps, 92 cells added
   hre_top_eco    SIGNOFF PASS  30 checks; setup +5.7 ps, hold +8.2 ps, no cell added
   =============  ============  ====================================================

   The ECO slice's figures equal the run of cbc6273's; its detailed routing
   finished in the first attempt (the pins of eco/access_pins.txt).

4. ``make signoff`` again in that build (15:32 to 15:56 UTC, 24.3 minutes, exit 0): the five verdicts
   were up to date and are printed as above, then ``make checks``, ``make
   eco-checks`` and ``make handoff`` ran; the excerpt is in
   runs/make_signoff/summary.txt.

5. The release runs, each with the same command as ``make release`` (the
   target came with commit 2a3f1c3's parent and was run outside make in the
   build, as the run of step 1 had started before it), each into
   ``build/signoff/<run>.release``, after that run's record:

   =============  ============  =====================================
   Configuration  Verdict       Checks
   =============  ============  =====================================
   hre_slice      SIGNOFF PASS  29 (goals, record among them)
   hre_redirect   SIGNOFF PASS  28
   hre_top        SIGNOFF PASS  30
   hre_slice_eco  SIGNOFF PASS  30
   hre_top_eco    SIGNOFF PASS  31
   =============  ============  =====================================

The target ``make release``, run in the build after the last of them,
found the five verdicts up to date and printed them (exit 0).

The top's margin
----------------

The top's worst setup path at SS (+5.7 ps, both revisions) starts at the
input ``mesh_out3_ready`` (budget 590 ps after the mean register clock) and
ends at the clock-gate enables of ``u_egress3``'s FIFO entries. The port
stands at (324.2, 0.0) um, and its only sink, ``u_egress3/_44_``
(BUFx12f), at (211.6, 7.6) um: the driver that the constraints put at the
port drives 113 um of wire (25.4 fF; 66 ps, 126 ps slew). ``mesh_out0_ready``
has the same shape (port at x = 104.9 um, first cell at 173.1 um). A buffer
at each such port, or the ports placed beside their egress logic, would
give most of those 66 ps back; neither is built, since either changes the
top's layout after this build.

What is still open
------------------

Release 1.0 needs one ``make signoff`` that runs uninterrupted from a clean
checkout at bf2298e or later, then ``make release``. The build above is not
that: its ECO part ran at bf2298e after the run of e20d3f2 stopped it.
