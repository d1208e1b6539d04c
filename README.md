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

The routed top: the four slices along the north edge, the redirect centred
on the south, the channel and strips between them with the top's own
logic, and the M7 straps over everything. The placed top, with its modules
coloured, is in runs/hre_top_placed.png; the routed partitions are in
runs/hre_slice_routed.png and runs/hre_redirect_routed.png.

## Status

The RTL of every level is complete at full size (`TRACKER_ENTRIES` = 34).
Every level is routed to GDS and signs off: **SIGNOFF PASS** for the slice
(28 checks) and the redirect (27 checks), built by the flow as of commit
31a098f, and for the top (29 checks), built by the flow as of commit
c5ad25a (run hre_top-final-3, runs/route_top.rst). signoff/pending is
empty. The project's own checks pass at every level on the final
netlists: flat clock insertion and skew at SS, TT and FF, flat timing at SS
and FF across the three levels, scan shift through every chain, the
four-state reset simulation, SLVT share and utilization. `make handoff`
has written the hand-off views of every level from these runs.

**RTL freeze** is declared as of commit 32af323, the last RTL change (the
configuration crossing at power-up, runs/rtl_changes.rst); no run of this
pass called for another. From here an RTL change needs a reason from a
report, a review or a failing test. The outlines at freeze are below the
table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | bench `test=workload` |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from mesh) | bench `test=workload` |
| Throughput during a transition | no limit | 5.8 requests per cycle | bench `test=workload` |
| Line and branch coverage | 90% | 726 of 726 lines, 323 of 323 branches | `signoff run` of the top |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 (default draw); 28 of 30, 19 of 20 (`--seed 2`) | doc/verification.rst |
| Mutants caught (slice, redirect) | 85% all, 70% control | slice 26 of 30, 18 of 20; redirect 28 of 30, 20 of 20 | runs/signoff_partitions.rst |
| Slice sign-off | PASS | **SIGNOFF PASS** (28 checks) | runs/signoff_partitions.rst |
| Redirect sign-off | PASS | **SIGNOFF PASS** (27 checks) | runs/signoff_partitions.rst |
| Top sign-off | PASS | **SIGNOFF PASS** (29 checks) | runs/route_top.rst |
| Setup and hold after routing (SS, FF, 5% OCV) | met | slice +121.2 / +3.9 ps, redirect +120.3 / +6.5 ps, top +46.8 / +7.1 ps (both modes) | runs/signoff_partitions.rst, runs/route_top.rst |
| Grant loop setup, routed slice | at least 60 ps | +121.2 ps (slice WNS); grant region density 61.6% (below 70%) | runs/signoff_partitions.rst |
| Static IR drop | 0.6% partition, 2.4% top | slice 0.28%, redirect 0.18%; top VDD 2.37%, VSS 1.82% | runs/signoff_partitions.rst, runs/route_top.rst |
| DRC, LVS, routing | clean | clean at every level | runs/route_top.rst |
| core_clk insertion and skew, flat | 595 ps, 100 ps | insertion 526.5 ps (SS), skew 55.9, 44.0 and 40.6 ps (SS, TT, FF) | runs/route_top.rst |
| Clock slew at the top | 60 ps at TT | 25.9 ps (0 of 2,154 clock pins over) | runs/route_top.rst |
| Flat setup and hold across the levels | met | SS +61.6 / +24.6 ps; FF +244.3 / +5.6 ps | runs/route_top.rst |
| SLVT share | at most 35% per level | 0.0% at every level (final netlists) | runs/signoff_partitions.rst, runs/route_top.rst |
| Four-state reset simulation | no control output unknown | every level passes (final netlists) | runs/signoff_partitions.rst, runs/route_top.rst |
| Scan shift, every chain | pass | slice and redirect 4 chains each, top 23 chains (final netlists) | runs/signoff_partitions.rst, runs/route_top.rst |
| Slice cells (plan about 20,000) | | 19,959 synthesized, 23,863 placed | runs/cell_counts.rst, runs/signoff.csv |
| Redirect cells (plan about 19,000) | | 13,470 synthesized, 20,013 placed | runs/cell_counts.rst, runs/signoff.csv |
| Top's own cells (plan about 9,000) | | 5,737 synthesized, 13,180 placed | sign-off of the top |

Outlines at freeze (die, and the utilization it gives at the
requirements' starting values): slice 92.2 x 86.9 um
(53%), redirect 165.3 x 29.7 um (50%), top 415.4 x 145.3 um (2.86:1, channel
11.34 um).

The redirect and the top come out well under their planned sizes, because
they have fewer gates per flop than the plan assumed; no tracker size in the
accepted range changes that, and nothing is added to reach them.

Open items that are known: the top's margins are thin where they pass
(VDD drop 2.37% against 2.4% at slice 1, hold +7.1 ps at FF on the scan
ports into slice 0, flat hold at FF +5.6 ps); the 45 ps between the slice's and the redirect's register arrival inside their
trees (the top's tree makes up for it at their pins); the mesh deadlock
between two quads that redirect to each other (a separate message class on
the mesh is needed; see the specification, section Open items); one mutant
of the `--seed 2` draw (the walker winning its map bank whenever it asks),
which only a rule on map-bank priority that the interface leaves open could
catch; the late change (not built yet); and the reference model, which
checks timing exactly only where the specification fixes it and at
transaction level elsewhere (see the verification plan). `make signoff`
runs the whole chain; it has run stage by stage in this pass, not as one
command.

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

`make sim` runs every bench run on the RTL with Verilator; `make model` runs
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
