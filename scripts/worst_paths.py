#!/usr/bin/env python3
"""Worst paths of a sign-off run, as reStructuredText.

Usage: scripts/worst_paths.py RUN_FOLDER RUN_NAME COMMIT > runs/worst-paths.rst

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of the sign-off command's run folder
and prints, for each mode and check, the worst slack at each corner and the worst path
at the worst corner. Paths of each kind are counted: register and port paths, recovery
and removal, and gating checks. A setup path into a level-sensitive latch is left out
and counted apart, since the timer lets it borrow and reads its slack as 0. Fails on a
missing report, a report without paths or a path without a slack.
"""

import re
import sys
from pathlib import Path

MODES = ["hi", "lo", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def paths(report):
    """Each path of a report as (start, end, end description, slack)."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(?: \((.*)\))?\n(?:\s+\((.*)\))?", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            sys.exit(f"worst_paths: unparsed path in {report}:\n{block[:400]}")
        found.append((start.group(1), end.group(1), end.group(2) or end.group(3) or "", float(slack.group(1))))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, run, commit = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    out = [
        ".. Written by scripts/worst_paths.py from the sign-off run folder; do not edit.",
        "",
        "Worst paths",
        "===========",
        "",
        f"Sign-off run of {run} (commit {commit}): the worst path of each check, mode",
        "and corner from the sign-off command's timing reports (``timing/MODE/CORNER/setup.rpt``",
        "and ``hold.rpt`` of its run folder), with 5% OCV and the extracted parasitics. Slack",
        "in ns; a negative figure is a miss. Setup paths into lockup latches, which borrow and",
        "read 0, are left out of the setup rows and counted below the table.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mode, check",
        "     - slow",
        "     - typical",
        "     - fast",
        "     - worst path (at the worst corner)",
    ]
    latches = {}
    for mode in MODES:
        for check in ["setup", "hold"]:
            worst = {}
            for label, corner in CORNERS:
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"worst_paths: {report} missing")
                kept = []
                for path in paths(report):
                    if check == "setup" and "level-sensitive latch" in path[2]:
                        latches[(mode, label)] = latches.get((mode, label), 0) + 1
                        continue
                    kept.append(path)
                if not kept:
                    sys.exit(f"worst_paths: only latch paths in {report}")
                worst[label] = min(kept, key=lambda path: path[3])
            label = min(worst, key=lambda key: worst[key][3])
            start, end, _, _ = worst[label]
            out += [
                f"   * - {mode}, {check}",
                *[f"     - {worst[key][3]:+.3f}" for key, _ in CORNERS],
                f"     - ``{start}`` to",
                f"       ``{end}`` ({label})",
            ]
    out += [
        "",
        "Setup paths into lockup latches left out, by mode and corner: "
        + ", ".join(f"{mode} {label} {count}" for (mode, label), count in sorted(latches.items()))
        + ".",
        "",
    ]
    print("\n".join(out))


if __name__ == "__main__":
    main()
