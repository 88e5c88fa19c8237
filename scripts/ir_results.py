#!/usr/bin/env python3
"""Static IR results of a sign-off run: drop maps, worst instances, and the drop by level."""
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_split  # noqa: E402

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
# Budget at the peak load, in % of the supply
BUDGET = {"upper": 1.0, "middle": 1.0, "rails": 0.2, "held": 0.2}

# Map colours from no drop to the top of the scale, and for places without a pin
SCALE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (225, 225, 225)
BUMP = (255, 255, 255)
MACRO = (0, 0, 0)
# One map square is 1 um, about four cell rows, drawn 2 pixels wide.
ZOOM = 2
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read_voltages(path, rail, supply):
    """(instance, x, y, drop in V) for every pin of the run's voltage file."""
    if not os.path.exists(path):
        raise SystemExit(f"ir-results: FAIL no {path}")
    pins = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not pins:
        raise SystemExit(f"ir-results: FAIL {path} has no pins")
    return pins


def read_sources(path):
    """Bump landing areas of the run's own script, each the box around its straps, in um."""
    text = open(path).read()
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        raise SystemExit(f"ir-results: FAIL {path} names no sources")
    straps = [tuple(int(value) / 1000.0 for value in box)
              for box in re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))]
    areas = []
    for strap in sorted(straps):
        for index, area in enumerate(areas):
            if area[1] == strap[1] and area[3] == strap[3] and strap[0] - area[2] < 2.0:
                areas[index] = (area[0], area[1], max(area[2], strap[2]), area[3])
                break
        else:
            areas.append(strap)
    return areas


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = int(fraction)
    high = min(low + 1, len(SCALE) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[high]))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def drop_map(pins, cells, sources, size, top_mv, path):
    """Worst drop of each 1 um square, macro pins as squares with a black edge, bump landing
    areas outlined in white, and a scale bar at the right."""
    width = int(size[0]) + 1
    height = int(size[1]) + 1
    worst = numpy.full((height, width), -1.0)
    macros = []
    for name, x, y, drop in pins:
        if cells.get(name, "").startswith("fakeram"):
            macros.append((x, y, drop))
            continue
        row = height - 1 - int(y)
        worst[row, int(x)] = max(worst[row, int(x)], drop * 1000)
    palette = numpy.array([colour(step / 255) for step in range(256)], dtype=float)
    levels = numpy.clip(worst / top_mv * 255, 0, 255).astype(int)
    image = numpy.where((worst < 0)[..., None], numpy.array(EMPTY, dtype=float), palette[levels])
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    height, width = image.shape[:2]

    def box(x0, y0, x1, y1):
        return (int(x0 * ZOOM), height - 1 - int(y1 * ZOOM), int(x1 * ZOOM), height - 1 - int(y0 * ZOOM))

    for x, y, drop in macros:
        left, top, right, bottom = box(x - 2, y - 2, x + 2, y + 2)
        image[top:bottom + 1, left:right + 1] = MACRO
        image[top + 1:bottom, left + 1:right] = colour(drop * 1000 / top_mv)
    for area in sources:
        left, top, right, bottom = box(*area)
        image[top:bottom + 1, [left, right]] = BUMP
        image[[top, bottom], left:right + 1] = BUMP
    bar = numpy.full((height, 24, 3), 255.0)
    for row in range(height):
        bar[row, 6:18] = colour(1 - row / (height - 1))
    for tick in range(int(top_mv) + 1):
        row = round((1 - tick / top_mv) * (height - 1))
        bar[row, 0:6] = (0, 0, 0)
    write_png(path, numpy.concatenate([image, bar], axis=1))


def worst_instances(pins, cells, supply, count):
    ranked = sorted(pins, key=lambda pin: -pin[3])
    rows = []
    seen = set()
    for name, x, y, drop in ranked:
        if name in seen or cells.get(name, "").startswith(PHYSICAL):
            continue
        seen.add(name)
        rows.append((name, cells.get(name, "?"), x, y, drop * 1000, 100 * drop / supply))
        if len(rows) == count:
            break
    return rows


