#!/usr/bin/env python3
"""Scan shift simulation of a level's gate netlist with the kit's cell models."""
import argparse
import glob
import os
import re
import shutil
import time

from check_report import Report, run_guarded, run_tool

# Chains of the top that run through its partitions, from rtl/prf_top.sv
PARTITION_CHAINS = {
    "u_bank0": range(0, 8),
    "u_bank1": range(8, 16),
    "u_bank2": range(16, 24),
    "u_bank3": range(24, 32),
    "u_rename": range(32, 40),
}

VT_SUFFIXES = ("R", "L", "SL")
OUTPUT_PIN = re.compile(r"\.(Y|QN|Q|GCLK|H|L)\((\\\S+ |[^()\s]+)\)")
FLOP_DELAY_NS = 0.01
FLUSH_SAMPLES = 200


# Cell models
# The kit has Verilog for its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT files under the other names.
# Every cell has zero delay, and the clock tree would then race the data in
# the simulator: a flop behind more clock buffers could take its neighbour's
# new output. Flop and latch outputs therefore change 10 ps after the edge.
def build_models(kit_dir, work):
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise FileNotFoundError(f"no RVT cell models in {kit_dir}")
    models = []
    for source in sources:
        text = open(source).read()
        if "_SEQ_" in source:
            text, count = re.subn(r"\bbuf \((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", text)
            if count == 0:
                raise RuntimeError(f"no flop output found in {source}")
        for suffix in VT_SUFFIXES:
            path = os.path.join(work, os.path.basename(source).replace("_RVT_", f"_{suffix}VT_"))
            with open(path, "w") as model:
                model.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            models.append(path)
    return models


# Netlist structure
def read_netlists(paths):
    modules = {}
    current = None
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        for line in open(path):
            match = re.match(r"module (\S+)\s*\(", line)
            if match:
                current = modules.setdefault(match.group(1), {"ports": [], "instances": [], "wires": set(),
                                                              "assigned": set(), "driven": set()})
                continue
            if current is None:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 0
                current["ports"].append((match.group(1), match.group(4), width))
                continue
            match = re.match(r"\s*wire (?:\[\d+:\d+\] )?(\S+)\s*;", line)
            if match:
                current["wires"].add(match.group(1))
                continue
            match = re.match(r"\s*assign (\S+) = ", line)
            if match:
                current["assigned"].add(match.group(1))
                continue
            match = re.match(r" (\w+) (\\\S+ |\w+ )\s*\(", line)
            if match:
                current["instances"].append((match.group(1), match.group(2).strip()))
            for _, net in OUTPUT_PIN.findall(line):
                current["driven"].add(net.strip())
            if line.startswith("endmodule"):
                current = None
    return modules


# Faults of the written netlist
# Verilog gives instances and nets one name space, which OpenROAD does not
# keep to. A net that a cell drives and an assign drives as well has two
# drivers. Both fail the check. The simulator gets a copy with such
# instances renamed and such cell outputs left open, so that the shift can
# still be reported as the database connects it.
def netlist_faults(modules):
    clashes = {name: sorted({inst for _, inst in module["instances"]} & module["wires"])
               for name, module in modules.items()}
    doubles = {name: sorted(module["assigned"] & module["driven"]) for name, module in modules.items()}
    return clashes, doubles


def simulation_copy(path, clashes, doubles, work):
    names = {name for found in clashes.values() for name in found}
    nets = {net for found in doubles.values() for net in found}
    copy = os.path.join(work, os.path.basename(path))
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = re.match(r" (\w+) (\S+) \(", line)
            if match and match.group(2) in names:
                line = line.replace(f" {match.group(2)} (", f" {match.group(2)}_cell (", 1)
            line = OUTPUT_PIN.sub(lambda pin: f".{pin.group(1)}()" if pin.group(2).strip() in nets else pin.group(0),
                                  line)
            target.write(line)
    return copy


# The top's scan stages: one plain register ahead of each partition chain and
# one after it
STAGE_NAME = re.compile(r"scan_(in|out)_stage")


def count_flops(modules, name):
    scan = plain = stages = 0
    for master, inst in modules[name]["instances"]:
        if master.startswith("SDFH"):
            scan += 1
        elif re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", master):
            if STAGE_NAME.search(inst):
                stages += 1
            else:
                plain += 1
    return scan, plain, stages


# Chain groups: each partition instance owns its chains, and the level's own
# flops fill the remaining ones.
def chain_groups(modules, top):
    ports = {name: width for _, name, width in modules[top]["ports"]}
    chain_count = ports.get("scan_in", 0)
    groups = []
    taken = set()
    for master, inst in modules[top]["instances"]:
        if master in modules and inst in PARTITION_CHAINS:
            groups.append((inst, master, list(PARTITION_CHAINS[inst])))
            taken |= set(PARTITION_CHAINS[inst])
    own = [chain for chain in range(chain_count) if chain not in taken]
    if own:
        groups.append((top, top, own))
    return chain_count, groups


def write_bench(path, modules, top, chain_count, cycles, period, seed):
    connections = []
    for direction, name, width in modules[top]["ports"]:
        if name == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif direction == "input":
            source = {"clk": "clk", "scan_en": "1'b1", "scan_in": "scan_in"}.get(name, "'0")
            connections.append(f"    .{name}({source})")
    half = period / 2
    ports = ",\n".join(connections)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/10ps
