#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a signoff run's output.

usage: scripts/worst_paths.py SIGNOFF_OUT [--text]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt, which signoff writes, and
prints one reStructuredText table row per mode, corner and check: slack in ps,
startpoint and endpoint. With --text it also prints the worst path of each
check in full. A missing report, a report without paths or a path without a
slack line stops the script with an error.
"""
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"worst_paths: a path in {report} has no endpoint or slack line")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1), block.rstrip()))
    if not found:
        sys.exit(f"worst_paths: {report} holds no path")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    root = Path(sys.argv[1]) / "timing"
    text = "--text" in sys.argv[2:]
    rows = []
    for mode in ("full", "degraded", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: {report} not found")
                worst = min(paths(report), key=lambda path: path[0])
                rows.append((mode, corner, check) + worst)
    width = [8, 6, 5, 9, 46, 52]
    rule = " ".join("=" * w for w in width)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(("Mode", "Corner", "Check", "Slack ps", "Startpoint", "Endpoint"), width)).rstrip())
    print(rule)
    for mode, corner, check, slack, start, end, _ in rows:
        cells = (mode, corner, check, f"{slack:+.1f}", f"``{start}``", f"``{end}``")
        print(" ".join(c.ljust(w) for c, w in zip(cells, width)).rstrip())
    print(rule)
    if text:
        for mode, corner, check, slack, start, end, block in rows:
            print(f"\n{mode} {corner} {check} {slack:+.1f} ps\n")
            print(block)


main()
