# Puno-HRE

Puno-HRE is the home remap engine of one quad of last-level cache slices in a
128-core server processor. It sends every request that enters the quad to its
home slice under the address hash of its epoch, and when firmware starts a
new remap epoch it walks every set of the quad's four cache slices, parks the
requests that hit a set under walk and keeps requests to one set in order.
The quad is built in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as four copies of
the slice partition `hre_slice`, one redirect partition `hre_redirect` and the
top `hre_top`, with 12 SRAMs.

![hre_top routed](runs/hre_top_routed.png)

The routed top on the RTL with the message classes (the build of 4a60684
on the partitions of this pass; its sign-off misses on two pins, see
Status): the four slices along the north edge, the redirect centred on the
south, the channel above the redirect, the south strip under it with the
P, PR and E registers, and the M7 straps over everything. The routed
partitions are in runs/hre_slice_routed.png and runs/hre_redirect_routed.png;
the placed top of the earlier RTL, with its modules coloured, is in
runs/hre_top_placed.png.

## Status

Redirected requests now travel as a second message class on the mesh
(`mesh_redirect<k>`, specification section Message classes on the mesh),
which removes the deadlock between two quads that redirect to each other
(review case S3). The RTL with this change is commit 2af49e3, with one fix
from sign-off in commit 253c610; the other later commits touch the bench,
documents and flow. **RTL freeze is withdrawn** for this
change; it will be declared again once every level signs off on it.

On this RTL the function checks pass: all eleven bench runs, the two-quad
bench (which hangs on the RTL before the change), the message models
(`make model`), coverage and mutants at the top. The slice is rebuilt on the
RTL of 253c610 and signs off (**SIGNOFF PASS**). The redirect's far clock
sinks now get their own leaf buffer, and its global-route repair leaves 30%
slew margin; rebuilt on the new slice's pins, it signs off (**SIGNOFF
PASS**) (runs/closure_second_pass.rst). The top is routed on these
partitions (runs/closure_second_pass.rst): its timing is met at every
corner and its own checks pass flat over the three levels, but its sign-off
misses the slew limit on two pins of the configuration bus's read data
(350.1 ps against 320 ps at SS), so the design is **not signed off** on this
RTL. The last layout that signed off at every level is that of the RTL
before the change, described in runs/route_top.rst and
runs/signoff_partitions.rst. signoff/pending lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | bench `test=workload` (commit 79c0183) |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from `mesh_in`, 4 from `mesh_redirect`) | bench `test=workload` |
| Redirected class alone | no limit | 4.000 requests per cycle (one per port), latency 4 | bench `test=workload` |
| Two quads redirecting to each other | no deadlock | passes at 6.120 requests per cycle (seed 1); the one-class mesh hangs | `make sim-quads`, `make sim-quads-one-class`, runs/two_quad.rst |
| Throughput during a transition | no limit | 5.838 requests per cycle | bench `test=workload` |
| Line and branch coverage | 90% | 766 of 766 lines, 340 of 340 branches | `signoff run` of the top, --only coverage |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 (default draw); 29 of 30, 20 of 20 (`--seed 2`) | doc/verification.rst |
| Message models | pass, with each rule-off variant failing | pass; 13 variants give their counterexamples | `make model`, doc/models.rst |
| Slice sign-off | PASS | **SIGNOFF PASS**, 27 checks; setup +95.6 ps, hold +6.6 ps, 16.65 mW | `signoff run signoff/hre_slice.toml --record` on commit a4e50d4's build (RTL 253c610, flow 800ee13), runs/closure_second_pass.rst |
| Redirect sign-off | PASS | **SIGNOFF PASS**, 26 checks; setup +107.7 ps, hold +5.8 ps, 3.97 mW | `signoff run signoff/hre_redirect.toml --record` on the build of f41c0e0 (RTL 2af49e3), runs/closure_second_pass.rst |
| Top sign-off | PASS | **SIGNOFF FAIL** on one check, electrical: slew on 2 pins at SS (350.1 ps, limit 320); the other 28 checks pass; setup +14.2 ps, hold +4.2 ps, 73.16 mW, VDD drop 1.57% (share 2.4%) | `signoff run signoff/hre_top.toml --record` on the build of 4a60684, runs/closure_second_pass.rst |
| Flat timing and clock over the three levels | met; insertion at most 595 ps, skew at most 100 ps | setup +17.4 ps (SS), hold +4.2 ps (FF); insertion 547.3 ps (SS), skew 56.6 ps at most | `make checks-timing checks-clock`, runs/closure_second_pass.rst |
| Scan shift, four-state reset | every chain flushes; control outputs known | 31 chains flushed; 78 control outputs known | `make checks-scan checks-xprop` |
| Grant loop setup, routed slice | at least 60 ps | at least +95.6 ps (the slice's setup at sign-off bounds the loop from below); +382.8 ps at placement | runs/closure_second_pass.rst |
| Slice cells (plan about 20,000) | | 22,908 synthesized (19,959 before the change) | runs/closure_second_pass.rst |
| Redirect cells (plan about 19,000) | | 13,470 synthesized | runs/cell_counts.rst |

Outlines, derived from the starting utilizations (slice 53%, redirect 50%):
slice 97.04 x 91.53 um, redirect 165.29 x 29.70 um, top 434.59 x 152.01 um
(2.86:1, channel 11.34 um, 5.4 um between slices, south strip 14.04 um).
They join the locked limits only when RTL freeze is declared again.

Open items that are known: the top's slew on two pins of the
configuration bus's read data (a 160 um unbuffered net from the bus's read
mux to the crossing, which global routing's repair estimated inside its
margin); the top's routing outcome, which swung by 150 ps between runs
while its P registers sat in the channel and which the build of this pass
reached with the P and PR registers of slices 1 and 2 in the south strip;
flat hold at FF (+4.2 ps), thinner than the 4 to 6 ps that flat timing
reads worse inside a block; `make signoff` has not run as one command from a
clean checkout, and the hand-off views are not built; the partitions' hold
margin (16 ps in the slice; the redirect keeps 10 ps because 16 ps reached
its hold buffer cap); the top's hold buffers on the mesh input ports, which
come from the ports' zero minimum input delay under full derate (1,664 in
this build, 4,649 before; runs/top_findings.rst); the late change (ECO
revision) is specified and passes its bench on the patched RTL
(`make eco-sim`), but its layout stage has run only on a globally routed
copy of an earlier base, and it has no sign-off configuration yet; and the reference model, which checks timing
exactly only where the specification fixes it.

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
- `signoff run --early` at every level.

`make sim` runs every bench run on the RTL with Verilator, `make sim-quads`
the two-quad bench and `make eco-sim` the bench on the ECO revision's
patched RTL; `make model` runs
the protocol models.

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
| tests/cases/ | test inputs written by the project |
