Function checks
===============

The continuous-integration run (``bash .ci/run``) was last taken on a clean
clone of commit f54dcc8 with nothing built and an empty home folder. It
ended with exit code 0 after 9 minutes, on an otherwise idle machine. The
table below is from the earlier run on commit 2d4e394
(17 minutes); the mutant figures have since risen to 28 of 30 at the top.

==============================  ==================================  ==========
Check                           Result                              Time
==============================  ==================================  ==========
lock, design, bench, 3 levels   pass; 11 runs, 46 s under load      2 to 4 min
coverage (top)                  pass, 3 of 3 items                  4 min
mutants (top)                   27 of 30 all, 18 of 20 control      14 min
slice flow to global place      pass, 10 of 10 check cases fail     6 min
                                on their own bad input
early, 3 levels                 partial, every judged check passes  1 min each
==============================  ==================================  ==========

Mutation history
----------------

The first draw ran on the Yosys-read RTL and stopped before any mutant: with
no mutant on, the workload failed there although it passed in Verilator on
the RTL. A request was delivered to its old home after the rehome of its set.
Simulating one module at a time from the Yosys-written form showed the
walker: its variable part-select write of the walk registers' sets
(``sets[start_id*12 +: 12]``) comes out as an out-of-range indexed select
that the simulator reads as zero, so every walk register held set 0. The
walker now writes and reads those fields by constant slices, and both forms
agree over 200,000 random cycles.

===================================  ==========  ============
Bench                                All         Control
===================================  ==========  ============
first bench, 32 entries              25 of 30    passed
first bench, 34 entries              26 of 30    17 of 20
with the P, tracker and bank cases   27 of 30    18 of 20
===================================  ==========  ============

The survivors and why no port test reaches them are in the verification
plan. The bench's 11 runs took about 33 s on an idle machine and 46 s in the
loaded CI run; signoff notes the latter and passes it.
