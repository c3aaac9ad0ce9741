#!/usr/bin/env python3
"""Router violation counts of each routing stage, from laypnr's stage logs.

Only a pass's last count is its result: the hold repair's passes can rise
for one iteration before they end at zero.

    route_counts.py --stage NAME LOG [--stage NAME LOG ...] [--out FILE]
"""
import argparse
import re
import sys

START = re.compile(r"\[INFO DRT-0194\] Start detail routing")
ITERATION = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w* optimization iteration")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
COMPLETE = re.compile(r"\[INFO DRT-0198\] Complete detail routing")
OVERFLOW = re.compile(r"\[INFO GRT-0752\] Incremental routing of (\d+) nets left an overflow of (\d+)")


def read_stage(path):
    passes = []
    overflow = []
    complete = 0
    current = None
    with open(path, errors="replace") as log:
        for line in log:
            if START.search(line):
                current = []
                passes.append(current)
            elif COUNT.search(line):
                if current is None:
                    current = []
                    passes.append(current)
                current.append(int(COUNT.search(line).group(1)))
            elif COMPLETE.search(line):
                complete += 1
            elif OVERFLOW.search(line):
                nets, left = OVERFLOW.search(line).groups()
                overflow.append((int(nets), int(left)))
    return passes, overflow, complete


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failed = False
    for name, path in args.stage:
        try:
            passes, overflow, complete = read_stage(path)
        except OSError as error:
            lines.append(f"{name}: FAIL, log not read ({error})")
            failed = True
            continue
        passes = [counts for counts in passes if counts]
        if not passes:
            lines.append(f"{name}: FAIL, no detailed routing pass in {path}")
            failed = True
            continue
        final = passes[-1][-1]
        verdict = "ends at 0" if final == 0 and complete else f"FAIL, ends at {final}"
        if final != 0 or not complete:
            failed = True
        lines.append(f"{name}: {len(passes)} detailed routing pass(es), {verdict} ({path})")
        for nets, left in overflow:
            lines.append(f"  incremental global route of {nets} nets left an overflow of {left}, rerouted")
        for index, counts in enumerate(passes, 1):
            lines.append(f"  pass {index}: " + " -> ".join(str(count) for count in counts)
                         + f" after {len(counts)} iteration(s)")
    text = "\n".join(lines) + "\n" + ("ROUTE COUNTS FAIL\n" if failed else "ROUTE COUNTS PASS\n")
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
