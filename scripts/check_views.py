#!/usr/bin/env python3
"""Reads the hand-off views once each and holds them to the netlist and the pin plan."""
import argparse
import json
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "hclk")
CORE_MARGIN_UM = 2.16
METALS = [f"M{level}" for level in range(1, 10)]
BUMP_UM = 16.0
BUMPS = 12
HCLK_CHAIN = 27
SUPPLIES = ("VDD", "VSS")

# Inputs with no timing arc, on purpose
UNTIMED = {
    "scan_en": "held by case analysis in every sign-off mode",
    "test_mode": "held by case analysis in every sign-off mode",
    "htrans[0]": "the slave reads only htrans[1]",
}


class Failure(Exception):
    pass


def plain(name):
    """A net or port name without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def edge_of(port):
    """Edge and layer that the pin plan gives a port."""
    if port in ("clk", "rst_n") or port.startswith("in_"):
        return "west", "M4"
    if port.startswith("fld_"):
        return "east", "M4"
    return "north", "M5"


def clock_of(port):
    """Clock that a data port is timed against."""
    match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if match:
        return "hclk" if int(match.group(2)) == HCLK_CHAIN else "clk"
    if port == "hresetn" or (port.startswith("h") and port != "hclk"):
        return "hclk"
    return "clk"


# Netlist
def read_netlist(path):
    """Bit-level ports {name: direction} and the nets that reach an instance pin."""
    if not os.path.exists(path):
        raise Failure(f"netlist: no {path}")
    ports = {}
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    connection = re.compile(r"\.\w+\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = plain(name)
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = kind
                continue
            for name in connection.findall(line):
                nets.add(plain(name))
    if not ports:
        raise Failure(f"netlist: no ports in {path}")
    return ports, nets


# LEF
def read_lef(path):
    if not os.path.exists(path):
        raise Failure(f"lef: no {path}")
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Failure(f"lef: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        ports = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            shapes = []
            layer = None
            for line in port.splitlines():
                fields = line.replace(";", " ").split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in fields[1:5])))
            ports.append(shapes)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        }
    obstruction = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layer = None
    for line in (section.group(1) if section else "").splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            obstruction.setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins, "obstruction": obstruction}


def check_lef(lef, ports):
    faults = []
    width, height = lef["width"], lef["height"]
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        faults.append(("lef pins", f"port {name} of the netlist has no pin"))
    for name in sorted(set(signal) - set(ports)):
        faults.append(("lef pins", f"pin {name} is no port of the netlist"))
    for name in sorted(set(signal) & set(ports)):
        pin = signal[name]
        if pin["direction"] != ports[name]:
            faults.append(("lef pins", f"{name} is {pin['direction']}, the netlist has {ports[name]}"))
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            faults.append(("lef edge", f"{name} has no shape"))
            continue
        edge, layer = edge_of(name)
        on_edge = {
            "west": lambda box: box[0] <= 0.0,
            "east": lambda box: box[2] >= width,
            "north": lambda box: box[3] >= height,
        }[edge]
        for shape_layer, box in shapes:
            if shape_layer != layer or not on_edge(box):
                faults.append(("lef edge", f"{name} is on {shape_layer} at {box}, the plan gives the {edge} edge on {layer}"))
                break

    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if set(supply) != {"VDD", "VSS"}:
        faults.append(("lef supply", f"supply pins {sorted(supply)}, expected VDD and VSS"))
    bumps = 0
    for name, pin in sorted(supply.items()):
        for port in pin["ports"]:
            bumps += 1
            layers = {layer for layer, _ in port}
            if layers != {"M9"}:
                faults.append(("lef supply", f"{name} has a port on {sorted(layers)}, only M9 is allowed"))
                continue
            x0 = min(box[0] for _, box in port)
            y0 = min(box[1] for _, box in port)
            x1 = max(box[2] for _, box in port)
            y1 = max(box[3] for _, box in port)
            if x1 - x0 > BUMP_UM + 1e-6 or y1 - y0 > BUMP_UM + 1e-6:
                faults.append(("lef supply", f"{name} port {x0} {y0} {x1} {y1} is larger than a {BUMP_UM} um landing area"))
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                faults.append(("lef supply", f"{name} port {x0} {y0} {x1} {y1} is outside the outline"))
    if bumps != BUMPS:
        faults.append(("lef supply", f"{bumps} landing areas, the bump array gives {BUMPS}"))

    core = (CORE_MARGIN_UM, CORE_MARGIN_UM, width - CORE_MARGIN_UM, height - CORE_MARGIN_UM)
    for layer in METALS:
        boxes = lef["obstruction"].get(layer, [])
        if not any(box[0] <= core[0] and box[1] <= core[1] and box[2] >= core[2] and box[3] >= core[3] for box in boxes):
            faults.append(("lef obstruction", f"no obstruction on {layer} covers the core"))
    return faults, f"{len(signal)} signal pins, {bumps} landing areas"


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    """Nested groups as {'type', 'name', 'attributes', 'groups'}."""
    words = [word for word in TOKEN.findall(re.sub(r"/\*.*?\*/", "", text, flags=re.S)) if word != "\\\n"]
    root = {"type": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ":":
            value = words[position + 2].strip('"')
            stack[-1]["attributes"][word] = value
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
        elif following == "(":
            end = words.index(")", position)
            arguments = [argument.strip('"') for argument in words[position + 2:end] if argument != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = {"type": word, "name": arguments[0] if arguments else None,
                         "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"].setdefault(word, []).append(arguments)
                if position < len(words) and words[position] == ";":
                    position += 1
        else:
            raise Failure(f"liberty: cannot read the word {word!r}")
    if len(stack) != 1:
        raise Failure("liberty: unbalanced braces")
    return root


def read_liberty(path):
    if not os.path.exists(path):
        raise Failure(f"liberty: no {path}")
    root = parse_liberty(open(path).read())
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise Failure(f"liberty: {path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"liberty: {path} holds {len(cells)} cells")
    widths = {}
    for group in libraries[0]["groups"]:
        if group["type"] == "type":
            attributes = group["attributes"]
            widths[group["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}

    def add(name, group, inherited):
        attributes = dict(inherited)
        attributes.update(group["attributes"])
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {table["type"]: [float(value) for row in table["attributes"].get("values", [])
                                      for item in row for value in item.split(",") if value.strip()]
                      for table in timing["groups"]}
            arcs.append((timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"), tables))
        pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                      "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add(group["name"], group, {})
        elif group["type"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in widths:
                raise Failure(f"liberty: bus {group['name']} has no type")
            members = {member["name"]: member for member in group["groups"] if member["type"] == "pin"}
            high, low = widths[bus_type]
            for index in range(min(high, low), max(high, low) + 1):
                bit = f"{group['name']}[{index}]"
                member = members.get(bit, {"attributes": {}, "groups": []})
                merged = {"attributes": member["attributes"], "groups": group["groups"] + member["groups"]}
                add(bit, merged, group["attributes"])
    return {"name": cells[0]["name"], "voltage": float(libraries[0]["attributes"].get("nom_voltage", "nan")),
            "pins": pins}


def check_liberty(corner, library, ports):
    """Pins, clocks and arcs of one corner. The supply pins come as plain pins."""
    faults = []
    pins = dict(library["pins"])
    for supply in SUPPLIES:
        if pins.pop(supply, None) is None:
            faults.append(("liberty pins", f"{corner}: no {supply} pin"))
    if library["name"] != "prs":
        faults.append(("liberty pins", f"{corner}: the cell is {library['name']}, not prs"))
    for name in sorted(set(ports) - set(pins)):
        faults.append(("liberty pins", f"{corner}: port {name} of the netlist has no pin"))
    for name in sorted(set(pins) - set(ports)):
        faults.append(("liberty pins", f"{corner}: pin {name} is no port of the netlist"))
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        if pin["direction"] != ports[name]:
            faults.append(("liberty pins", f"{corner}: {name} is {pin['direction']}, the netlist has {ports[name]}"))
        if pin["clock"] != (name in CLOCKS):
            faults.append(("liberty clocks", f"{corner}: {name} is {'' if pin['clock'] else 'not '}marked as a clock"))
        if name in CLOCKS:
            continue
        related = {arc[0] for arc in pin["arcs"]}
        kinds = {arc[1] for arc in pin["arcs"]}
        if name in UNTIMED:
            continue
        clock = clock_of(name)
        if related != {clock}:
            faults.append(("liberty clocks", f"{corner}: {name} is timed against {sorted(r for r in related if r) or 'nothing'}, "
                                             f"the plan gives {clock}"))
        needed = {"rising_edge"} if ports[name] == "output" else {"setup_rising", "hold_rising"}
        if not needed <= kinds:
            faults.append(("liberty clocks", f"{corner}: {name} lacks {', '.join(sorted(needed - kinds))} arcs"))
    return faults


def clock_to_output(library):
    """Mean of every output's clock-to-output table."""
    values = [value for pin in library["pins"].values() if pin["direction"] == "output"
              for related, kind, tables in pin["arcs"] if kind == "rising_edge"
              for table in ("cell_rise", "cell_fall") for value in tables.get(table, [])]
    return sum(values) / len(values) if values else None


