#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to extraction.

Reads the lines that flow/correlate_rc.tcl writes (one per net: the wire
resistance and capacitance estimated from the global route with the
platform's values, those of the extracted SPEF, and the global route's
length on each layer) and scales the platform's capacitance and
resistance per micron of each routing layer by the ratio of extracted to
estimated wire over the long nets that the global route keeps mostly on
that layer. M1, the vias and the wire values that the placement and the
clock tree use (set_wire_rc, per micron of Steiner tree, which these lines
do not measure) keep the platform's values; the ratios of the signal and
clock nets over the global route are written as comments.

Usage: fit_layer_rc.py NETS_CSV PLATFORM_SETRC RUN_NAME > layer_rc.tcl
Exits with status 2 on a line it cannot read or a fit it cannot make.
"""

import sys

import numpy as np

# The fitted layers; the flow routes signals on M2 to M7 (M1 carries pins).
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
# A layer is fitted on the nets of at least LONG um of global route with at
# least DOMINANT of it on that layer, and needs MIN_NETS such nets.
LONG = 60.0
DOMINANT = 0.7
MIN_NETS = 50


def fail(message):
    print(f"fit_layer_rc: {message}", file=sys.stderr)
    sys.exit(2)


def read_setrc(path):
    """The platform's set_layer_rc and set_wire_rc values (kohm and fF per um)."""
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc":
            key = options.get("-layer") or options.get("-via")
        else:
            key = words[1]
            options = dict(zip(words[2::2], words[3::2]))
        try:
            values[key] = (float(options.get("-resistance", "nan")),
                           float(options.get("-capacitance", "nan")))
        except ValueError:
            fail(f"{path}: unreadable line: {line}")
    for key in ["-signal", "-clock", "M1"] + ROUTING + [f"V{i}" for i in range(1, 9)]:
        if key not in values:
            fail(f"{path}: no value for {key}")
    return values


