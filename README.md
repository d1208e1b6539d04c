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

![hre_top routed](runs/hre_top_routed_1_1.png)

The routed top of release 1.1 (the build of runs/rebuild_crossing.rst):
the four slices along the north edge, the redirect centred on the south,
the channel above the redirect, the south strip beside and under it with
the P and PR registers in its west part and each egress FIFO under its
slice's span, and the M7 straps over everything. The routed redirect of
the same build is in runs/hre_redirect_routed_1_1.png. The slice and the
ECO slice of this build repeat release 1.0's figures to the last digit;
their pictures are runs/hre_slice_routed.png and
runs/hre_slice_eco_routed.png (release 1.0's build).

## Status

**Release 1.1 is commit b217db3, signed off in both revisions.** One
`make signoff` on a fresh clone of b217db3, beside the build folder of
runs/rebuild_crossing.rst, gave SIGNOFF PASS on all five sign-off
configurations, passed the project's own checks of both revisions and
wrote both revisions' hand-off views (72 files); its exit status, written
to a file, was 0 (runs/make_signoff_b217db3/, 1 hour 33 minutes). Make
found every source's content unchanged against that folder (scripts/source_times.py)
and rebuilt no stage, so the databases are that build's, made from a fresh clone with
`build/` empty by make targets of fe41b40 to 0f30876. `make release` in that build then passed on all five
configurations (`signoff run --release`, 1 hour 17 minutes). Later
commits change records and documents only.

Release 1.1 against release 1.0 (commit 8d2939b, signed off in both
revisions by one `make signoff` from an empty `build/`,
runs/clean_build_8d2939b.rst):

- The configuration crossing keeps the core side's acknowledge and request
  synchronizer out of the core reset (d1be993). Before the change a core
  reset alone could make the core side perform a completed read again and
  rewrite the held read data while the ring node was loading it; the bench
  run `crossing_reset` failed 36 of 405 reads on the RTL before the change
  and passes after it (runs/rtl_changes.rst). The specification, the
  interface's Resets table and the crossing entry in both top sign-off
  configurations say what the design now does.
- The retire hub decodes each event's index once (65e1e36), proven equal to
  the rule as written before (`make hub-equiv`), for the redirect's
  detailed routing.
- Layout: the redirect's egress pins leave its south edge in lane order and
  the top places each egress FIFO by its lane (runs/egress_by_lane.rst);
  the redirect's hold repair uses the kit's delay cells; its global-route
  repair bounds fanout at 32 loads; the redirect and the top end with a
  scripted slew ECO on the routed database (flow/scripts/slew_eco.tcl),
  which sized seven drivers of the redirect and one of the top.
- The top's setup at SS rose from +10.6 to +51.9 ps, and its routed ECO no
  longer sizes any driver (release 1.0's sized four egress clock-gate
  enable drivers); it still adds 8 hold buffers on scan inputs of
  `u_ingress1`.

| Sign-off run | Release 1.1 (b217db3) | Release 1.0 (8d2939b) |
|---|---|---|
| `hre_slice` | **SIGNOFF PASS**, 28 checks; +95.6 / +6.6 ps, 16.65 mW | the same figures |
| `hre_slice_eco` | **SIGNOFF PASS**, 29 checks; +42.3 / +6.7 ps, 92 cells added | the same figures |
| `hre_redirect` | **SIGNOFF PASS**, 27 checks; +113.6 / +12.5 ps, 4.09 mW, IR 0.16% | PASS; +107.7 / +5.8 ps, 3.97 mW |
| `hre_top` | **SIGNOFF PASS**, 29 checks; +51.9 / +10.5 ps, 73.71 mW, VDD drop 1.85% | PASS; +10.6 / +14.9 ps, 73.19 mW, 1.85% |
| `hre_top_eco` | **SIGNOFF PASS**, 30 checks; +51.9 / +10.5 ps, 73.75 mW, VDD drop 1.85% | PASS; +10.6 / +14.9 ps, 73.22 mW, 1.85% |

Setup is sign-off's at SS and hold at FF.

**RTL freeze is declared again** on the RTL of commit 253c610: the mesh
message classes of 2af49e3 (review case S3) with one fix from sign-off.
From then on an RTL change needs a reason from a report, a review or a
failing test. Two changes have been made since, both in release 1.1: the
retire hub's index decode (65e1e36), for the router's reports of the
redirect, with the same function, proven by `make hub-equiv`; and the
configuration crossing's reset (d1be993), for the failing bench run above.
Both are in runs/rtl_changes.rst with their checks. The ECO revision's RTL
is the patch eco/rtl.patch on the base RTL. The redirect does not change
in the ECO revision, and its base sign-off stands for both.

Figures below are from the `make signoff` of b217db3 (its record in
runs/signoff.csv, runs `*-make-signoff-b217db3` in runs/runs.csv, logs in
runs/make_signoff_b217db3/) unless the row names another run.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | 8.000 (bit clear) | bench `test=workload` in the top's sign-off |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from `mesh_in`, 4 from `mesh_redirect`) | 7 | as above |
| Redirected class alone | no limit | 4.000 requests per cycle (one per port), latency 4 | 4.000, latency 4 | as above |
| Two quads redirecting to each other | no deadlock | passes at 6.120 requests per cycle (seed 1); the one-class mesh hangs | bit clear: 6.120; bit set: passes on seeds 1 to 3 (5.491 to 5.790, slower dones, a quarter of the requests aimed at walks), 107,055 to 112,731 skipping requests leave during walks (at least 200 required) | `make sim-quads`, `make sim-quads-one-class` (commit 2a3f1c3), `make eco-sim-quads` (its bench of the commit that aims requests at walks), runs/two_quad.rst; `make ci-quads` in every CI run |
| Throughput during a transition | no limit | 5.838 requests per cycle | 5.838 (bit clear) | bench `test=workload` |
| Bench runs | pass | 12 runs pass, `crossing_reset` among them | 22 runs pass, the skip runs among them | the top's sign-off; `make eco-sim` (commit 20997f6, runs/rtl_changes.rst), 12 of its runs in the ECO sign-off |
| Line and branch coverage | 90% | 774 of 774 lines, 342 of 342 branches | 783 of 783 lines, 349 of 349 branches | coverage in the top's sign-off |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 | mutants in the top's sign-off; doc/verification.rst |
| Message models | pass, with each rule-off variant failing | pass; 13 variants give their counterexamples | | `make model`, doc/models.rst |
| Slice sign-off | PASS | **SIGNOFF PASS**, 28 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW | **SIGNOFF PASS**, 29 checks; setup +42.3 ps, hold +6.7 ps, 16.66 mW | `make signoff` |
| Redirect sign-off | PASS | **SIGNOFF PASS**, 27 checks; setup +113.6 ps, hold +12.5 ps, 4.09 mW | the base's | `make signoff` |
| Top sign-off | PASS | **SIGNOFF PASS**, 29 checks; setup +51.9 ps, hold +10.5 ps, 73.71 mW, VDD drop 1.85% | **SIGNOFF PASS**, 30 checks; setup +51.9 ps, hold +10.5 ps, 73.75 mW, VDD drop 1.85% | `make signoff` |
| Release bars | PASS on every configuration | slice 29, redirect 28, top 30 checks: **SIGNOFF PASS** | slice 30, top 31 checks: **SIGNOFF PASS** | `make release` in that build |
| Grant loop at 850 MHz, routed slice at SS | met, with 60 ps kept in the base | at least +95.6 ps (the slice's setup bounds the loop from below) | at least +42.3 ps | `make signoff` |
| ECO cells added or moved | at most 400 | | slice 92 added, none moved; top none | goals in the ECO sign-offs |
| Flat timing over the three levels | met at SS and FF | setup +49.1 ps (SS), hold +6.6 ps (FF) | setup +46.5 ps (SS), hold +6.7 ps (FF) | `make checks`, `make eco-checks` in `make signoff` |
| Flat clock insertion and skew | insertion at most 595 ps, skew at most 100 ps | 591.7 ps at SS, skew 62.8 ps at most (SS) | 591.7 ps at SS, skew 62.8 ps at most (SS) | as above |
| Scan shift, four-state reset | every chain flushes; control outputs known | 31 chains; 78 control outputs | slice 4 and top 23 chains; 52 control outputs | as above |
| SLVT share, utilization | SLVT at most 35% | 0%; slice 59.2% (grant region 64.7%), redirect 64.8%, top 66.8% | 0%; slice 59.3% (grant region 65.0%), top 66.8% | as above |
| Cells, all levels (plan about 108,000) | | 104,305 | 104,889 | `all_levels_cells` of the top's sign-off |

Outlines at RTL freeze, derived from the starting utilizations:

| Level | Outline | Starting utilization | Utilization, routed |
|---|---|---|---|
| `hre_slice` | 97.04 x 91.53 um (8,881.9 um2) | 53% | 59.2% |
| `hre_redirect` | 164.86 x 29.70 um (4,896.4 um2) | 50% | 64.8% |
| `hre_top` | 434.59 x 152.01 um (66,062.3 um2; 2.86:1, channel 11.34 um, 5.4 um between slices, south strip 14.04 um) | the partitions' outlines | 66.8% |

Each is a goal on `die_area_um2` in its level's sign-off configuration;
the release runs pass them. The redirect's outline follows its scan
netlist's cell area, so the hub's decode made it 0.43 um narrower than in
release 1.0, inside the locked goal of at most 4,909.5 um2.

ECO scripts and patches: every one in the tree changes this layout, so
all stay in the build. The ECO revision's patch and stage (eco/) add 92
cells to each slice; the redirect's slew ECO sized seven drivers and the
top's one; the top's routed ECO (flow/scripts/flat_hold.tcl) added 8 hold
buffers; the ECO stage's list of pins without an access point
(eco/access_pins.txt) is still needed, as a trial without it showed. That ECO's other rule, which sizes the x1 drivers of top
endpoints under 20 ps of flat setup at SS, found none in this layout and
changed nothing; it runs in every build as a rule, not as a patch. No
metal-only change is in the tree.

Open items that are known:

- The flat clock insertion at SS is 591.7 ps, 3.3 ps inside the limit of
  595 ps (release 1.0: 563.9 ps). The latest register is the redirect's
  egress port register `g_egress[0].u_port/out_payload[36]`: the egress
  lanes in lane order spread the redirect's egress registers along the
  block, and the fanout bound added buffers inside it
  (runs/rebuild_crossing.rst).
- Flat hold at FF is +6.6 ps; a partition's timing view carries each
  output's latest path only, so the top's hold reads better alone than
  flat. The top's hold ECO covers its own endpoints from the flat analysis
  (runs/clean_build_c8c14be.rst).
- The redirect's routed wiring reads slews well above the estimates that
  its repairs work from: seven nets of BUFx2 drivers reached up to 403.3
  ps after routing (limit 320 ps). The fanout bound of 32 loads at global
  routing (fe41b40) removed a failing net of an earlier build but made
  three of the seven. The slew ECO on the routed database sizes the
  drivers, but its detailed routing covers the whole block and took 1 hour
  9 minutes for seven cells. The bound also slowed the scan enable's tree
  (the flow's setup at global routing +0.8 ps, on scan paths that sign-off
  times only at the shift mode's 10 ns).
- The redirect's detailed routing takes 2 hours 3 minutes at ten threads
  (release 1.0's: 76 minutes), since the egress lanes in lane order spread
  the egress ports' logic along the block (runs/egress_by_lane.rst).
- The ECO revision's sign-off takes twelve bench runs, signoff's maximum,
  and `crossing_reset` is not among them; `make eco-sim` runs it with the
  other 21.
- The ECO stage's detailed routing stops on pins without an access point
  (DRT-1231) on nets that it did not touch. It routes the nets of the pins
  in eco/access_pins.txt anew from its first attempt, which then finished
  in one attempt in every clean build; a new such pin still costs an
  attempt. This layout still needs the list: with it emptied, the ECO's
  detailed routing of this build stopped on two of its three pins
  (runs/rebuild_crossing.rst, section ECO access pins).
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
- The top's mutant survivors and the two-quad bench's limits: the two-quad
  bench does not check the order between the two ports of a slice
  (runs/two_quad.rst), and the reference model checks timing exactly only
  where the specification fixes it. The four top survivors are explained
  in the verification plan's section Mutants.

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
takes from an empty `build/` is not measured as one run: the stages of
runs/rebuild_crossing.rst ran from 16:16 to 21:19 as make targets, and
the one `make signoff` of b217db3 beside that build folder, which rebuilt
no stage, took 1 hour 33 minutes for the five sign-offs, the checks and
the hand-off views. A kept `build/` is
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