def check_corners(libraries):
    """Each view must be of its own corner: FF faster than TT, TT faster than SS."""
    faults = []
    means = {corner: clock_to_output(library) for corner, library in libraries.items()}
    for corner, mean in means.items():
        if mean is None:
            faults.append(("liberty corner", f"{corner}: no clock-to-output arc"))
    if all(mean is not None for mean in means.values()):
        if not means["ff"] < means["tt"] < means["ss"]:
            faults.append(("liberty corner", "mean clock-to-output " +
                           ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in CORNERS) +
                           ", not fastest at FF and slowest at SS"))
    return faults, means


# SPEF
def read_spef(path):
    if not os.path.exists(path):
        raise Failure(f"spef: no {path}")
    names = {}
    nets = set()
    design = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, _, name = line.strip().partition(" ")
                names[key] = plain(name)
            elif line.startswith("*D_NET "):
                reference = line.split()[1]
                nets.add(names.get(reference, plain(reference)))
    if design is None or not nets:
        raise Failure(f"spef: {path} has no *DESIGN or no *D_NET")
    return design, nets


def check_spef(design, spef_nets, netlist_nets):
    """Every net that reaches an instance pin has parasitics, and every net with parasitics is in the netlist."""
    faults = []
    if design != "prs":
        faults.append(("spef nets", f"the design is {design}, not prs"))
    extra = sorted(spef_nets - netlist_nets)
    missing = sorted(netlist_nets - spef_nets)
    for name in extra[:10]:
        faults.append(("spef nets", f"net {name} is not in the netlist"))
    for name in missing[:10]:
        faults.append(("spef nets", f"net {name} of the netlist has no parasitics"))
    if len(extra) + len(missing) > 20:
        faults.append(("spef nets", f"{len(extra)} nets not in the netlist, {len(missing)} without parasitics in all"))
    return faults


