#!/usr/bin/env python3
import argparse
import re

from held import SPECIAL as SUPPLIES, Net, entries, read_layers, rules, sections, shapes, via_metals


def heights(text, names):
    """Mean height of the cells on each named net, in database units"""
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    places = {}
    for entry in entries(block.group(1)):
        found = re.search(r"^- (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            places[found.group(1)] = int(found.group(3))
    nets, _ = sections(text)
    found = {}
    for entry in entries(nets.group(1)):
        net = Net(entry)
        if net.name not in names:
            continue
        ys = [places[words[1]] for words in (c.split() for c in net.connections) if words[1] in places]
        found[net.name] = sum(ys) / len(ys) if ys else 0
    return found


def units(names, together):
    """The nets in groups that must share a band, joined where groups share a net"""
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    # The DEF escapes brackets and the lists do not.
    plain = {name.replace("\\", ""): name for name in names}
    for group in together:
        members = [plain[name] for name in group if name in plain]
        for member in members[1:]:
            parent[root(member)] = root(members[0])
    found = {}
    for name in sorted(names):
        found.setdefault(root(name), []).append(name)
    return list(found.values())


def band_nets(text, names, count, together):
    """The nets to route in parts of about equal count, from the bottom of the die up"""
    height = heights(text, names)
    groups = sorted(units(names, together),
                    key=lambda group: (sum(height.get(name, 0) for name in group) / len(group), group[0]))
    starts = [len(names) * k // count for k in range(count)]
    bands = [[] for _ in range(count)]
    placed = 0
    for group in groups:
        bands[max(k for k in range(count) if starts[k] <= placed)] += group
        placed += len(group)
    return bands


def special(net, rects, vias):
    lines = [f"    - {net.name} {' '.join(net.connections)}"]
    for number, (layer, x, y, via) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    lines += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    lines.append(f"      + USE {net.use or 'SIGNAL'} ;")
    return "\n".join(lines)


def band(args):
    source = open(args.source).read()
    text = open(args.def_file).read()
    names = set(open(args.nets).read().split())
    released = set()
    if args.only:
        this = set(open(args.only).read().split()) - SUPPLIES
        released = this - names
    else:
        together = [line.split() for line in open(args.together)] if args.together else []
        this = set(band_nets(source, names, args.bands, together)[args.band - 1])
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = read_layers(args.tech_lef)
    net_rules = rules(text, units)
    metals = via_metals(args.tech_lef, text)

    # Nets of earlier bands are held with their wires, and nets of later bands are held without any, so
    # that their pins belong to them and no other net takes them.
    nets, specials = sections(text)
    held = []
    kept = []
    for entry in entries(specials.group(1)) if specials else []:
        if entry.split()[1] not in this:
            held.append(entry)
        elif entry.split()[1] in released:
            # A held net that a band's route left in violation is routed again from its pins.
            kept.append(re.match(r"-\s+\S+(\s+\(\s*\S+\s+\S+\s*\))*", entry).group(0) + " ;")
    wired = 0
    for entry in entries(nets.group(1)):
        net = Net(entry)
        if net.name in this:
            continue
        if net.name not in names:
            raise SystemExit(f"bands: net {net.name} is routed here but is not on the list")
        rects, vias = shapes(net, widths, units, net_rules, metals)
        held.append(special(net, rects, vias))
        wired += bool(net.statements)
    source_nets, _ = sections(source)
    kept += [entry for entry in entries(source_nets.group(1)) if Net(entry).name in this]
    if len(kept) != len(this):
        raise SystemExit(f"bands: {len(this) - len(kept)} nets to route are not in {args.source}")

    special_text = f"SPECIALNETS {len(held)} ;\n" + "\n".join(held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "".join(f"    {entry}\n" for entry in kept) + "END NETS\n"
    if specials:
        result = text[:specials.start()] + special_text + text[specials.end():nets.start()] + nets_text + \
            text[nets.end():]
    else:
        result = text[:nets.start()] + special_text + nets_text + text[nets.end():]
    with open(args.output, "w") as output:
        output.write(result)
    with open(args.listing, "w") as listing:
        listing.write("\n".join(sorted(this)) + "\n")
    where = "the last session" if args.only else f"band {args.band} of {args.bands}"
    print(f"bands: {where} routes {len(kept)} nets, {wired} routed nets of the session before held")


def main():
    parser = argparse.ArgumentParser(description="route the nets of a scratch DEF in bands, one session each")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the scratch DEF for the first band, else the routed DEF of the band before")
    parser.add_argument("--source", required=True, help="the scratch DEF, with every net to route")
    parser.add_argument("--nets", required=True, help="names of the nets to route, one a line")
    parser.add_argument("--bands", type=int, default=1)
    parser.add_argument("--band", type=int, default=1, help="counted from 1 at the bottom of the die")
    parser.add_argument("--only", help="route these nets of the list, in place of a band")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--together", help="nets that must be routed in one band, a group a line")
    parser.add_argument("--listing", required=True, help="names of this band's nets are written here")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not 1 <= args.band <= args.bands:
        raise SystemExit(f"bands: band {args.band} of {args.bands}")
    band(args)


if __name__ == "__main__":
    main()
