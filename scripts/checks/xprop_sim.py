#!/usr/bin/env python3
"""Four-state reset simulation of a level's gate netlist in Icarus."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = f"{FLOW_HOME}/platforms/asap7"
KIT_MODELS = sorted(glob.glob(f"{KIT}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OWN_MODELS = [f"{ROOT}/tb/models/ICGx1_ASAP7_75t_L.v", f"{ROOT}/tb/models/fakeram7_256x32.v",
              f"{ROOT}/rtl/macros/fakeram7_128x64.v"]
LEVELS = ("hre_slice", "hre_redirect", "hre_top")

# Clocks (ps) and the specification's minimum reset lengths (cycles). Every
# flop starts unknown and both resets are asserted at time zero.
PERIODS = {"core": 1176, "ring": 10000}
RING_PHASE = 2300
RESET_CYCLES = {"core": 4, "ring": 3}

# Control outputs must be known at every core_clk cycle from the settling
# after both releases to the end. The run covers the 256-cycle map clear.
SETTLE_CYCLES = {"core": 10, "ring": 4}
RUN_CYCLES = 400
TIME_LIMIT = 900

# Payload outputs, read only together with their valid flag. Every other
# output is a control output and is checked, except the scan outputs, which
# carry nothing in functional mode.
PAYLOAD = {
    "hre_slice": [r"tag_dlv[01]_header", r"tag_rehome_set", r"tag_rehome_id",
                  r"xbr_lane[01]_(header|dest|home|idx)", r"xbr_ret[01]_(src|idx|epoch)",
                  r"cfg_rdata"],
    "hre_redirect": [r"slc[0-3]_dlv[01]_(header|src|idx)", r"egr[0-3]_(header|home|src|idx)",
                     r"cfg_rdata"],
    "hre_top": [r"tag[0-3]_dlv[01]_header", r"tag[0-3]_rehome_(set|id)",
                r"mesh_out[0-3]_(header|home)", r"ring_out_flit"],
}
SCAN_OUTPUTS = ["scan_out"]

# Inputs held low besides valids and credits; readies are held high
QUIET_INPUTS = {"scan_en", "test_mode", "scan_in", "cfg_write", "cfg_epoch", "cfg_transition",
                "xbr_free"}


def module_ports(netlists, top):
    """[(direction, width, name)] of module top."""
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.S | re.M)
        if match:
            ports = []
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                    match.group(1), re.M):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    ports.append((direction, width, name.strip()))
            return ports
    return None


def uniquify(netlists, keep, work):
    """Copies of the netlists in which every module but the levels carries
    its netlist's prefix. Each level's netlist brings its own hre_clock_gate,
    hre_reset_sync and parameterized modules, which clash at the top."""
    copies = []
    for index, netlist in enumerate(netlists):
        with open(netlist) as handle:
            text = handle.read()
        defined = set(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M))
        renamed = {name: (f"\\n{index}_{name[1:]}" if name.startswith("\\") else f"n{index}_{name}")
                   for name in defined - keep}

        def rename(match):
            return match.group(1) + renamed.get(match.group(2), match.group(2))

        text = re.sub(r"^(\s*(?:module\s+)?)(\\\S+|[A-Za-z_][\w$]*)(?=[\s(#;])", rename, text, flags=re.M)
        copy = f"{work}/netlist{index}.v"
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def physical_cells(lef):
    """Names of the LEF macros that have supply pins only."""
    with open(lef) as handle:
        text = handle.read()
    names = []
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        uses = re.findall(r"^\s*PIN \S+\n(?:.*\n)*?\s*USE (\w+)", body, re.M)
        if all(use in ("POWER", "GROUND") for use in uses):
            names.append(name)
    return names


def cell_models(netlists, work):
    """The kit's RVT models renamed to every flavour in use, without the
    cells that have a project model, and empty modules for fill, tap and
    decap cells."""
    own = set()
    for model in OWN_MODELS:
        with open(model) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    flavours = set()
    for netlist in netlists:
        with open(netlist) as handle:
            flavours.update(re.findall(r"_ASAP7_75t_(L|R|SL)\b", handle.read()))
    if not KIT_MODELS:
        raise RuntimeError(f"no cell models under {KIT}/verilog/stdcell")

    models = []
    for flavour in sorted(flavours):
        defined = set()
        output = f"{work}/cells_{flavour}.v"
        with open(output, "w") as out:
            for path in KIT_MODELS:
                with open(path) as handle:
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read())
                for name in own:
                    text = re.sub(rf"^module {name} .*?^endmodule\n", "", text, flags=re.S | re.M)
                defined.update(re.findall(r"^module (\w+)", text, re.M))
                out.write(text + "\n")
            lefs = glob.glob(f"{KIT}/lef/asap7sc7p5t_28_{flavour}_1x_*.lef")
            if len(lefs) != 1:
                raise RuntimeError(f"expected one cell LEF of flavour {flavour}, found {lefs}")
            for name in physical_cells(lefs[0]):
                if name not in defined:
                    out.write(f"module {name};\nendmodule\n")
        models.append(output)
    return models


def classify(top, ports):
    """Control outputs, payload outputs, or an error for a stale payload list."""
    patterns = PAYLOAD.get(top, [])
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    stale = [pattern for pattern in patterns if not any(re.fullmatch(pattern, name) for _, name in outputs)]
    payload = [(width, name) for width, name in outputs if any(re.fullmatch(pattern, name) for pattern in patterns)]
    control = [(width, name) for width, name in outputs
               if (width, name) not in payload and name not in SCAN_OUTPUTS]
    return control, payload, stale


def testbench(top, ports, control, seed):
    names = {name for _, _, name in ports}
    domains = [domain for domain in PERIODS if f"{domain}_clk" in names]
    rng = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "module xprop_tb;", f"  integer seed = {seed};",
             "  integer cycle = 0;", "  reg sampling = 1'b0;",
             f"  integer unknown [0:{len(control) - 1}];", f"  integer first [0:{len(control) - 1}];",
             "  integer samples = 0;", "  integer last_unknown = -1;", "  integer index;"]
    lines += [f"  reg {domain}_clk = 1'b0;" for domain in domains]

    # Inputs
    connections = []
    changing = []
    for direction, width, name in ports:
        if direction != "input":
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
            continue
        if name.endswith("_clk"):
            connections.append(f".{name}({name})")
            continue
        if name.endswith("_rst_n"):
            lines.append(f"  reg {name} = 1'b0;")
        elif name.endswith("_ready"):
            lines.append(f"  reg [{width - 1}:0] {name} = {{{width}{{1'b1}}}};")
        elif name in QUIET_INPUTS or name.endswith("_valid") or name.endswith("_credit"):
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'d0;")
        else:
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'h{rng.getrandbits(width):x};")
            changing.append((width, name))
        connections.append(f".{name}({name})")
    lines.append("  initial for (index = 0; index < %d; index = index + 1) begin" % len(control))
    lines.append("    unknown[index] = 0;")
    lines.append("    first[index] = -1;")
    lines.append("  end")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Clocks
    lines.append(f"  always #{PERIODS['core'] // 2} core_clk = ~core_clk;")
    if "ring" in domains:
        lines.append("  initial begin")
        lines.append(f"    #{RING_PHASE};")
        lines.append(f"    forever #{PERIODS['ring'] // 2} ring_clk = ~ring_clk;")
        lines.append("  end")
    lines.append("")

    # Resets at their minimum lengths, released after a clock edge
    for domain in domains:
        if f"{domain}_rst_n" in names:
            lines.append("  initial begin")
            lines.append(f"    repeat ({RESET_CYCLES[domain]}) @(posedge {domain}_clk);")
            lines.append(f"    #100 {domain}_rst_n = 1'b1;")
            lines.append("  end")
    lines.append("")

    # Payload inputs change every cycle
    if changing:
        lines.append("  always @(posedge core_clk) begin")
        lines.append("    #100;")
        for width, name in changing:
            words = ", ".join(["$random(seed)"] * ((width + 31) // 32))
            lines.append(f"    {name} = {{{words}}};")
        lines.append("  end")
        lines.append("")

    # Sampling window
    lines.append("  always @(posedge core_clk) if (core_rst_n) cycle <= cycle + 1;")
    lines.append("  initial begin")
    for domain in domains:
        if f"{domain}_rst_n" in names:
            lines.append(f"    wait ({domain}_rst_n);")
            lines.append(f"    repeat ({SETTLE_CYCLES[domain]}) @(posedge {domain}_clk);")
    lines.append("    @(posedge core_clk);")
    lines.append("    sampling = 1'b1;")
    lines.append("    $display(\"xprop: sampling from cycle %0d after the core reset release\", cycle);")
    lines.append(f"    wait (cycle == {RUN_CYCLES});")
    lines.append("    @(negedge core_clk);")
    lines.append("    #1;")
    for index, (width, name) in enumerate(control):
        lines.append(f"    if (unknown[{index}] != 0) $display(\"xprop: unknown {name} first at cycle %0d,"
                     f" in %0d samples\", first[{index}], unknown[{index}]);")
    lines.append("    $display(\"xprop: samples %0d\", samples);")
    lines.append("    if (last_unknown >= 0) $display(\"xprop: last unknown output at cycle %0d\", last_unknown);")
    lines.append("    $display(\"XPROP END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Monitor. Before the first clock edge no flop is known, so a
    # four-state run shows unknown outputs there.
    lines.append("  initial begin")
    lines.append(f"    #{PERIODS['core'] // 2 - 100};")
    count = " + ".join(["32'd0"] + [f"((^{name}) === 1'bx)" for _, name in control])
    lines.append(f"    $display(\"xprop: unknown at start %0d\", {count});")
    lines.append("  end")
    lines.append(f"  always @(negedge core_clk) if (({count}) != 0) last_unknown = cycle;")
    lines.append("  always @(negedge core_clk) if (sampling) begin")
    lines.append("    samples = samples + 1;")
    for index, (width, name) in enumerate(control):
        lines.append(f"    if ((^{name}) === 1'bx) begin")
        lines.append(f"      if (first[{index}] < 0) begin")
        lines.append(f"        first[{index}] = cycle;")
        lines.append(f"        $display(\"xprop: {name} = %b at cycle %0d\", {name}, cycle);")
        lines.append("      end")
        lines.append(f"      unknown[{index}] = unknown[{index}] + 1;")
        lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    label = f"xprop_sim {args.top}"

    def fail(reason):
        print(f"{label}: FAIL, {reason}")
        return 1

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    missing = [netlist for netlist in args.netlists if not os.path.isfile(netlist)]
    if missing:
        return fail(f"no netlist {' '.join(missing)}")
    ports = module_ports(args.netlists, args.top)
    if not ports:
        return fail(f"module {args.top} is in none of the netlists")
    names = {name for _, _, name in ports}
    if "core_clk" not in names or "core_rst_n" not in names:
        return fail("no core_clk or core_rst_n port")
    control, payload, stale = classify(args.top, ports)
    if stale:
        return fail(f"payload outputs {' '.join(stale)} match no port")
    if not control:
        return fail("no control output")
    print(f"{label}: {len(control)} control outputs, {len(payload)} payload outputs not checked")
    print(f"{label}: control outputs {' '.join(name for _, name in control)}")

    bench = f"{args.work}/xprop_tb.v"
    with open(bench, "w") as handle:
        handle.write(testbench(args.top, ports, control, args.seed))
    try:
        models = cell_models(args.netlists, args.work)
    except (OSError, RuntimeError) as error:
        return fail(str(error))
    netlists = uniquify(args.netlists, set(LEVELS) | {args.top}, args.work)

    # Compile
    binary = f"{args.work}/xprop.vvp"
    start = time.time()
    try:
        build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", *models, *OWN_MODELS,
                                *netlists, bench], capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"iverilog did not finish: {error}")
    compiled = time.time() - start
    # The kit's models give "sorry: ifnone with an edge-sensitive path" on
    # every flop; Icarus ignores specify blocks anyway.
    messages = [line for line in (build.stdout + build.stderr).splitlines() if "ifnone" not in line]
    if build.returncode != 0:
        print("\n".join(messages[-40:]))
        return fail("the netlist does not compile")

    # Icarus before version 13 leaves the delayed clock and data of the
    # kit's flops undriven, so that no flop ever loads.
    if any("will not be driven" in line for line in messages):
        return fail("iverilog leaves the cell models' delayed signals undriven (version 13 or later needed)")

    # Simulate
    start = time.time()
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                             timeout=TIME_LIMIT, cwd=args.work)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"vvp did not finish: {error}")
    simulated = time.time() - start
    with open(f"{args.work}/xprop.log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    print("\n".join(line for line in run.stdout.splitlines() if line.startswith("xprop:")))
    if run.returncode != 0 or "XPROP END" not in run.stdout:
        print(run.stderr[-2000:])
        return fail("the simulation did not reach its end")

    at_start = re.search(r"^xprop: unknown at start (\d+)", run.stdout, re.M)
    if not at_start or int(at_start.group(1)) == 0:
        return fail("no control output is unknown before reset, so the run is not four-state")
    unknown = re.findall(r"^xprop: unknown (\S+) first at cycle (\d+), in (\d+) samples", run.stdout, re.M)
    timing = f"compile {compiled:.0f} s, run {simulated:.0f} s"
    if unknown:
        first = min(unknown, key=lambda entry: int(entry[1]))
        return fail(f"{len(unknown)} of {len(control)} control outputs unknown after reset, first {first[0]}"
                    f" at cycle {first[1]} ({timing})")
    print(f"{label}: PASS, {len(control)} control outputs known to cycle {RUN_CYCLES} ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
