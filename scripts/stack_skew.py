#!/usr/bin/env python3

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="pin and late arrival in ps, one a line, from flat_timing.tcl")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--tiles", type=int, default=16)
    args = parser.parse_args()

    arrivals = []
    try:
        with open(args.arrivals) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 2:
                    print(f"MISS stack_skew: line {number} of {args.arrivals} is not a pin and a time")
                    return 1
                arrivals.append((float(fields[1]), fields[0]))
    except (OSError, ValueError) as error:
        print(f"MISS stack_skew: cannot read {args.arrivals}: {error}")
        return 1

    # every tile and the strip must have registers in the set
    levels = collections.defaultdict(list)
    for time, pin in arrivals:
        level = pin.split("/")[0] if pin.startswith("u_tile_") else "strip"
        levels[level].append(time)
    if len(levels) != args.tiles + 1:
        print(f"MISS stack_skew: clock arrivals of {len(levels) - ('strip' in levels)} tiles "
              f"and {'the' if 'strip' in levels else 'no'} strip, expected {args.tiles} tiles and the strip")
        return 1

    for level in sorted(levels):
        times = levels[level]
        print(f"{level:10s} {len(times):6d} registers, arrival {min(times):7.1f} to {max(times):7.1f} ps")
    earliest = min(arrivals)
    latest = max(arrivals)
    skew = latest[0] - earliest[0]
    print(f"figure stack_clock_registers {len(arrivals)}")
    print(f"figure stack_clock_skew_ps {skew:.1f}")
    text = (f"{skew:.1f} ps over {len(arrivals)} registers, from {earliest[0]:.1f} ps at {earliest[1]} "
            f"to {latest[0]:.1f} ps at {latest[1]}, limit {args.limit_ps:g} ps")
    if skew > args.limit_ps:
        print(f"MISS stack_skew: {text}")
        return 1
    print(f"PASS stack_skew: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
