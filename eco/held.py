#!/usr/bin/env python3
import argparse
import re

# Layers of the cells' pins and of the wires that reach them, where a new cell needs room for its pin access
PIN_LAYERS = {"M1", "M2"}
# Supplies and nets under a non-default rule (the clock tree) are always held.
SPECIAL = {"VDD", "VSS"}


def read_layers(lef_path):
    """Default width of each routing layer, in microns"""
    widths = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def via_metals(lef_path, text):
    """The two metal layers of each via of the technology LEF and of the DEF"""
    metals = {}
    via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                metals[via] = []
            elif via and words[:1] == ["END"]:
                via = None
            elif via and words[:1] == ["LAYER"] and words[1].startswith("M"):
                metals[via].append(words[1])
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for entry in entries(block.group(1)):
            name = entry.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
            if layers:
                metals[name] = [layers.group(1), layers.group(2)]
            else:
                metals[name] = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", entry) if layer.startswith("M")})
    return metals


def sections(text):
    """The DEF split around its NETS and SPECIALNETS sections"""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    if nets is None:
        raise SystemExit("held: the DEF has no NETS section")
    return nets, special


def entries(body):
    """Each net of a section as its text, from '-' to ';'"""
    return [entry.strip() + " ;" for entry in re.split(r";\s*\n", body) if entry.strip().startswith("-")]


