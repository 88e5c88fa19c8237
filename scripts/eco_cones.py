#!/usr/bin/env python3
"""Functional ECO patch: the logic cones that differ between two synthesized netlists.

We compare the netlist of the released RTL with that of the patched RTL,
both flat and from the same synthesis script. Synthesis restructures the
logic throughout, so cones are compared by function, not by structure:
both netlists are simulated on the same random values at the registers,
clock gates, macros and ports, and each net's values form its signature.
An endpoint (a register, clock gate or macro input pin, or an output
port) whose signature changed takes a new driver. The new gates are those
of the patched cone whose function the released netlist lacks; any other
net that they read is an existing one, found by the instance and pin that
drives it in the released netlist and in the database. Equality of random
signatures is no proof: sign-off's equivalence check proves the patched
database against the patched netlist.

After an earlier ECO the database no longer matches any synthesized
netlist, so the old netlist is then the database's own, as its stage wrote
it. Its scan flops stand for the flops that they replaced, and its scan
outputs, which synthesis ties, are not compared.

A register that the patched netlist adds is built as a new cell. Where
its D is an existing register's output and that register feeds nothing
else but its own D, the new register is inserted on that output: it takes
the old register's signature, so that the logic behind it compares equal,
and the database moves the old register's loads to it. Any other added
register reads existing or new nets, as a new gate does.

The patch is written as Tcl lists for flow/eco_patch.tcl.
"""
import argparse
import random
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

LEAF_PATTERNS = ("DFF", "SDF", "ICG", "DHL", "DLL", "TIEHI", "TIELO", "fakeram")


def is_leaf(master):
    return any(pattern in master for pattern in LEAF_PATTERNS)


