#!/usr/bin/env python3
"""Revision B file lists for make"""

import json
import os
import sys


def design(path):
    with open(path) as handle:
        return json.load(handle)


def main():
    if len(sys.argv) == 2:
        source = sys.argv[1]
        print(" ".join(os.path.join(source, name) for name in design(os.path.join(source, "design.json"))["files"]))
    elif len(sys.argv) == 3 and sys.argv[1] == "--bench":
        description = design(sys.argv[2])
        print(" ".join(description["bench"]["files"] + description["files"]))
    elif len(sys.argv) == 3 and sys.argv[1] == "--include":
        print(" ".join(f"-I{folder}" for folder in design(sys.argv[2])["bench"]["inc"]))
    elif len(sys.argv) == 3 and sys.argv[1] == "--runs":
        for plusargs in design(sys.argv[2])["bench"]["plusargs"]:
            values = [arg.split("=", 1)[1] for arg in plusargs.split() if not arg.startswith("+cases=")]
            print("-".join(values), plusargs)
    else:
        raise SystemExit("usage: revb_files.py SOURCE | --bench DESIGN | --include DESIGN | --runs DESIGN")


if __name__ == "__main__":
    main()
