#!/usr/bin/env python3
"""Run record tables from sign-off reports"""
import argparse
import csv
import json
import os
import re
import sys


def table(header, rows):
    """An RST list table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def item(check, name):
    for entry in check.get("items", []):
        if entry["name"] == name:
            return entry
    return None


def mutant_rows(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    with open(path) as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description="Print the verdicts, mutant survivors, worst paths and "
                                     "memory peaks of sign-off runs as RST tables.")
    parser.add_argument("build", help="the build folder that holds signoff-LEVEL/")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    reports = {}
    for level in args.levels:
        folder = os.path.join(args.build, f"signoff-{level}")
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            sys.exit(f"signoff_summary: no report {path}")
        reports[level] = (folder, json.load(open(path)))

    # Verdicts, from each log's last line
    rows = []
    for level, (folder, report) in reports.items():
        last = open(os.path.join(args.build, f"signoff-{level}.log")).read().strip().splitlines()[-1]
        passed = sum(check["status"] == "pass" for check in report["checks"].values())
        open_checks = [name for name, check in report["checks"].items() if check["status"] in ("open", "fail", "error")]
        rows.append([level, report["verdict"], str(passed), ", ".join(open_checks) or "none", f"``{last}``"])
    print(table(["level", "verdict", "checks passed", "open or failed", "last line"], rows))

    # Mutant scores and survivors
    rows, verdicts, places = [], {}, {}
    for level, (folder, report) in reports.items():
        mutants = report["checks"]["mutants"]
        texts = [entry["text"].split(";")[0] for entry in mutants.get("items", [])]
        rows.append([level] + texts)
        for row in mutant_rows(folder):
            # A number may draw another mutant at another level, so the change is part of the key
            place = re.sub(r"^.*?(rtl/)", r"\1", row["change"])
            key = (int(row["number"]), row["draw"], place)
            verdicts.setdefault(key, {})[level] = row["verdict"]
            places[key] = place.replace("|", "\\|").replace("*", "\\*")
    print(table(["level", "all modules", "control logic"], rows))
    rows = []
    for key in sorted(verdicts):
        seen = verdicts[key]
        if all(verdict in ("caught", "hung") for verdict in seen.values()):
            continue
        cells = [seen.get(level, "not drawn") for level in reports]
        rows.append([str(key[0]), key[1], places[key]] + cells)
    print(table(["mutant", "draw", "place and change"] + list(reports), rows))

    # Worst setup and hold at each corner of the functional mode, and shift
    rows = []
    for level, (folder, report) in reports.items():
        slack = report["checks"]["slack"]
        for name in ("setup/func/slow_1p08V_125C", "hold/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C",
                     "setup/shift/slow_1p08V_125C", "hold/shift/fast_1p32V_m40C"):
            entry = item(slack, name)
            if entry is None:
                sys.exit(f"signoff_summary: {level} has no slack item {name}")
            rows.append([level, name, entry["text"].replace(" (at least 0)", "")])
    print(table(["level", "check", "worst path"], rows))

    # Memory peaks
    rows = []
    for level in reports:
        path = os.path.join(args.build, f"signoff-{level}.memory")
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        peak = [line for line in lines if line.startswith("peak:")]
        if not peak:
            sys.exit(f"signoff_summary: no peak in {path}")
        rows.append([level, peak[0][len("peak: "):]])
    print(table(["level", "peak resident memory"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