def read_directions(libraries):
    """Output pins of every cell in the given Liberty files, and their functions."""
    outputs = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = outputs.setdefault(cell, set())
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(3)):
                    pins.add(pin.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                    if function:
                        FUNCTIONS[(cell, pin.group(2))] = function.group(1)
    return outputs


FUNCTIONS = {}
WIDTH = 1 << 14
ALL = (1 << WIDTH) - 1
# A reused net is proved by enumerating its support, up to this many leaves.
MAX_SUPPORT = 22


def evaluate(function, values, mask=None):
    """A Liberty function over bit-parallel integers."""
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    expression = expression.replace("^", " ^ ")
    mask = ALL if mask is None else mask
    if expression.strip() in ("0", "1"):
        return mask if expression.strip() == "1" else 0
    return eval(expression) & mask


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        parts = name[1:].split()
        return parts[0] + ("".join(parts[1:]) if len(parts) > 1 else "")
    return name.replace(" ", "")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [clean(bit) for bit in split_top(inner)]
    return [clean(expression)] if expression else []


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, outputs):
    """Cells as {name: (master, {pin: [nets]})}, plus port directions."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    ports = {"input": set(), "output": set()}
    cells = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            name = clean(declaration.group(5))
            if kind in ports:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[kind].add(f"{name}[{bit}]")
                else:
                    ports[kind].add(name)
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco_cones: assign statements are not expected: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit(f"eco_cones: unparsed statement: {statement[:80]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin.group(1)] = split_bits(pin.group(2))
        if master not in outputs:
            sys.exit(f"eco_cones: no Liberty cell {master}")
        cells[name] = (master, pins)
    return cells, ports


def build_graph(cells, ports, outputs):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in outputs[master]:
                width = len(nets)
                for index, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    driver[net] = (name, pin_bit)
    for port in ports["input"]:
        driver[port] = ("PORT", port)
    return driver


def leaf_key(cells, driver, net):
    """The leaf that drives a net, or None for a gate."""
    source = driver.get(net)
    if source is None:
        sys.exit(f"eco_cones: net {net} has no driver")
    name, pin = source
    if name == "PORT":
        return "port:" + pin
    master = cells[name][0]
    if master.startswith(("TIEHI", "TIELO")):
        return "tie:" + master[:5]
    if is_leaf(master):
        return f"{name}/{pin}"
    return None


def simulator(cells, driver, outputs, leaf_value, mask=ALL):
    """Values of nets as bit-parallel integers, from the values of the leaves."""
    memo = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = leaf_key(cells, driver, current)
            if key is not None:
                if key.startswith("tie:"):
                    memo[current] = mask if key == "tie:TIEHI" else 0
                else:
                    memo[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = driver[current]
            master, pins = cells[name]
            inputs = {p: nets[0] for p, nets in pins.items() if p not in outputs[master]}
            waiting = [n for n in inputs.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = FUNCTIONS.get((master, pin))
            if function is None:
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            memo[current] = evaluate(function, {p: memo[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return memo[net]

    return value


def leaf_signature(seed, key):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


def signatures(cells, driver, outputs, seed, inserted=None):
    """Random-simulation signature of every net, keyed by the leaves' names.

    An inserted register's output takes the value of the register that it
    copies, complemented where its D reads that register inverted.
    """
    inserted = inserted or {}

    def value(key):
        if key in inserted:
            base, invert = inserted[key]
            return leaf_signature(seed, base) ^ (ALL if invert else 0)
        return leaf_signature(seed, key)

    return simulator(cells, driver, outputs, value)


def supports(cells, driver, outputs):
    """The leaves of each net's cone."""
    memo = {}

    def support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = leaf_key(cells, driver, current)
            if key is not None:
                memo[current] = frozenset() if key.startswith("tie:") else frozenset([key])
                stack.pop()
                continue
            name, _ = driver[current]
            master, pins = cells[name]
            inputs = [nets[0] for p, nets in pins.items() if p not in outputs[master]]
            waiting = [n for n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[net]

    return support


def truth_table(index, count):
    """Leaf index of count as the usual truth-table column, 2**count bits."""
    half = 1 << index
    pattern, length = ((1 << half) - 1) << half, 2 * half
    while length < (1 << count):
        pattern |= pattern << length
        length *= 2
    return pattern


def proved_equal(old, new, old_net, new_net, inserted=None):
    """Both nets compute one function of their leaves, by enumeration.

    An inserted register's output stands for the register that it copies.
    """
    inserted = inserted or {}
    new_leaves = {inserted.get(key, (key, False))[0] for key in new["support"](new_net)}
    leaves = sorted(old["support"](old_net) | new_leaves)
    if len(leaves) > MAX_SUPPORT:
        return False
    mask = (1 << (1 << len(leaves))) - 1
    columns = {key: truth_table(i, len(leaves)) for i, key in enumerate(leaves)}

    def new_column(key):
        base, invert = inserted.get(key, (key, False))
        return columns[base] ^ (mask if invert else 0)

    values = [simulator(old["cells"], old["driver"], old["outputs"], columns.__getitem__, mask)(old_net),
              simulator(new["cells"], new["driver"], new["outputs"], new_column, mask)(new_net)]
    return values[0] == values[1]


def rename_registers(old_cells, new_cells):
    """Give a new register the old one's name where only the flop kind differs.

    Synthesis names a register after its signal and the kind of flop that
    it inferred, so a register whose reset or enable changed comes back with
    a new suffix. It is the same cell on the same signal, so it keeps the
    database's name for the comparison, and the database takes the new name.
    """
    def leaves(cells):
        return {n for n, (m, _) in cells.items() if is_leaf(m) and not m.startswith("TIE")}

    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    # A database's netlist holds the scan twin, in any flavour
    def kind(master):
        return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master).replace("SDFH", "DFFHQN")

    old_only = leaves(old_cells) - leaves(new_cells)
    new_only = leaves(new_cells) - leaves(old_cells)
    renames = {}
    for name in sorted(new_only):
        matches = [old for old in old_only if base(old) == base(name)]
        if len(matches) == 1 and kind(old_cells[matches[0]][0]) == kind(new_cells[name][0]):
            renames[matches[0]] = name
    for old_name, new_name in renames.items():
        new_cells[old_name] = new_cells.pop(new_name)
    return renames


COPY_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


def net_loads(cells, outputs):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in outputs[master]:
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    return loads


def output_net_pin(cells, outputs, name):
    master, pins = cells[name]
    return next(pin for pin in sorted(pins) if pin in outputs[master])


