# Puno-HRE

Puno-HRE is the home remap engine of one quad of last-level cache slices in a
128-core server processor. It sends every request that enters the quad to its
home slice under the address hash of its epoch, and when firmware starts a
new remap epoch it walks every set of the quad's four cache slices, parks the
requests that hit a set under walk and keeps requests to one set in order.
The quad is built in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as four copies of
the slice partition `hre_slice`, one redirect partition `hre_redirect` and the
top `hre_top`, with 12 SRAMs. It comes in two revisions with the same ports
and layout: the base, and the ECO revision, which adds the same-home skip
(specification section Late change: same-home skip) to each slice by an ECO
on the routed slice.

![hre_top routed](runs/hre_top_routed.png)

The routed top of the build of runs/clean_build_8d2939b.rst (clean checkout
of 8d2939b): the four slices along the north edge, the redirect centred on
the south, the channel above the redirect, the south strip under it with
the P, PR and E registers, and the M7 straps over everything. The routed
partitions of the same build are in runs/hre_slice_routed.png,
runs/hre_slice_eco_routed.png and runs/hre_redirect_routed.png.

## Status

**Release 1.0 is commit 8d2939b, signed off in both revisions**
(below). Release 1.1, the current main, is not yet signed off as a whole.
It adds release 1.1's layout scripts (below), the retire hub's decode
(65e1e36), a change to the configuration crossing (d1be993) and slew
ECOs on the routed redirect and top (b24547c, 0f30876). The crossing change keeps the core
side's acknowledge and request synchronizer out of the core reset: before
it, a core reset alone could make the core side perform a completed read
again and rewrite the held read data while the ring node was loading it
(bench run `crossing_reset`, which failed 36 of 405 reads on the RTL
before the change; runs/rtl_changes.rst).

The first build of release 1.1 at every level, from a fresh clone with
`build/` empty (runs/rebuild_crossing.rst, commits fe41b40 to 0f30876),
gave these sign-offs (logs in runs/signoff_rebuild_crossing/; pictures
runs/hre_top_routed_1_1.png and runs/hre_redirect_routed_1_1.png):

| Run | Verdict | Figures |
|---|---|---|
| `hre_slice` | **SIGNOFF PASS**, 28 checks | setup +95.6 ps, hold +6.6 ps, 16.65 mW |
| `hre_slice_eco` | **SIGNOFF PASS**, 29 checks | setup +42.3 ps, hold +6.7 ps, 92 cells added |
| `hre_redirect` | **SIGNOFF PASS**, 27 checks | setup +113.6 ps, hold +12.5 ps, 4.09 mW, IR 0.16% |
| `hre_top` | **SIGNOFF PASS**, 29 checks | setup +51.9 ps (SS), hold +10.5 ps (FF), 73.71 mW, VDD drop 1.85%; 104,305 cells at all levels |
| `hre_top_eco` | not signed off | built to GDS; its sign-off was still in DRC when the build stopped |

