#!/usr/bin/env python3
"""Flat timing report from the sessions of one run, with the verdict and the budget table."""
import argparse
import datetime
import os
import re
import sys

PARTITIONS = {"prf_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "prf_rename": ["u_rename"]}
GROUPS = ["in", "out", "internal"]


def read_figures(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key:
                figures[key] = value
    return figures


def exit_code(path):
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


def last_error(log):
    """The last error line of a session that stopped without saying why."""
    found = f"stopped early, see {log}"
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                if line.startswith("Error"):
                    found = line.strip()
    return found


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def alone_table(flat, alone):
    """Rows of worst slack: the partition alone on its budgets, and its instances in the flat run."""
    header = ("partition", "paths", "alone setup", "flat setup", "alone hold", "flat hold")
    rows = [header]
    for level, instances in PARTITIONS.items():
        for group in GROUPS:
            cells = [level, group]
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                alone_value = alone.get(f"alone_{level}_{corner}_{group}_{check}_ps", "-")
                worst = None
                for instance in instances:
                    value = number(flat.get(f"flat_func_{corner}_{instance}_{group}_{check}_ps"))
                    if value is not None and (worst is None or value < worst[0]):
                        worst = (value, instance)
                flat_value = f"{worst[0]:.1f} ({worst[1]})" if worst else "-"
                cells += [alone_value, flat_value]
            rows.append((cells[0], cells[1], cells[2], cells[3], cells[4], cells[5]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


# Port budgets of a partition's SDC: input and output delays on every port,
# and the clock uncertainties
BUDGET_LINES = {
    ("input", "max"): re.compile(r"^set_input_delay .*-max (\S+) \[all_inputs"),
    ("input", "min"): re.compile(r"^set_input_delay .*-min (\S+) \[all_inputs"),
    ("output", "max"): re.compile(r"^set_output_delay .*-max (\S+) \[all_outputs"),
    ("output", "min"): re.compile(r"^set_output_delay .*-min (\S+) \[all_outputs"),
    ("uncertainty", "max"): re.compile(r"^set_clock_uncertainty -setup (\S+)"),
    ("uncertainty", "min"): re.compile(r"^set_clock_uncertainty -hold (\S+)"),
}


def read_budgets(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            for key, pattern in BUDGET_LINES.items():
                match = pattern.match(line.strip())
                if match:
                    found[key] = float(match.group(1))
    missing = [f"{kind} {delay}" for kind, delay in BUDGET_LINES if (kind, delay) not in found]
    if missing:
        raise ValueError(f"no {', '.join(missing)} in {path}")
    return found


def budget_rows(flat, budgets):
    """The top's worst arrival or required time at each interface against the partition's budget.

    An input must arrive by the input delay (late) and not before the minimum
    input delay (early). An output must be taken by the top at any time after
    the period less the uncertainty and the output delay (late), and the top
    may need it held no longer than the hold uncertainty less the minimum
    output delay (early). Times are against the partition's mean clock
    arrival."""
    rows = []
    pattern = re.compile(r"^flat_(\w+?)_(slow|fast)_(u_\w+?)_pins_(\w+)_(in|out)_(late|early)_ps$")
    for key, value in flat.items():
        match = pattern.match(key)
        if not match:
            continue
        mode, corner, instance, interface, direction, side = match.groups()
        level = next(name for name, instances in PARTITIONS.items() if instance in instances)
        budget = budgets.get((level, mode))
        period = number(flat.get(f"flat_{mode}_{corner}_period_ps"))
        time, _, pin = value.partition(" ")
        time = number(time)
        if budget is None or period is None or time is None:
            rows.append((level, interface, direction, mode, side, corner, None, None, None, pin or instance))
            continue
        delay = "max" if side == "late" else "min"
        if direction == "in":
            limit = budget[("input", delay)]
            slack = limit - time if side == "late" else time - limit
        elif side == "late":
            limit = period - budget[("uncertainty", "max")] - budget[("output", "max")]
            slack = time - limit
        else:
            limit = budget[("uncertainty", "min")] - budget[("output", "min")]
            slack = limit - time
        rows.append((level, interface, direction, mode, side, corner, limit, time, slack, pin))
    return sorted(rows, key=lambda row: row[:6])


def budget_table(rows):
    """Worst row of each partition, interface, mode and check over instances and corners."""
    worst = {}
    for row in rows:
        key = row[:5]
        if key not in worst or (row[8] is None or (worst[key][8] is not None and row[8] < worst[key][8])):
            worst[key] = row
    header = ("partition", "interface", "mode", "check", "budget", "top", "slack", "pin and corner")
    lines = [header]
    for level, interface, direction, mode, side, corner, limit, time, slack, pin in \
            (worst[key] for key in sorted(worst)):
        lines.append((level, f"{interface} {direction}", mode, "setup" if side == "late" else "hold",
                      "-" if limit is None else f"{limit:.1f}", "-" if time is None else f"{time:.1f}",
                      "unread" if slack is None else f"{slack:.1f}", f"{pin} {corner}"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the run")
    parser.add_argument("--sessions", default="", help="flat sessions, as mode:corner")
    parser.add_argument("--alone", default="", help="partitions alone, as level:corner")
    parser.add_argument("--input", action="append", default=[], help="name=path of a database or SPEF read")
    parser.add_argument("--partition-sdc", action="append", default=[],
                        help="level:mode=path of a partition's constraints, for its budgets")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--development", action="store_true",
                        help="placed top with estimated parasitics: never a pass")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    unread = []

    # Inputs, with the dates of the files read
    for item in args.input:
        name, _, path = item.partition("=")
        lines.append(f"flat_input_{name} {path}")
        if os.path.exists(path):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%dT%H:%M")
            lines.append(f"flat_input_{name}_date {stamp}")
        else:
            unread.append(f"input {name}: {path} does not exist")
    for level in ("prf_top", "prf_bank", "prf_rename"):
        code = exit_code(os.path.join(args.run, "netlists", f"{level}.exit"))
        if code != 0:
            unread.append(f"netlist {level}: writer exited with {code}, see {args.run}/netlists/{level}.log")

    # Sessions
    flat = {}
    alone = {}
    steps = [("flat", item.split(":")) for item in args.sessions.split()]
    steps += [("alone", item.split(":")) for item in args.alone.split()]
    for kind, (name, corner) in steps:
        folder = os.path.join(args.run, f"{kind}_{name}_{corner}" if kind == "alone" else f"{name}_{corner}")
        figures = read_figures(os.path.join(folder, "figures.txt"))
        code = exit_code(os.path.join(folder, "exit"))
        label = f"{kind}_{name}_{corner}"
        if code != 0 or figures.get("complete") != "1":
            reason = figures.get("error") or last_error(os.path.join(folder, "sta.log"))
            unread.append(f"{label}: session exited with {code}: {reason}")
        for key, value in figures.items():
            if key in ("complete", "error"):
                continue
            lines.append(f"{key} {value}")
        (flat if kind == "flat" else alone).update(figures)

        if kind != "flat":
            continue
        prefix = f"flat_{name}_{corner}"
        unannotated = number(figures.get(f"{prefix}_unannotated_drivers"))
        if unannotated is not None and unannotated > args.unannotated_limit:
            unread.append(f"{label}: {unannotated:.0f} drivers without parasitics, limit {args.unannotated_limit}")
        for key in ("setup_wns_ps", "hold_wns_ps"):
            value = number(figures.get(f"{prefix}_{key}"))
            if value is not None and value < 0:
                misses.append(f"{prefix}_{key} {value:.1f}")

    # Budgets at the partition pins
    budgets = {}
    for item in args.partition_sdc:
        name, _, path = item.partition("=")
        level, _, mode = name.partition(":")
        try:
            budgets[(level, mode)] = read_budgets(path)
        except (OSError, ValueError) as error:
            unread.append(f"budgets {name}: {error}")
    rows = budget_rows(flat, budgets) if args.sessions else []
    breaks = []
    for level, interface, direction, mode, side, corner, limit, time, slack, pin in rows:
        label = f"flat_{mode}_{corner}_budget_{level}_{interface}_{direction}_{'setup' if side == 'late' else 'hold'}"
        if slack is None:
            unread.append(f"{label}: no budget or period for {pin}")
        elif slack < 0:
            breaks.append(f"{label} {slack:.1f} at {pin}")
    flat_sessions = [item for item in args.sessions.split() if item.startswith("func") or item.startswith("shift")]
    if flat_sessions and args.partition_sdc and not rows:
        unread.append("budgets: no arrival at a partition pin was read")
    lines.append(f"flat_budget_rows {len(rows)}")
    lines.append(f"flat_budget_breaks {len(breaks)}")

    worst = {}
    for check in ("setup", "hold"):
        values = [number(value) for key, value in flat.items()
                  if key.startswith("flat_") and key.endswith(f"_{check}_wns_ps") and "boundary" not in key]
        values = [value for value in values if value is not None]
        if values:
            worst[check] = min(values)
            lines.append(f"flat_worst_{check}_ps {worst[check]:.1f}")
    lines.append(f"flat_misses {len(misses)}")
    lines.append(f"flat_unread {len(unread)}")

    if unread:
        verdict = f"FLAT TIMING FAIL: {len(unread)} inputs or sessions could not be read"
    elif args.development:
        verdict = (f"FLAT TIMING DEVELOPMENT RUN, not a result: placed top with estimated parasitics "
                   f"and an ideal top clock, {len(misses)} misses")
    elif misses:
        verdict = f"FLAT TIMING FAIL: {len(misses)} misses"
    else:
        verdict = "FLAT TIMING PASS"
    status = 1 if unread or (misses and not args.development) else 0

    text = ["# Flat timing of prf_top with its partitions (ps)"]
    text += lines
    if flat and alone:
        text += ["", "# Worst slack of each partition alone on its port budgets and of its instances in the",
                 "# flat run, func mode: setup at slow, hold at fast"]
        text += ["# " + row for row in alone_table(flat, alone)]
    if rows:
        text += ["", "# The top's worst arrival (inputs) or tightest required time (outputs) at each",
                 "# partition interface against the partition's port budget, worst instance and corner,",
                 "# ps after the mean clock arrival at the partition's registers"]
        text += ["# " + row for row in budget_table(rows)]
    text.append("")
    text += [f"FAIL {item}" for item in unread]
    text += [f"FAIL {item}" if not args.development else f"miss {item}" for item in misses]
    text += [f"BROKEN {item}" for item in breaks]
    text.append(verdict)
    if rows:
        text.append(f"PARTITION BUDGETS: {len(breaks)} broken" if breaks else "PARTITION BUDGETS: all met")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return status


if __name__ == "__main__":
    sys.exit(main())
