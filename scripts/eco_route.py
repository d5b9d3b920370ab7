#!/usr/bin/env python3
"""DEF steps of the metal-only ECO around the router's scratch session"""

import argparse
import json
import re
import sys


class DefError(Exception):
    pass


class Net:
    def __init__(self, name, connections, options, wiring, text):
        self.name = name
        self.connections = connections  # list of (inst or PIN, pin)
        self.options = options  # tokens of options other than wiring
        self.wiring = wiring  # list of elements, see parse_wiring
        self.text = text  # the statement as it stood

    def shapes(self):
        return sorted(self.wiring)


def read_sections(path):
    """Lines of a DEF before its NETS line, inside the section, and from its end."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise DefError("%s has no NETS section" % path)
    return lines[:start], lines[start + 1:end], lines[end:]


def section(lines, name):
    """Lines between 'NAME n ;' and 'END NAME' of a DEF, or None."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        return None
    return start, end


def statements(lines):
    """Groups the lines of a section into statements that start with '- ',
    each as (joined text, its lines as they stood)."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- ") and current:
            raise DefError("statement without ';' before: %s" % stripped[:80])
        current.append(line)
        if stripped.endswith(";"):
            yield " ".join(part.strip() for part in current), current
            current = []
    if current:
        raise DefError("section ends inside a statement: %s" % current[0].strip()[:80])


WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def parse_net(text):
    tokens = text.split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("not a net statement: %s" % text[:80])
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        if tokens[position + 3] != ")":
            raise DefError("net %s: connection with options is not handled" % name)
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    options = []
    wiring_tokens = []
    body = tokens[position:-1]
    index = 0
    while index < len(body):
        token = body[index]
        if token == "+" and index + 1 < len(body) and body[index + 1] in WIRING_KEYS:
            key = body[index + 1]
            if key != "ROUTED":
                raise DefError("net %s: wiring of kind %s is not handled" % (name, key))
            index += 2
            chunk = []
            while index < len(body) and body[index] != "+":
                chunk.append(body[index])
                index += 1
            wiring_tokens.append(chunk)
            continue
        options.append(token)
        index += 1
    wiring = []
    for chunk in wiring_tokens:
        wiring.extend(parse_wiring(name, chunk))
    return Net(name, connections, options, wiring, text)


def parse_wiring(name, tokens):
    """Elements of regular wiring, coordinates made absolute:
    ('seg', layer, taper, x1, y1, ext1, x2, y2, ext2), ext None for the default,
    ('via', layer, x, y, via), ('rect', layer, x, y, dx1, dy1, dx2, dy2)."""
    elements = []
    statements_ = []
    current = []
    for token in tokens:
        if token == "NEW":
            statements_.append(current)
            current = []
        else:
            current.append(token)
    statements_.append(current)
    for words in statements_:
        if not words:
            raise DefError("net %s: empty wiring statement" % name)
        layer = words[0]
        position = 1
        taper = ""
        if position < len(words) and words[position] in ("TAPER", "TAPERRULE"):
            if words[position] == "TAPERRULE":
                raise DefError("net %s: TAPERRULE is not handled" % name)
            taper = "TAPER"
            position += 1
        points = []
        previous = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    raise DefError("net %s: bad point %s" % (name, " ".join(values)))
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                previous = (x, y)
                points.append((x, y, ext))
                position = close + 1
            elif word == "RECT":
                if words[position + 1] != "(" or words[position + 6] != ")" or previous is None:
                    raise DefError("net %s: bad RECT" % name)
                box = [int(value) for value in words[position + 2:position + 6]]
                elements.append(("rect", layer, previous[0], previous[1]) + tuple(box))
                position += 7
            elif word in ("MASK", "VIRTUAL", "STYLE", "SHAPE"):
                raise DefError("net %s: %s in wiring is not handled" % (name, word))
            else:
                if previous is None:
                    raise DefError("net %s: via %s without a point" % (name, word))
                if position + 1 != len(words):
                    raise DefError("net %s: wiring goes on after via %s" % (name, word))
                elements.append(("via", layer, previous[0], previous[1], word))
                position += 1
        for first, second in zip(points, points[1:]):
            if first[0] != second[0] and first[1] != second[1]:
                raise DefError("net %s: diagonal segment on %s" % (name, layer))
            elements.append(("seg", layer, taper) + first + second)
    return elements


def read_nets(path):
    head, body, tail = read_sections(path)
    nets = {}
    order = []
    for text, raw in statements(body):
        net = parse_net(text)
        net.lines = raw
        if net.name in nets:
            raise DefError("net %s twice in %s" % (net.name, path))
        nets[net.name] = net
        order.append(net.name)
    return head, nets, order, tail


def read_components(lines):
    """{name: (master, status, x, y, orient)} from a DEF's COMPONENTS."""
    bounds = section(lines, "COMPONENTS")
    if bounds is None:
        raise DefError("no COMPONENTS section")
    components = {}
    for text, _ in statements(lines[bounds[0] + 1:bounds[1]]):
        tokens = text.split()
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token == "UNPLACED":
                place = (token, 0, 0, "N")
        if place is None:
            raise DefError("component %s has no place" % name)
        components[name] = (master,) + place
    return components