def output_net(cells, outputs, name):
    master, pins = cells[name]
    found = [nets[0] for pin, nets in sorted(pins.items()) if pin in outputs[master]]
    return found[0] if len(found) == 1 else None


def fanout_sinks(cells, outputs, loads, net):
    """Leaf input pins and output ports that a net reaches through gates."""
    sinks, seen, queue = set(), {net}, [net]
    while queue:
        current = queue.pop()
        for name, pin in loads.get(current, []):
            master = cells[name][0]
            if is_leaf(master):
                sinks.add((name, pin))
                continue
            following = output_net(cells, outputs, name)
            if following is not None and following not in seen:
                seen.add(following)
                queue.append(following)
    return sinks


def register_side(cells, driver, outputs, loads, register, net):
    """Nets of a register that stay with it when an inserted copy takes its loads.

    These are its buffered and inverted copies and the gates of its own D
    cone. The database moves every other load of the copies to the inserted
    register, so a gate of the D cone must feed nothing else. None where
    one does.
    """
    copies, queue = {net}, [net]
    while queue:
        current = queue.pop()
        for name, _ in loads.get(current, []):
            if COPY_CELL.match(cells[name][0]):
                following = output_net(cells, outputs, name)
                if following is not None and following not in copies:
                    copies.add(following)
                    queue.append(following)
    cone, queue = set(), [cells[register][1]["D"][0]]
    while queue:
        current = queue.pop()
        if current in cone:
            continue
        cone.add(current)
        source = driver.get(current)
        if source is None or source[0] == "PORT" or is_leaf(cells[source[0]][0]):
            continue
        master, pins = cells[source[0]]
        queue.extend(nets[0] for pin, nets in pins.items() if pin not in outputs[master])
    reached, queue = set(copies), list(copies)
    while queue:
        current = queue.pop()
        for name, _ in loads.get(current, []):
            following = None if is_leaf(cells[name][0]) else output_net(cells, outputs, name)
            if following is not None and following not in reached:
                reached.add(following)
                queue.append(following)
    own = (cone & reached) - copies
    for current in own:
        if any(name != register for name, _ in fanout_sinks(cells, outputs, loads, current)):
            return None
    return copies | own


def find_insertions(old, new, added, seed):
    """Added registers whose D is an existing register's output, which feeds nothing else.

    Each is given as the old register, its output pin, whether the added
    register's output is that output's complement, and the old netlist's
    nets that stay with the old register.
    """
    cells, outputs = new["cells"], new["outputs"]
    loads = net_loads(cells, outputs)
    old_loads = net_loads(old["cells"], outputs)
    preliminary = signatures(cells, new["driver"], outputs, seed)
    insertions = {}
    for name in added:
        data = cells[name][1]["D"][0]
        leaves = new["support"](data)
        if len(leaves) != 1:
            continue
        key = next(iter(leaves))
        register, pin = key.rsplit("/", 1) if "/" in key else ("", "")
        if register not in old["cells"] or register not in cells or register in added:
            continue
        if not cells[register][0].startswith("DFF"):
            continue
        value = leaf_signature(seed, key)
        if preliminary(data) == value ^ ALL:
            invert = False
        elif preliminary(data) == value:
            invert = True
        else:
            continue
        sinks = fanout_sinks(cells, outputs, loads, cells[register][1][pin][0])
        if any(sink != (name, "D") and sink[0] != register for sink in sinks):
            continue
        if any(other[0] == register for other in insertions.values()):
            sys.exit(f"eco_cones: {register} is copied by more than one added register")
        side = register_side(old["cells"], old["driver"], outputs, old_loads, register,
                             old["cells"][register][1][pin][0])
        if side is None:
            print(f"eco_cones: {name} is built as a new register, because a gate of "
                  f"{register}'s own D cone also feeds other logic")
            continue
        insertions[name] = (register, pin, invert, side)
    return insertions


def scan_output(cells, driver, new, point):
    """An output port that the patched netlist ties and the database drives from a register.

    Such a port is a scan output, which the flow stitched after synthesis.
    """
    name, port = point
    if name != "PORT" or new["support"](port):
        return False
    net = port
    for _ in range(64):
        source = driver.get(net)
        if source is None or source[0] == "PORT":
            return False
        master, pins = cells[source[0]]
        if master.startswith(("SDF", "DFF")):
            return True
        if not COPY_CELL.match(master):
            return False
        net = pins["A"][0]
    return False


