#!/usr/bin/env python3
"""Copy the released RTL, testbench, model and tests, and apply ECO patches to the copy.

Patches apply in the order given, each on top of the one before, and may
change design.json (its bench runs, say). The copy's design.json names the
copied files from the project's root, as sign-off reads them, and the
testbench reads the copied cases through the define PRS_CASES.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", required=True, action="append",
                        help="patch for patch -p1, from the project's root; repeat for later patches")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--release-rtl", action="store_true",
                        help="name the released RTL in the copy's design.json, to run the patched testbench on it")
    parser.add_argument("--rtl-from", help="name the RTL of this earlier copy in the copy's design.json instead")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    files = design["files"] + bench["files"]
    folders = bench["data"]
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    for name in ["model", "tests"] + folders:
        if not (out / name).exists():
            shutil.copytree(name, out / name)

    shutil.copy2(arguments.design, out / "design.json")

    for patch in arguments.patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_copy: {patch} does not apply")
        rejects = list(out.rglob("*.rej"))
        if rejects:
            sys.exit(f"eco_copy: rejected hunks of {patch} in {rejects[0]}")

    design = json.loads((out / "design.json").read_text())
    bench = design["bench"]
    files = design["files"] + bench["files"]
    folders = bench["data"]
    missing = [name for name in files if not (out / name).exists()]
    if missing:
        sys.exit(f"eco_copy: the patched design.json names files that the copy lacks: {missing[:3]}")

    prefix = out.as_posix().rstrip("/") + "/"
    if arguments.rtl_from:
        earlier = Path(arguments.rtl_from).as_posix().rstrip("/") + "/"
        design["files"] = [earlier + name for name in design["files"]]
    elif not arguments.release_rtl:
        design["files"] = [prefix + name for name in design["files"]]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in folders]
    defines = bench.get("defines") or {}
    defines["PRS_CASES"] = f'"{prefix}tests/cases/"'
    bench["defines"] = defines
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(files)} files and {len(folders)} case folders in {out}, {len(arguments.patch)} patches applied")


if __name__ == "__main__":
    main()
