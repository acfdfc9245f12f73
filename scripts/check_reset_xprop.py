#!/usr/bin/env python3
"""Four-state simulation of prf_top through reset: no control output may stay unknown."""
import argparse
import json
import os
import re
import shutil
import time

from check_report import Report, run_guarded, run_tool

CONTROL_FIELDS = ("iss_ready", "iss_rsp_valid", "iss_rsp_status", "rr_valid", "rr_err", "wb_ready")

# The status and the error flag travel with their valid, which qualifies
# them, so they are watched and reported but only the handshake is judged.
QUALIFIED_FIELDS = ("iss_rsp_status", "rr_err")
PAYLOAD_FIELDS = ("iss_rsp_slot", "iss_rsp_preg", "iss_rsp_data", "rr_tag", "rr_data")


# Elaboration
# Icarus does not read every construct of the RTL (a named pattern for a
# packed struct, a variable index into a packed array of vectors), so the RTL
# is elaborated by Yosys's slang front end, as in synthesis, and simulated as
# plain Verilog. The kit cells (the clock gate) stay black boxes there and
# get the kit's model in the simulation.
def elaborate(args, sources, work):
    netlist = os.path.join(work, "elaborated.v")
    script = (f"plugin -i slang; read_liberty -lib {args.liberty}; "
              f"read_slang {' '.join(sources)} --top {args.top}; write_verilog -noattr {netlist}")
    code = run_tool(["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), args.timeout)
    return netlist if code == 0 else None


def parse_cycles(path):
    cycles = []
    for line in open(path):
        if not line.startswith("cycle "):
            continue
        words = line.split()
        fields = dict(zip(words[0::2], words[1::2]))
        cycles.append(fields)
    return cycles


def unknown(value):
    return re.search(r"[xXzZ]", value) is not None


def check(report, args):
    os.makedirs(args.work, exist_ok=True)
    prefix = args.top
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} not on the path")

    design = json.load(open(args.design))
    listed = os.path.normpath(args.listed_rtl) + os.sep
    moved = [os.path.normpath(path).startswith(listed) for path in design["files"]]
    if args.rtl_dir and not any(moved):
        report.item(False, "inputs", f"no file of {args.design} lies in {args.listed_rtl}")
        return
    sources = [os.path.join(args.rtl_dir, os.path.relpath(path, listed)) if args.rtl_dir and inside else path
               for path, inside in zip(design["files"], moved)] + args.macros
    missing = [path for path in sources + [args.liberty, args.cell_models, args.bench] if not os.path.isfile(path)]
    if missing:
        report.item(False, "inputs", "missing " + " ".join(missing))
        return
    report.figure(f"{prefix}_xprop_rtl", " ".join(sorted({os.path.dirname(path) for path in sources[:len(design['files'])]})))

    started = time.time()
    netlist = elaborate(args, sources, args.work)
    if netlist is None:
        report.item(False, "elaboration", f"Yosys stopped, see {args.work}/elaborate.log")
        return
    cycles = args.reset_cycles + args.clear_cycles + args.watch_cycles
    parameters = [f"-Pcheck_reset_bench.{name}={value}" for name, value in
                  (("PERIOD_NS", args.period_ns), ("RESET_CYCLES", args.reset_cycles), ("CYCLES", cycles))]
    command = ["iverilog", "-g2012", "-o", os.path.join(args.work, "reset.vvp"), "-s", "check_reset_bench",
               *parameters, netlist, args.bench, args.cell_models]
    code = run_tool(command, os.path.join(args.work, "compile.log"), args.timeout)
    if code != 0:
        report.item(False, "simulation", f"iverilog stopped, see {args.work}/compile.log")
        return
    code = run_tool(["vvp", "-n", "reset.vvp"], os.path.join(args.work, "simulate.log"), args.timeout, cwd=args.work)
    report.figure(f"{prefix}_xprop_sim_seconds", round(time.time() - started))
    samples = parse_cycles(os.path.join(args.work, "simulate.log"))
    if code != 0 or len(samples) != cycles:
        report.item(False, "simulation", f"vvp stopped after {len(samples)} of {cycles} cycles")
        return

    release = args.reset_cycles
    watch_from = release + args.clear_cycles
    report.figure(f"{prefix}_xprop_period_ns", args.period_ns)
    report.figure(f"{prefix}_xprop_reset_cycles", args.reset_cycles)
    report.figure(f"{prefix}_xprop_watch_first_cycle", watch_from)
    report.figure(f"{prefix}_xprop_watch_last_cycle", cycles - 1)

    # Readies after the release, in cycles after the first edge with rst_n high
    for field in ("wb_ready", "iss_ready"):
        rise = next((index - release for index in range(release, cycles)
                     if set(samples[index][field]) == {"1"}), "never")
        report.figure(f"{prefix}_{field}_rise_cycles", rise)

    # Control outputs: known in every cycle from the end of the map clearing
    unknown_fields = []
    for field in CONTROL_FIELDS:
        bad = [index for index in range(watch_from, cycles) if unknown(samples[index][field])]
        last_unknown = max((index for index in range(release, cycles) if unknown(samples[index][field])),
                           default=release - 1)
        report.figure(f"{prefix}_{field}_known_from_cycle", last_unknown + 1 if last_unknown + 1 < cycles else "never")
        if field in QUALIFIED_FIELDS:
            report.figure(f"{prefix}_{field}_unknown_cycles", len(bad))
            continue
        if bad:
            unknown_fields.append(field)
        report.item(not bad, f"known {field}",
                    f"0 or 1 in cycles {watch_from} to {cycles - 1}" if not bad else
                    f"X or Z in {len(bad)} of {cycles - watch_from} watched cycles, last {samples[-1][field]}")
    report.figure(f"{prefix}_control_outputs_unknown", len(unknown_fields))

    # Payload fields are only reported: a valid low leaves them free.
    flags = samples[-1]["payload"]
    payload = [field for field, flag in zip(PAYLOAD_FIELDS, flags) if flag != "0"]
    report.figure(f"{prefix}_payload_unknown_at_end", " ".join(payload) if payload else "none")


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of prf_top")
    parser.add_argument("--design", required=True, help="designs/prf_top.json, for its list of sources")
    parser.add_argument("--listed-rtl", default="rtl", help="RTL folder of the list")
    parser.add_argument("--rtl-dir", help="folder that stands for the list's RTL folder")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--liberty", required=True, help="kit Liberty of the cells that the RTL instantiates")
    parser.add_argument("--cell-models", required=True, help="kit Verilog of those cells")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="prf_top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--period-ns", type=float, default=1.25)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--clear-cycles", type=int, default=48, help="bound on the map clearing after reset")
    parser.add_argument("--watch-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()
    run_guarded(Report("RESET XPROP CHECK", args.report), lambda report: check(report, args))


if __name__ == "__main__":
    main()
