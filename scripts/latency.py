#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--figure", required=True, help="name after FIGURE in the bench's log")
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()

    # the worst value over every run log that prints the figure
    line = re.compile(r"^FIGURE\s+" + re.escape(args.figure) + r"\s+(\S+)\s*$")
    found = []
    for path in args.logs:
        try:
            with open(path, errors="replace") as log:
                for text in log:
                    match = line.match(text)
                    if match:
                        found.append((float(match.group(1)), path))
        except OSError as error:
            print(f"MISS {args.key}: cannot read {path}: {error}")
            return 1
    if not found:
        print(f"MISS {args.key}: no FIGURE {args.figure} in {len(args.logs)} bench logs")
        return 1

    worst, path = max(found)
    print(f"note {len(found)} values of {args.figure}, from {len(set(p for _, p in found))} logs")
    print(f"figure {args.figure} {worst:g}")
    if worst > args.max:
        print(f"MISS {args.key}: {args.figure} {worst:g}, limit {args.max:g} ({path})")
        return 1
    print(f"PASS {args.key}: {args.figure} {worst:g}, limit {args.max:g} ({path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