def endpoints(cells, ports, outputs):
    points = {}
    for name, (master, pins) in cells.items():
        if not is_leaf(master) or master.startswith(("TIEHI", "TIELO")):
            continue
        for pin, nets in pins.items():
            if pin in outputs[master]:
                continue
            width = len(nets)
            for index, net in enumerate(nets):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                points[(name, pin_bit)] = net
    for port in ports["output"]:
        points[("PORT", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the released RTL, or of the released database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--instances", required=True, help="instance names of the database, one a line")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.liberty)
    old_cells, old_ports = read_netlist(arguments.old, outputs)
    new_cells, new_ports = read_netlist(arguments.new, outputs)
    if old_ports != new_ports:
        sys.exit("eco_cones: the ports differ, which a functional ECO cannot change")
    renames = rename_registers(old_cells, new_cells)
    old_driver = build_graph(old_cells, old_ports, outputs)
    new_driver = build_graph(new_cells, new_ports, outputs)
    old_signature = signatures(old_cells, old_driver, outputs, arguments.seed)

    # Leaves must match one to one, but for added registers
    old_leaves = {n for n, (m, _) in old_cells.items() if is_leaf(m) and not m.startswith("TIE")}
    new_leaves = {n for n, (m, _) in new_cells.items() if is_leaf(m) and not m.startswith("TIE")}
    added = sorted(new_leaves - old_leaves)
    removed = sorted(old_leaves - new_leaves)
    if removed or any(not new_cells[name][0].startswith("DFF") for name in added):
        sys.exit(f"eco_cones: registers differ (added {added[:5]}, removed {removed[:5]})")

    old_side = {"cells": old_cells, "driver": old_driver, "outputs": outputs,
                "support": supports(old_cells, old_driver, outputs)}
    new_side = {"cells": new_cells, "driver": new_driver, "outputs": outputs,
                "support": supports(new_cells, new_driver, outputs)}
    insertions = find_insertions(old_side, new_side, added, arguments.seed)
    inserted = {}
    for name, (register, pin, invert, _) in insertions.items():
        output = output_net_pin(new_cells, outputs, name)
        inserted[f"{name}/{output}"] = (f"{register}/{pin}", invert)
    new_signature = signatures(new_cells, new_driver, outputs, arguments.seed, inserted)

    # Old nets by signature, each with the instance and pin that drives it
    # in the database too
    database = set(Path(arguments.instances).read_text().split("\n"))
    existing = {}
    for net, source in sorted(old_driver.items()):
        if source[0] == "PORT" or source[0] in database:
            existing.setdefault(old_signature(net), []).append((source, net))
    unproved = []

    old_points = endpoints(old_cells, old_ports, outputs)
    new_points = endpoints(new_cells, new_ports, outputs)
    changed = sorted(point for point, net in new_points.items()
                     if point[0] not in added and new_signature(net) != old_signature(old_points[point])
                     and not scan_output(old_cells, old_driver, new_side, point))

    # An old net stands for a net that reads an inserted register only if
    # the database moves it to that register, and for one that reads the
    # old register only if it stays there.
    def same_side(old_net, support):
        for name, (register, pin, _, side) in insertions.items():
            reads_copy = f"{name}/{output_net_pin(new_cells, outputs, name)}" in support
            reads_register = f"{register}/{pin}" in support
            if reads_copy and reads_register:
                return False
            if reads_copy and old_net in side or reads_register and old_net not in side:
                return False
        return True

    # New gates: the patched cones down to nets that already exist
    gates = {}
    references = {}

    # A net is reused only where enumeration proves it equal; random
    # signatures alone once took a wide address decode for another net.
    def reference(net):
        if new_driver.get(net, ("",))[0] in added:
            return {"new": net}
        candidates = existing.get(new_signature(net), [])
        support = new_side["support"](net)
        mapped = frozenset(inserted.get(key, (key, False))[0] for key in support)
        same_leaves = [c for c in candidates
                       if old_side["support"](c[1]) == mapped and same_side(c[1], support)]
        for source, old_net in same_leaves[:20]:
            if proved_equal(old_side, new_side, old_net, net, inserted):
                return {"driver": list(source)}
        if candidates:
            unproved.append(net)
        source = new_driver.get(net)
        if source is None or source[0] == "PORT":
            sys.exit(f"eco_cones: net {net} has no existing equivalent and no gate")
        name, _ = source
        if name not in gates:
            master, pins = new_cells[name]
            gates[name] = None
            connections = {}
            for pin, nets in sorted(pins.items()):
                if pin in outputs[master]:
                    connections[pin] = {"new": nets[0]}
                else:
                    connections[pin] = reference(nets[0])
            gates[name] = {"master": master, "pins": connections}
        return {"new": net}

    sys.setrecursionlimit(100000)
    patch_points = []
    for instance, pin in changed:
        net = new_points[(instance, pin)]
        patch_points.append({"instance": instance, "pin": pin, "net": reference(net)})

    # Added registers: an inserted one gets its D in the database
    registers = {}
    for name in added:
        master, pins = new_cells[name]
        connections = {}
        for pin, nets in sorted(pins.items()):
            if pin in outputs[master]:
                connections[pin] = {"new": nets[0]}
            elif not (name in insertions and pin == "D"):
                connections[pin] = reference(nets[0])
        registers[name] = {"master": master, "pins": connections}

    def tcl(reference):
        kind, value = next(iter(reference.items()))
        if kind == "new":
            return "{new {" + value + "}}"
        return "{driver {{" + value[0] + "} " + value[1] + "}}"

    summary = f"# {len(changed)} endpoints changed, {len(gates)} new gates, {len(renames)} registers renamed"
    if added:
        summary += f", {len(added)} registers added, {len(insertions)} of them inserted"
    lines = [f"# Written by scripts/eco_cones.py from {arguments.old} and {arguments.new}",
             summary, "", "set eco_renames {"]
    for old_name, new_name in sorted(renames.items()):
        lines.append(f"  {{{{{old_name}}} {{{new_name}}}}}")
    lines += ["}", "", "set eco_endpoints {"]
    for point in patch_points:
        lines.append(f"  {{{{{point['instance']}}} {point['pin']} {tcl(point['net'])}}}")
    lines += ["}", "", "set eco_gates {"]
    for name, gate in sorted(gates.items()):
        pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in gate["pins"].items())
        lines.append(f"  {{{{{name}}} {gate['master']} {{{pins}}}}}")
    lines += ["}", ""]
    if added:
        lines.append("set eco_registers {")
        for name, register in registers.items():
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in register["pins"].items())
            lines.append(f"  {{{{{name}}} {register['master']} {{{pins}}}}}")
        lines += ["}", "", "set eco_insertions {"]
        for name, (register, pin, invert, _) in insertions.items():
            lines.append(f"  {{{{{name}}} {{{register}}} {pin} {'inverted' if invert else 'same'}}}")
        lines += ["}", ""]
    text = "\n".join(lines)
    if text.count("{") != text.count("}"):
        sys.exit("eco_cones: a name holds a brace, which the Tcl patch cannot quote")
    Path(arguments.patch).write_text(text)
    print(f"eco_cones: {len(changed)} endpoints changed, {len(gates)} new gates")
    if added:
        print(f"eco_cones: {len(added)} registers added, {len(insertions)} of them inserted")
    for name in added:
        if name in insertions:
            register, pin, invert, _ = insertions[name]
            print(f"  register {name} inserted on {register}/{pin}{', inverted' if invert else ''}")
        else:
            print(f"  register {name} {registers[name]['master']} {json.dumps(registers[name]['pins'])}")
    for old_name, new_name in sorted(renames.items()):
        print(f"  register {old_name} renamed {new_name}")
    print(f"eco_cones: {len(unproved)} nets copied, because no existing net was proved equal: {' '.join(unproved)}")
    for point in patch_points:
        print(f"  endpoint {point['instance']}/{point['pin']} <- {json.dumps(point['net'])}")
    for name, gate in sorted(gates.items()):
        print(f"  gate {name} {gate['master']} {json.dumps(gate['pins'])}")


if __name__ == "__main__":
    main()