module scan_shift_bench;
  reg clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  integer cycle;
  integer chain;
  integer seed = {seed};
  integer log;

  {top} dut (
{ports}
  );

  initial begin
    log = $fopen("shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {chain_count}; chain = chain + 1)
        scan_in[chain] = $random(seed);
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      $fdisplay(log, "%b %b", scan_in, scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
""")


# A chain of L flops gives at its output, after the edge of cycle t, the bit
# shifted in at cycle t - L + 1, inverted when L is odd (SDFH has only QN).
def chain_length(inputs, outputs, limit):
    cycles = len(inputs)
    for length in range(1, min(limit, cycles - FLUSH_SAMPLES) + 1):
        expected = inputs[:cycles - length + 1]
        if length % 2:
            expected = expected.translate(str.maketrans("01", "10"))
        if outputs[length - 1:] == expected:
            return length
    return None


def check(report, args):
    os.makedirs(args.work, exist_ok=True)
    prefix = args.level
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} not on the path")

    modules = read_netlists(args.netlist)
    if args.level not in modules:
        raise RuntimeError(f"no module {args.level} in {' '.join(args.netlist)}")
    chain_count, groups = chain_groups(modules, args.level)
    report.figure(f"{prefix}_scan_chains", chain_count)
    if chain_count == 0:
        report.item(False, "chains", f"{args.level} has no scan_in port")
        return

    flops = {}
    plain_total = 0
    stage_total = 0
    for name, master, chains in groups:
        scan, plain, stages = count_flops(modules, master)
        flops[name] = scan
        plain_total += plain
        stage_total += stages
    report.figure(f"{prefix}_scan_flops", sum(flops.values()))
    report.item(plain_total == 0, "scan flops",
                f"{sum(flops.values())} scan flops" if plain_total == 0 else f"{plain_total} flops without scan")

    # A partition chain passes through two stages of the top as well.
    partition_chains = sum(len(chains) for name, _, chains in groups if name != args.level)
    report.figure(f"{prefix}_scan_stages", stage_total)
    report.item(stage_total == 2 * partition_chains, "scan stages",
                f"{stage_total} stage registers for {partition_chains} partition chains")
    stages = {name: (2 * len(chains) if name != args.level else 0) for name, _, chains in groups}

    # The flow deals a level's flops evenly to its chains, and a chain is
    # searched up to one and a half times the mean length.
    limits = {name: -(-3 * flops[name] // (2 * len(chains))) + stages[name] // len(chains)
              for name, _, chains in groups}
    cycles = max(limits.values()) + FLUSH_SAMPLES
    report.figure(f"{prefix}_scan_shift_cycles", cycles)
    report.figure(f"{prefix}_scan_period_ns", args.period_ns)

    clashes, doubles = netlist_faults(modules)
    for name in modules:
        report.figure(f"{name}_instances_named_as_nets", len(clashes[name]))
        report.figure(f"{name}_nets_driven_twice", len(doubles[name]))
        found = clashes[name]
        report.item(not found, f"names {name}", "no instance shares its name with a net" if not found else
                    f"{len(found)} instances share their name with a net, e.g. {found[0]}")
        found = doubles[name]
        report.item(not found, f"drivers {name}", "no net driven by a cell and an assign" if not found else
                    f"{len(found)} nets driven by a cell and an assign, e.g. {found[0]}")
    faulty = any(clashes.values()) or any(doubles.values())
    netlists = [simulation_copy(path, clashes, doubles, args.work) if faulty else path for path in args.netlist]

    models = build_models(args.models, args.work)
    bench = os.path.join(args.work, "scan_shift_bench.v")
    write_bench(bench, modules, args.level, chain_count, cycles, args.period_ns, args.seed)
    command = ["iverilog", "-g2012", "-o", os.path.join(args.work, "shift.vvp"), "-s", "scan_shift_bench",
               bench] + netlists + args.macros + models
    started = time.time()
    if run_tool(command, os.path.join(args.work, "compile.log"), args.timeout) != 0:
        report.item(False, "simulation", f"iverilog stopped, see {args.work}/compile.log")
        return
    code = run_tool(["vvp", "-n", "shift.vvp"], os.path.join(args.work, "simulate.log"), args.timeout, cwd=args.work)
    report.figure(f"{prefix}_scan_sim_seconds", round(time.time() - started))
    samples = [line.split() for line in open(os.path.join(args.work, "shift.txt"))]
    if code != 0 or len(samples) != cycles:
        report.item(False, "simulation", f"vvp stopped after {len(samples)} of {cycles} cycles")
        return

    flushed = 0
    for name, _, chains in groups:
        lengths = {}
        for chain in chains:
            inputs = "".join(sample[0][-1 - chain] for sample in samples)
            outputs = "".join(sample[1][-1 - chain] for sample in samples)
            lengths[chain] = chain_length(inputs, outputs, limits[name])
            report.figure(f"{prefix}_scan_chain_{chain}_length", lengths[chain] or "none")
        broken = [chain for chain, length in lengths.items() if length is None]
        flushed += len(chains) - len(broken)
        found = [length for length in lengths.values() if length]
        summary = f"{min(found)} to {max(found)} flops" if found else ""
        missed = f"{'chain' if len(broken) == 1 else 'chains'} {' '.join(map(str, broken))} not flushed"
        report.item(not broken, f"flush {name}",
                    f"chains {chains[0]} to {chains[-1]} flush at {summary}" if not broken
                    else missed + (f", the others at {summary}" if found else ""))
        # Lengths that add up to the flop count show that each flop was
        # passed exactly once.
        if not broken:
            report.item(sum(found) == flops[name] + stages[name], f"length {name}",
                        f"{sum(found)} flops on chains against {flops[name]} in {name}"
                        + (f" and {stages[name]} stages of the top" if stages[name] else ""))
    report.figure(f"{prefix}_scan_chains_flushed", flushed)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()
    run_guarded(Report("SCAN SHIFT CHECK", args.report), lambda report: check(report, args))


if __name__ == "__main__":
    main()
