#!/usr/bin/env python3
"""Times a level's hand-off views in fresh sta sessions and compares the slack with sign-off's figures."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# sign-off's corner, the views' corner and the kit's Liberty corner
CORNERS = {"SS": ("slow", "SS"), "TT": ("typical", "TT"), "FF": ("fast", "FF")}
FIGURE = re.compile(r"(setup|hold)_slack_(\w+?)_(SS|TT|FF)_ns$")


def read_figures(path):
    figures = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                if key:
                    figures[key] = value
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="sign-off name of the level (prf_bank_eco)")
    parser.add_argument("--cell", required=True, help="its cell (prf_bank)")
    parser.add_argument("--views", required=True, help="folder of the level's hand-off views")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="folders of the hand-off views of its blocks, as CELL=FOLDER where the names differ")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--sdc", action="append", default=[], help="mode=file in place of the handed-off SDC")
    parser.add_argument("--spef", help="in place of the handed-off SPEF")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"], help="modes that sign-off must report")
    parser.add_argument("--sessions", default="", help="only these, as mode:corner")
    parser.add_argument("--kit", default="build/handoff_kit", help="folder of the mended clock-gate views")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    compared = 0
    os.makedirs(args.out, exist_ok=True)
    prefix = f"handoff_{args.level}"
    blocks = []
    for item in args.blocks:
        cell, _, block_folder = item.rpartition("=")
        blocks.append((cell or os.path.basename(os.path.normpath(block_folder)), block_folder))

    # The views as collected
    listed = {}
    for folder in [args.views, *[block_folder for _, block_folder in blocks]]:
        try:
            with open(os.path.join(folder, "SHA256SUMS")) as handle:
                for line in handle:
                    digest, name = line.split(maxsplit=1)
                    listed[os.path.join(folder, name.strip())] = digest
        except OSError as error:
            failures.append(f"views: cannot read {folder}/SHA256SUMS: {error.strerror}")
    for path, digest in listed.items():
        if not os.path.exists(path):
            failures.append(f"views: {path} is listed in SHA256SUMS but missing")
        elif sha256(path) != digest:
            failures.append(f"views: {path} differs from SHA256SUMS")

    # Sign-off's figures
    signoff = {}
    try:
        with open(args.signoff) as handle:
            report = json.load(handle)
        lines.append(f"{prefix}_signoff_verdict {report['verdict']}")
        if report["name"] != args.level:
            failures.append(f"signoff: {args.signoff} is the report of {report['name']}, not of {args.level}")
        # A whole run lists the hash of the GDS it judged
        gds = os.path.join(args.views, f"{args.cell}.gds")
        if os.path.exists(gds) and sha256(gds) not in report["inputs"].values():
            failures.append(f"signoff: {args.signoff} is not of the layout {gds}")
        for key, value in report["figures"].items():
            if match := FIGURE.match(key):
                signoff[(match[2], match[3], match[1])] = value * 1000
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"signoff: cannot read {args.signoff}: {error}")

    sessions = sorted({(mode, corner) for mode, corner, _ in signoff},
                      key=lambda item: (item[0] not in args.modes, item[0], list(CORNERS).index(item[1])))
    if args.sessions:
        wanted = [tuple(item.split(":")) for item in args.sessions.split()]
        failures += [f"signoff: no figure for {mode} at {corner}" for mode, corner in wanted
                     if (mode, corner) not in sessions]
        sessions = [item for item in sessions if item in wanted]
    else:
        failures += [f"signoff: no figure for the mode {mode}" for mode in args.modes
                     if not any(item[0] == mode for item in sessions)]

    sdc = {mode: os.path.join(args.views, f"{args.cell}.{mode}.sdc") for mode, _ in sessions}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        sdc[mode] = path
    spef = args.spef or os.path.join(args.views, f"{args.cell}_all_corners.spef")
    lines.append(f"{prefix}_input_spef {spef}")
    lines += [f"{prefix}_input_{mode}_sdc {path}" for mode, path in sorted(sdc.items())]

    # One fresh session a mode and corner
    for mode, corner in sessions:
        view_corner, kit_corner = CORNERS[corner]
        label = f"{mode}_{corner}"
        folder = os.path.join(args.out, label)
        os.makedirs(folder, exist_ok=True)
        block_liberty = [os.path.join(block_folder, f"{cell}_{view_corner}.lib") for cell, block_folder in blocks]
        if os.path.exists(os.path.join(folder, "figures.txt")):
            os.remove(os.path.join(folder, "figures.txt"))
        environment = dict(os.environ, HANDOFF_CELL=args.cell, HANDOFF_KIT_CORNER=kit_corner,
                           HANDOFF_BLOCK_LIBERTY=" ".join(block_liberty),
                           HANDOFF_NETLIST=os.path.join(args.views, f"{args.cell}.v"), HANDOFF_SPEF=spef,
                           HANDOFF_SDC=sdc.get(mode, ""), HANDOFF_OUT=folder, HANDOFF_KIT_DIR=os.path.abspath(args.kit),
                           FLAT_FIGURES=os.path.join(folder, "figures.txt"))
        environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7"))
        with open(os.path.join(folder, "sta.log"), "w") as log:
            code = subprocess.call(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                    os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing.tcl")],
                                   env=environment, stdout=log, stderr=subprocess.STDOUT)
        figures = read_figures(os.path.join(folder, "figures.txt"))
        for key, value in figures.items():
            if key not in ("complete", "error"):
                lines.append(f"{prefix}_{label}_{key} {value}")
        if code != 0 or figures.get("complete") != "1":
            failures.append(f"{label}: session exited with {code}: {figures.get('error', 'see ' + folder + '/sta.log')}")
            continue
        for check in ("setup", "hold"):
            if (mode, corner, check) not in signoff:
                continue
            here = number(figures.get(f"{check}_ps"))
            there = signoff[(mode, corner, check)]
            lines.append(f"{prefix}_{label}_{check}_signoff_ps {there:.2f}")
            if here is None:
                failures.append(f"{label} {check}: no figure from the session")
                continue
            difference = here - there
            lines.append(f"{prefix}_{label}_{check}_difference_ps {difference:.2f}")
            compared += 1
            if abs(difference) > args.tolerance:
                failures.append(f"{label} {check}: {here:.2f} ps from the views, {there:.2f} ps in sign-off, "
                                f"{difference:+.2f} ps apart (at most {args.tolerance})")

    lines.append(f"{prefix}_compared {compared}")
    if not compared and not failures:
        failures.append("nothing was compared")
    verdict = (f"HANDOFF TIMING FAIL: {args.level}, {len(failures)} failures" if failures
               else f"HANDOFF TIMING PASS: {args.level}, {compared} figures within {args.tolerance} ps of sign-off")
    text = [f"# Slack of the hand-off views of {args.level} against sign-off (ps)", *lines, ""]
    text += [f"FAIL {item}" for item in failures]
    text.append(verdict)
    with open(os.path.join(args.out, "compare.rpt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
