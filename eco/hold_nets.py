"""Write the routing session's DEF, in which every net but the ones to route is a special net.

The detailed router rips up and routes again every regular net that it is given, and every net
with a non-default rule whatever its place. A special net's wires are fixed shapes to it. Each
held net keeps its connections, and its wires become rectangles and vias of the same geometry.
"""

import argparse
import fnmatch
import re

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def layer_widths(tech_lef):
    widths = {}
    routing = set()
    layer = None
    units = 1000
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING":
            routing.add(layer)
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
    return {name: round(width * units) for name, width in widths.items() if name in routing}


def via_layers(tech_lef, def_lines, routing):
    """The two routing layers that each via joins, from the technology LEF and the DEF's VIAS."""
    layers = {}
    via = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] and words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            layers[via] = []
        elif words[:1] == ["END"] and via is not None and words[1:2] == [via]:
            via = None
        elif via is not None and words[:1] == ["LAYER"] and words[1] in routing:
            layers[via].append(words[1])
    inside = False
    for line in def_lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            via = words[1]
            layers[via] = []
        elif inside and "LAYERS" in words:
            index = words.index("LAYERS")
            layers[via] = [words[index + 1], words[index + 3]]
        elif inside and words[:2] == ["+", "RECT"] and words[2] in routing and words[2] not in layers[via]:
            layers[via].append(words[2])
    return layers


def split_sections(lines):
    """Yields (name, lines) for each DEF section, and (None, lines) between sections."""
    sections = []
    current = None
    body = []
    for line in lines:
        words = line.split()
        if current is None and words and words[0] in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            if body:
                sections.append((None, body))
            current = words[0]
            body = [line]
            continue
        body.append(line)
        if current is not None and words[:2] == ["END", current]:
            sections.append((current, body))
            current = None
            body = []
    if body:
        sections.append((current, body))
    return sections


def statements(body):
    """The statements of a NETS or SPECIALNETS section, each as one string."""
    text = " ".join(line.strip() for line in body[1:-1])
    parts = []
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("- "):
            parts.append(part)
        elif part:
            raise ValueError(f"unparsed statement: {part[:80]}")
    return parts


def rules(body):
    widths = {}
    name = None
    for line in body[1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            widths[name] = {}
        elif words[:2] == ["+", "LAYER"] and name is not None:
            widths[name][words[2]] = int(words[4])
    return widths


def wire_shapes(tokens, default_width, rule_width, joins):
    """Rectangles and vias of one net's regular wiring, from the tokens after its status."""
    rects = []
    vias = []
    position = 0
    layer = None
    width = None
    tapered = False
    last = None

    def point(index):
        assert tokens[index] == "("
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        return values, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or layer is None:
            if token == "NEW":
                position += 1
            layer = tokens[position]
            position += 1
            width = rule_width.get(layer, default_width[layer])
            tapered = False
            last = None
            continue
        if token == "TAPER":
            width = default_width[layer]
            tapered = True
            position += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"unsupported wiring keyword {token}")
        if token == "VIRTUAL":
            values, position = point(position + 1)
            last = (int(values[0]), int(values[1]), None)
            continue
        if token == "RECT":
            values, position = point(position + 1)
            dx0, dy0, dx1, dy1 = (int(value) for value in values)
            x, y, _ = last
            rects.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            continue
        if token == "(":
            values, position = point(position)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            here = (x, y, extension)
            if last is not None and last[2] is not None and (x, y) != last[:2]:
                start_extension = last[2]
                half = width // 2
                if y == last[1]:
                    x0, x1 = sorted((last[0], x))
                    ext0 = start_extension if last[0] < x else extension
                    ext1 = extension if last[0] < x else start_extension
                    rects.append((layer, x0 - ext0, y - half, x1 + ext1, y + half))
                elif x == last[0]:
                    y0, y1 = sorted((last[1], y))
                    ext0 = start_extension if last[1] < y else extension
                    ext1 = extension if last[1] < y else start_extension
                    rects.append((layer, x - half, y0 - ext0, x + half, y1 + ext1))
                else:
                    raise ValueError("diagonal wire")
            last = here
            continue
        # a via at the last point, after which the path goes on in the via's other layer
        vias.append((layer, token, last[0], last[1]))
        pair = joins[token]
        if len(pair) != 2 or layer not in pair:
            raise ValueError(f"via {token} does not join {layer}: {pair}")
        layer = pair[1] if pair[0] == layer else pair[0]
        width = default_width[layer] if tapered else rule_width.get(layer, default_width[layer])
        last = (last[0], last[1], width // 2)
        position += 1
    return rects, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", action="append", required=True, help="pattern of the nets to route")
    args = parser.parse_args()

    default_width = layer_widths(args.tech_lef)
    lines = open(args.def_in).read().splitlines()
    joins = via_layers(args.tech_lef, lines, default_width)
    sections = split_sections(lines)
    rule_widths = {}
    for name, body in sections:
        if name == "NONDEFAULTRULES":
            rule_widths = rules(body)

    routed = []
    held = []
    counts = {"rects": 0, "vias": 0}
    for name, body in sections:
        if name != "NETS":
            continue
        for statement in statements(body):
            net = statement.split()[1]
            if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.route):
                routed.append(statement)
                continue
            status = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
            head = statement if status is None else statement[:status.start()]
            tail_options = ""
            wiring = ""
            if status is not None:
                rest = statement[status.end():]
                option = re.search(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b", rest)
                wiring = rest if option is None else rest[:option.start()]
                tail_options = "" if option is None else rest[option.start():]
            options = head + " " + tail_options
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", options)
            rule_width = rule_widths.get(rule.group(1), {}) if rule else {}
            options = re.sub(r"\+ NONDEFAULTRULE \S+", "", options)
            rects, vias = wire_shapes(TOKEN.findall(wiring), default_width, rule_width, joins)
            counts["rects"] += len(rects)
            counts["vias"] += len(vias)
            text = [options.strip()]
            for index, (layer, via, x, y) in enumerate(vias):
                text.append(f"  {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
            for layer, x0, y0, x1, y1 in rects:
                text.append(f"  + ROUTED + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            held.append("\n".join(text))

    out = []
    for name, body in sections:
        if name == "NETS":
            out.append(f"NETS {len(routed)} ;")
            out.extend(f"    {statement} ;" for statement in routed)
            out.append("END NETS")
        elif name == "SPECIALNETS":
            existing = statements(body)
            out.append(f"SPECIALNETS {len(existing) + len(held)} ;")
            out.extend(f"    {statement} ;" for statement in existing)
            out.extend(f"    {statement} ;" for statement in held)
            out.append("END SPECIALNETS")
        else:
            out.extend(body)
    open(args.def_out, "w").write("\n".join(out) + "\n")
    print(f"hold_nets: {len(routed)} nets to route, {len(held)} held as special nets, "
          f"{counts['rects']} rectangles and {counts['vias']} vias")


if __name__ == "__main__":
    main()
