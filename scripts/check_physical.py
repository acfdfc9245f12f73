# Physical figures of the partitions' and the top's databases: SLVT share,
# utilization with macros, channels and outline.
# Run inside OpenROAD: openroad -no_init -python -exit scripts/check_physical.py --config ...
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import check_channels, check_outline, open_block, read_settings, um  # noqa: E402
from check_report import Report, run_guarded  # noqa: E402

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_figures(block):
    cells = slvt = 0
    area = slvt_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += size
            continue
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        cells += 1
        area += size
        if master.getName().endswith("_SL"):
            slvt += 1
            slvt_area += size
    return {"cells": cells, "slvt": slvt, "area": area, "slvt_area": slvt_area, "macro_area": macro_area}


def check_slvt(report, label, figures, limit):
    share = 100.0 * figures["slvt"] / figures["cells"] if figures["cells"] else 0.0
    report.figure(f"{label}_std_cells", figures["cells"])
    report.figure(f"{label}_slvt_cells", figures["slvt"])
    report.figure(f"{label}_slvt_share_pct", share)
    report.figure(f"{label}_slvt_area_share_pct",
                  100.0 * figures["slvt_area"] / figures["area"] if figures["area"] else 0.0)
    report.item(figures["cells"] > 0 and share <= limit, f"slvt {label}",
                f"{figures['slvt']} of {figures['cells']} cells, {share:.1f}%, at most {limit:g}%")


# Utilization of a partition: its cells, without taps, fill and decaps, and
# its macros, over the core. The target sizes the floorplan, so it is judged
# on the placed database, and the routed one's figure, with the clock tree and
# the hold buffers, is only reported.
def check_utilization(report, label, block, figures, target, tolerance):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    percent = 100.0 * (figures["area"] + figures["macro_area"]) / core_area
    report.figure(f"{label}_cell_area_um2", figures["area"])
    report.figure(f"{label}_macro_area_um2", figures["macro_area"])
    report.figure(f"{label}_core_area_um2", core_area)
    report.figure(f"{label}_utilization_pct", percent)
    report.item(abs(percent - target) <= tolerance, f"utilization {label}",
                f"{percent:.1f}% of {core_area:.0f} um2, target {target:g} +-{tolerance:g}")


def check(report, args):
    settings = read_settings(args.config)
    tolerance = float(settings["TOP_UTILIZATION_TOLERANCE"])

    # Partitions
    totals = {"cells": 0, "slvt": 0}
    partitions = (("prf_bank", args.bank_odb, args.bank_place_odb, "TOP_BANK_UTILIZATION", 4),
                  ("prf_rename", args.rename_odb, args.rename_place_odb, "TOP_RENAME_UTILIZATION", 1))
    for label, path, place_path, target, copies in partitions:
        _, block = open_block(path)
        report.figure(f"{label}_database", path)
        figures = cell_figures(block)
        check_slvt(report, label, figures, args.max_slvt)
        core = block.getCoreArea()
        report.figure(f"{label}_routed_utilization_pct", 100.0 * (figures["area"] + figures["macro_area"])
                      / (um(block, core.dx()) * um(block, core.dy())))
        for key in totals:
            totals[key] += copies * figures[key]

        _, placed = open_block(place_path)
        report.figure(f"{label}_placed_database", place_path)
        check_utilization(report, label, placed, cell_figures(placed), float(settings[target]), tolerance)

    # Top
    _, top = open_block(args.top_odb)
    report.figure("prf_top_database", args.top_odb)
    figures = cell_figures(top)
    check_slvt(report, "prf_top", figures, args.max_slvt)
    for key in totals:
        totals[key] += figures[key]
    channels = check_channels(report, top, float(settings["TOP_MAX_CHANNEL"]))
    for west, east, width in channels:
        report.figure(f"prf_top_channel_{west}_{east}_um", width)
    if channels:
        report.figure("prf_top_channel_max_um", max(width for _, _, width in channels))
    width, height = check_outline(report, top, float(settings["TOP_ASPECT"]), float(settings["TOP_ASPECT_TOLERANCE"]))
    report.figure("prf_top_die_width_um", width)
    report.figure("prf_top_die_height_um", height)
    report.figure("prf_top_aspect_ratio", width / height)

    # The whole design counts each bank four times.
    share = 100.0 * totals["slvt"] / totals["cells"]
    report.figure("design_std_cells", totals["cells"])
    report.figure("design_slvt_share_pct", share)
    report.item(share <= args.max_slvt, "slvt design",
                f"{totals['slvt']} of {totals['cells']} cells in all levels, {share:.1f}%, at most {args.max_slvt:g}%")


def main():
    parser = argparse.ArgumentParser(description="physical figures of the partitions and the top")
    parser.add_argument("--config", required=True, help="flow/prf_top/config.mk")
    parser.add_argument("--bank-odb", required=True)
    parser.add_argument("--rename-odb", required=True)
    parser.add_argument("--bank-place-odb", required=True)
    parser.add_argument("--rename-place-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of standard cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    run_guarded(Report("PHYSICAL CHECK", args.report), lambda report: check(report, args))


if __name__ == "__main__":
    main()