def path_split(network, macro_points, run_pins):
    """Drop at M8 and M5 above the worst cell pin and the worst macro pin, and the largest
    difference from the run's own drop at any pin, from the network solved again."""
    names, voltage, source = ir_split.solve(network)
    nodes = {"M8": [], "M5": []}
    pins = {}
    for name, volts in zip(names, voltage):
        match = ir_split.NODE.match(name)
        if not match:
            continue
        layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        drop = (source - volts) if source > 0 else volts
        if name.startswith("ITerm"):
            pins[(x, y)] = drop
        elif layer in nodes:
            nodes[layer].append((x, y, drop))
    cell = 2500
    bins = {}
    for layer, points in nodes.items():
        bins[layer] = {}
        for x, y, drop in points:
            bins[layer].setdefault((x // cell, y // cell), []).append((x, y, drop))
    paths = {}
    for kind in ("cell", "macro"):
        candidates = [(drop, point) for point, drop in pins.items() if (point in macro_points) == (kind == "macro")]
        drop, (x, y) = max(candidates)
        paths[kind] = {"at": (x / 1000, y / 1000), "M8": ir_split.nearest(bins["M8"], x, y, cell),
                       "M5": ir_split.nearest(bins["M5"], x, y, cell), "pin": drop}
    differences = [abs(pins[(round(x * 1000), round(y * 1000))] - drop)
                   for _, x, y, drop in run_pins if (round(x * 1000), round(y * 1000)) in pins]
    if len(differences) < 0.99 * len(run_pins):
        raise SystemExit(f"ir-results: FAIL only {len(differences)} of the run's {len(run_pins)} pins are in {network}")
    return paths, max(differences), len(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/prs", help="output folder of the sign-off run")
    parser.add_argument("--network", help="folder with the run's networks as SPICE (scripts/ir_network.tcl)")
    parser.add_argument("--images", help="folder for ir_VDD.png and ir_VSS.png")
    parser.add_argument("--supply-mv", type=float, default=630.0)
    parser.add_argument("--die", default="229.23x144.99", help="die size in um")
    parser.add_argument("--top-mv", type=float, default=8.0, help="top of the colour scale")
    parser.add_argument("--count", type=int, default=8, help="worst instances listed for each rail")
    args = parser.parse_args()

    supply = args.supply_mv / 1000
    size = tuple(float(value) for value in args.die.split("x"))
    cells = {}
    instances = os.path.join(args.run, "power", "instances.tsv")
    if not os.path.exists(instances):
        raise SystemExit(f"ir-results: FAIL no {instances}")
    with open(instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cells[row["instance"]] = row["cell"]

    worst = {}
    run_pins = {}
    print(f"Static IR of the sign-off run in {args.run}, supply {args.supply_mv:.0f} mV\n")
    for rail in RAILS:
        pins = read_voltages(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail, supply)
        run_pins[rail] = pins
        worst[rail] = max(pin[3] for pin in pins)
        if args.images:
            sources = read_sources(os.path.join(args.run, "ir", f"{rail}.tcl"))
            drop_map(pins, cells, sources, size, args.top_mv, os.path.join(args.images, f"ir_{rail}.png"))
        print(f"{rail}: worst {worst[rail] * 1000:.3f} mV ({100 * worst[rail] / supply:.4f}%) over {len(pins)} pins")
        print(f"{'instance':<52} {'cell':<24} {'x um':>8} {'y um':>8} {'mV':>7} {'%':>7}")
        for name, master, x, y, millivolts, percent in worst_instances(pins, cells, supply, args.count):
            print(f"{name:<52} {master:<24} {x:8.2f} {y:8.2f} {millivolts:7.3f} {percent:7.4f}")
        print()

    print(f"At {PEAK_SCALE} times the peak load (static drop scales with current), limit {LIMIT_PCT}%:")
    for rail in RAILS:
        percent = 100 * worst[rail] / supply
        print(f"{rail}: {percent:.4f}% at the peak load, {PEAK_SCALE * percent:.4f}% at {PEAK_SCALE} times, "
              f"{LIMIT_PCT - PEAK_SCALE * percent:.4f}% of the limit left above the block")
    print()

    if not args.network:
        return 0
    print("Drop by level, from the run's networks solved again (% of the supply):")
    labels = {
        "upper": "bumps to M8 (M9, M8, V8)",
        "middle": "step M8 to M5 (V7, M7 to M5)",
        "rails": "step M5 to cell pins (V1 to V4, M1, M2)",
        "total": "bumps to cell pins",
        "macro": "bumps to macro pins",
    }
    shares = {}
    paths = {}
    for rail in RAILS:
        network = os.path.join(args.network, f"{rail}.sp")
        if not os.path.exists(network):
            raise SystemExit(f"ir-results: FAIL no {network}")
        points = ir_split.macro_points(os.path.join(args.network, f"{rail}.csv"))
        shares[rail] = {key: 100 * value / supply for key, value in ir_split.level_drops(network, points).items()}
        paths[rail] = path_split(network, points, run_pins[rail])
    print(f"{'level':<42} {'VDD %':>7} {'VSS %':>7} {'budget %':>9}")
    for key in ("upper", "middle", "rails", "total", "macro"):
        budget = BUDGET.get(key, sum(BUDGET[part] for part in ("upper", "middle", "rails")))
        print(f"{labels[key]:<42} {shares['VDD'][key]:7.4f} {shares['VSS'][key]:7.4f} {budget:9.1f}")
    print()
    for rail in RAILS:
        _, difference, count = paths[rail]
        print(f"{rail}: {count} pins of the run found in the network, largest difference "
              f"{difference * 1e6:.1f} uV from the run's own drop")
    print()
    print("Along the path of the worst pin (% of the supply):")
    for rail in RAILS:
        for kind, path in paths[rail][0].items():
            x, y = path["at"]
            m8, m5, pin = (100 * path[key] / supply for key in ("M8", "M5", "pin"))
            print(f"{rail} worst {kind} pin at {x:.2f} {y:.2f}: {m8:.4f} to M8, {m5 - m8:.4f} from M8 to M5, "
                  f"{pin - m5:.4f} from M5 to the pin, {pin:.4f} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
