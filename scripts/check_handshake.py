#!/usr/bin/env python3
"""Random stress of the command crossing: prs_ahb and prs_cfg under resets, clock stops and bus traffic."""
import argparse
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PERIODS = ["1.0667", "2.0", "3.5", "5.0", "8.0", "13.0", "20.0"]
# Power-up values of the request and acknowledge flops (1: both 0, 3 to 6:
# each pair), each with both resets together (order 0), the fabric's first
# (1), the core's first (2), and the core held in reset under the first
# traffic (3)
POWER_UP = [(value, order) for value in (3, 4, 5, 6) for order in (0, 1, 2, 3)]


def build(rtl, bench, work, model):
    sync = bench / "prs_sync_meta.sv" if model == "meta" else rtl / "prs_sync.sv"
    image = work / f"bench_{model}.vvp"
    sources = [rtl / "prs_pkg.sv", rtl / "prs_icg.sv", bench / "tb_models.sv", sync,
               rtl / "prs_ahb.sv", rtl / "prs_cfg.sv", bench / "tb_cmd.sv"]
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image)] + [str(s) for s in sources],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL build: iverilog stopped on the {model} bench:\n{result.stderr}")
    return image


def run(image, plusargs, timeout):
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"first": "timeout", "plusargs": " ".join(plusargs)}
    summary = [line for line in result.stdout.splitlines() if line.startswith("SUMMARY ")]
    if result.returncode != 0 or len(summary) != 1:
        return {"first": "crash", "plusargs": " ".join(plusargs)}
    fields = dict(field.split("=", 1) for field in summary[0].split()[1:])
    fields["plusargs"] = " ".join(plusargs)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    fields["detail"] = failures[0] if failures else ""
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=Path, help="folder of prs_ahb.sv, prs_cfg.sv and their packages")
    parser.add_argument("--bench", required=True, type=Path, help="folder of tb_cmd.sv and its models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seeds", type=int, default=30, help="random runs per clk period and model")
    parser.add_argument("--events", type=int, default=300, help="resets, stops and quiet spells per run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: the check passes only if some run fails, for RTL known to be faulty")
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    images = {model: build(arguments.rtl, arguments.bench, arguments.work, model) for model in ("ideal", "meta")}

    jobs = []
    for model, image in images.items():
        for period in PERIODS:
            for seed in range(1, arguments.seeds + 1):
                plusargs = [f"+tclk={period}", f"+seed={seed}", f"+events={arguments.events}", "+powerup=1"]
                if model == "meta":
                    plusargs.append("+meta=1")
                jobs.append((f"{model} clk {period} ns", image, plusargs))
    for period in ("1.0667", "8.0", "20.0"):
        for value, order in POWER_UP:
            plusargs = [f"+tclk={period}", "+seed=1", "+events=40", f"+powerup={value}", f"+order={order}"]
            jobs.append((f"power-up {value} order {order} clk {period} ns", images["ideal"], plusargs))

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: (job[0], run(job[1], job[2], 600)), jobs))

    groups = {}
    for group, fields in results:
        groups.setdefault(group.split(" seed")[0], []).append(fields)
    failing = 0
    kinds = Counter()
    orders = 0
    for group, runs in groups.items():
        bad = [fields for fields in runs if fields["first"] != "none"]
        orders += sum(int(fields.get("events", 0)) for fields in runs)
        failing += len(bad)
        kinds.update(fields["first"] for fields in bad)
        print(f"{group}: {len(runs)} runs, {len(bad)} failing")
        for fields in bad[:2]:
            print(f"    {fields['first']}: {fields['plusargs']}: {fields.get('detail', '')[:200]}")
    print(f"check-handshake: {len(results)} runs, {orders} random events, {failing} failing "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())) or 'none'})")
    broken = kinds["crash"] + kinds["timeout"]
    if broken:
        sys.exit(f"FAIL runs: {broken} runs crashed or timed out")
    if arguments.expect == "pass" and failing:
        sys.exit(f"FAIL crossing: {failing} runs failed")
    if arguments.expect == "fail" and not failing:
        sys.exit("FAIL passes: every run passed on RTL that is expected to fail")
    print("check-handshake: PASS" if arguments.expect == "pass" else "check-handshake: PASS, the faulty RTL fails")


if __name__ == "__main__":
    main()
