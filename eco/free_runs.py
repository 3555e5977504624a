"""List where new tie nets can reach a spare's pins without moving another net's wire.

Every net of release 1.0 keeps its wires. A tie net climbs from each pin on Metal2 and runs along
the row on Metal3, so a spare goes on fillers over which at least two Metal3 tracks are free, and
its pins must avoid every Metal2 wire or via pad that crosses the row. The first file lists those
runs of fillers, the second the Metal2 crossings, each line a row's y and two x ends in database
units.
"""

import argparse
import re
from collections import defaultdict

from hold_nets import TOKEN, layer_widths, rules, split_sections, statements, via_layers, wire_shapes

FILLER = re.compile(r"^\s*- (\S+) (sg13g2_fill_\d+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)")
FILLER_WIDTH = {"sg13g2_fill_1": 480, "sg13g2_fill_2": 960, "sg13g2_fill_4": 1920, "sg13g2_fill_8": 3840}
LAYERS = ("Metal2", "Metal3")
FREE_TRACKS = 2
VIA_SIZE = re.compile(r"^via\d_\d_(\d+)_(\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("runs_out")
    parser.add_argument("metal2_out")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--row-height", type=int, default=3780)
    parser.add_argument("--margin", type=int, default=400, help="clearance to a wire, in database units")
    parser.add_argument("--track-pitch", type=int, default=420, help="Metal3 track pitch, in database units")
    parser.add_argument("--track-offset", type=int, default=420, help="first Metal3 track, in database units")
    args = parser.parse_args()

    default_width = layer_widths(args.tech_lef)
    lines = open(args.def_in).read().splitlines()
    joins = via_layers(args.tech_lef, lines, default_width)

    # Fillers, merged into runs in each row
    fillers = defaultdict(list)
    for line in lines:
        match = FILLER.match(line)
        if match:
            x, y = int(match.group(3)), int(match.group(4))
            fillers[y].append((x, x + FILLER_WIDTH[match.group(2)]))
    runs = {}
    for y, spans in fillers.items():
        merged = []
        for x0, x1 in sorted(spans):
            if merged and merged[-1][1] == x0:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        runs[y] = merged

    # Wires and via pads on the two layers, as x intervals of each row that they cross
    sections = split_sections(lines)
    rule_widths = {}
    for name, body in sections:
        if name == "NONDEFAULTRULES":
            rule_widths = rules(body)
    row_ys = sorted(runs)
    blocked = defaultdict(list)
    height = args.row_height
    margin = args.margin

    base = row_ys[0]

    crossing = defaultdict(list)

    def block(x0, y0, x1, y1, layer="Metal2"):
        first = max(0, (y0 - margin - base) // height)
        for index in range(first, (y1 + margin - base) // height + 1):
            y = base + index * height
            if y not in runs or not (y0 - margin < y + height and y1 + margin > y):
                continue
            if layer == "Metal2":
                blocked[y].append((x0 - margin, x1 + margin))
            else:
                crossing[y].append((x0 - margin, x1 + margin, y0, y1))

    shapes = 0
    for name, body in sections:
        if name not in ("NETS", "SPECIALNETS"):
            continue
        for statement in statements(body):
            if name == "NETS":
                status = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
                if status is None:
                    continue
                rest = statement[status.end():]
                option = re.search(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b", rest)
                wiring = rest if option is None else rest[:option.start()]
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
                rule_width = rule_widths.get(rule.group(1), {}) if rule else {}
                rects, vias = wire_shapes(TOKEN.findall(wiring), default_width, rule_width, joins)
                for layer, x0, y0, x1, y1 in rects:
                    if layer in LAYERS:
                        block(x0, y0, x1, y1, layer)
                        shapes += 1
                for layer, via, x, y in vias:
                    for pad in set([layer] + joins[via]) & set(LAYERS):
                        block(x - 200, y - 200, x + 200, y + 200, pad)
                        shapes += 1
            else:
                # Supply stripes and the via stacks down to the rails
                for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (\d+) (\d+) \)"
                                         r"(?: \( (\S+) (\S+) \))?(?: (\S+))?", statement):
                    layer, width = match.group(1), int(match.group(2))
                    x, y = int(match.group(3)), int(match.group(4))
                    via = match.group(7)
                    if via and via in joins:
                        size = VIA_SIZE.match(via)
                        half_x, half_y = (int(size.group(1)) // 2, int(size.group(2)) // 2) if size else (2000, 2000)
                        for pad in set([layer] + joins[via]) & set(LAYERS):
                            block(x - half_x, y - half_y, x + half_x, y + half_y, pad)
                            shapes += 1
                    elif layer in LAYERS and match.group(5) is not None:
                        x1 = x if match.group(5) == "*" else int(match.group(5))
                        y1 = y if match.group(6) == "*" else int(match.group(6))
                        half = width // 2
                        block(min(x, x1) - half, min(y, y1) - half, max(x, x1) + half, max(y, y1) + half, layer)
                        shapes += 1

    # Metal2 crossings of each row, merged
    metal2 = []
    for y in row_ys:
        merged = []
        for x0, x1 in sorted(blocked[y]):
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        metal2.extend((y, x0, x1) for x0, x1 in merged)

    # Metal3: the run is cut wherever fewer than two tracks over the row are free
    pitch = args.track_pitch
    free = []
    for y in row_ys:
        for x0, x1 in runs[y]:
            tracks = [t for t in range(args.track_offset + ((y - args.track_offset) // pitch) * pitch,
                                       y + height + 1, pitch) if y <= t <= y + height]
            wires = [w for w in crossing[y] if w[0] < x1 and w[1] > x0]
            edges = sorted({x0, x1} | {w[0] for w in wires if x0 < w[0] < x1} | {w[1] for w in wires if x0 < w[1] < x1})
            start = None
            for left, right in zip(edges, edges[1:]):
                taken = set()
                for wx0, wx1, wy0, wy1 in wires:
                    if wx0 < right and wx1 > left:
                        taken.update(t for t in tracks if wy0 - margin < t < wy1 + margin)
                if len(tracks) - len(taken) >= FREE_TRACKS:
                    start = left if start is None else start
                else:
                    if start is not None:
                        free.append((y, start, left))
                    start = None
            if start is not None:
                free.append((y, start, x1))

    with open(args.runs_out, "w") as out:
        for y, x0, x1 in free:
            out.write(f"{y} {x0} {x1}\n")
    with open(args.metal2_out, "w") as out:
        for y, x0, x1 in metal2:
            out.write(f"{y} {x0} {x1}\n")
    filler_total = sum(x1 - x0 for spans in runs.values() for x0, x1 in spans)
    free_total = sum(x1 - x0 for _, x0, x1 in free)
    print(f"free_runs: {shapes} shapes on Metal2 and Metal3; {free_total / filler_total:.1%} of the filler length "
          f"has two free Metal3 tracks, in {len(free)} runs; {len(metal2)} Metal2 crossings")


if __name__ == "__main__":
    main()
