#!/usr/bin/env python3
"""Partition outline from a measured start area"""

import argparse
import math
import sys


def derive(start, args):
    core_area = start / args.utilization

    # Round the height up to whole rows, then the width up to whole sites
    height = math.sqrt(core_area / args.aspect)
    rows = math.ceil(round(height / args.row, 9))
    core_height = rows * args.row
    sites = math.ceil(round(core_area / core_height / args.site, 9))
    core_width = sites * args.site

    die_width = core_width + args.die_x
    die_height = core_height + args.die_y
    return {
        "start": start,
        "rows": rows,
        "sites": sites,
        "core_width": core_width,
        "core_height": core_height,
        "core_area": core_width * core_height,
        "utilization": start / (core_width * core_height),
        "die_width": die_width,
        "die_height": die_height,
        "die_area": die_width * die_height,
    }


def largest_start(args):
    # Walk the row counts around the goal and take each one's site limit
    best = None
    for rows in range(1, 10000):
        core_height = rows * args.row
        die_height = core_height + args.die_y
        sites = math.floor(round((args.goal / die_height - args.die_x) / args.site, 9))
        if sites < 1:
            break
        start = sites * args.site * core_height * args.utilization

        # Step down to the area that still derives this outline
        step = 0.5
        while start > 0 and derive(start, args)["die_area"] > args.goal:
            start -= step
        if start <= 0:
            continue
        if best is None or start > best:
            best = start
    return math.floor(best)


def show(result):
    print(f"start area        {result['start']:12,.0f} um2")
    print(f"rows x sites      {result['rows']} x {result['sites']}")
    print(f"core              {result['core_width']:.2f} x {result['core_height']:.2f} um"
          f" = {result['core_area']:,.0f} um2 ({100 * result['utilization']:.2f}%)")
    print(f"die               {result['die_width']:.2f} x {result['die_height']:.2f} um"
          f" = {result['die_area']:,.0f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-area", type=float, action="append", default=[],
                        help="measured start area in um2, repeatable")
    parser.add_argument("--goal", type=float, help="die area goal in um2")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="start area held back for the re-measure on the new core, um2")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.5628)
    parser.add_argument("--row", type=float, default=3.78)
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--die-x", type=float, default=9.6, help="die width over the core")
    parser.add_argument("--die-y", type=float, default=7.56, help="die height over the core")
    args = parser.parse_args()

    if not args.start_area and args.goal is None:
        parser.error("give --start-area, --goal or both")

    # Find the largest start area within the goal
    limit = None
    if args.goal is not None:
        print(f"outline: searching the largest start area for a die of at most {args.goal:,.0f} um2")
        limit = largest_start(args)
        show(derive(limit, args))
        over = derive(limit + 1, args)
        print(f"one um2 more gives {over['rows']} x {over['sites']} and a die of {over['die_area']:,.0f} um2")
        print(f"largest start area {limit:,} um2, {limit - args.margin:,.0f} um2 with the margin")

    # Derive each measured outline
    status = 0
    for start in args.start_area:
        print(f"outline: deriving from {start:,.0f} um2")
        result = derive(start, args)
        show(result)
        if limit is not None:
            within = start <= limit - args.margin
            print(f"within the goal with the margin: {'yes' if within else 'no'}")
            if not within:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
