#!/usr/bin/env python3
"""Worst path of each mode, corner and check from a sign-off output folder.

Analysis script for run records: reads timing/MODE/CORNER/setup.rpt and
hold.rpt under the sign-off folder given as the argument, and prints the
least slack over the path groups with its start and end points. It
stops with an error on a missing report, a path without a slack line or
a report without paths, so a table is never printed from part of one.
"""
import pathlib
import re
import sys


def worst(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [b for b in blocks if b.startswith("Startpoint: ")]
    if not paths:
        sys.exit(f"{report}: no path")
    best = None
    for block in paths:
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"{report}: a path from {start} without endpoint or slack")
        value = float(slack.group(1))
        if best is None or value < best[0]:
            best = (value, start, end.group(1))
    return best


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_FOLDER")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    modes = ["func", "shift", "capture"]
    corners = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
    print(f"{'mode':8} {'corner':6} {'check':6} {'slack':>8}   path")
    for mode in modes:
        for corner, folder in corners:
            for check in ("setup", "hold"):
                report = timing / mode / folder / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"{report}: missing")
                value, start, end = worst(report)
                print(f"{mode:8} {corner:6} {check:6} {value:+8.3f}   {start} -> {end}")


main()
