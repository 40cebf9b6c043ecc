#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

# the frozen files that an ECO's patches apply to
SOURCES = ["rtl", "tb", "model", "tests/cases", "design.json"]
STAMP = ".eco_src.sha256"


def files_under(root, names):
    found = []
    for name in names:
        path = root / name
        if path.is_file():
            found.append(path)
        elif path.is_dir():
            found += sorted(item for item in path.rglob("*") if item.is_file() and "__pycache__" not in item.parts)
        else:
            sys.exit(f"eco-src: {path} is missing")
    return found


def digest(paths, root):
    total = hashlib.sha256()
    for path in paths:
        total.update(f"\n{path.relative_to(root)} ".encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="copy of the frozen files with an ECO's patches applied")
    parser.add_argument("--patches", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    root = Path.cwd()
    inputs = digest(files_under(root, SOURCES) + [path.resolve() for path in args.patches], Path("/"))
    stamp = args.out / STAMP

    # a copy that matches its inputs and was not changed since is kept, so that runs beside each
    # other never see it half written
    if stamp.is_file():
        recorded_inputs, recorded_copy = stamp.read_text().split()
        copy = digest([path for path in files_under(args.out, SOURCES)], args.out)
        if recorded_inputs == inputs and recorded_copy == copy:
            print(f"eco-src: {args.out} kept")
            return 0

    work = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for name in SOURCES:
        if (root / name).is_dir():
            shutil.copytree(root / name, work / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(root / name, work / name)

    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "-F0", "--batch", "--no-backup-if-mismatch", "-r", "-",
                                     "-d", str(work)], stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco-src: {patch} does not apply to the frozen files")

    copy = digest(files_under(work, SOURCES), work)
    (work / STAMP).write_text(f"{inputs} {copy}\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.replace(work, args.out)
    print(f"eco-src: {args.out} holds the frozen files with {len(args.patches)} patches applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