def main():
    if len(sys.argv) != 4:
        fail("usage: fit_layer_rc.py NETS_CSV PLATFORM_SETRC RUN_NAME")
    path, setrc, run = sys.argv[1:]
    platform = read_setrc(setrc)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# net,type,"):
        fail(f"{path}: no header")
    columns = lines[0][2:].split(",")
    layers = columns[6:]
    try:
        index = [layers.index(name) for name in ROUTING]
    except ValueError:
        fail(f"{path}: the header lacks a routing layer of {ROUTING}")
    vias = [i for i, name in enumerate(layers) if name.endswith("(via)")]

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        try:
            kind = fields[1]
            values = [float(v) for v in fields[2:6]]
            lengths = [float(v) for v in fields[6:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable figure")
        if kind not in ("signal", "clock"):
            fail(f"{path}:{number}: unknown net type {kind}")
        rows.append((kind, values, lengths))
    if len(rows) < 1000:
        fail(f"{path}: only {len(rows)} nets")

    kinds = np.array([r[0] for r in rows])
    grt_res, grt_cap, rcx_res, rcx_cap = np.array([r[1] for r in rows]).T
    lengths = np.array([r[2] for r in rows])
    routed = lengths[:, index]
    # Nets with no global route (both ends in one tile) and nets the
    # extraction left without wire carry no information on a layer.
    use = (routed.sum(axis=1) > 0) & (rcx_cap > 0)
    if use.sum() < 1000:
        fail(f"{path}: only {use.sum()} nets with a global route and an extracted wire")

    # Each layer's values are the platform's, scaled by the ratio of extracted
    # to estimated wire over the nets that matter for timing and slew and
    # that the global route keeps mostly on that layer: nets of at least
    # LONG um with at least DOMINANT of their length on it. A least-squares
    # fit over all nets was tried first and rejected: the global route and
    # the router put a net's segments on different layers, so the per-layer
    # columns are confounded, and the fit left the M7 nets' capacitance
    # 21% and resistance 44% under extraction.
    total_length = routed.sum(axis=1)
    via_counts = lengths[:, vias]
    via_names = [layers[i].removesuffix("(via)") for i in vias]
    for name, counts in zip(via_names, via_counts.T):
        if name not in platform and counts.any():
            fail(f"no platform resistance for via layer {name}, which the route uses")
    via_res = via_counts @ np.array([platform.get(n, (0.0, 0.0))[0] for n in via_names])
    base_res = np.array([platform[n][0] for n in ROUTING])
    base_cap = np.array([platform[n][1] for n in ROUTING])
    est_cap = routed @ base_cap * 1e-15
    est_res = (routed @ base_res + via_res) * 1e3
    ratios = []
    for column, name in enumerate(ROUTING):
        mask = use & (total_length >= LONG) & (routed[:, column] >= DOMINANT * total_length)
        if mask.sum() < MIN_NETS:
            fail(f"only {mask.sum()} nets run mostly on {name}; {MIN_NETS} are needed")
        ratios.append((mask.sum(), rcx_cap[mask].sum() / est_cap[mask].sum(),
                       rcx_res[mask].sum() / est_res[mask].sum()))
    cap = base_cap * np.array([r[1] for r in ratios])
    res = base_res * np.array([r[2] for r in ratios])
    fit_cap = routed[use] @ cap
    residual = rcx_cap[use] * 1e15 - fit_cap

    scale = {}
    for kind in ("signal", "clock"):
        mask = use & (kinds == kind) & (total_length >= LONG)
        if mask.sum() == 0:
            fail(f"no {kind} nets of {LONG} um or more")
        scale[kind] = (rcx_cap[mask].sum() / est_cap[mask].sum(),
                       rcx_res[mask].sum() / est_res[mask].sum())

    total = routed[use].sum(axis=0)
    print("# L1D wire parasitics fitted to extraction")
    print("# (for each layer, the platform's values scaled by the ratio of extracted")
    print(f"# to estimated wire over the nets of at least {LONG:.0f} um that the global")
    print(f"# route keeps at least {DOMINANT:.0%} on that layer)")
    print("#")
    print(f"# Generated by scripts/fit_layer_rc.py from the nets of run {run}")
    print("# (flow/correlate_rc.tcl: the global route of its final placement")
    print("# against the SPEF that its final report extracted with the kit's")
    print("# rules) by 'make layer-rc'.")
    print(f"# Nets fitted: {use.sum()} of {len(rows)}. Extracted wire capacitance,")
    print(f"# all nets: {rcx_cap[use].sum() * 1e12:.2f} pF; the platform's estimate:")
    print(f"# {grt_cap[use].sum() * 1e12:.2f} pF; this fit: {fit_cap.sum() / 1e3:.2f} pF;")
    print(f"# RMS error per net {np.sqrt(np.mean(residual ** 2)):.3f} fF.")
    print("# Global-route length per layer (um): " +
          ", ".join(f"{n} {t:.0f}" for n, t in zip(ROUTING, total)))
    print("# M1 carries only pins; it and the vias keep the platform's values.")
    m1_res, m1_cap = platform["M1"]
    print(f"set_layer_rc -layer M1 -resistance {m1_res:.5e} -capacitance {m1_cap:.5e}")
    for name, c, r, (nets, c_ratio, r_ratio) in zip(ROUTING, cap, res, ratios):
        print(f"# {name}: capacitance x{c_ratio:.3f}, resistance x{r_ratio:.3f} of the "
              f"platform's, over {nets} nets")
        print(f"set_layer_rc -layer {name} -resistance {r:.5e} -capacitance {c:.5e}")
    for name in [f"V{i}" for i in range(1, 9)]:
        print(f"set_layer_rc -via {name} -resistance {platform[name][0]:.5e}")
    # The placement and clock tree estimates keep the platform's values.
    for kind in ("signal", "clock"):
        base_res, base_cap = platform["-" + kind]
        c_scale, r_scale = scale[kind]
        print(f"# {kind} nets of {LONG:.0f} um or more: extracted/estimated on the global "
              f"route, capacitance {c_scale:.3f}, resistance {r_scale:.3f}")
        print(f"set_wire_rc -{kind} -resistance {base_res:.5e} -capacitance {base_cap:.5e}")

if __name__ == "__main__":
    main()
