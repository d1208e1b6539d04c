# Puno-HRE

Puno-HRE is the home remap engine of one quad of last-level cache slices in a
128-core server processor. It sends every request that enters the quad to its
home slice under the address hash of its epoch, and when firmware starts a
new remap epoch it walks every set of the quad's four cache slices, parks the
requests that hit a set under walk and keeps requests to one set in order.
The quad is built in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as four copies of
the slice partition `hre_slice`, one redirect partition `hre_redirect` and the
top `hre_top`, with 12 SRAMs.

![hre_top placed](runs/hre_top_placed.png)

The top after placement, on early views of the partitions: the four slices
along the north edge, the redirect centred on the south, the mesh egress
FIFOs (green) in the south strip, and the mesh ingress registers (yellow)
in the channel under the pins of the slices that they feed. The routed
partitions are in runs/hre_slice_routed.png and runs/hre_redirect_routed.png.

## Status

The RTL of every level is complete at full size (`TRACKER_ENTRIES` = 34). One
RTL change came out of this pass (the configuration crossing at power-up,
runs/rtl_changes.rst). The RTL is **not frozen** yet, because the top has
not been routed. Both partitions are routed to GDS and have had the full
`signoff run`; the top is placed and has its clock tree on early views of
the partitions, and its global routing does not converge yet. The design is
**not signed off**. Figures come from the runs named in the table. The
redirect's databases were built by the flow as of commit 497573c, and the
later changes to shared scripts leave its stages as they were; the slice's
by the flow as of commit 398a34a (runs/signoff_partitions.rst). The slice
signs off (**SIGNOFF PASS**); the redirect is OPEN on two listed misses.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, outside a transition | 8.0 requests per cycle | 8.000 | bench `test=workload` |
| Latency without contention | at most 8 cycles | 7 (6 from tag, 7 from mesh) | bench `test=workload` |
| Throughput during a transition | no limit | 5.8 requests per cycle | bench `test=workload` |
| Line and branch coverage | 90% | 726 of 726 lines, 323 of 323 branches | `signoff --only coverage` at the top |
| Mutants caught (top) | 85% all, 70% control | 28 of 30, 18 of 20 | `signoff --only mutants` at the top |
| Mutants caught (slice) | 85% all, 70% control | 26 of 30, 18 of 20 | runs/signoff_slice_first.rst |
| Redirect sign-off | PASS | OPEN: slew 6 pins up to 322.4 ps (limit 320), scan_in[2] without port buffer; everything else passes | runs/signoff_partitions.rst |
| Slice sign-off | PASS | **SIGNOFF PASS** (27 checks) | runs/signoff_partitions.rst |
| Setup and hold after routing (SS, FF, 5% OCV) | met | slice +120.8 / +4.2 ps, redirect +132.4 / +6.9 ps | runs/signoff_partitions.rst |
| Grant loop setup, routed slice | at least 60 ps | +120.8 ps (slice WNS); grant region density 61.6% (below 70%) | runs/signoff_partitions.rst |
| Static IR drop | 0.6% partition, 2.4% top | slice 0.28%, redirect 0.19%; top not run | runs/signoff_partitions.rst |
| DRC, LVS, routing | clean | slice and redirect clean; top not routed | runs/signoff_partitions.rst |
| core_clk insertion and skew, flat | 595 ps, 100 ps | not measured (no routed top); the top's tree reaches the slice pins at 302 ps on early views | runs/route_top.rst |
| Flat setup and hold across the levels | met | not run (no routed top) | |
| SLVT share | at most 35% per level | slice 0.0%, redirect 0.0% (final netlists) | runs/signoff_partitions.rst |
| Four-state reset simulation | no control output unknown | slice, redirect pass (final netlists); top pass (synthesized) | runs/signoff_partitions.rst |
| Scan shift, every chain | pass | slice and redirect, 4 chains each (final netlists); top not run | runs/signoff_partitions.rst |
| Slice cells (plan about 20,000) | | 19,959 | runs/cell_counts.rst |
| Redirect cells (plan about 19,000) | | 13,470 | runs/cell_counts.rst |
| Top's own cells (plan about 9,000) | | 5,736 | runs/cell_counts.rst |

Outlines at the requirements' starting utilization: slice 92.2 x 86.9 um
(53%), redirect 165.3 x 29.7 um (50%), top 415.4 x 143.6 um (2.89:1).

The redirect and the top come out well under their planned sizes, because
they have fewer gates per flop than the plan assumed; no tracker size in the
accepted range changes that, and nothing is added to reach them.

Open items that are known: the top's routing and everything after it (GDS,
sign-off, flat clock and timing checks, hand-off views), the redirect's
pending misses, the mesh deadlock between two quads that redirect to each
other (a separate message class on the mesh is needed; see the
specification, section Open items), the late change (not built yet), and the
reference model, which checks timing exactly only where the specification
fixes it and at transaction level elsewhere (see the verification plan).
`make signoff` runs the whole chain, but it has not yet run through at the
top.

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
