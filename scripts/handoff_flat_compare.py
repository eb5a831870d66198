# L1D flat timing against sign-off

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.5
SHOWN = 40

# Sign-off names the ASAP7 corners as the kit's Liberty files end, SS, TT
# and FF, or WC, TC and BC ('signoff help block'), and gives each mode and
# corner's slack as a figure SIDE_slack_MODE_CORNER_ns ('signoff help timing').
CORNER_NAMES = {"ss": ("SS", "WC"), "tt": ("TT", "TC"), "ff": ("FF", "BC")}

FLAT_FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unconstrained",
                "unannotated", "unannotated_loaded", "partially_annotated")
FLAT_LINE = re.compile(r"^handoff-flat: mode=(\S+) corner=(\S+)((?: \w+=\S+)+)$")


def fail(text):
    print(f"handoff-flat: FAIL: {text}")
    sys.exit(1)


def show(title, names):
    print(f"handoff-flat: {title} ({len(names)}):")
    for name in names[:SHOWN]:
        print(f"    {name}")
    if len(names) > SHOWN:
        print(f"    and {len(names) - SHOWN} more")


def string_leaves(node, path=()):
    if isinstance(node, dict):
        for key, value in node.items():
            yield from string_leaves(value, path + (str(key),))
    elif isinstance(node, list):
        for index, value in enumerate(node):
            yield from string_leaves(value, path + (str(index),))
    elif isinstance(node, str):
        yield ".".join(path), node


def signoff_slack(figures, side, mode, corner):
    """Sign-off's slack of one side, mode and corner in ps, and the figure that gave it."""
    names = [f"{side}_slack_{mode}_{name}_ns" for name in CORNER_NAMES[corner]]
    wanted = {name.lower() for name in names}
    found = {}
    for key, value in figures.items():
        if key.lower() not in wanted:
            continue
        if isinstance(value, dict) and "value" in value:
            key, value = f"{key}.value", value["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"report.json figures.{key} is no number: {value!r}")
        found[key] = value * 1000.0
    if not found:
        slack_keys = sorted(key for key in figures if "slack" in key.lower())
        show("report.json figures with slack in their names" if slack_keys else "report.json figures",
             slack_keys or sorted(figures))
        fail(f"report.json has no figure {' or '.join(names)} (ns)")
    if len({round(value, 6) for value in found.values()}) > 1:
        fail(f"report.json gives {side} slacks of {mode} at {corner} that differ (ps): {found}")
    key = sorted(found)[0]
    return found[key], f"figures.{key}"


def main():
    parser = argparse.ArgumentParser(description="Compare the flat timing of the views with sign-off's figures.")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json")
    parser.add_argument("--gds", required=True, help="the hand-off GDS")
    parser.add_argument("--modes", type=str.split, required=True, help="the modes, in one word list")
    parser.add_argument("--corners", type=str.split, required=True, help="the corners, in one word list")
    parser.add_argument("logs", nargs="+", help="logs of the flat timing runs")
    args = parser.parse_args()

    # read the report
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    if not isinstance(report, dict):
        fail(f"{args.report} holds a {type(report).__name__}, not an object")
    for key in ("verdict", "figures"):
        if key not in report:
            show(f"keys of {args.report}", sorted(report))
            fail(f"{args.report} has no key '{key}'")
    figures = report["figures"]
    if not isinstance(figures, dict):
        fail(f"{args.report}: 'figures' is a {type(figures).__name__}, not an object of named figures")
    print(f"handoff-flat: {args.report}: verdict {report['verdict']}, {len(figures)} figures")

    # Require a digest of the hand-off GDS in the report. The views copy the
    # GDS that sign-off reads, so any other layout means other views.
    try:
        data = Path(args.gds).read_bytes()
    except OSError as error:
        fail(f"cannot read {args.gds}: {error}")
    digests = {name: hashlib.new(name, data).hexdigest() for name in ("sha256", "sha1", "md5")}
    leaves = list(string_leaves(report))
    naming = [(path, name) for path, value in leaves for name, digest in digests.items() if digest in value.lower()]
    if not naming:
        hashes = [f"{path} = {value}" for path, value in leaves if re.search(r"\b[0-9a-fA-F]{32,}\b", value)]
        show(f"digests in {args.report}", hashes)
        fail(f"{args.report} holds no sha256, sha1 or md5 digest of {args.gds}: sign-off read another layout,"
             " or records its layout otherwise")
    print(f"handoff-flat: {args.gds} is the layout that sign-off read ({naming[0][1]} at {naming[0][0]})")

    # collect the flat figures
    flat = {}
    for log in args.logs:
        if not Path(log).is_file():
            print(f"handoff-flat: {log} was not written")
            continue
        for line in Path(log).read_text(errors="replace").splitlines():
            if not line.startswith("handoff-flat: mode="):
                continue
            match = FLAT_LINE.match(line)
            if not match:
                fail(f"{log}: unparsed figure line: {line}")
            values = dict(field.split("=", 1) for field in match[3].split())
            missing = [name for name in FLAT_FIGURES if name not in values]
            if missing:
                fail(f"{log}: the figure line lacks {', '.join(missing)}: {line}")
            try:
                figures_line = {name: float(values[name]) for name in FLAT_FIGURES}
            except ValueError:
                fail(f"{log}: a figure is no number: {line}")
            pair = (match[1], match[2])
            if pair in flat:
                fail(f"{log}: a second figure line for {pair[0]} {pair[1]}")
            flat[pair] = figures_line

    # compare each pair
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    unexpected = sorted(set(flat) - set(pairs))
    if unexpected:
        fail(f"the logs time pairs outside the modes and corners given: {unexpected}")
    agreed = 0
    for mode, corner in pairs:
        if (mode, corner) not in flat:
            print(f"handoff-flat: {mode} {corner}: MISSING, its timing run printed no figures")
            continue
        mine = flat[(mode, corner)]
        problems = []
        for side in ("setup", "hold"):
            ours = mine[f"{side}_wns_ps"]
            theirs, key = signoff_slack(figures, side, mode, corner)
            difference = round(ours - theirs, 3) + 0.0
            verdict = "agree" if abs(difference) <= TOLERANCE_PS else "DIFFER"
            print(f"handoff-flat: {mode} {corner} {side}: views {ours:.3f} ps, sign-off {theirs:.3f} ps ({key}),"
                  f" {verdict}, {difference:+.3f} ps apart")
            if verdict != "agree":
                problems.append(side)

        # Sign-off's constrained and parasitics checks allow no gap.
        if mine["unconstrained"]:
            print(f"handoff-flat: {mode} {corner}: UNCONSTRAINED, the views leave {mine['unconstrained']:.0f}"
                  " endpoints unconstrained")
            problems.append("constraints")
        if mine["unannotated_loaded"] or mine["partially_annotated"]:
            print(f"handoff-flat: {mode} {corner}: UNANNOTATED, {mine['unannotated_loaded']:.0f} loaded nets without"
                  f" parasitics and {mine['partially_annotated']:.0f} with some")
            problems.append("parasitics")
        agreed += not problems
    print(f"handoff-flat: {agreed} of {len(pairs)} corner-mode pairs agree with sign-off within {TOLERANCE_PS} ps")
    return 0 if agreed == len(pairs) else 1


if __name__ == "__main__":
    sys.exit(main())
