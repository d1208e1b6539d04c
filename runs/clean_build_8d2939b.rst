Build from a clean checkout of 8d2939b: every level of both revisions signed off, the project's checks pass
===========================================================================================================

What changed since the build of c8c14be
---------------------------------------

The build of c8c14be (runs/clean_build_c8c14be.rst) met flat hold at FF
but its top missed setup at SS by 4.5 ps at sign-off. The flow of 8d2939b
ends the top with a scripted ECO on its routed database (route.tcl,
``ROUTE_STEP=hold_eco`` and ``hold_eco_detail``; flow/scripts/flat_hold.tcl),
judged by flat timing over every level: the x1 driver of each top endpoint
under 20 ps of flat setup at SS goes to x2, then each top endpoint under
10 ps of flat hold at FF gets BUFx2 delay buffers; the rest of the
database stays locked; incremental global routing, detailed routing, and
the finishing stage from that database. The partitions and the ECO slice
do not change.

What ran
--------

``make signoff`` on a fresh clone of commit 8d2939b with ``build/`` an empty
folder and ``HOME`` empty, on 15 cores, from 04:13:07 UTC on 2026-12-27,
in one uninterrupted run. For the first hour a scratch run of the same
ECO's detailed routing (4 threads) ran beside it. Each release run was
started from a script with the command of ``make release`` as soon as its
run of record had written its verdict. The excerpt of the log is in
runs/make_signoff_8d2939b/summary.txt, the sign-off logs beside it.

=============  =========  ============  ==========================================================
Run            Verdict    Checks        Figures
=============  =========  ============  ==========================================================
hre_slice      05:47      SIGNOFF PASS  28 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW
hre_redirect   06:33      SIGNOFF PASS  27 checks; setup +107.7 ps, hold +5.8 ps, 3.97 mW
hre_slice_eco  07:19      SIGNOFF PASS  29 checks; setup +42.3 ps, hold +6.7 ps, 92 cells added
hre_top        09:05      SIGNOFF PASS  29 checks; setup +10.6 ps, hold +14.9 ps, 73.19 mW, VDD drop 1.85%
hre_top_eco    09:08      SIGNOFF PASS  30 checks; setup +10.6 ps, hold +14.9 ps, 73.22 mW, no cell added
=============  =========  ============  ==========================================================

The top's coverage: 767 of 767 lines and 342 of 342 branches (ECO
revision 776 and 349); mutants 28 of 30 over all modules and 18 of 20 in
control logic in both revisions, the survivors those listed in the
verification plan (section on mutants).

Release runs (``signoff run --release``, the command of ``make release``,
each started as soon as its run of record had written its verdict, into
``build/signoff/<run>.release``):

=============  ============  ======  ========
Configuration  Verdict       Checks  Finished
=============  ============  ======  ========
hre_slice      SIGNOFF PASS  29      06:12
hre_redirect   SIGNOFF PASS  28      06:49
hre_slice_eco  SIGNOFF PASS  30      07:44
hre_top        SIGNOFF PASS  30      09:52
hre_top_eco    SIGNOFF PASS  31      09:56
=============  ============  ======  ========

``make signoff`` ended at 09:41:01 (5 hours 28 minutes). Make printed no
error line; its exit status itself was not written to a file in this run.
It built both revisions' hand-off views, 72 files under build/handoff/.



Repeats
-------

The partitions' routed stage figures and the top's clock-tree, global
routing and routed stage figures are the same files as in the build of
c8c14be, and the top's ECO listed the same endpoints and made the same
changes as the scratch run on that build's top
(runs/clean_build_c8c14be.rst, section The ECO routed on the c8c14be top).

The top's ECO in this build
---------------------------

From flow/hre_top/logs and reports of the build (hold_eco/summary.txt):

- flat setup at SS under 20 ps on the top's own endpoints: five clock-gate
  enables of the egress FIFOs (-3.59, +3.37, +11.23, +15.83, +18.81 ps);
  the four AO21x1 drivers among them went to AO21x2
  (``u_egress3/u_fifo/_1522_``, ``_1519_``, ``u_egress0/u_fifo/_1530_``,
  ``_1519_``); the fifth has an x2 driver already;
- flat hold at FF under 10 ps: 87 endpoints, 84 of them inside the
  partitions, 3 on the top's own cells (egress 2's FIFO data from the
  redirect, +7.45 to +9.50 ps), one BUFx2 each;
- ECO global part 4 minutes, detailed routing 33 minutes on 8 threads, 0
  violations;
- the top alone with the partitions' views, from the extracted routed
  wires:

========================  ====================  ==========================
Figure                    Routed (before ECO)   After the ECO
========================  ====================  ==========================
Setup at SS               -2.8 ps               +12.6 ps
Hold at FF                +13.5 ps              +13.6 ps
Cells                     26,806                26,809
========================  ====================  ==========================

The project's own checks
------------------------

From the same log (``make checks`` and ``make eco-checks``, after every
verdict):

==============================  ===================================  ===================================
Check                           Base                                 ECO revision
==============================  ===================================  ===================================
Flat timing, SS                 setup +14.4 ps, hold +20.1 ps: PASS  setup +11.2 ps, hold +20.1 ps: PASS
Flat timing, FF                 setup +236.5 ps, hold +5.8 ps: PASS  setup +235.9 ps, hold +5.8 ps: PASS
Flat clock insertion, SS/TT/FF  563.9 / 420.1 / 342.7 ps: PASS       563.9 / 420.3 / 344.0 ps: PASS
Flat clock skew, SS/TT/FF       63.2 / 40.6 / 38.5 ps: PASS          63.2 / 40.8 / 39.7 ps: PASS
Scan shift                      31 chains: PASS                      slice 4, top 23 chains: PASS
Four-state reset                78 control outputs: PASS             52 control outputs: PASS
SLVT share                      0% at every level: PASS              0%: PASS
Utilization, slice              59.2% (grant region 64.7%): PASS     59.3% (grant region 65.0%): PASS
Utilization, redirect, top      63.4%, 66.6%: PASS                   the base's, 66.6%: PASS
==============================  ===================================  ===================================

Each check's bad-input case failed as it must (``expected failure`` lines
of the log).


Not done, and known
-------------------

- The cause of the thin setup on the ``mesh_out`` ready inputs stays: the
  redirect's egress pins of all four lanes lie between x = 176 and 250 um,
  so the egresses sit there, up to 113 um from the ready ports of slices 0
  and 3. The ECO's sizing covers it (+10.6 ps at sign-off); the redirect's
  egress pins in lane order would remove it, and that rebuilds the
  redirect.
- Flat hold at FF is +5.8 ps, on the redirect's own scan path; the top's
  hold at sign-off reads +14.9 ps, since a partition's timing view carries
  each output's latest path only.
- ``make release`` was not called as one target; its five runs were
  started one by one with its command, as above.

