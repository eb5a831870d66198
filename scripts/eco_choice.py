#!/usr/bin/env python3
"""Choose the final database that sign-off reads: the ECO's or the base.

    scripts/eco_choice.py BASE_TIMING_LOG ECO_TIMING_LOG ECO_ROUTE_LOG

The logs are the final timing of the base and the eco variant (lines
"final_timing: setup S ps, total T ps (slow); hold H ps, ...") and the ECO's
detailed routing (lines "[INFO DRT-0199]   Number of violations = N.").
The ECO's database is taken only if its router left no violation, its setup
slack at the slow corner is no worse than the base's, and its hold slack at
the fast corner is no worse than the base's or than zero, whichever is
lower. The variant's name ("eco" or "base") goes to standard output, the
reason to standard error. A log that is missing or has no such line stops
the script with status 2: no choice is made from an unread figure.
"""

import re
import sys

TIMING = re.compile(r"^final_timing: setup (-?[0-9.]+) ps, total -?[0-9.]+ ps \(slow\); "
                    r"hold (-?[0-9.]+) ps, total -?[0-9.]+ ps \(fast\)")
VIOLATIONS = re.compile(r"DRT-0199\]\s+Number of violations = ([0-9]+)\.")


def fail(message):
    print(f"eco_choice: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def timing(path):
    found = [TIMING.match(line) for line in read(path)]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{path} has {len(found)} final_timing slack lines, not one")
    return float(found[0].group(1)), float(found[0].group(2))


def violations(path):
    counts = [int(match.group(1)) for match in map(VIOLATIONS.search, read(path)) if match]
    if not counts:
        fail(f"{path} has no router violation count")
    return counts[-1]


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_choice.py BASE_TIMING_LOG ECO_TIMING_LOG ECO_ROUTE_LOG")
    base_setup, base_hold = timing(sys.argv[1])
    eco_setup, eco_hold = timing(sys.argv[2])
    left = violations(sys.argv[3])
    reasons = []
    if left:
        reasons.append(f"router left {left} violations")
    if eco_setup < base_setup:
        reasons.append(f"setup {eco_setup:.1f} ps is worse than the base's {base_setup:.1f} ps")
    if eco_hold < min(base_hold, 0.0):
        reasons.append(f"hold {eco_hold:.1f} ps is worse than {min(base_hold, 0.0):.1f} ps")
    figures = (f"ECO setup {eco_setup:.1f} ps, hold {eco_hold:.1f} ps, {left} router violations; "
               f"base setup {base_setup:.1f} ps, hold {base_hold:.1f} ps")
    if reasons:
        print(f"eco_choice: base, since the ECO's {'; '.join(reasons)} ({figures})", file=sys.stderr)
        print("base")
    else:
        print(f"eco_choice: eco ({figures})", file=sys.stderr)
        print("eco")


if __name__ == "__main__":
    main()
