#!/usr/bin/env python3
"""Compare the outline, macros and supply wires of a database with the released ones."""
import argparse
import collections
import hashlib
import json
import shlex
import sys


def read_facts(lines):
    outline, macros = {}, {}
    wires = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = shlex.split(line.replace('{', '"').replace('}', '"'))
        if not fields:
            continue
        kind = fields[0]
        if kind == 'outline' and len(fields) == 6:
            outline[fields[1]] = tuple(int(v) for v in fields[2:])
        elif kind == 'macro' and len(fields) == 7:
            macros[fields[1]] = tuple(fields[2:])
        elif kind == 'wire' and len(fields) == 7:
            wires[(fields[1], fields[2])].append(tuple(int(v) for v in fields[3:]))
        else:
            raise SystemExit(f'FAIL parse: line {number} not understood: {line.strip()}')
    return outline, macros, wires


def digest(shapes):
    text = '\n'.join(' '.join(map(str, shape)) for shape in sorted(shapes))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def compare(released, new):
    failures = []
    if not released[1] or not released[2]:
        failures.append('parse: the released facts hold no macros or no supply wires')
    if released[0] != new[0]:
        failures.append(f'outline: {new[0]} against the released {released[0]}')
    for name in sorted(set(released[1]) | set(new[1])):
        if released[1].get(name) != new[1].get(name):
            failures.append(f'macros: {name} is {new[1].get(name)}, released {released[1].get(name)}')
    for key in sorted(set(released[2]) | set(new[2])):
        old_shapes, new_shapes = released[2].get(key, []), new[2].get(key, [])
        if digest(old_shapes) != digest(new_shapes):
            failures.append(f'grid: {key[0]} on {key[1]} has {len(new_shapes)} shapes, '
                            f'released {len(old_shapes)}, and they differ')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--released')
    parser.add_argument('--new')
    parser.add_argument('--case', help='a JSON case with released and new fact lines')
    args = parser.parse_args()
    if args.case:
        case = json.load(open(args.case))
        released, new = read_facts(case['released']), read_facts(case['new'])
    else:
        released, new = read_facts(open(args.released)), read_facts(open(args.new))
    failures = compare(released, new)
    print(f'macros: {len(new[1])}, supply wire groups: {len(new[2])}, '
          f'shapes: {sum(len(s) for s in new[2].values())}')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)
    print('ok   outline, macros and supply wires are as released')


if __name__ == '__main__':
    main()
