#!/usr/bin/env python3
"""Passes when the patched testbench fails on the released RTL in exactly the named runs."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a design,bench run")
    parser.add_argument("--fails", nargs="+", required=True, help="bench items that must fail")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        checks = report["checks"]
        design = checks["design"]
        bench = checks["bench"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL report: cannot read {arguments.report}: {error}")
    if design["status"] != "pass":
        sys.exit("FAIL design: the copy with the released RTL does not elaborate")
    failed = {item["name"]: item.get("text", "") for item in bench["items"] if item["status"] != "pass"}
    for name in arguments.fails:
        if name not in failed:
            sys.exit(f"FAIL passes: {name} passes on the released RTL")
        print(f"{name} fails on the released RTL: {failed[name]}")
    others = sorted(set(failed) - set(arguments.fails))
    if others:
        sys.exit(f"FAIL others: {', '.join(others)} fail as well")
    print("test-release: PASS")


if __name__ == "__main__":
    main()
