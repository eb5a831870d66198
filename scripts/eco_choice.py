#!/usr/bin/env python3
"""Choose the final database that sign-off reads: the ECO's or the base.

    scripts/eco_choice.py BASE_TIMING_LOG ECO_TIMING_LOG ECO_LOG

The logs are the final timing of the base and the eco variant (lines
"final_timing: setup S ps, total T ps (slow); hold H ps, ...") and the ECO's
own log, which must prove that the ECO changed no wire (the line "eco: no
wire changed: ..." that flow/eco.tcl prints after comparing every cell and
net with the base), so that the eco variant keeps the base's routing.
The ECO's database is taken only if its setup slack at the slow corner is
no worse than the base's, and its hold slack, the lower of the fast and the
slow corner's, as sign-off judges hold at both, is no worse than the base's
or than zero, whichever is lower. The variant's name ("eco" or "base") goes
to standard output, the reason to standard error. A log that is missing or
has no such line stops the script with status 2: no choice is made from an
unread figure.
"""

import re
import sys

TIMING = re.compile(r"^final_timing: setup (-?[0-9.]+) ps, total -?[0-9.]+ ps \(slow\); "
                    r"hold (-?[0-9.]+) ps, total -?[0-9.]+ ps \(fast\), (-?[0-9.]+) ps \(slow\)$")
UNCHANGED = re.compile(r"^eco: no wire changed: ([0-9]+) cells swapped")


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
    setup, fast, slow = (float(found[0].group(index)) for index in (1, 2, 3))
    return setup, min(fast, slow), fast, slow


def swapped(path):
    found = [match for match in map(UNCHANGED.match, read(path)) if match]
    if len(found) != 1:
        fail(f"{path} has {len(found)} lines that say the ECO changed no wire, not one")
    return int(found[0].group(1))


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_choice.py BASE_TIMING_LOG ECO_TIMING_LOG ECO_LOG")
    base_setup, base_hold, base_fast, base_slow = timing(sys.argv[1])
    eco_setup, eco_hold, eco_fast, eco_slow = timing(sys.argv[2])
    cells = swapped(sys.argv[3])
    reasons = []
    if eco_setup < base_setup:
        reasons.append(f"setup {eco_setup:.1f} ps is worse than the base's {base_setup:.1f} ps")
    if eco_hold < min(base_hold, 0.0):
        reasons.append(f"hold {eco_hold:.1f} ps is worse than {min(base_hold, 0.0):.1f} ps")
    figures = (f"ECO setup {eco_setup:.1f} ps, hold {eco_fast:.1f} ps (fast) {eco_slow:.1f} ps (slow), "
               f"{cells} cells swapped, no wire changed; "
               f"base setup {base_setup:.1f} ps, hold {base_fast:.1f} ps (fast) {base_slow:.1f} ps (slow)")
    if reasons:
        print(f"eco_choice: base, since the ECO's {'; '.join(reasons)} ({figures})", file=sys.stderr)
        print("base")
    else:
        print(f"eco_choice: eco ({figures})", file=sys.stderr)
        print("eco")


if __name__ == "__main__":
    main()
