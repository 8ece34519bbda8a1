#!/usr/bin/env python3
"""Writes the spacing pass's list of nets to route again (flow/top/spacing_nets.txt).

Reads the routing group's violations.txt of one or more sign-off runs, takes both nets of every
corner-spacing pair, keeps those that the pass's input database has (its DEF's NETS section) and
merges them with the nets already listed that it still has, one name a line, sorted. A line that is not a
corner-spacing pair, or a pair whose nets are not both named, stops the script: the list must
answer every marker that the runs name.

With --prefer (the routed list of the held pass that made the markers), a pair of which exactly one
net was routed by that pass gives only that net: the other is a held wire, and routing it again as
well puts new wires beside other held ones. A pair of which neither or both were routed gives both.

    spacing_nets.py --def build/pcc_top/5_6_skew_placed.def --list flow/top/spacing_nets.txt \
        build/signoff/pcc_top/routing/violations.txt [...]
    spacing_nets.py --def build/pcc_top/5_6_skew_routed.def --prefer build/pcc_top/5_6_skew_routed.txt \
        --list flow/top/spacing_nets_7.txt build/signoff/pcc_top/routing/violations.txt
"""
import argparse
import re
import sys

PAIR = re.compile(r"^Corner Spacing/M\d+: (\S+) and (\S+) at [-0-9.]+ [-0-9.]+ um$")


def def_nets(path):
    """Names of the signal nets in a DEF, unescaped as violations.txt writes them."""
    names = set()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit(f"spacing_nets: no NETS section in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--prefer", help="routed list of the held pass that made the markers")
    parser.add_argument("violations", nargs="+")
    args = parser.parse_args()

    present = def_nets(args.def_file)
    preferred = None
    if args.prefer:
        with open(args.prefer) as source:
            preferred = {line.strip().replace("\\", "") for line in source if line.strip()}
        if not preferred:
            sys.exit(f"spacing_nets: {args.prefer} names no net")
    wanted = set()
    single = 0
    for path in args.violations:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.rstrip("\n")
                if not line:
                    continue
                match = PAIR.match(line)
                if not match:
                    sys.exit(f"spacing_nets: {path}:{number}: not a corner-spacing pair: {line}")
                pair = match.groups()
                routed = [name for name in pair if preferred is not None and name in preferred]
                if len(routed) == 1:
                    wanted.add(routed[0])
                    single += 1
                else:
                    wanted.update(pair)
    missing = sorted(wanted - present)
    kept = wanted & present
    try:
        with open(args.list) as source:
            listed = {line.strip() for line in source if line.strip()}
    except FileNotFoundError:
        listed = set()
    dropped = sorted(listed - present)
    names = sorted((listed & present) | kept)
    with open(args.list, "w") as sink:
        sink.write("".join(name + "\n" for name in names))
    if preferred is not None:
        print(f"spacing_nets: {single} pairs give only the net that {args.prefer} routed")
    print(f"spacing_nets: {len(wanted)} nets in the markers, {len(kept)} in the database, "
          f"{len(missing)} not there, {len(names)} listed")
    for name in missing:
        print(f"spacing_nets: not in the database: {name}")
    for name in dropped:
        print(f"spacing_nets: listed before, not in the database, dropped: {name}")


if __name__ == "__main__":
    main()