def layer_widths(lef_path):
    """Default width in DEF units (x1000) of each routing layer of a tech LEF."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[:1] == ["WIDTH"] and len(words) >= 3 and words[2] == ";":
                widths.setdefault(layer, int(round(float(words[1]) * 1000)))
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if not widths:
        raise DefError("no routing layer widths in %s" % lef_path)
    return widths


# DEF reading above, the three steps below


def tcl_word(text):
    if str(text) == "":
        return "{}"
    return re.sub(r'([\\\[\]${}"; ])', r"\\\1", str(text))


def tcl_list(items):
    return "[list %s]" % " ".join(tcl_word(item) for item in items)


# output pins of the spare kinds, whose nets the patch creates
SPARE_OUTPUTS = {"Y", "QN", "H", "L"}


def mapper_edits(data):
    """The mapper's own edit list in the plain form: spares_used with their
    connections, pins_reconnected, and cut_out gates with their ties."""
    plain = {"spares": [], "reconnect": [], "cut": [], "new_nets": []}
    for spare in data["spares_used"]:
        plain["spares"].append({"inst": spare["spare"], "pins": spare["connections"]})
        for pin, net in spare["connections"].items():
            if pin in SPARE_OUTPUTS and net not in plain["new_nets"]:
                plain["new_nets"].append(net)
    for item in data["pins_reconnected"]:
        plain["reconnect"].append({key: item[key] for key in ("from", "to")}
                                  | {"inst": item["instance"], "pin": item["pin"]})
    for item in data["cut_out"]:
        if item["inputs"]:
            plain["cut"].append({"inst": item["instance"], "ties": item["inputs"]})
    return plain


def edits(args):
    with open(args.edits) as handle:
        data = json.load(handle)
    if "spares_used" in data:
        data = mapper_edits(data)
    unknown = set(data) - {"spares", "reconnect", "cut", "new_nets"}
    if unknown:
        raise DefError("edit list has unknown keys %s" % sorted(unknown))
    lines = ["# generated by scripts/eco_route.py edits from %s" % args.edits,
             "set new_nets %s" % tcl_list(data.get("new_nets", [])),
             "set connections {}"]
    count = 0

    # every edit becomes (inst pin from to), from "" where any net may go
    for spare in data.get("spares", []):
        for pin, net in sorted(spare["pins"].items()):
            lines.append("lappend connections %s" % tcl_list([spare["inst"], pin, "", net]))
            count += 1
    for item in data.get("reconnect", []):
        lines.append("lappend connections %s" % tcl_list([item["inst"], item["pin"], item["from"], item["to"]]))
        count += 1
    for item in data.get("cut", []):
        for pin, net in sorted(item["ties"].items()):
            lines.append("lappend connections %s" % tcl_list([item["inst"], pin, "", net]))
            count += 1
    if not count:
        raise DefError("edit list %s changes no pin" % args.edits)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d pin changes, %d new nets" % (count, len(data.get("new_nets", []))))


def read_patch_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError("no patch nets in %s" % path)
    return set(names)


def special_shapes(net, widths):
    """Special wiring of a regular net: segments as rectangles with their
    ends extended as the regular wire's are, vias and patches as they stand."""
    routed = []
    rects = []
    for element in net.wiring:
        kind, layer = element[0], element[1]
        if kind == "via":
            routed.append("%s 0 ( %d %d ) %s" % (layer, element[2], element[3], element[4]))
            continue
        if kind == "rect":
            x, y, dx1, dy1, dx2, dy2 = element[2:]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        if layer not in widths:
            raise DefError("net %s: no width for layer %s" % (net.name, layer))
        half = widths[layer] // 2
        x1, y1, ext1, x2, y2, ext2 = element[3:]
        ext1 = half if ext1 is None else ext1
        ext2 = half if ext2 is None else ext2
        if (x1, y1) > (x2, y2):
            x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
        if y1 == y2 and x1 != x2:
            rects.append((layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half))
        elif x1 == x2 and y1 != y2:
            rects.append((layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2))
        else:
            reach = max(ext1, ext2)
            rects.append((layer, x1 - reach, y1 - half, x1 + reach, y1 + half))
    text = []
    if routed:
        text.append("      + ROUTED " + "\n      NEW ".join(routed))
    for layer, xlo, ylo, xhi, yhi in rects:
        text.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, xlo, ylo, xhi, yhi))
    return text