These runs were made by make's verdict targets as the build went, not by
one `make signoff`. What remains for release 1.1: the ECO top's sign-off,
then every level of both revisions signed off again in one `make signoff`
on a clean checkout (make's exit status written to a file), then `make
release`, `make handoff` and the tables below from that run. Both the
redirect and the top now end with a scripted slew ECO on the routed
database (flow/scripts/slew_eco.tcl), since their routed wiring read slews
above what the repairs before routing saw. The top's hold ECO still adds
8 hold buffers but, unlike release 1.0's, sized no driver. Make keeps
each source's time tied to its content (scripts/source_times.py), so a
fresh checkout beside this build's folder builds only what is missing.

Work towards release 1.1 (runs/egress_by_lane.rst):

- The locked limits now hold each level's outline at RTL freeze as a
  goal on `die_area_um2`; the project's own outline goals are dropped.
- Egress by lane. The redirect's `egr<k>` pins leave its south edge in
  lane order, each lane as near to the east part of slice *k*'s span as
  the edge allows (flow/hre_redirect/pins.tcl, from `mesh_spans` in
  flow/hre_top/outline.tcl); the top puts the `mesh_out<k>` ports in that
  part and moves each egress FIFO there as one block, as global placement
  arranged it, and the P and PR registers of all four slices into the
  west part (flow/hre_top/pins.tcl, place.tcl). Hold repair at the top
  leaves 60 ps of setup on the paths it buffers, and setup repair at
  global routing works below 40 ps. On trial tops built from early views
  the worst ready path at SS went from -1.9 to +43.7 ps after the tree
  and reads +47.0 ps routed; the routed trial top has +46.9 ps of setup at
  SS (release 1.0: -2.8 ps routed, before its ECO), with the ready ports'
  wires 9 um long instead of up to 119 um. That top is not signed off.
- The redirect's hold repair keeps the 16 ps margin of the other levels.
  Its lane entry registers take the lane ports straight from their port
  buffers at a minimum input delay of 0 (median hold slack -16.8 ps
  before repair), and its scan paths have a median of 7.5 ps, so 4,596
  endpoints need delay; with BUFx2 alone that took 6,194 buffers and a
  40% cap. Hold repair may now use the kit's delay cells where a level
  names them (`repair_hold`, flow/scripts/open_corners.tcl); the redirect
  does, and needs 3,457 HB4xp67 under the default 30% cap (2,856.9 against
  2,955.6 um2 after the tree). The slice and the top keep BUFx2.
- The redirect's detailed routing: in the build of a0f4b3d it still had
  525 violations after twelve passes and two and a half hours (eight
  threads), and was stopped; all 793 left after nine passes lay in the
  columns of the retire hub, on its nets. Padding the hub's cells,
  routability-driven placement with a lower target, less global-routing
  capacity over the hub and a mask module per source slice were tried
  and dropped (runs/egress_by_lane.rst). The hub now decodes each event's
  index once (RTL change of 65e1e36 with its reason and checks in
  runs/rtl_changes.rst; `make hub-equiv` proves it equal to the rule as
  written before): 2,071 cells against 2,275, setup at global routing
  +111.1 against +63.0 ps. With the delay cells and the hub's decode the
  redirect's detailed routing reached 0 violations after 13 passes, in
  2 hours 48 minutes at six threads beside other runs (1,429 after the
  fourth pass, against 3,517 in the build of a0f4b3d). It is still
  slower than in release 1.0's first partition build (76 minutes), since
  the egress lanes in lane order spread the egress ports' logic along the
  block; make signoff now gives the redirect ten threads
  (`FLOW_THREADS_hre_redirect`). The ECO slice's time goes into the
  router's first passes over the whole slice, not into its count of
  violations, and its stage is unchanged.
- A trial top on the rebuilt redirect's early views (after its tree)
  and the slice's final views routed clean with +89.6 ps of setup at SS
  and +11.8 ps of hold at FF (its own stage report), its ready paths at
  +91.0 to +100.6 ps and each ready port's wire 1.3 to 4.5 um long.
- In the build of a0f4b3d the slice and the ECO slice sign off with
  release 1.0's figures to the last digit (SIGNOFF PASS, +95.6 / +6.6 ps
  and +42.3 / +6.7 ps, 92 cells).

Release 1.0 is rebuilt from a clean checkout of commit 8d2939b with
`make signoff` and `make release`. The locked limits changed after it (the
outline goals and the locked bench above), so its sign-off now compares
against a lock that its checkout does not hold.

**Release 1.0 is commit 8d2939b, signed off in both revisions.** One
uninterrupted `make signoff` on a fresh clone of 8d2939b with `build/`
empty (runs/clean_build_8d2939b.rst, runs/make_signoff_8d2939b/; 5 hours
28 minutes on 15 cores) built every level of both revisions from RTL to
GDS, gave SIGNOFF PASS on all five sign-off configurations, passed the
project's own checks of both revisions (flat timing at SS and FF, flat
clock insertion and skew at every corner, scan shift through every chain,
four-state reset, SLVT share, utilization) and built both revisions'
hand-off views (72 files); make printed no error. `signoff run --release`
then passed on all five configurations in that build. Later commits
change records and documents only.

The build of c8c14be (runs/clean_build_c8c14be.rst) had met flat hold at
FF but missed the top's setup at SS by 4.5 ps at sign-off, on
`mesh_out3_ready` into a clock-gate enable of `u_egress3`'s FIFO. The flow
of 8d2939b ends the top with a scripted ECO on its routed database, judged
by flat timing over every level (flow/scripts/flat_hold.tcl; route.tcl,
`ROUTE_STEP=hold_eco` and `hold_eco_detail`): the x1 drivers of the top's
endpoints under 20 ps of flat setup at SS go to x2 (four AO21 drivers of
egress clock-gate enables), and the top's endpoints under 10 ps of flat
hold at FF get delay buffers (three), then incremental global and detailed
routing (0 violations). The top's setup at SS went from -4.5 to +10.6 ps at
sign-off, flat from -3.59 to +14.4 ps. The cause of the thin ready paths
stays (the redirect's egress pins of all four lanes lie between x = 176 and
250 um, so the egresses sit there, up to 113 um from the ready ports of
slices 0 and 3); the ECO covers it with sizing, and the redirect's egress
pins in lane order would remove it.

**RTL freeze is declared again** on the RTL of commit 253c610: the mesh
message classes of 2af49e3 (review case S3) with one fix from sign-off.
The function checks pass on it: all eleven bench runs, the two-quad bench
(which hangs on the RTL before the change), the message models (`make
model`), coverage and mutants at the top. From now on an RTL change needs a
reason from a report, a review or a failing test. One change has been
made since, for release 1.1: the retire hub's index decode (65e1e36), for
the router's reports of the redirect (runs/rtl_changes.rst), with the same
function, proven by `make hub-equiv`, and the same bench, coverage and
mutant results. The ECO revision's RTL is
the patch eco/rtl.patch on that RTL. The redirect does not change in the
ECO revision, and its base sign-off stands for both.

Figures below are from the `make signoff` of the clean checkout of 8d2939b
(runs `*-make-signoff-5` in runs/runs.csv, runs/make_signoff_8d2939b/)
unless the row names another run.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | 8.000 (bit clear) | bench `test=workload` in the top's sign-off |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from `mesh_in`, 4 from `mesh_redirect`) | 7 | as above |
| Redirected class alone | no limit | 4.000 requests per cycle (one per port), latency 4 | 4.000, latency 4 | as above |
| Two quads redirecting to each other | no deadlock | passes at 6.120 requests per cycle (seed 1); the one-class mesh hangs | bit clear: 6.120; bit set: passes on seeds 1 to 3 (5.491 to 5.790, slower dones, a quarter of the requests aimed at walks), 107,055 to 112,731 skipping requests leave during walks (at least 200 required) | `make sim-quads`, `make sim-quads-one-class` (commit 2a3f1c3), `make eco-sim-quads` (its bench of the commit that aims requests at walks), runs/two_quad.rst |
| Throughput during a transition | no limit | 5.838 requests per cycle | 5.838 (bit clear) | bench `test=workload` |
| ECO bench runs | pass | | 21 runs pass, the skip runs among them | `make eco-sim`; 12 of them in the ECO sign-off |
| Line and branch coverage | 90% | 767 of 767 lines, 342 of 342 branches | 776 of 776 lines, 349 of 349 branches | coverage in the top's sign-off |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 (default draw); 29 of 30, 20 of 20 (`--seed 2`, commit 253c610) | 28 of 30, 18 of 20 | mutants in the top's sign-off; doc/verification.rst |
| Message models | pass, with each rule-off variant failing | pass; 13 variants give their counterexamples | | `make model`, doc/models.rst |
| Slice sign-off | PASS | **SIGNOFF PASS**, 28 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW | **SIGNOFF PASS**, 29 checks; setup +42.3 ps, hold +6.7 ps, 16.66 mW | `make signoff` |
| Redirect sign-off | PASS | **SIGNOFF PASS**, 27 checks; setup +107.7 ps, hold +5.8 ps, 3.97 mW | the base's | `make signoff` |
| Top sign-off | PASS | **SIGNOFF PASS**, 29 checks; setup +10.6 ps, hold +14.9 ps, 73.19 mW, VDD drop 1.85% (share 2.4%) | **SIGNOFF PASS**, 30 checks; setup +10.6 ps, hold +14.9 ps, 73.22 mW, VDD drop 1.85% | `make signoff` |
| Release bars | PASS on every configuration | slice 29, redirect 28, top 30 checks: **SIGNOFF PASS** | slice 30, top 31 checks: **SIGNOFF PASS** | `make release` in that build |
| Grant loop at 850 MHz, routed slice at SS | met, with 60 ps kept in the base | at least +95.6 ps (the slice's setup bounds the loop from below) | at least +42.3 ps | `make signoff` |
| ECO cells added or moved | at most 400 | | slice 92 added, none moved; top none | goals in the ECO sign-offs |
| Flat timing over the three levels | met at SS and FF | setup +14.4 ps (SS), hold +5.8 ps (FF) | setup +11.2 ps (SS), hold +5.8 ps (FF) | `make checks`, `make eco-checks` in `make signoff` |
| Flat clock insertion and skew | insertion at most 595 ps, skew at most 100 ps | 563.9 ps at SS, skew 63.2 ps at most (SS) | 563.9 ps at SS, skew 63.2 ps at most (SS) | as above |
| Scan shift, four-state reset | every chain flushes; control outputs known | 31 chains; 78 control outputs | slice 4 and top 23 chains; 52 control outputs | as above |
| SLVT share, utilization | SLVT at most 35% | 0%; slice 59.2% (grant region 64.7%), redirect 63.4%, top 66.6% | 0%; slice 59.3% (grant region 65.0%), top 66.6% | as above |
| Cells, all levels (plan about 108,000) | | 104,370 | 104,954 | `all_levels_cells` of the top's sign-off |

Outlines at RTL freeze, derived from the starting utilizations:

| Level | Outline | Starting utilization | Utilization, routed |
|---|---|---|---|
| `hre_slice` | 97.04 x 91.53 um (8,881.9 um2) | 53% | 59.2% |
| `hre_redirect` | 165.29 x 29.70 um (4,909.2 um2) | 50% | 63.4% |
| `hre_top` | 434.59 x 152.01 um (66,062.3 um2; 2.86:1, channel 11.34 um, 5.4 um between slices, south strip 14.04 um) | the partitions' outlines | 66.6% |

Each is a goal on `die_area_um2` in its level's sign-off configuration
(added after the `make signoff` run of cbc6273); the release runs pass them.

Open items that are known:

- Release 1.0's top meets setup at SS by +10.6 ps only after its routed
  ECO sized four drivers of egress clock-gate enables (-4.5 ps before it,
  build of c8c14be), since the redirect's egress pins of all four lanes
  lay between x = 176 and 250 um. The egress lanes in lane order and the
  FIFOs at their ports (release 1.1's scripts) remove that cause on the
  trial tops and in the first build of release 1.1's top by make
  (runs/rebuild_crossing.rst): routed with +65.0 ps of setup at SS (the
  top alone), its routed ECO found no top endpoint under 20 ps of flat
  setup and sized nothing; it still adds 8 hold buffers, on scan inputs
  of `u_ingress1`. That top is not signed off yet.
- Flat hold at FF is +5.8 ps, on the redirect's own scan path; a
  partition's timing view carries each output's latest path only, so the
  top's hold reads better alone (+14.9 ps) than flat. The top's hold ECO
  covers its own endpoints from the flat analysis
  (runs/clean_build_c8c14be.rst).
- The top now repeats between builds: its clock-tree, global-routing and
  routed figures were the same in the clean builds of c8c14be and 8d2939b,
  and its ECO made the same changes in both, since its ordered placement
  sorts by name.
- In release 1.0 the redirect's hold repair keeps 10 ps of margin where
  the slice keeps 16 ps, since 16 ps reached its buffer cap; release 1.1's
  scripts keep 16 ps with the kit's delay cells under the default cap
  (above). The top's hold buffers on the mesh input ports come from the
  ports' zero minimum input delay under full derate
  (runs/top_findings.rst).
- The redirect's routed wiring reads slews well above the estimates that
  its repairs work from: in the build of 65e1e36 one net reached 375.7 ps
  at sign-off (limit 320 ps) where placement read 152 ps, and in the build
  of runs/rebuild_crossing.rst seven nets of BUFx2 drivers reached up to
  403.3 ps after routing. The fanout bound of 32 loads at global routing
  (fe41b40) removed the first net but made three of the seven; the slew
  ECO on the routed database (b24547c) sizes the drivers and the redirect
  signs off, but its detailed routing takes 1 hour 9 minutes for seven
  cells. The bound also slowed the scan enable's tree (flow's setup at
  global routing +0.8 ps, on scan paths that sign-off times only at the
  shift mode's 10 ns).
- The redirect's outline follows its scan netlist's cell area, so the
  hub change made it 0.43 um narrower (4,896.4 um2, inside the locked
  goal of at most 4,909.5 um2), and the top's outline follows from it.
- The ECO stage's detailed routing stopped on pins without an access point
  (DRT-1231) on nets that it did not touch. It now routes those nets anew
  from its first attempt (eco/access_pins.txt), which finished in one
  attempt in both clean builds, and a new such pin still costs an attempt.
- The ECO top's frozen check starts from the base top's DEF, since
  sign-off takes no start equal to the final database, and its figure
  `nets_rerouted` reads 2. They are the power nets VDD and VSS, whose
  generated vias the DEF names with the prefix `hre_top_`
  (flow/scripts/def_via_prefix.py, in the finishing stage, so that the
  merged GDS keeps the top's and the partitions' vias apart) while the
  database keeps the router's names. With that prefix taken out of the
  DEF, the wiring of every net of the two is the same (read on the build
  of runs/release_candidate.rst).
- The top's LVS does not look inside the slices, so only the merged GDS's
  instance count shows that the ECO top holds the ECO slices.
- The two-quad bench does not check the order between the two ports of a
  slice (runs/two_quad.rst), and the reference model checks timing exactly
  only where the specification fixes it.

signoff/pending lists what sign-off and the project's checks leave open.

## Tools

The project needs the machine's `signoff` command (sign-off of every level),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3. `make model` also needs rumur
(`apt-get install rumur`).

## Tests

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run --only lock,design,bench` at every level, and coverage and
  mutants at the top;
- the flow of `hre_slice` through global placement, which stops on an
  unconstrained endpoint or a constraint that matches nothing, and the
  checks of the placed design against its floorplan and scan targets;
- `signoff run --early` at every level;
- the two-quad benches (`make ci-quads`): both mesh classes, the one-class
  mesh that must hang, and the ECO revision with the skip bit clear and set;
- `make hub-equiv`: the retire hub proven equal to the direct form of its
  rule (Yosys, temporal induction), and its bad input failing;
- `make lint`: Verilator's lint of the RTL with every warning on, with the
  one waiver in scripts/lint_waivers.vlt and its reason.

`make sim` runs every bench run on the RTL with Verilator, `make sim-quads`
the two-quad bench, `make eco-sim` the bench on the ECO revision's
patched RTL and `make eco-sim-quads` the two-quad bench on it; `make model` runs the protocol models.

`make signoff` builds every level of both revisions from RTL to GDS, runs
`signoff run --record` on each (the partitions and the ECO stage beside the
top's flow, `make -j`), then the project's own checks (`make checks`,
`make eco-checks`) and the hand-off views of both revisions (`make
handoff`, under build/handoff/ and build/handoff/eco/). It takes about five
and a half hours on 15 cores (5 hours 28 minutes for 8d2939b, whose top's
ECO on the routed database adds about 40 minutes). With release 1.1's
scripts the redirect takes longer: in the build of runs/rebuild_crossing.rst
its detailed routing took 2 hours 3 minutes at ten threads and its slew
ECO 1 hour 9 minutes more, so that it was finished 3 hours 37 minutes
after synthesis started. How long `make signoff` of the current commit
takes from an empty `build/` is not yet measured. A kept `build/` is
reused stage by stage: make compares each source's content with what the
folder saw last (scripts/source_times.py) and keeps the stages whose
inputs did not change. `make release` then runs `signoff run
--release` on all five configurations in that build (goals, the figures
within 2% of the record that `make signoff` wrote, nothing open), each into
build/signoff/<run>.release; about an hour.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/, model/ | top-level testbench and reference model, the two-quad bench and the cell models (locked files); the rumur protocol models |
| constraints/ | SDC of each level, by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's own floorplan, power grid and placement stages |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, verification plan, models |
| runs/ | run table, run records and layout pictures |
| eco/ | the ECO revision: RTL and bench patches, the ECO stage on the routed slice and its routing, the top's ECO rules |
| tests/cases/ | test inputs written by the project |
