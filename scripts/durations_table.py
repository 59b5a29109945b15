#!/usr/bin/env python3
"""Each check's time from sign-off reports, as a reStructuredText table for a run record.

Usage: durations_table.py RUN=FOLDER [RUN=FOLDER ...]

Each FOLDER holds the report.json of one sign-off run. The table has a row for each check that any of the
reports holds, in the order of the first, with its seconds in each run or n/a where that run had nothing to
judge, and a last row with the wall time from the oldest file of the folder to its report.json. A missing or
unreadable report, or a check without a time, makes the script exit with status 1.
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import list_table  # noqa: E402


def load(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ValueError(f"{path} holds no checks")
    times = {}
    for name, check in checks.items():
        if "status" not in check or "seconds" not in check:
            raise ValueError(f"{path}: check {name} has no status or time")
        times[name] = None if check["status"] == "n/a" else float(check["seconds"])
    wall = os.path.getmtime(path) - min(os.path.getmtime(os.path.join(folder, entry))
                                        for entry in os.listdir(folder))
    return times, wall


def main(arguments):
    if not arguments:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    runs = []
    for argument in arguments:
        name, _, folder = argument.partition("=")
        if not name or not folder:
            print(f"not RUN=FOLDER: {argument}", file=sys.stderr)
            return 1
        try:
            runs.append((name, *load(folder)))
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}", file=sys.stderr)
            return 1
    order = []
    for _, times, _ in runs:
        order += [name for name in times if name not in order]
    rows = []
    for check in order:
        cells = []
        for _, times, _ in runs:
            seconds = times.get(check)
            cells.append("n/a" if seconds is None else f"{round(seconds):,}")
        if all(cell == "n/a" for cell in cells):
            continue
        rows.append([check] + cells)
    rows.append(["wall time"] + [f"{round(wall / 60)} minutes" for _, _, wall in runs])
    widths = " ".join(["24"] + [str(76 // len(runs))] * len(runs))
    print("\n".join(list_table(["Check"] + [f"``{name}``" for name, _, _ in runs], rows, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
