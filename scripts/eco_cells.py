#!/usr/bin/env python3
import argparse
import sys


def components(path):
    names = set()
    inside = False
    declared = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                names.add(words[1])
    if declared is None:
        sys.exit(f"eco_cells: no COMPONENTS section in {path}")
    if len(names) != declared:
        sys.exit(f"eco_cells: {path} declares {declared} components, {len(names)} read")
    return names


def main():
    parser = argparse.ArgumentParser(description="instances of the ECO layout that the base layout lacks")
    parser.add_argument("--base", required=True, help="base layout DEF")
    parser.add_argument("--eco", required=True, help="ECO layout DEF")
    parser.add_argument("--out", required=True, help="list of added instances, one a line")
    arguments = parser.parse_args()

    added = sorted(components(arguments.eco) - components(arguments.base))
    if not added:
        sys.exit("eco_cells: the ECO layout adds no instance")
    with open(arguments.out, "w") as out:
        out.write("".join(name + "\n" for name in added))
    print(f"eco_cells: {len(added)} instances added")


if __name__ == "__main__":
    main()