def rules(text, units):
    """Width of each non-default rule on each layer, in database units"""
    found = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for rule in re.split(r"\n\s*;\s*\n", block.group(1)):
            name = re.search(r"-\s+(\S+)", rule)
            if name:
                found[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return found


class Net:
    def __init__(self, entry):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        self.name = tokens[1]
        self.tokens = tokens
        self.connections = []
        self.use = None
        self.rule = None
        self.statements = []            # (layer, taper or taper rule, items)
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            close = tokens.index(")", position)
            self.connections.append(" ".join(tokens[position:close + 1]))
            position = close + 1
        while position < len(tokens) and tokens[position] != ";":
            if tokens[position] != "+":
                raise SystemExit(f"held: unread word '{tokens[position]}' in net {self.name}")
            keyword = tokens[position + 1]
            if keyword == "USE":
                self.use = tokens[position + 2]
                position += 3
            elif keyword == "NONDEFAULTRULE":
                self.rule = tokens[position + 2]
                position += 3
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                position = self.read_routing(position + 2)
            else:
                raise SystemExit(f"held: net {self.name} has '+ {keyword}', which is not read")

    def read_routing(self, position):
        tokens = self.tokens
        while True:
            layer = tokens[position]
            position += 1
            taper = False
            items = []
            last = None
            while tokens[position] not in ("NEW", "+", ";"):
                word = tokens[position]
                if word == "TAPER":
                    taper = True
                    position += 1
                elif word == "TAPERRULE":
                    # A wire of a net that once had the rule keeps the rule's width after it is taken off
                    taper = tokens[position + 1]
                    position += 2
                elif word in ("STYLE", "MASK"):
                    raise SystemExit(f"held: net {self.name} uses {word}, which is not read")
                elif word == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else None
                    last = (x, y)
                    items.append(("point", x, y, ext))
                    position = close + 1
                elif word == "RECT":
                    close = tokens.index(")", position)
                    items.append(("rect", *map(int, tokens[position + 2:close])))
                    position = close + 1
                elif word == "VIRTUAL":
                    raise SystemExit(f"held: net {self.name} has a virtual wire, which is not read")
                else:
                    items.append(("via", word))
                    position += 1
            self.statements.append((layer, taper, items))
            if tokens[position] != "NEW":
                return position
            position += 1


def shapes(net, widths, units, net_rules, metals):
    """Rectangles and vias of a net's wires, in database units. A path goes on in the via's other metal
    layer after a via."""
    rects = []
    vias = []

    def half_width(layer, taper):
        width = round(widths[layer] * units) if layer in widths else 0
        if isinstance(taper, str):
            if taper not in net_rules:
                raise SystemExit(f"held: net {net.name} tapers to rule {taper}, which the DEF does not define")
            width = net_rules[taper].get(layer, width)
        elif net.rule and not taper:
            width = net_rules[net.rule].get(layer, width)
        return width // 2

    for layer, taper, items in net.statements:
        current = layer
        last = None
        for item in items:
            if item[0] == "point":
                if last is not None and (last[1], last[2]) != (item[1], item[2]):
                    half = half_width(current, taper)
                    (_, x1, y1, e1), (_, x2, y2, e2) = last, item
                    e1 = half if e1 is None else e1
                    e2 = half if e2 is None else e2
                    if y1 == y2:
                        low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                        rects.append((current, low, y1 - half, high, y1 + half))
                    elif x1 == x2:
                        low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                        rects.append((current, x1 - half, low, x1 + half, high))
                    else:
                        raise SystemExit(f"held: net {net.name} has a diagonal segment")
                last = item
            elif item[0] == "via":
                if last is None:
                    raise SystemExit(f"held: net {net.name} has a via before its first point")
                vias.append((current, last[1], last[2], item[1]))
                layers = metals.get(item[1])
                if not layers or current not in layers or len(layers) != 2:
                    raise SystemExit(f"held: via {item[1]} of net {net.name} does not join {current} to one other metal")
                current = layers[1] if layers[0] == current else layers[0]
                last = (last[0], last[1], last[2], None)
            else:
                rects.append((current, last[1] + item[1], last[2] + item[2], last[1] + item[3], last[2] + item[4]))
    return rects, vias


def touches(rects, vias, boxes):
    """Whether a wire reaches into a box on the layers that the cells' pins use"""
    for layer, x1, y1, x2, y2 in rects:
        if layer in PIN_LAYERS and any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in boxes):
            return True
    for layer, x, y, _ in vias:
        if layer in PIN_LAYERS and any(bx1 <= x <= bx2 and by1 <= y <= by2 for bx1, by1, bx2, by2 in boxes):
            return True
    return False


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = read_layers(args.tech_lef)
    net_rules = rules(text, units)
    metals = via_metals(args.tech_lef, text)
    changed = set(open(args.changed).read().split())
    margin = round(args.margin * units)
    boxes = [tuple(map(int, line.split())) for line in open(args.cells) if line.strip()]
    boxes = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in boxes]
    nets, special = sections(text)
    kept = []
    held = []
    released = []
    shape_count = 0
    for entry in entries(nets.group(1)):
        net = Net(entry)
        if net.name in changed:
            kept.append(entry)
            changed.discard(net.name)
            continue
        rects, vias = shapes(net, widths, units, net_rules, metals)
        if touches(rects, vias, boxes) and net.name not in SPECIAL and not net.rule:
            # The net is routed again, from its pins alone
            kept.append(entry.split("+ ROUTED")[0].split("+ FIXED")[0].rstrip() + " ;")
            released.append(net.name)
            continue
        shape_count += len(rects) + len(vias)
        lines = [f"    - {net.name} {' '.join(net.connections)}"]
        for number, (layer, x, y, via) in enumerate(vias):
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        lines += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
        lines.append(f"      + USE {net.use or 'SIGNAL'} ;")
        held.append("\n".join(lines))
    if changed:
        raise SystemExit(f"held: {len(changed)} changed nets are not in the DEF, first {sorted(changed)[0]}")
    existing = int(re.match(r"SPECIALNETS (\d+)", special.group(0)).group(1)) if special else 0
    special_text = f"SPECIALNETS {existing + len(held)} ;\n" + (special.group(1) if special else "") + \
        "\n".join(held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "".join(f"    {entry}\n" for entry in kept) + "END NETS\n"
    if special:
        result = text[:special.start()] + special_text + text[special.end():nets.start()] + nets_text + \
            text[nets.end():]
    else:
        result = text[:nets.start()] + special_text + nets_text + text[nets.end():]
    with open(args.output, "w") as output:
        output.write(result)
    with open(args.routed, "w") as listing:
        listing.write("\n".join(sorted(set(open(args.changed).read().split()) | set(released))) + "\n")
    print(f"held: {len(held)} nets held as {shape_count} shapes, {len(kept)} nets left to route, "
          f"{len(released)} of them only because their wires pass over or beside a new cell")


def block_vias(text):
    """Vias that the DEF defines by their rectangles"""
    found = {}
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for entry in entries(block.group(1)):
            name = entry.split()[1]
            boxes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            found[name] = boxes if boxes and "VIARULE" not in entry else None
    return found


def wires(args):
    text = open(args.def_file).read()
    changed = set(open(args.changed).read().split())
    nets, _ = sections(text)
    defined = block_vias(text)
    if not args.tech_lef:
        raise SystemExit("held: wires needs --tech-lef")
    metals = via_metals(args.tech_lef, text)
    used = set()
    written = 0
    with open(args.output, "w") as output:
        for entry in entries(nets.group(1)):
            for statement in Net(entry).statements:
                used |= {item[1] for item in statement[2] if item[0] == "via" and item[1] in defined}
        for name in sorted(used):
            if defined[name] is None:
                raise SystemExit(f"held: via {name} is defined by a rule, which is not written")
            output.write(f"via {{{name}}} {{" + " ".join("{" + " ".join(box) + "}" for box in defined[name]) + "}\n")
        for entry in entries(nets.group(1)):
            net = Net(entry)
            if net.name not in changed:
                raise SystemExit(f"held: net {net.name} was routed but did not change")
            if net.rule:
                raise SystemExit(f"held: changed net {net.name} has a non-default rule, which is not written")
            # Each path ends at a via and the next starts there on the via's other metal, as the
            # router writes them. A path that runs on through its vias loses shapes in the GDS.
            statements = []
            for layer, taper, items in net.statements:
                current = layer
                words = []
                last = None
                for item in items:
                    if item[0] == "point":
                        words.append(f"p {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
                        last = item
                    elif item[0] == "via":
                        words.append(f"v {item[1]}")
                        statements.append("{" + current + " {" + "} {".join(words) + "}}")
                        layers = metals.get(item[1])
                        if not layers or current not in layers or len(layers) != 2:
                            raise SystemExit(f"held: via {item[1]} of net {net.name} does not join {current} to one other metal")
                        current = layers[1] if layers[0] == current else layers[0]
                        words = [f"p {last[1]} {last[2]}"]
                    else:
                        words.append("r " + " ".join(map(str, item[1:])))
                if len(words) > 1 or not statements:
                    statements.append("{" + current + " {" + "} {".join(words) + "}}")
            output.write("{" + net.name + "} " + " ".join(statements) + "\n")
            written += 1
    print(f"held: routes of {written} changed nets written")


def main():
    parser = argparse.ArgumentParser(description="route an ECO's changed nets beside the wires of all others")
    parser.add_argument("mode", choices=["hold", "wires"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--tech-lef")
    parser.add_argument("--cells", help="boxes of the new cells, in database units, one a line")
    parser.add_argument("--margin", type=float, default=0.1, help="microns around a new cell")
    parser.add_argument("--routed", help="hold writes the names of every net left to route here")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        if not (args.tech_lef and args.cells and args.routed):
            raise SystemExit("held: hold needs --tech-lef, --cells and --routed")
        hold(args)
    else:
        wires(args)


if __name__ == "__main__":
    main()
