#!/usr/bin/env python3
"""Hold the clock tree report to its insertion delay and skew limits, for every clock at every corner."""

import argparse
import re
import sys

LINE = re.compile(r"clock (\S+) corner (\S+) insertion_min_ps (\d+(?:\.\d+)?) insertion_max_ps (\d+(?:\.\d+)?) "
                  r"skew_ps (\d+(?:\.\d+)?) sinks (\d+)")

# three figures rounded to 0.1 ps, each off by at most 0.05 ps
ROUNDING = 0.15 + 1e-9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="cts_clock.rpt of the clock tree stage")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--insertion-max", type=float, required=True, help="ps")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit("FAIL clock tree: %s" % error)

    # every line but a comment must be a figure line; an unread line could hide a clock
    rows = {}
    problems = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            problems.append("line %d not understood: %s" % (number, line.strip()))
            continue
        clock, corner = match[1], match[2]
        if (clock, corner) in rows:
            problems.append("line %d repeats %s at %s" % (number, clock, corner))
        elif clock not in args.clocks or corner not in args.corners:
            problems.append("line %d: %s at %s is no expected clock and corner" % (number, clock, corner))
        rows[(clock, corner)] = (float(match[3]), float(match[4]), float(match[5]), int(match[6]))
    for problem in problems:
        print("FAIL report: %s" % problem)

    failed = len(problems)
    for clock in args.clocks:
        for corner in args.corners:
            name = "%s %s" % (clock, corner)
            if (clock, corner) not in rows:
                print("FAIL %s: no line in %s" % (name, args.report))
                failed += 1
                continue
            earliest, latest, skew, sinks = rows[(clock, corner)]
            faults = []
            if latest > args.insertion_max:
                faults.append("insertion delay over %.0f ps" % args.insertion_max)
            if skew > args.skew_max:
                faults.append("skew over %.0f ps" % args.skew_max)
            # the report rounds each figure to 0.1 ps, so the skew may lie up to 0.15 ps above the spread of
            # the rounded insertion delays (run final-3: 331.7 to 357.4 ps with 25.8 ps of skew)
            if earliest > latest or skew > latest - earliest + ROUNDING or sinks == 0:
                faults.append("figures inconsistent")
            print("%s %s: insertion %.1f to %.1f ps, skew %.1f ps, %d sinks%s"
                  % ("FAIL" if faults else "PASS", name, earliest, latest, skew, sinks,
                     "; " + ", ".join(faults) if faults else ""))
            failed += bool(faults)
    print("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