def apply_case(case, views):
    """A bad case from tests/cases: one mutation of the views as read."""
    if "move_pin" in case:
        name, edge = case["move_pin"]
        pin = views["lef"]["pins"][name]
        width, height = views["lef"]["width"], views["lef"]["height"]
        spot = {"west": (0.0, height / 2), "east": (width, height / 2), "north": (width / 2, height)}[edge]
        layer = "M5" if edge == "north" else "M4"
        pin["ports"] = [[(layer, (spot[0] - 0.05, spot[1] - 0.05, spot[0] + 0.05, spot[1]))]]
    if "unclock" in case:
        corner, name = case["unclock"]
        views["liberty"][corner]["pins"][name]["clock"] = False
    if "drop_net" in case:
        views["spef_nets"].discard(case["drop_net"])
    if "swap_corners" in case:
        first, second = case["swap_corners"]
        libraries = views["liberty"]
        libraries[first], libraries[second] = libraries[second], libraries[first]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views that make views writes")
    parser.add_argument("--case", help="a bad case from tests/cases, applied to the views as read")
    args = parser.parse_args()

    try:
        ports, nets = read_netlist(os.path.join(args.views, "prs.v"))
        physical_ports, _ = read_netlist(os.path.join(args.views, "prs_physical.v"))
        views = {
            "lef": read_lef(os.path.join(args.views, "prs.lef")),
            "liberty": {corner: read_liberty(os.path.join(args.views, f"prs_{corner}.lib")) for corner in CORNERS},
        }
        design, views["spef_nets"] = read_spef(os.path.join(args.views, "prs.spef"))
        if args.case:
            apply_case(json.load(open(args.case)), views)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views: {error}")
        return 1

    faults = []
    if physical_ports != dict(ports, VDD="inout", VSS="inout"):
        faults.append(("netlist", "the netlist with physical cells has other ports than the netlist and VDD, VSS"))
    lef_faults, lef_summary = check_lef(views["lef"], ports)
    faults += lef_faults
    for corner in CORNERS:
        faults += check_liberty(corner, views["liberty"][corner], ports)
    corner_faults, means = check_corners(views["liberty"])
    faults += corner_faults
    faults += check_spef(design, views["spef_nets"], nets)

    for key, text in faults:
        print(f"FAIL {key}: {text}")
    if faults:
        return 1
    print(f"check-views: PASS {len(ports)} ports; LEF {lef_summary}; Liberty " +
          ", ".join(f"{corner} clock-to-output {means[corner]:.1f} ps" for corner in CORNERS) +
          f"; SPEF {len(views['spef_nets'])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
