#!/usr/bin/env python3
"""Fit per-layer wire RC and per-via resistance to a routed DEF and its SPEF."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

METALS = [f"M{i}" for i in range(1, 8)]
CUTS = [f"V{i}" for i in range(1, 7)]

# Layers with less than this share of the routed length keep the platform value.
MIN_LENGTH_SHARE = 0.01


def plain(name):
    return name.replace("\\", "")


def via_table(def_lines):
    vias = {}
    inside = False
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside or not line.lstrip().startswith("- "):
            continue
        name = line.split()[1]
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
        if layers:
            rows, cols = re.search(r"\+ ROWCOL (\d+) (\d+)", line).groups()
            vias[name] = (layers.group(1), int(rows) * int(cols))
        else:
            cuts = re.findall(r"RECT (V\d)", line)
            vias[name] = (cuts[0], len(cuts))
    return vias


def via_cut(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise ValueError(f"unknown via {name}")
    return f"V{match.group(1)}", 1


def read_def(path):
    lines = Path(path).read_text().splitlines()
    vias = via_table(lines)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100])).group(1))
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    nets = {}
    net = None
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net = {"length": dict.fromkeys(METALS + ["M8", "M9"], 0.0),
                   "vias": dict.fromkeys(CUTS + ["V7", "V8"], 0.0),
                   "multicut": 0, "clock": False}
            nets[plain(text.split()[1])] = net
        if "+ USE CLOCK" in text:
            net["clock"] = True
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        for keyword in ("ROUTED", "NEW"):
            if keyword in tokens:
                tokens = tokens[tokens.index(keyword) + 1:]
                break
        else:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0])
                y = points[-1][1] if values[1] == "*" else float(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in (";", "+") or token.startswith("MASK"):
                index += 1
                if token in (";", "+"):
                    break
            else:
                cut, count = via_cut(token, vias)
                net["vias"][cut] += 1.0 / count
                net["multicut"] += count > 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
    return nets


def read_spef(path):
    nets = {}
    names = {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    units = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                units["cap"] = cap_scale[line.split()[2].upper()] * float(line.split()[1])
            elif line.startswith("*R_UNIT"):
                units["res"] = res_scale[line.split()[2].upper()] * float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = plain(names.get(name, name))
                net = nets[name] = {"cap": float(total) * units["cap"], "res": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and line.strip():
                net["res"] += float(line.split()[3]) * units["res"]
    return nets


def read_platform_rc(path):
    layers = {}
    wire = {}
    for line in Path(path).read_text().splitlines():
        layer = re.match(r"set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
        if layer:
            layers[layer.group(1)] = (float(layer.group(2)),
                                      float(layer.group(3)) if layer.group(3) else None)
        kind = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if kind:
            wire[kind.group(1)] = (float(kind.group(2)), float(kind.group(3)))
    return layers, wire


def nnls(matrix, target, iterations=200):
    """Lawson-Hanson non-negative least squares."""
    columns = matrix.shape[1]
    passive = np.zeros(columns, bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-12 * abs(gradient).max():
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit_quality(matrix, target, solution):
    model = matrix @ solution
    residual = target - model
    r2 = 1 - residual @ residual / ((target - target.mean()) @ (target - target.mean()))
    relative = np.abs(residual) / np.maximum(target, 1e-12)
    big = target > np.percentile(target, 75)
    return {"r2": r2, "total_ratio": model.sum() / target.sum(),
            "median_error": np.median(relative), "p90_error": np.percentile(relative, 90),
            "p90_error_long": np.percentile(relative[big], 90)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--estimate-spef", help="SPEF written by estimate_parasitics -global_routing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    estimate = read_spef(args.estimate_spef) if args.estimate_spef else {}
    platform, platform_wire = read_platform_rc(args.platform_rc)

    names = sorted(name for name in routed
                   if name in extracted and sum(routed[name]["length"].values()) > 0)
    missing = [name for name in routed if name not in extracted and sum(routed[name]["length"].values()) > 0]
    if not names or missing:
        sys.exit(f"{len(missing)} routed nets are not in the SPEF, which must come from the same database")
    if any(routed[name]["length"]["M8"] + routed[name]["length"]["M9"] for name in names):
        sys.exit("signal wire on M8 or M9, which this fit does not cover")

    lengths = np.array([[routed[name]["length"][layer] for layer in METALS] for name in names])
    vias = np.array([[routed[name]["vias"][cut] for cut in CUTS] for name in names])
    cap = np.array([extracted[name]["cap"] for name in names])
    res = np.array([extracted[name]["res"] for name in names])
    clock = np.array([routed[name]["clock"] for name in names])

    # Fit on layers that carry enough wire, the rest keep the platform value
    share = lengths.sum(axis=0) / lengths.sum()
    fitted = share >= MIN_LENGTH_SHARE
    fixed_cap = np.array([platform[layer][1] for layer in METALS])
    fixed_res = np.array([platform[layer][0] for layer in METALS])
    cut_used = vias.sum(axis=0) > 0.001 * vias.sum()

    cap_target = cap - lengths[:, ~fitted] @ fixed_cap[~fitted]
    cap_fit = fixed_cap.copy()
    cap_fit[fitted] = nnls(lengths[:, fitted], cap_target)
    cap_quality = fit_quality(lengths, cap, cap_fit)

    res_matrix = np.hstack([lengths[:, fitted], vias[:, cut_used]])
    res_target = res - lengths[:, ~fitted] @ fixed_res[~fitted]
    solution = nnls(res_matrix, res_target)
    res_fit = fixed_res.copy()
    res_fit[fitted] = solution[:fitted.sum()]
    via_fit = np.array([platform[cut][0] for cut in CUTS])
    via_fit[cut_used] = solution[fitted.sum():]
    res_quality = fit_quality(np.hstack([lengths, vias]), res, np.concatenate([res_fit, via_fit]))

    # Wire RC by net kind, per routed micrometre
    # set_wire_rc only serves Steiner estimates, which have no vias, so the
    # fitted via resistance is spread over the wire. Vias carry about half
    # the extracted resistance of this design.
    wire = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        length = lengths[chosen].sum()
        wire[kind] = ((lengths[chosen] @ res_fit + vias[chosen] @ via_fit).sum() / length,
                      (lengths[chosen] @ cap_fit).sum() / length)

    print(f"nets fitted {len(names)} ({clock.sum()} clock)")
    print(f"multi-cut via instances {sum(routed[name]['multicut'] for name in names)}")
    print(f"{'layer':6}{'length um':>12}{'share':>8}{'C fit':>10}{'C kit':>10}{'C ratio':>9}"
          f"{'R fit':>11}{'R kit':>11}{'R ratio':>9}")
    for i, layer in enumerate(METALS):
        kit_res, kit_cap = platform[layer]
        note = "" if fitted[i] else "  (kit value kept)"
        print(f"{layer:6}{lengths[:, i].sum():12.0f}{share[i]:8.1%}{cap_fit[i]:10.4f}{kit_cap:10.4f}"
              f"{cap_fit[i] / kit_cap:9.2f}{res_fit[i]:11.5f}{kit_res:11.5f}{res_fit[i] / kit_res:9.2f}{note}")
    for i, cut in enumerate(CUTS):
        note = "" if cut_used[i] else "  (kit value kept)"
        print(f"{cut:6}{vias[:, i].sum():12.0f}{'':8}{'':10}{'':10}{'':9}"
              f"{via_fit[i]:11.5f}{platform[cut][0]:11.5f}{via_fit[i] / platform[cut][0]:9.2f}{note}")
    for label, quality in (("C", cap_quality), ("R", res_quality)):
        print(f"fit {label}: R2 {quality['r2']:.4f}, model/extracted total {quality['total_ratio']:.4f}, "
              f"net error median {quality['median_error']:.1%}, p90 {quality['p90_error']:.1%}, "
              f"p90 on the longest quarter {quality['p90_error_long']:.1%}")
    for kind in ("signal", "clock"):
        print(f"wire rc {kind}: R {wire[kind][0]:.5f} C {wire[kind][1]:.5f} "
              f"(kit R {platform_wire[kind][0]:.5f} C {platform_wire[kind][1]:.5f})")

    # Kit RC on the routed lengths, and the estimate against extraction
    kit_cap = np.array([platform[layer][1] for layer in METALS])
    kit_res = np.array([platform[layer][0] for layer in METALS])
    kit_via = np.array([platform[cut][0] for cut in CUTS])
    print(f"kit RC on routed lengths / extracted: C {(lengths @ kit_cap).sum() / cap.sum():.4f}, "
          f"R {(lengths @ kit_res + vias @ kit_via).sum() / res.sum():.4f}")
    if estimate:
        common = [i for i, name in enumerate(names) if name in estimate]
        estimate_cap = np.array([estimate[names[i]]["cap"] for i in common])
        estimate_res = np.array([estimate[names[i]]["res"] for i in common])
        print(f"global-route estimate / extracted over {len(common)} nets: "
              f"C {estimate_cap.sum() / cap[common].sum():.4f}, R {estimate_res.sum() / res[common].sum():.4f}")

    out = [f"# Generated by scripts/rc_correlation.py from {Path(args.def_file).name} "
           f"and {Path(args.spef).name}, do not edit",
           f"# Fit over {len(names)} routed nets: C R2 {cap_quality['r2']:.3f}, R R2 {res_quality['r2']:.3f}"]
    for i, layer in enumerate(METALS):
        note = "" if fitted[i] else "  ;# kit value, too little wire to fit"
        out.append(f"set_layer_rc -layer {layer} -resistance {res_fit[i]:.4e} -capacitance {cap_fit[i]:.4e}{note}")
    for i, cut in enumerate(CUTS):
        note = "" if cut_used[i] else "  ;# kit value, too few vias to fit"
        out.append(f"set_layer_rc -via {cut} -resistance {via_fit[i]:.4e}{note}")
    for kind in ("signal", "clock"):
        out.append(f"set_wire_rc -{kind} -resistance {wire[kind][0]:.4e} -capacitance {wire[kind][1]:.4e}")
    Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
