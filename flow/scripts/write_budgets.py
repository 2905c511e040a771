#!/usr/bin/env python3
"""Partition budget tables from the flat timing summaries."""

import argparse
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = ("row in", "update out", "ready", "scan", "test", "reset")
DIRECTIONS = {"input": "spine to partition", "output": "partition to spine"}
MODE_NAMES = {"func": "functional", "shift": "scan shift"}
REASON = re.compile(r"#\s*Over budget \(([a-z ]+), (outside|inside), (setup|hold) at (SS|FF)\):\s*(.*)$")


def read_summary(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    match = re.match(r"Flat timing, (\w+) mode at (\w+)$", lines[0]) if lines else None
    if not match:
        sys.exit(f"{path}: no title line")
    summary = {"path": path, "mode": match.group(1), "corner": match.group(2), "sections": {}}
    title = None
    header = None
    for line in lines[1:]:
        heading = re.match(r"== (.+) ==$", line)
        if heading:
            title = heading.group(1)
            header = None
            summary["sections"][title] = []
        elif line.startswith("verdict "):
            summary["verdict"] = line.split()[1]
        elif not line.strip():
            title = None
        elif title and header is None:
            header = line.split()
        elif title:
            cells = re.split(r"\s{2,}", line.strip())
            if len(cells) != len(header):
                sys.exit(f"{path}: unread line in {title}: {line}")
            summary["sections"][title].append(dict(zip(header, cells)))
    for needed in ("Inputs", "Path groups", "Crossings", "Budgets", "Checks", "Unannotated drivers"):
        if needed not in summary["sections"]:
            sys.exit(f"{path}: no {needed} section; the run stopped early")
    if "verdict" not in summary:
        sys.exit(f"{path}: no verdict")
    return summary


def number(cell):
    return None if cell == "-" else float(cell)


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def read_reasons(path):
    """Written reasons for a side over budget, from comments of the partition's constraints:
    '# Over budget (GROUP, SIDE, CHECK at CORNER): text', continued on the comment lines below."""
    reasons = {}
    key = None
    with open(path) as stream:
        for line in stream:
            match = REASON.match(line.strip())
            if match:
                key = match.groups()[:4]
                reasons[key] = match.group(5).strip()
            elif key and line.strip().startswith("#") and line.strip("#\n\t "):
                reasons[key] += " " + line.strip().lstrip("#").strip()
            else:
                key = None
    return reasons


def min_delays(rows_by_corner):
    """The minimum delay of each corner, in one cell: a single figure where the corners agree."""
    found = {corner: sorted({row["min_delay_ps"] for row in rows}, key=float) for corner, rows in rows_by_corner.items()}
    figures = {corner: ", ".join(values) for corner, values in found.items() if values}
    if len(set(figures.values())) <= 1:
        return next(iter(figures.values()), "-")
    return ", ".join(f"{corner} {value}" for corner, value in figures.items())


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=92, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="summary.txt of each flat timing run")
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", default="", help="name of the run whose databases were read")
    parser.add_argument("--root", default=".", help="the repository, to which paths inside it are shown relative")
    parser.add_argument("--timing-target", default="flat-timing", help="the make target that writes the summaries")
    parser.add_argument("--budgets-target", default="flat-budgets", help="the make target that writes these tables")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        sys.exit("write_budgets: name the run whose databases the summaries read (--run, FLAT_RUN)")

    print(f"write_budgets: reading {len(arguments.summaries)} summaries")
    runs = {}
    for path in arguments.summaries:
        summary = read_summary(path)
        key = (summary["mode"], summary["corner"])
        if key in runs:
            sys.exit(f"write_budgets: {path} repeats {key[0]} at {key[1]}")
        runs[key] = summary
    missing = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in runs]
    if missing:
        sys.exit(f"write_budgets: no summary of {', '.join(missing)}")
    inputs = {row["input"]: row["path"] for row in runs[("func", "SS")]["sections"]["Inputs"]}
    for key, summary in runs.items():
        other = {row["input"]: row["path"] for row in summary["sections"]["Inputs"]}
        for name in ("FLAT_TOP_NETLIST", "FLAT_TOP_SPEF", "FLAT_PARTITION_NETLIST", "FLAT_PARTITION_SPEF"):
            if other.get(name) != inputs.get(name):
                sys.exit(f"write_budgets: {summary['path']} read another {name} than the func SS run")

    # Runs
    run_rows = []
    for mode in MODES:
        for corner in CORNERS:
            summary = runs[(mode, corner)]
            groups = summary["sections"]["Path groups"]
            unannotated = sum(int(row["top"]) + int(row["partitions"]) for row in summary["sections"]["Unannotated drivers"])
            failed = [row["check"] for row in summary["sections"]["Checks"] if row["verdict"] != "PASS"]
            run_rows.append([MODE_NAMES[mode], corner,
                             show(worst(number(row["setup_ps"]) for row in groups)),
                             show(worst(number(row["hold_ps"]) for row in groups)),
                             f"{unannotated:,}", summary["verdict"] + (f" ({', '.join(failed)})" if failed else "")])

    # Crossings of each instance
    instances = sorted({row["instance"] for summary in runs.values() for row in summary["sections"]["Crossings"]})
    crossing_tables = []
    for instance in instances:
        rows = []
        for mode in MODES:
            for direction, way in DIRECTIONS.items():
                figures = {}
                for corner in CORNERS:
                    for row in runs[(mode, corner)]["sections"]["Crossings"]:
                        if row["instance"] == instance and row["direction"] == way:
                            figures[corner] = row
                timed = {corner: [row for row in runs[(mode, corner)]["sections"]["Budgets"]
                                  if row["instance"] == instance and row["direction"] == direction and int(row["timed"])]
                         for corner in CORNERS}
                shares = {}
                for row in timed["SS"]:
                    minimum = min_delays({corner: [one for one in rows if one["group"] == row["group"]
                                                   and one["ports"] == row["ports"] and one["outside_ps"] == row["outside_ps"]]
                                          for corner, rows in timed.items()})
                    shares[(float(row["outside_ps"]), minimum)] = f"{row['outside_ps']} / {row['inside_ps']} / {minimum}"
                budget = "; ".join(shares[key] for key in sorted(shares)) or "-"
                rows.append([way, MODE_NAMES[mode], budget]
                            + [show(number(figures[corner]["setup_ps"])) if corner in figures else "-" for corner in CORNERS]
                            + [show(number(figures[corner]["hold_ps"])) if corner in figures else "-" for corner in CORNERS])
        crossing_tables.append((instance, rows))

    # Port groups, worst of the four instances
    over = []
    group_tables = []
    for group in GROUPS:
        rows = []
        keys = []
        for mode in MODES:
            for row in runs[(mode, "SS")]["sections"]["Budgets"]:
                key = (row["direction"], row["ports"], mode, row["outside_ps"], row["inside_ps"])
                if row["group"] == group and key not in keys:
                    keys.append(key)
        if not keys:
            sys.exit(f"write_budgets: no ports in group {group}")
        for direction, ports, mode, outside, inside in keys:
            matching = {corner: [row for row in runs[(mode, corner)]["sections"]["Budgets"]
                                 if row["group"] == group and row["direction"] == direction and row["ports"] == ports
                                 and row["outside_ps"] == outside]
                        for corner in CORNERS}
            minimum = min_delays(matching)
            counts = {state: sum(int(row[state]) for rows_at in matching.values() for row in rows_at)
                      for state in ("timed", "constant", "unloaded")}
            idle = " or ".join(text for state, text in (("constant", "constant"), ("unloaded", "no load inside"))
                               if counts[state])
            for side, budget in (("outside", outside), ("inside", inside)):
                label = [ports, direction, MODE_NAMES[mode], side, budget, minimum]
                if not counts["timed"]:
                    rows.append(label + ["-", "-", "-", "-", idle or "not timed"])
                    continue
                figures = [worst(number(row[f"{check}_{side}_ps"]) for row in matching[corner])
                           for check in ("setup", "hold") for corner in CORNERS]
                margin = worst(figures)
                rows.append(label + [show(value) for value in figures] + [show(margin)])
                if margin is not None and margin < 0:
                    checks = [(check, corner) for check in ("setup", "hold") for corner in CORNERS]
                    short = [(check, corner, value) for (check, corner), value in zip(checks, figures)
                             if value is not None and value < 0]
                    where = ", ".join(f"{check} at {corner} {value:.1f} ps" for check, corner, value in short)
                    keys_over = [(group, side, check, corner) for check, corner, _ in short]
                    over.append((mode, keys_over, f"{group.capitalize()}, {ports} ({direction}), {side} in "
                                 f"{MODE_NAMES[mode]} mode: {where}"))
        group_tables.append((group, rows))

    run = arguments.run.strip()
    root = os.path.realpath(arguments.root)

    # Written reasons, from the constraints that each mode's runs read
    reasons = {}
    unread = []
    for mode in MODES:
        paths = {row["path"] for corner in CORNERS for row in runs[(mode, corner)]["sections"]["Inputs"]
                 if row["input"] == "FLAT_PARTITION_SDC"}
        for path in sorted(paths):
            if not os.path.isfile(path):
                unread.append(path)
                continue
            for key, text in read_reasons(path).items():
                if reasons.get((mode, *key), text) != text:
                    sys.exit(f"write_budgets: {path} gives another reason for {', '.join(key)} in {mode} than the other corner's constraints")
                reasons[(mode, *key)] = text
    for path in unread:
        print(f"write_budgets: {path} is not readable, so no side over budget in its mode has a reason")
    over_keys = {(mode, *key) for mode, keys, _ in over for key in keys}
    stale = sorted(set(reasons) - over_keys)
    if stale:
        sys.exit("write_budgets: reasons for sides that meet their budget, or for no side: "
                 + "; ".join(f"{MODE_NAMES[mode]} {group}, {side}, {check} at {corner}" for mode, group, side, check, corner in stale))
    unexplained = [line for mode, keys, line in over if not all((mode, *key) in reasons for key in keys)]
    print(f"write_budgets: {len(over)} sides over budget, {len(over) - len(unexplained)} of them with a written reason")

    def shown(path):
        inside = os.path.realpath(path).startswith(root + os.sep) or path.startswith(root + os.sep)
        return os.path.relpath(path, root) if inside else path

    def place(name):
        return shown(inputs.get(name, "-"))

    unaccepted = [f"{MODE_NAMES[mode]} at {corner}" for (mode, corner), summary in sorted(runs.items())
                  if any(row["check"] == "annotation" and row["verdict"] != "PASS" for row in summary["sections"]["Checks"])]
    constraints = {}
    for (mode, corner), summary in runs.items():
        for row in summary["sections"]["Inputs"]:
            if row["input"] == "FLAT_PARTITION_SDC":
                constraints.setdefault((mode, row["path"]), []).append(corner)
    text = [
        f".. Generated by flow/scripts/write_budgets.py (make {arguments.budgets_target}) from the summaries of",
        f"   make {arguments.timing_target}. Do not edit; run the two targets again instead.",
        "",
        heading("Partition budgets", "="),
        "",
        paragraph(f"""Every ``update_partition`` port is registered inside the partition. The spine gets a
            share of the period outside the partition and the partition the rest inside, with a minimum
            delay at both ends, counted from the mean clock arrival at the partition's registers (Plan,
            Timing budgets). The budgets are read from the partition's own constraints for each mode.
            The figures below come from the flat timing of the databases of {run}, with every copy of
            the partition annotated with its own parasitics, and are in ps."""),
        "",
        paragraph("""The flat timing cuts each crossing at the partition's leaf pin next to its port: the
            first cell inside for an input, the driver inside for an output. The net across the edge
            therefore counts on the spine's side. A side's setup figure is its slack against its budget,
            and its hold figure is its slack against the minimum delay. The clock uncertainty and the
            pessimism removal stay with the capturing side, so the two sides of one path add up to its
            slack. Each figure is the worst of the four instances and of every bit of the group. A
            negative figure means that side uses more than its budget, which the other side may still
            cover. A negative minimum delay on an output is a minimum clock-to-output that the
            partition promises and the spine's hold counts on, and a minimum delay given for each
            corner is shown so."""),
        "",
        heading("Runs", "-"),
        "",
        paragraph(f"""You can make these tables again with ``make {arguments.timing_target}`` and then ``make
            {arguments.budgets_target}``. The flat timing read these databases and budgets:"""),
        "",
        f"- top netlist ``{place('FLAT_TOP_NETLIST')}`` and parasitics ``{place('FLAT_TOP_SPEF')}``",
        f"- partition netlist ``{place('FLAT_PARTITION_NETLIST')}`` and parasitics ``{place('FLAT_PARTITION_SPEF')}``",
    ] + [
        f"- partition budgets ``{shown(path)}`` ({MODE_NAMES[mode]} mode at {' and '.join(sorted(corners, key=CORNERS.index))})"
        for (mode, path), corners in sorted(constraints.items(),
                                            key=lambda item: (MODES.index(item[0][0]), min(map(CORNERS.index, item[1]))))
    ] + [
        "",
        table(["Mode", "Corner", "Setup (ps)", "Hold (ps)", "Unannotated drivers", "Verdict"], run_rows),
        "",
        paragraph("Every unannotated driver has an accepted reason (no load or a constant net)." if not unaccepted
                  else f"The annotation check failed in {', '.join(unaccepted)}, so those figures are not final."),
        "",
        heading("Crossings", "-"),
        "",
        paragraph("""Each table gives the worst whole-path slack through the instance's ports at each
            corner. The budget column reads outside / inside / minimum delay."""),
    ]
    for instance, rows in crossing_tables:
        text += ["", heading(instance, "^"), "",
                 table(["Direction", "Mode", "Budget (ps)", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], rows)]
    text += ["", heading("Port groups", "-"), "",
             paragraph("""The margin is the smallest of the four figures on its row. A group that is held
                 constant or drives nothing inside the partition in a mode has no figures there.""")]
    for group, rows in group_tables:
        text += ["", heading(group.capitalize(), "^"), "",
                 table(["Ports", "Direction", "Mode", "Side", "Budget", "Min delay", "Setup SS", "Setup FF",
                        "Hold SS", "Hold FF", "Margin"], rows)]
    text += ["", heading("Over budget", "-"), ""]
    if over:
        text += [paragraph(f"""These sides use more than their budget on the databases of {run}. A reason is
            given where the partition's constraints state one."""), ""]
        for mode, keys, line in over:
            given = list(dict.fromkeys(reasons[(mode, *key)][:1].upper() + reasons[(mode, *key)][1:]
                                       for key in keys if (mode, *key) in reasons))
            missing = [key for key in keys if (mode, *key) not in reasons]
            note = " ".join(given)
            if missing:
                note += (" " if note else "") + "No reason is given for " + ", ".join(
                    f"{check} at {corner}" for _, _, check, corner in missing) + "."
            text += [f"- {line}. {note}"]
    else:
        text += [paragraph(f"No side uses more than its budget on the databases of {run}.")]
    if unread:
        text += ["", paragraph("These constraints could not be read, so their reasons are not shown: "
                               + ", ".join(f"``{shown(path)}``" for path in unread) + ".")]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"write_budgets: {len(group_tables)} port groups and {len(crossing_tables)} instances in {arguments.output}")


if __name__ == "__main__":
    main()
