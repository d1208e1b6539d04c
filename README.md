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

The routed top of the RTL before the message classes (run hre_top-final-3,
the last layout that signed off at every level): the four slices along the
north edge, the redirect centred on the south, the channel and strips between
them with the top's own logic, and the M7 straps over everything. The routed
partitions' pictures are from this pass. The placed top, with its modules
coloured, is in runs/hre_top_placed.png; the routed partitions are in
runs/hre_slice_routed.png and runs/hre_redirect_routed.png.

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
(`make model`), coverage and mutants at the top. The partitions are rebuilt
and routed from the RTL of 2af49e3 with the flow of 9be4789, and their
sign-off runs are OPEN on one listed miss each; the slice's miss (a tie cell
with 256 loads) is fixed in the RTL after that build (the delivery FIFO of
lane 0 no longer reads its unused redirected inputs) but not rebuilt yet. The
top is placed and has its clock tree but does **not** route yet
(runs/closure_mesh_classes.rst), so the design is **not signed off** on this
RTL. The last signed-off layout (the whole quad, SIGNOFF PASS at every
level) is that of the RTL before the change, described in
runs/route_top.rst and runs/signoff_partitions.rst. signoff/pending lists what
is open.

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
| Slice sign-off | PASS | **SIGNOFF OPEN**: 26 checks pass; open: slew on 215 pins at SS (714 ps, limit 320), all on one tie cell with 256 loads; setup +97.5 ps, hold +9.3 ps, 16.80 mW | runs/closure_mesh_classes.rst |
| Redirect sign-off | PASS | **SIGNOFF OPEN**: 25 checks pass; open: clock slew on 2 of 3,293 clock pins (85.5 ps at TT, limit 60); setup +112.7 ps, hold +6.5 ps, 3.90 mW | runs/closure_mesh_classes.rst |
| Top sign-off | PASS | not run: the top does not route yet on this RTL | runs/closure_mesh_classes.rst |
| Grant loop setup, routed slice | at least 60 ps | +382.8 ps at placement (ideal clocks); slice WNS at sign-off +97.5 ps, a lower bound for the loop | runs/closure_mesh_classes.rst |
| Slice cells (plan about 20,000) | | 23,214 synthesized (19,959 before the change) | runs/closure_mesh_classes.rst |
| Redirect cells (plan about 19,000) | | 13,470 synthesized | runs/cell_counts.rst |

Outlines, derived from the starting utilizations (slice 53%, redirect 50%):
slice 97.36 x 91.80 um, redirect 165.29 x 29.70 um, top 435.89 x 150.12 um
(2.90:1, channel 11.34 um, 5.4 um between slices). They join the locked
limits only when RTL freeze is declared again.

Open items that are known: the top's global route (33 congestion rounds
along the channel, whose detours land on clock nets); `make signoff` has not
run as one command from a clean checkout; the partitions' hold margin (16 ps
in the slice; the redirect keeps 10 ps because 16 ps reached its hold
buffer cap); the top's hold buffers on the mesh input ports, which the
review traced to late P registers but which come from the ports' zero
minimum input delay under full derate (runs/top_findings.rst); the late
change (ECO revision) is specified and passes its bench on the patched RTL
(`make eco-sim`), but its layout stage has run only on a globally routed
copy; and the reference model, which checks timing exactly only where the
specification fixes it.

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
