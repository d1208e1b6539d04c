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

The routed top of the `make signoff` run of cbc6273 (runs/closure_third_pass.rst): the four
slices along the north edge, the redirect centred on the south, the channel
above the redirect, the south strip under it with the P, PR and E
registers, and the M7 straps over everything. The routed partitions are in
runs/hre_slice_routed.png and runs/hre_redirect_routed.png.

## Status

**Both partitions and the top of the base revision, and the ECO
revision's slice, give SIGNOFF PASS in one `make signoff` from a clean
checkout** of commit cbc6273 with `build/` empty (271.5 minutes of wall
time, exit 0; runs/make_signoff/summary.txt), and the project's own checks
pass in the same run. The ECO revision's top gives SIGNOFF PASS too, but
from a stage-by-stage run (commit 1d04bc2, on the stage-by-stage base top of
e8c763d), since its make targets landed after that run had started; `make
signoff` and `make handoff` cover both revisions from commit 3e79af5 on and
have not yet run from a clean checkout in that form. **Release 1.0 is not
made**: of the release runs, only `signoff run signoff/hre_slice.toml
--release` has run (SIGNOFF PASS, 29 checks, the outline goal and the
record among them, on the slice of the stage-by-stage build, whose figures
equal the clean run's); the other four configurations' have not. The
redirect does not change in the ECO revision, and its base sign-off stands
for both.

**RTL freeze is declared again** on the RTL of commit 253c610: the mesh
message classes of 2af49e3 (review case S3) with one fix from sign-off.
The function checks pass on it: all eleven bench runs, the two-quad bench
(which hangs on the RTL before the change), the message models (`make
model`), coverage and mutants at the top. From now on an RTL change needs a
reason from a report, a review or a failing test. The ECO revision's RTL is
the patch eco/rtl.patch on that RTL.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | 8.000 (bit clear) | bench `test=workload` in the top's sign-off; `make signoff` of cbc6273 (clean checkout); ECO: 1d04bc2 |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from `mesh_in`, 4 from `mesh_redirect`) | 7 | as above |
| Redirected class alone | no limit | 4.000 requests per cycle (one per port), latency 4 | 4.000, latency 4 | as above |
| Two quads redirecting to each other | no deadlock | passes at 6.120 requests per cycle (seed 1); the one-class mesh hangs | not run | `make sim-quads`, `make sim-quads-one-class`, runs/two_quad.rst |
| Throughput during a transition | no limit | 5.838 requests per cycle | 5.838 (bit clear) | bench `test=workload` |
| ECO bench runs | pass | | 21 runs pass, the skip runs among them | `make eco-sim`; 12 of them in the ECO sign-off |
| Line and branch coverage | 90% | 766 of 766 lines, 340 of 340 branches | 100%, 100% | coverage in the top's sign-off |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 (default draw); 29 of 30, 20 of 20 (`--seed 2`) | 28 of 30, 18 of 20 | mutants in the top's sign-off; doc/verification.rst |
| Message models | pass, with each rule-off variant failing | pass; 13 variants give their counterexamples | | `make model`, doc/models.rst |
| Slice sign-off | PASS | **SIGNOFF PASS**, 27 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW | **SIGNOFF PASS**, 29 checks; setup +42.3 ps, hold +6.7 ps, 16.66 mW | `make signoff` of cbc6273 (clean checkout) |
| Redirect sign-off | PASS | **SIGNOFF PASS**, 26 checks; setup +107.7 ps, hold +5.8 ps, 3.97 mW | the base's | `make signoff` of cbc6273 (clean checkout) |
| Top sign-off | PASS | **SIGNOFF PASS**, 29 checks; setup +6.5 ps, hold +8.9 ps, 73.16 mW, VDD drop 1.85% (share 2.4%) | **SIGNOFF PASS**, 30 checks; setup +13.4 ps, hold +9.3 ps, 73.19 mW, VDD drop 1.85% | base: `make signoff` of cbc6273 (clean checkout); ECO: `signoff run signoff/hre_top_eco.toml --record` on the build of 3e79af5 (commit 1d04bc2) |
| Grant loop at 850 MHz, routed slice at SS | met, with 60 ps kept in the base | at least +95.6 ps (the slice's setup bounds the loop from below) | at least +42.3 ps | `make signoff` of cbc6273 (clean checkout) |
| ECO cells added or moved | at most 400 | | slice 92 added, none moved; top none | goals in the ECO sign-offs |
| Flat timing over the three levels | met at SS and FF | setup +6.8 ps (SS), hold +5.8 ps (FF) | setup +19.0 ps (SS), hold +5.8 ps (FF) | `make checks`, `make signoff` of cbc6273 (clean checkout); ECO: `make eco-checks` on the build of 3e79af5 |
| Flat clock insertion and skew | insertion at most 595 ps, skew at most 100 ps | 561.2 ps at SS, skew 55.8 ps at most | 558.0 ps at SS, skew 57.4 ps at most | as above |
| Scan shift, four-state reset | every chain flushes; control outputs known | 31 chains; 78 control outputs | slice 4 and top 23 chains; 52 control outputs | as above |
| SLVT share, utilization | SLVT at most 35% | 0%; slice 59.2% (grant region 64.7%), redirect 63.4%, top 66.5% | 0%; slice 59.3% (grant region 65.0%), top 66.6% | as above |
| Cells, all levels (plan about 108,000) | | 104,370 | 104,954 | `all_levels_cells` of the top's sign-off |

Outlines at RTL freeze, derived from the starting utilizations:

| Level | Outline | Starting utilization | Utilization, routed |
|---|---|---|---|
| `hre_slice` | 97.04 x 91.53 um (8,881.9 um2) | 53% | 59.2% |
| `hre_redirect` | 165.29 x 29.70 um (4,909.2 um2) | 50% | 63.4% |
| `hre_top` | 434.59 x 152.01 um (66,062.3 um2; 2.86:1, channel 11.34 um, 5.4 um between slices, south strip 14.04 um) | the partitions' outlines | 66.5% |

Each is a goal on `die_area_um2` in its level's sign-off configuration
(added after the `make signoff` run of cbc6273).

Open items that are known: `make signoff` has not run from a clean checkout
with the ECO revision's top in it, and release 1.0 is not made; the top's
setup margin is thin and varies between builds (+6.5 ps at sign-off in the
`make signoff` run, +13.4 ps in the stage-by-stage build of the same flow,
whose placement was made on an earlier redirect build's views; its tree took
2,533 hold buffers against 1,542 there); flat hold at FF is +5.8 ps, at the
edge of the 4 to 6 ps that flat timing reads worse inside a block; the
redirect's hold repair keeps 10 ps of margin where the slice keeps 16 ps,
since 16 ps reached its buffer cap; the top's hold buffers on the mesh input
ports come from the ports' zero minimum input delay under full derate
(runs/top_findings.rst); the ECO stage's detailed routing stops on pins
without an access point (DRT-1231) on nets that it did not touch, and is run
again with those nets routed anew (seeded from eco/access_pins.txt); the ECO
top's frozen check starts from the base top's DEF, since sign-off takes no
start equal to the final database, and that comparison reports 2 nets
rerouted (not a kept item; the cause is not found); the top's LVS does not
look inside the slices, so only the merged GDS's instance count shows that
the ECO top holds the ECO slices; the two-quad bench meets walks with
skipping requests only a few dozen times a run (runs/two_quad.rst); and the
reference model checks timing exactly only where the
specification fixes it. signoff/pending lists what sign-off leaves open.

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
  mesh that must hang, and the ECO revision with the skip bit clear and set.

`make sim` runs every bench run on the RTL with Verilator, `make sim-quads`
the two-quad bench, `make eco-sim` the bench on the ECO revision's
patched RTL and `make eco-sim-quads` the two-quad bench on it; `make model` runs the protocol models.

`make signoff` builds every level of both revisions from RTL to GDS, runs
`signoff run --record` on each (the partitions and the ECO stage beside the
top's flow, `make -j`), then the project's own checks (`make checks`,
`make eco-checks`) and the hand-off views of both revisions (`make
handoff`, under build/handoff/ and build/handoff/eco/). It takes about four
and a half hours on 15 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/, model/ | top-level testbench and reference model; the rumur protocol models |
| constraints/ | SDC of each level, by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's own floorplan, power grid and placement stages |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, verification plan, models |
| runs/ | run table, run records and layout pictures |
| eco/ | the ECO revision: RTL and bench patches, the ECO stage on the routed slice and its routing, the top's ECO rules |
| tests/cases/ | test inputs written by the project |
