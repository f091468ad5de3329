#!/usr/bin/env python3
# ==============================================================================
# report_excerpt.py: short excerpts of a sign-off run for runs/reports
# ==============================================================================
#
# Writes LEVEL_signoff_RUN.txt (the verdict lines of the run's log, without
# the reason texts of the pending rows) and, with --paths, LEVEL_worst_setup.txt
# and LEVEL_worst_hold.txt (the path of least slack in the setup report at SS
# and in the hold report of the corner with the worst hold).
#
#   python3 scripts/report_excerpt.py --level fecd_slice --run S11 \
#       --out build/signoff/S11 --log build/signoff/S11.log --note "..." --paths

import argparse
import pathlib
import re
import sys


def first_path(report):
    """The path of least slack in a report that lists one or more groups."""
    text = report.read_text()
    paths = re.findall(r"Startpoint:.*?slack \((?:MET|VIOLATED)\)", text, re.S)
    if not paths:
        sys.exit(f"report_excerpt: no path in {report}")
    slacks = [float(re.search(r"(-?[0-9.]+)\s+slack", path).group(1)) for path in paths]
    worst = min(range(len(paths)), key=lambda k: slacks[k])
    return paths[worst], slacks[worst]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="the sign-off run's --out folder")
    parser.add_argument("--log", required=True, help="the sign-off run's printed log")
    parser.add_argument("--note", required=True, help="what was run, for the first line")
    parser.add_argument("--paths", action="store_true")
    parser.add_argument("--dest", default="runs/reports")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    dest = pathlib.Path(args.dest)
    lines = pathlib.Path(args.log).read_text().splitlines()
    verdicts = [line for line in lines
                if re.match(r"^(signoff |PASS|FAIL|OPEN|N/A|NOT RUN|SIGNOFF|\s+(fail|note|pending)\b)", line)]
    if not any(line.startswith("SIGNOFF") for line in verdicts):
        sys.exit(f"report_excerpt: {args.log} has no SIGNOFF verdict")
    verdicts = [re.sub(r"\s*\[open: .*\]$", "", line) for line in verdicts]
    header = (f"Sign-off verdicts of {args.level}, run {args.run} ({args.note}; the reason texts "
              "of the pending rows are left out here). Written by scripts/report_excerpt.py.\n\n")
    (dest / f"{args.level}_signoff_{args.run}.txt").write_text(header + "\n".join(verdicts) + "\n")

    if args.paths:
        setup, _ = first_path(out / "timing/func/SS/setup.rpt")
        holds = {corner: first_path(out / f"timing/func/{corner}/hold.rpt") for corner in ("SS", "TT", "FF")}
        corner = min(holds, key=lambda c: holds[c][1])
        for kind, path, where in (("setup", setup, "SS"), ("hold", holds[corner][0], corner)):
            text = (f"Worst {kind} path of {args.level}, func mode, {where} corner, run {args.run}\n"
                    f"(excerpt of the sign-off run's timing report timing/func/{where}/{kind}.rpt, "
                    "written by scripts/report_excerpt.py)\n\n" + path + "\n")
            (dest / f"{args.level}_worst_{kind}.txt").write_text(text)


if __name__ == "__main__":
    main()
