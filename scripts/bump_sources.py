#!/usr/bin/env python3
"""Supply bump points of the top for the sign-off configuration."""

import argparse
import sys


def columns(first, pitch, limit):
    x = first
    while x < limit:
        yield x
        x += pitch


def points(first_x, width, height, pitch, offset, strap, reach):
    rows = list(columns(offset, pitch, height - strap))
    lines = []
    for y in rows:
        for x in columns(first_x, pitch, width - strap):
            lines.append(", ".join(f'["M9", {x:.1f}, {y + dy:.1f}]' for dy in (-reach, 0.0, reach)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    parser.add_argument("--strap", type=float, default=2.0, help="M9 strap width in um")
    parser.add_argument("--reach", type=float, default=6.0, help="distance of the outer points from the bump center")
    args = parser.parse_args()

    # Write VDD at the bump offset and VSS half a pitch east of it
    for net, first in (("VDD", args.offset), ("VSS", args.offset + args.pitch / 2)):
        lines = points(first, args.width, args.height, args.pitch, args.offset, args.strap, args.reach)
        if not lines:
            sys.exit(f"bump_sources: no {net} bump fits a {args.width} x {args.height} um die")
        print(f"sources.{net} = [")
        for line in lines:
            print(f"  {line},")
        print("]")
        print(f"bump_sources: {net} {len(lines)} bumps", file=sys.stderr)


if __name__ == "__main__":
    main()
