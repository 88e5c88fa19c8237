#!/usr/bin/env python3
"""Hold slack at the macro address, data and enable inputs at FF after the clock tree."""
import argparse
import json
import os
import re
import subprocess
import sys

MACROS = 12
GROUPS = ("addr_in", "wd_in", "we_in", "ce_in")
WORST = 10
PIN = re.compile(r"^(?P<macro>.+)/(?P<group>addr_in|wd_in|we_in|ce_in)(\[\d+\])?$")


class Failure(Exception):
    pass


def measure(database, spef, work, timeout):
    if spef and not os.path.exists(spef):
        raise Failure(f"no parasitics {spef}: the routed database has not been extracted")
    if not os.path.exists(database):
        raise Failure(f"no database {database}: the clock tree stage has not run, so macro hold cannot be measured")
    pins_file = os.path.join(work, "macro_hold_pins.txt")
    report_file = os.path.join(work, "macro_hold_report.json")
    for path in (pins_file, report_file):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, HOLD_DB=database, HOLD_PINS=pins_file, HOLD_REPORT=report_file, HOLD_SPEF=spef or "",
                       BUILD_DIR=os.path.dirname(database))
    log = os.path.join(work, "macro_hold.log")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "flow/macro_hold.tcl"], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad ran past {timeout} s")
    if result.returncode != 0 or not os.path.exists(report_file):
        raise Failure(f"openroad failed on {database}, see {log}")

    pins = [line.strip() for line in open(pins_file) if line.strip()]
    # The report file can start with the tool's own warnings.
    lines = open(report_file).read().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines) if line.startswith("{")), len(lines))
    for line in lines[:start]:
        if not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            raise Failure(f"unexpected line in {report_file}: {line.strip()[:80]}")
    try:
        checks = json.loads("".join(lines[start:]))["checks"]
    except (ValueError, KeyError) as error:
        raise Failure(f"cannot read the timing report {report_file}: {error}")
    slacks = {}
    for check in checks:
        if check.get("path_type") != "min" or "endpoint" not in check or "slack" not in check:
            raise Failure(f"unexpected entry in {report_file}: {str(check)[:80]}")
        slacks[check["endpoint"]] = round(check["slack"] * 1e12, 2)
    return {"database": database, "parasitics": spef or "placement estimate", "corner": "ff", "pins": pins, "slacks_ps": slacks}


def judge(measured):
    pins, slacks = measured["pins"], measured["slacks_ps"]
    faults = []

    groups = {}
    for pin in pins:
        match = PIN.match(pin)
        if not match:
            faults.append(f"coverage: pin {pin} is not a macro address, data or enable input")
            continue
        groups.setdefault((match["macro"], match["group"]), []).append(pin)
    macros = sorted({macro for macro, _ in groups})
    if len(macros) != MACROS:
        faults.append(f"coverage: {len(macros)} macros found, {MACROS} expected")
    for macro in macros:
        for group in GROUPS:
            if (macro, group) not in groups:
                faults.append(f"coverage: {macro} has no {group} pins")

    unchecked = [pin for pin in pins if pin not in slacks]
    if unchecked:
        faults.append(f"coverage: {len(unchecked)} pins have no hold check at FF, first {unchecked[0]}")

    worst_by_group = {}
    for key, members in groups.items():
        measured_members = [slacks[pin] for pin in members if pin in slacks]
        if measured_members:
            worst_by_group[key] = min(measured_members)
    negative = sorted((slack, f"{macro}/{group}") for (macro, group), slack in worst_by_group.items() if slack < 0)
    if negative:
        faults.append(f"hold: {len(negative)} of {len(worst_by_group)} pin groups miss hold, worst {negative[0][1]} at {negative[0][0]:.1f} ps")
    return faults, worst_by_group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/prs/5_1_cts.odb")
    parser.add_argument("--spef", help="extracted parasitics of a routed database")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--case", help="a hand-made slack table from tests/cases")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        if args.case:
            measured = json.load(open(args.case))
        else:
            measured = measure(args.db, args.spef, args.work, args.timeout)
            with open(os.path.join(args.work, "macro_hold.json"), "w") as stream:
                json.dump(measured, stream, indent=1)
        faults, worst_by_group = judge(measured)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"check-macro-hold: FAIL {error}")
        return 1

    slacks = measured["slacks_ps"]
    print(f"Worst {WORST} macro input pins at FF ({measured['database']}, "
          f"{measured.get('parasitics', 'parasitics not stated')}), hold slack in ps:")
    for pin in sorted(slacks, key=slacks.get)[:WORST]:
        print(f"  {slacks[pin]:8.1f}  {pin}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"check-macro-hold: FAIL {faults[0]}")
        return 1
    worst = min(worst_by_group.values())
    print(f"check-macro-hold: PASS {len(worst_by_group)} pin groups ({len(measured['pins'])} pins) meet hold at FF "
          f"with the macros' 50 ps, worst {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