def header(net):
    """Connections and options of a net without its wiring."""
    words = ["-", net.name] + ["( %s %s )" % pair for pair in net.connections]
    return "    " + " ".join(words + net.options)


def scratch(args):
    widths = {}
    for lef in args.lef:
        widths.update(layer_widths(lef))
    patch = read_patch_nets(args.patch_nets)
    head, nets, order, tail = read_nets(args.patched_def)
    missing = sorted(patch - set(nets))
    if missing:
        raise DefError("patch nets not in %s: %s" % (args.patched_def, " ".join(missing[:5])))

    held = []
    for name in order:
        if name in patch:
            continue
        net = nets[name]
        use = []
        if "USE" in net.options:
            use = ["+ USE", net.options[net.options.index("USE") + 1]]
        lines = ["    - %s %s %s" % (name, " ".join("( %s %s )" % pair for pair in net.connections), " ".join(use))]
        lines += special_shapes(net, widths)
        lines[-1] += " ;"
        held.extend(lines)

    bounds = section(head, "SPECIALNETS")
    if bounds is None:
        raise DefError("%s has no SPECIALNETS section" % args.patched_def)
    start, end = bounds
    count = int(head[start].split()[1]) + len(order) - len(patch)
    out = head[:start] + ["SPECIALNETS %d ;" % count] + head[start + 1:end] + held + head[end:]
    out.append("NETS %d ;" % len(patch))
    for name in order:
        if name in patch:
            out.append(header(nets[name]) + " ;")
    out += tail
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("%d nets held as special, %d patch nets left to route" % (len(order) - len(patch), len(patch)))


def splice(args):
    patch = read_patch_nets(args.patch_nets)
    head, nets, order, tail = read_nets(args.patched_def)
    _, routed, _, _ = read_nets(args.routed_def)
    out = list(head)
    out.append("NETS %d ;" % len(order))
    wired = 0
    for name in order:
        net = nets[name]
        if name not in patch:
            out.extend(net.lines)
            continue
        if name not in routed:
            raise DefError("patch net %s is not in %s" % (name, args.routed_def))
        new = routed[name]
        if sorted(new.connections) != sorted(net.connections):
            raise DefError("patch net %s has other pins in %s" % (name, args.routed_def))
        if len(net.connections) > 1 and not new.wiring:
            raise DefError("patch net %s is not routed in %s" % (name, args.routed_def))
        text = new.text[:-1].rstrip()
        if "+ ROUTED " in text:
            wiring = "+ ROUTED " + text.split("+ ROUTED ", 1)[1]
            if re.search(r"\+ (?!ROUTED)", wiring):
                raise DefError("patch net %s: options after its wiring in %s" % (name, args.routed_def))
            out.append(header(net))
            out.append("      " + wiring.replace(" NEW ", "\n      NEW ") + " ;")
            wired += 1
        else:
            out.append(header(net) + " ;")
    out += tail
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("%d patch nets spliced with wiring, %d without" % (wired, len(patch) - wired))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("edits", help="the edit list as Tcl lists for flow/eco_apply.tcl")
    step.add_argument("edits")
    step.add_argument("out")
    step = steps.add_parser("scratch", help="every net but the patch nets held as a special net")
    step.add_argument("patched_def")
    step.add_argument("patch_nets")
    step.add_argument("out")
    step.add_argument("--lef", action="append", required=True)
    step = steps.add_parser("splice", help="the patch nets' new wiring put into the patched DEF")
    step.add_argument("patched_def")
    step.add_argument("routed_def")
    step.add_argument("patch_nets")
    step.add_argument("out")
    args = parser.parse_args()
    try:
        {"edits": edits, "scratch": scratch, "splice": splice}[args.step](args)
    except (DefError, KeyError, ValueError, OSError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
