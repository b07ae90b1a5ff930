#!/usr/bin/env python3
# Patched copy of the repository for the ECO

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def prefixed(value, prefix):
    """Return a design.json path, or list of paths, under the copy's folder."""
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    if isinstance(value, str) and value and not value.startswith(("/", "+", "$")):
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", type=pathlib.Path, nargs="+", metavar="patch",
                        help="patches, applied in the order given")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the copy, under build/")
    parser.add_argument("--design", type=pathlib.Path, required=True, help="design.json to write for sign-off")
    parser.add_argument("--faults", type=pathlib.Path, required=True, help="folder for the faults, planted in the copy")
    args = parser.parse_args()

    # Copy the tracked files into a fresh stage
    stage = args.out.with_name(args.out.name + ".stage")
    shutil.rmtree(stage, ignore_errors=True)
    stage.mkdir(parents=True)
    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout.decode().split("\0")
    files = [name for name in files if name and pathlib.Path(name).is_file()]
    for name in files:
        target = stage / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    print(f"eco source: copied {len(files)} tracked files")

    # Apply each patch in turn, which must apply exactly
    for patch_file in args.patches:
        if not patch_file.read_text().strip():
            print(f"eco source: {patch_file} is empty, nothing applied")
            continue
        with patch_file.open() as patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0", "-d", str(stage)],
                                    stdin=patch, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr.strip())
            sys.exit(f"eco source: FAIL {patch_file} does not apply exactly")
        rejects = list(stage.rglob("*.rej")) + list(stage.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco source: FAIL {patch_file} left {rejects[0]}")

    # Update the copy where the content differs, so that unchanged files keep their dates
    args.out.mkdir(parents=True, exist_ok=True)
    subprocess.run(["rsync", "-rc", "--delete", "--exclude", "/build", f"{stage}/", f"{args.out}/"], check=True)
    shutil.rmtree(stage)

    # Point the copy's design description at its own files
    design = json.loads((args.out / "design.json").read_text())
    prefix = str(args.out)
    for key in ("files", "inc", "spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], prefix)
    for key in ("files", "inc", "data"):
        if key in design.get("bench", {}):
            design["bench"][key] = prefixed(design["bench"][key], prefix)
    # The layout's settings and constraints stay the repository's own, which the patch leaves alone
    args.design.write_text(json.dumps(design, indent=2) + "\n")

    # Aim the deliberate faults at the copy's files, from the repository's root
    shutil.rmtree(args.faults, ignore_errors=True)
    args.faults.mkdir(parents=True)
    faults = sorted((args.out / "tests" / "faults").glob("*.patch"))
    for fault in faults:
        lines = []
        for line in fault.read_text().splitlines(keepends=True):
            if line.startswith(("--- a/", "+++ b/")):
                line = f"{line[:6]}{prefix}/{line[6:]}"
            lines.append(line)
        (args.faults / fault.name).write_text("".join(lines))
    print(f"eco source: {args.out} patched, wrote {args.design} and {len(faults)} faults in {args.faults}")


if __name__ == "__main__":
    main()
